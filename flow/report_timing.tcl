# Rawlins-CW stage timing at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set parasitics $::env(REPORT_PARASITICS)
set_thread_count 4

# Read one corner alone, as sign-off does
# With both corners in one session, derived figures such as generated views
# and mean clock arrivals mix them.
set library_corners [list $corner]
source [file dirname [info script]]/libraries.tcl
read_db $::env(FLOW_DB)

# Read the mode's constraints for a built tree
# REPORT_FUNC_SDC names other functional constraints, such as the ECO
# revision's, and REPORT_PERIOD another core period (ps).
if {[info exists ::env(REPORT_PERIOD)]} { set ::clk_core_period $::env(REPORT_PERIOD) }
set constraints [file dirname [info script]]/../constraints/cell_writer_$mode.sdc
if {$mode eq "func" && [info exists ::env(REPORT_FUNC_SDC)]} { set constraints $::env(REPORT_FUNC_SDC) }
set ::clock_tree_built 1
source $constraints
set_propagated_clock [all_clocks]

# Annotate the wires
source $platform/setRC.tcl
switch $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default { read_spef $parasitics }
}

# Summary
puts "\n== timing, $corner corner, $mode mode, $parasitics"
report_wns
report_tns
report_worst_slack -max
report_worst_slack -min
report_tns -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout

# Count hold misses
set hold_paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "hold misses [llength $hold_paths]"

# Report the clock tree
puts "\n== clock tree"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

# Report the tree alone, without the derates of on-chip variation
unset_timing_derate
puts "\n== clock tree without derates"
report_clock_latency -digits 1

# Report the spread of register clock arrivals, without macros and clock gates
foreach clock {clk_core clk_dq} {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  puts [format "register clock arrival %s: %d registers, %.1f to %.1f ps, spread %.1f ps" $clock [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# Restore the derates
source $constraints
set_propagated_clock [all_clocks]

# Count cells by threshold voltage
set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
    incr cells
  }
}
puts ""
dict for {vt count} $counts {
  puts [format "threshold %-4s %7d cells  %5.1f%%" ${vt}VT $count [expr {100.0 * $count / max(1, $cells)}]]
}

# Group the failing endpoints by unit
source [file dirname [info script]]/report_units.tcl
report_units "setup endpoints" [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
report_units "hold endpoints" $hold_paths

# Worst paths
puts "\n== worst paths"
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1
