# Rawlins-CW configuration cells as one-cell packets

set start $::env(ECO_START)
set output $::env(ECO_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(ECO_THREADS)

# Read the slow corner and the routed 935 MHz database
set library_corners slow
source $::env(ECO_FLOW)/libraries.tcl
read_db $start
set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $::env(ECO_DONT_USE)

# Read the revision's constraints for the built tree, test pins held as sign-off holds them
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X

# Return each placed cell's master and place, fillers left out
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Write the worst setup slack of every end reached from the lanes' descriptor and flags
# Each line holds the end, the start of its worst path from these ports and the slack in ps.
proc write_lane_ends {name} {
  set ports [get_ports {arr_desc[*] arr_sop[*] arr_eop[*]}]
  set paths [find_timing_paths -from $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -slack_max 1e9]
  set file [open $::output/lane_ends_$name.tsv w]
  puts $file "end\tstart\tslack_ps"
  set worst 1e9
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    puts $file [format "%s\t%s\t%.2f" [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]] $slack]
  }
  close $file
  set ::lane_worst $worst
  puts [format "eco: %s, %d ends of arr_desc, arr_sop and arr_eop, worst %.2f ps" $name [llength $paths] $worst]
}

# Extract the routed wires and report the slack at SS
proc extract_and_report {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::output/${name}_slow.spef
  read_spef $::output/${name}_slow.spef
  puts "\n== $name at $::clk_core_period ps, slow corner"
  report_worst_slack -max
  report_tns
  write_lane_ends $name
}

extract_and_report start
set before [cell_states]
set instances_before [dict size $before]

# Return the cell that drives a net, or "port NAME" when an input port drives it
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list cell [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  return {}
}

# Return whether a cell ends a combinational search
proc stops_search {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master getType] ne "CORE" || [string match TIE* [$master getName]]}]
}

# Return the ports and registers that a net depends on, through combinational cells
array set support {}
proc net_support {net} {
  set name [$net getName]
  if {[info exists ::support($name)]} { return $::support($name) }
  lassign [net_driver $net] kind driver
  set result {}
  if {$kind eq "port" || ($kind eq "cell" && [stops_search $driver])} {
    set result [list [string map {\\ {}} [expr {$kind eq "port" ? $driver : [$driver getName]}]]]
  } elseif {$kind eq "cell"} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set result [lsort -unique [concat $result [net_support [$iterm getNet]]]]
      }
    }
  }
  set ::support($name) $result
  return $result
}

# Return the combinational cells in the fan-in of a register's data pin
proc fanin_cells {register} {
  set cells {}
  set nets [list [[$register findITerm D] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lassign [net_driver $net] kind inst
    if {$kind ne "cell" || [stops_search $inst]} continue
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  return $cells
}

# Return the net of a lane flag's buffer tree to join the decode to
# The flag's port drives a tree of buffers to the lane's logic. The net that
# the fewest buffers reach, among those with a load within the tap limit of
# the decode, gives the earliest flag over a short wire; the nearest net
# breaks a tie. The port's own net stays behind its input buffer.
proc flag_net {port cell} {
  lassign [$cell getLocation] x y
  set limit [expr {$::env(ECO_FLAG_TAP_UM) * 1000}]
  set nets [list [list [[$::block findBTerm $port] getNet] 0]]
  set best ""
  set best_key {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net level
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      lassign [$inst getLocation] load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      set key [list [expr {$distance > $limit}] $level $distance]
      if {[llength [$net getBTerms]] == 0 && ($best eq "" || [key_before $key $best_key])} {
        set best $net
        set best_key $key
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [list [$output getNet] [expr {$level + 1}]] }
        }
      }
    }
  }
  return [list $best [lindex $best_key 2]]
}

# Return whether one list of numbers sorts before another
proc key_before {first second} {
  foreach a $first b $second {
    if {$a != $b} { return [expr {$a < $b}] }
  }
  return 0
}

# Return a new input buffer at a port's pin, for a decode far from the port's tree
# Timing repair placed some lanes' first flag buffer near the lane's loads,
# far from the pin, while the decode sits by the pin. A second buffer on the
# port's net beside the pin then feeds the decode over a short wire.
proc pin_buffer {port name} {
  set bterm [$::block findBTerm $port]
  set net [$bterm getNet]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$::block getCoreArea]
  set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - 1000))}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - 1000))}]
  set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] ${name}_buffer]
  set output [odb::dbNet_create $::block $name]
  $net setDoNotTouch 0
  [$buffer findITerm A] connect $net
  $net setDoNotTouch 1
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list $buffer $net $output]
}

# Find each lane's configuration decode from the registers that it feeds
# Synthesis keeps no name inside the compare, so the decode is the cell whose
# inputs depend on nothing but the lane's type byte arr_desc[63:56], and whose
# output joins the other terms of the lane's packet and configuration logic.
# Its loads are reached from the lane's packet open bit and low mark setting.
set register_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} { lappend register_names [$inst getName] }
}
set flag_cells {}
set touched_nets {}
global_route -start_incremental
for {set lane 0} {$lane < 8} {incr lane} {
  set type_byte {}
  for {set bit 56} {$bit < 64} {incr bit} { lappend type_byte "arr_desc\[[expr {$lane * 64 + $bit}]\]" }
  set type_byte [lsort $type_byte]
  set registers {}
  foreach prefix [list "u_lane_intake.packet_open\[$lane\]" "u_config.pending_low\[$lane\]"] {
    set found {}
    foreach name $register_names {
      if {[string first $prefix [string map {\\ {}} $name]] == 0} { lappend found $name }
    }
    if {[llength $found] != 1} { error "eco: lane $lane, [llength $found] registers named $prefix" }
    lappend registers [$block findInst [lindex $found 0]]
  }
  set decode {}
  foreach register $registers {
    foreach inst [fanin_cells $register] {
      set output_net ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set output_net [$iterm getNet] }
      }
      if {$output_net eq "" || [net_support $output_net] ne $type_byte} continue
      set partial 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [net_support [$iterm getNet]] ne $type_byte} { set partial 1 }
      }
      if {$partial} { dict set decode [$inst getName] $inst }
    }
  }
  if {[dict size $decode] != 1} { error "eco: lane $lane, [dict size $decode] last gates of the type compare: [dict keys $decode]" }
  set last [lindex [dict values $decode] 0]
  set last_master [[$last getMaster] getName]
  if {![regexp {^AND[2-5]x} $last_master]} { error "eco: lane $lane, last gate [$last getName] is $last_master, not an AND" }

  # Take the input that a single descriptor bit drives with the most slack
  # The library has no AND wider than five inputs, so the flags join through
  # an AND3 on that input, which is as deep as the compare's other branches.
  set chosen ""
  set chosen_slack -1e9
  foreach iterm [$last getITerms] {
    if {![$iterm isInputSignal] || [llength [net_support [$iterm getNet]]] != 1} continue
    set slack [get_property [get_pins [$last getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack > $chosen_slack} {
      set chosen $iterm
      set chosen_slack $slack
    }
  }
  if {$chosen eq ""} { error "eco: lane $lane, last gate [$last getName] has no input from a single descriptor bit" }
  set bit_net [$chosen getNet]
  set flag_nets {}
  foreach flag {sop eop} {
    set port "arr_${flag}\[$lane\]"
    lassign [flag_net $port $last] net distance
    if {$distance > $::env(ECO_FLAG_TAP_UM) * 1000} {
      lassign [pin_buffer $port "config_eco_lane${lane}_$flag"] buffer port_net net
      lappend flag_cells $buffer
      dict set touched_nets [$port_net getName] $port_net
      puts [format "eco: lane %d, %s buffer tree reaches %.1f um from the decode, so a buffer at the pin feeds it" \
        $lane $flag [expr {$distance / 1000.0}]]
    }
    lappend flag_nets $net
  }
  lassign $flag_nets sop_net eop_net
  puts [format "eco: lane %d, decode %s (%s), flags join at pin %s (%.1f ps), bit net %s, flags %s and %s" $lane \
    [$last getName] $last_master [[$chosen getMTerm] getName] $chosen_slack [$bit_net getName] [$sop_net getName] [$eop_net getName]]

  # Add the flag gate beside the decode and put it on the chosen input
  set vt [regsub {^.*_ASAP7_75t_} $last_master {}]
  set master [$db findMaster AND3x1_ASAP7_75t_$vt]
  set flag [odb::dbInst_create $block $master "config_eco_lane${lane}_flags"]
  set flag_output [odb::dbNet_create $block "config_eco_lane${lane}_type"]
  [$flag findITerm A] connect $bit_net
  [$flag findITerm B] connect $sop_net
  [$flag findITerm C] connect $eop_net
  [$flag findITerm Y] connect $flag_output
  $chosen disconnect
  $chosen connect $flag_output
  $flag setLocation {*}[$last getLocation]
  $flag setPlacementStatus PLACED
  lappend flag_cells $flag
  foreach net [list $bit_net $sop_net $eop_net $flag_output] { dict set touched_nets [$net getName] $net }
}

# Place spare clusters on a square grid over the core
# A grid point that falls on a macro or its halo moves to the nearest point
# of a standard-cell row, and the coverage is measured below.
set core [$block getCoreArea]
set pitch [expr {round($::env(ECO_SPARE_PITCH) * 1000)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set row_count [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {[$core dx] / $columns}]
set step_y [expr {[$core dy] / $row_count}]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spare_kinds {inv0 INVx1 inv1 INVx1 buf BUFx2 nand2 NAND2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1 xor2 XOR2x2 ao22 AO22x1}
set spare_cells {}
set clusters {}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {[$core xMin] + $step_x * $column + $step_x / 2}]
  for {set row_index 0} {$row_index < $row_count} {incr row_index} {
    set y [expr {[$core yMin] + $step_y * $row_index + $step_y / 2}]
    set best ""
    set best_distance 1e18
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      set px [expr {min(max($x, $x0), $x1 - 2000)}]
      set py $y0
      set distance [expr {hypot($px - $x, ($y0 + $y1) / 2.0 - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $px $py]
      }
    }
    set prefix "spare_${column}_${row_index}"
    set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
    [$tie findITerm L] connect $tie_net
    set cluster [list $tie]
    foreach {kind cell} $spare_kinds {
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] ${prefix}_$kind]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $tie_net }
      }
      lappend cluster $inst
    }
    lappend spare_cells {*}$cluster
    foreach inst $cluster {
      $inst setLocation {*}$best
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
    }
    dict set touched_nets [$tie_net getName] $tie_net
    lappend clusters $prefix
  }
}
puts [format "eco: %d spare clusters of %d cells, %d columns and %d rows at %.1f by %.1f um" [llength $clusters] \
  [expr {[llength $spare_kinds] / 2 + 1}] $columns $row_count [expr {$step_x / 1000.0}] [expr {$step_y / 1000.0}]]

# Take out the fillers, and note their masters for the refill
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} { lappend fillers [[$inst getMaster] getName] }
}
set fillers [lsort -unique $fillers]
remove_fillers

# Legalize the new cells alone
# Every cell of the 935 MHz revision is locked meanwhile, so that none moves.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Free the wires of the touched nets, and route them
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched_nets] nets to route"
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7 -signal M2-M7
global_route -end_incremental -congestion_report_file $output/congestion.rpt
detailed_route -output_drc $output/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
extract_and_report change

# Repair the lane ends that the change left short, by sizing in place
# Only cells of the same footprint are taken, so that no cell moves, and the
# clock tree is held as the timing round held it.
set target $::env(ECO_SETUP_TARGET)
if {$lane_worst < $target} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { [$iterm getInst] setDoNotTouch 1 }
    }
  }
  set repair_start [cell_states]
  global_route -start_incremental
  repair_timing -setup -sequence size,vt_swap -match_cell_footprint -setup_margin $target -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_remap -skip_placing_again
  set nets {}
  dict for {name state} [cell_states] {
    if {[dict exists $repair_start $name] && [lindex [dict get $repair_start $name] 0] eq [lindex $state 0]} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set nets [$net getName] $net }
    }
  }
  puts "eco: repair, [dict size $nets] nets of resized cells to route again"
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $output/route_drc_repair.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 \
    -verbose 1
  extract_and_report repair
}

# Count the changes against the 935 MHz revision
set added 0
set resized 0
set moved 0
set after [cell_states]
dict for {name state} $after {
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  set old [dict get $before $name]
  if {[lindex $old 0] ne [lindex $state 0]} { incr resized }
  if {[lrange $old 1 2] ne [lrange $state 1 2]} { incr moved }
}
set removed [expr {$instances_before + $added - [dict size $after]}]
set touched [expr {$added + $resized + $removed}]
set share [expr {100.0 * $touched / $instances_before}]
puts [format "eco: %d cells added (%d spares), %d resized, %d moved, %d removed; %d of %d instances (%.2f%%)" \
  $added [llength $spare_cells] $resized $moved $removed $touched $instances_before $share]
if {$moved > 0 || $removed > 0} { error "eco: $moved cells moved and $removed removed, where none may" }
if {$share > 4.0} { error "eco: the change touched $share% of the instances, over the 4% that an ECO may" }

# Refill and join the supplies
filler_placement $fillers
global_connect
check_placement

# Write the database and its constraints
write_db $::env(ECO_RESULT)
write_sdc -no_timestamp [file rootname $::env(ECO_RESULT)].sdc
