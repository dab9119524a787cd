# Rawlins-CW timing repair behind the clock tree

global sram_clock_pins clock_tree_built block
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
# that took it on would clock the macro over 100 ps late. The branch starts
# three levels above the nearest leaf and has three buffers, as the
# registers' branches do, spread from the driver of that net to the macro:
# the first one's small input adds little to the tree's net, and the last
# one is strong enough for the pins. With one strong buffer on the tree's
# net, that net slowed the registers below it by up to 35 ps.
foreach port {clk_core clk_dq} { set leaves($port) [ungated_leaf_nets $port] }
set groups {}
set index 0
foreach entry $sram_clock_pins {
  lassign $entry inst_name pin_name port
  dict lappend groups [list $inst_name $port] $pin_name
}
dict for {key pin_names} $groups {
  lassign $key inst_name port
  set inst [$block findInst $inst_name]
  lassign [[$inst findITerm [lindex $pin_names 0]] getAvgXY] found x y
  set best NULL
  foreach net $leaves($port) {
    lassign [[[net_driver $net] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "cts: no leaf of the $port tree near $inst_name" }
  set leaf_buffer [[net_driver $best] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  foreach level {1 2} {
    set feed_driver [net_driver $feed]
    if {$feed_driver ne "NULL" && [regexp {^BUF} [[[$feed_driver getInst] getMaster] getName]]} {
      set feed [[[$feed_driver getInst] findITerm A] getNet]
    }
  }
  regexp {_ASAP7_75t_[A-Z]+$} [[$leaf_buffer getMaster] getName] flavour
  lassign [[[net_driver $feed] getInst] getLocation] feed_x feed_y
  set stages {BUFx8 BUFx8 BUFx12f}
  set input $feed
  foreach cell $stages step {0 1 2} {
    incr index
    set output [odb::dbNet_create $block "clknet_sram_${index}_$port"]
    $output setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell$flavour] "clkbuf_sram_${index}_$port"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($feed_x + $step * ($x - $feed_x) / 2.0)}] [expr {round($feed_y + $step * ($y - $feed_y) / 2.0)}]
    $buffer setPlacementStatus PLACED
    set input $output
  }
  foreach pin_name $pin_names { [$inst findITerm $pin_name] connect $input }
  puts [format "cts: %s %s on its own branch from %s" $inst_name [join $pin_names ,] [$feed getName]]
}
global_connect
detailed_placement

# Order the scan chains by clock leaf
source [file join [file dirname [info script]] scan_reorder.tcl]

# Read the constraints again
# Port budgets now refer to the registers' mean clock arrival, which only
# exists once the tree is built.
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
