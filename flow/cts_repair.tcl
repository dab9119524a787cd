# Rawlins-CW timing repair behind the clock tree

global sram_clock_pins clock_tree_built block leaves
set block [ord::get_db_block]

# Return the sequential cells whose clock pin ends a branch of the tree
proc is_register {master} {
  return [expr {[$master isSequential] && ![string match ICG* [$master getName]]}]
}

# Return the clock-tree nets of a port that reach registers with no gate between
proc ungated_leaf_nets {port} {
  set leaves {}
  set frontier [list [[$::block findBTerm $port] getNet]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    set feeds_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[is_register $master]} {
        set feeds_registers 1
      } elseif {[regexp {^(BUF|INV|CLKBUF|HB)} [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
      }
    }
    if {$feeds_registers && [llength [$net getBTerms]] == 0} { lappend leaves $net }
  }
  return $leaves
}

# Return the output pin that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
  }
  return NULL
}

# Give each SRAM its own branch of the register tree
# A macro clock pin loads 25 fF, as much as 50 register pins, so a leaf net
# that took it on would clock the macro over 100 ps late. Each macro gets a
# chain of buffers that taps the tree some levels above the leaf net nearest
# to it, spread from the tap's driver to the macro: the first buffer's small
# input adds little to the tree's net, and the last one is strong enough for
# the pins.
foreach port {clk_core clk_dq} { set leaves($port) [ungated_leaf_nets $port] }
set groups {}
foreach entry $sram_clock_pins {
  lassign $entry inst_name pin_name port
  dict lappend groups [list $inst_name $port] $pin_name
}

# Return the leaf net of a clock tree nearest to a macro pin
proc nearest_leaf {inst pin_name port} {
  lassign [[$inst findITerm $pin_name] getAvgXY] found x y
  set best NULL
  foreach net $::leaves($port) {
    lassign [[[net_driver $net] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "cts: no leaf of the $port tree near [$inst getName]" }
  return $best
}

# Build a macro's branch: tap the tree $levels buffers above its nearest leaf
# buffer, then chain the cells in $stages. Returns the branch's cells and nets.
proc build_branch {index key pin_names levels stages} {
  lassign $key inst_name port
  set inst [$::block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found x y
  set leaf_buffer [[net_driver [nearest_leaf $inst [lindex $pin_names 0] $port]] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set feed_driver [net_driver $feed]
    if {$feed_driver ne "NULL" && [regexp {^BUF} [[[$feed_driver getInst] getMaster] getName]]} {
      set upper [[[$feed_driver getInst] findITerm A] getNet]
      if {[net_driver $upper] ne "NULL"} { set feed $upper }
    }
  }
  regexp {_ASAP7_75t_[A-Z]+$} [[$leaf_buffer getMaster] getName] flavour
  set feed_driver [net_driver $feed]
  lassign [[$feed_driver getInst] getLocation] feed_x feed_y
  set input $feed
  set made {}
  set last [expr {max(1, [llength $stages] - 1)}]
  foreach cell $stages {
    set step [expr {[llength $made] / 2}]
    set output [odb::dbNet_create $::block "clknet_sram_${index}_${step}_$port"]
    $output setSigType CLOCK
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $cell$flavour] "clkbuf_sram_${index}_${step}_$port"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($feed_x + $step * ($x - $feed_x) / double($last))}] \
      [expr {round($feed_y + $step * ($y - $feed_y) / double($last))}]
    $buffer setPlacementStatus PLACED
    lappend made $buffer $output
    set input $output
  }
  foreach pin_name $pin_names { [$inst findITerm $pin_name] connect $input }
  return $made
}

# Remove a branch and free its macro's clock pins
proc remove_branch {key pin_names made} {
  set inst [$::block findInst [lindex $key 0]]
  foreach pin_name $pin_names { [$inst findITerm $pin_name] disconnect }
  foreach {buffer output} $made {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

# Return the mean late rising arrival at a list of clock pins, in ps
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

# Time the tree as built so far
set clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Choose each branch by its timed arrival
# Every variant is built for all macros at once, and each macro keeps the
# one whose late arrival lies nearest its clock's mean register arrival.
# Depth alone doesn't serve: the tail banks' branches came out 13 to 27 ps
# after that mean at SS, and the refill clock's 35 to 39 ps.
set variants {
  {2 {BUFx8 BUFx8 BUFx12f}} {2 {BUFx8 BUFx12f}}
  {3 {BUFx8 BUFx8 BUFx12f}} {3 {BUFx8 BUFx12f}}
  {4 {BUFx8 BUFx8 BUFx12f}} {4 {BUFx8 BUFx12f}}
}
# A revision may add variants in SRAM_BRANCH_VARIANTS, after these, so that
# the base's choice stays as it was.
if {[info exists ::env(SRAM_BRANCH_VARIANTS)]} { lappend variants {*}$::env(SRAM_BRANCH_VARIANTS) }
set branches {}
set chosen {}
foreach variant $variants {
  lassign $variant levels stages
  set index 0
  dict for {key pin_names} $groups {
    incr index
    if {[dict exists $branches $key]} { remove_branch $key $pin_names [dict get $branches $key] }
    dict set branches $key [build_branch $index $key $pin_names $levels $stages]
  }
  estimate_parasitics -placement
  if {![info exists register_mean]} {
    foreach port {clk_core clk_dq} {
      set pins {}
      foreach pin [all_registers -rise_clock $port -clock_pins] {
        if {[regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} { lappend pins $pin }
      }
      set register_mean($port) [mean_arrival $pins]
      puts [format "cts: %s registers' mean late arrival %.1f ps" $port $register_mean($port)]
    }
  }
  dict for {key pin_names} $groups {
    lassign $key inst_name port
    set offset [expr {[mean_arrival [lmap name $pin_names { get_pins $inst_name/$name }]] - $register_mean($port)}]
    puts [format "cts: %-48s %s tap %d levels up, %d buffers: %+.1f ps" $inst_name $port $levels [llength $stages] $offset]
    if {![dict exists $chosen $key] || abs($offset) < abs([lindex [dict get $chosen $key] 0])} {
      dict set chosen $key [list $offset $levels $stages]
    }
  }
}

# Build the chosen branches
set index 0
dict for {key pin_names} $groups {
  incr index
  remove_branch $key $pin_names [dict get $branches $key]
  lassign [dict get $chosen $key] offset levels stages
  build_branch $index $key $pin_names $levels $stages
  puts [format "cts: %s %s on a branch %d levels up with %d buffers, %+.1f ps from its registers' mean" \
    [lindex $key 0] [join $pin_names ,] $levels [llength $stages] $offset]
}
global_connect
detailed_placement

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# Read the constraints again
# Port budgets refer to the registers' mean clock arrival, which the
# branches and the placement above have moved.
set clock_tree_built 1
source $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the slack
foreach corner $::env(CORNERS) {
  puts "\n== clock tree, corner $corner"
  report_clock_skew -corner $corner -digits 1
  report_clock_latency -corner $corner -digits 1
}
puts "\n== slack behind the tree, both corners"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_design_area
