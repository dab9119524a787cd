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

# Hang each SRAM clock pin on the nearest leaf of its register tree
# The pin then sees the clock that its input registers see, and needs only
# the hold that the macro's own view asks for.
foreach port {clk_core clk_dq} { set leaves($port) [ungated_leaf_nets $port] }
foreach entry $sram_clock_pins {
  lassign $entry inst_name pin_name port
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach net $leaves($port) {
    lassign [[[net_driver $net] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "cts: no leaf of the $port tree for $inst_name/$pin_name" }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, %.1f um from its driver" $inst_name $pin_name [$best getName] \
    [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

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
