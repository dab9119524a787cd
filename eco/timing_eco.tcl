# Rawlins-CW timing ECO to 935 MHz

set start $::env(ECO_START)
set output $::env(ECO_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(ECO_THREADS)

# Read one corner and the database
# Sign-off times one corner at a time, and with both corners in one session
# the port budgets' reference arrival moved, so that port paths read 8 ps
# better than sign-off. Setup is repaired at SS, then hold at FF.
set corner $::env(ECO_CORNER)
set library_corners [list $corner]
source $::env(ECO_FLOW)/libraries.tcl
read_db $start
set block [ord::get_db_block]
set_dont_use $::env(ECO_DONT_USE)

# Read the constraints of the ECO revision for the built tree
# Setup is judged as sign-off judges it, with the test pins held at 0: left
# free, they move the arrival at gated registers, which then read 4 ps
# better. For hold the test pins stay free, as in the base flow, so that the
# shift paths are seen too.
if {$corner eq "fast"} { set ::env(FLOW_TEST_PINS_FREE) 1 }
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X

# Extract the routed wires, report the slack and return the worst setup slack
proc extract_and_report {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::output/${name}_$::corner.spef
  read_spef $::output/${name}_$::corner.spef
  puts "\n== $name at $::clk_core_period ps, $::corner corner"
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  return [sta::time_sta_ui [sta::worst_slack_cmd max]]
}

# Return each placed cell's master and place, fillers left out
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Report the start, and note each cell of the base or read that note
# The hold step starts from the setup step's database, so it counts the
# round's changes against the note that the setup step wrote.
extract_and_report start
set notes $output/base_cells.tcl
if {$corner eq "slow"} {
  set before [cell_states]
  set file [open $notes w]
  puts $file [list set before $before]
  close $file
} else {
  source $notes
}
set instances_before [dict size $before]

# Take out the fillers, and note their masters for the refill
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} { lappend fillers [[$inst getMaster] getName] }
}
set fillers [lsort -unique $fillers]
remove_fillers

# Hold the clock tree
# The tree is frozen with the floorplan, so its cells and nets are out of
# the repair's reach.
set clock_cells 0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      [$iterm getInst] setDoNotTouch 1
      incr clock_cells
    }
  }
}
puts "eco: $clock_nets clock nets and $clock_cells clock cells held"
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7 -signal M2-M7

# Repair and route in passes until the routed slack reaches the target
# The repair prices the wires of the nets that it changes by estimate, so
# each further pass starts from the wires that the last one routed. The fast
# corner's step mends hold alone, in one pass.
set target $::env(ECO_SETUP_TARGET)
set passes [expr {$corner eq "slow" ? $::env(ECO_PASSES) : 1}]
for {set pass 1} {$pass <= $passes} {incr pass} {
  set pass_start [cell_states]
  global_route -start_incremental

  # Repair setup by sizing, threshold swaps and buffers
  # Pin swaps, cloning, buffer removal, rebuilt logic and copied registers are
  # left out, because the frozen netlist allows only resizing and buffering.
  if {$corner eq "slow"} {
    repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_placing_again \
      -copy_registers off -setup_margin $::env(ECO_SETUP_MARGIN)
  }

  # Count the hold misses, then mend only those
  # By default the repair also pads ends that meet hold narrowly, which took
  # 338 buffers on the first rounds where no end missed.
  set hold_misses [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts "eco: $corner corner, pass $pass, [llength $hold_misses] hold misses"
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -hold_missed_only

  # Legalize the new and resized cells of this pass alone
  # Every other cell is locked meanwhile, so that detailed placement moves
  # only what changed.
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $pass_start $name] || [lindex [dict get $pass_start $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: $corner corner, pass $pass, [llength $changed] cells changed"
  if {![llength $changed]} {
    global_route -end_incremental
    foreach inst $locked { $inst setPlacementStatus PLACED }
    break
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # Free the wires of every net on a changed cell, and route them
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: $corner corner, pass $pass, [dict size $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $output/congestion_${corner}_$pass.rpt
  detailed_route -output_drc $output/route_drc_${corner}_$pass.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1

  # Judge the pass on its routed wires
  set slack [extract_and_report pass_$pass]
  if {$corner eq "slow"} {
    puts [format "eco: pass %d, routed setup slack %.2f ps, target %.1f ps" $pass $slack $target]
    if {$slack >= $target} break
  }
}

# Count the round's changes against the base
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
puts [format "eco: %d cells added, %d resized, %d moved, %d removed; %d of %d instances (%.2f%%)" \
  $added $resized $moved $removed $touched $instances_before $share]
if {$share > 4.0} { error "eco: the round touched $share% of the instances, over the 4% that an ECO may" }

# Refill and join the supplies
filler_placement $fillers
global_connect
check_placement

# Write the step's database and its constraints
write_db $::env(ECO_RESULT)
write_sdc -no_timestamp [file rootname $::env(ECO_RESULT)].sdc
