# Rawlins-CW placed timing

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Read the slow corner and the placed design, timed at the core period in REPORT_PERIOD (ps)
# REPORT_FUNC_SDC names a revision's own functional constraints, which set their own period.
set library_corners slow
source [file dirname [info script]]/libraries.tcl
read_db $::env(FLOW_DB)
set ::clk_core_period $::env(REPORT_PERIOD)
set constraints [file dirname [info script]]/../constraints/cell_writer_func.sdc
if {[info exists ::env(REPORT_FUNC_SDC)]} { set constraints $::env(REPORT_FUNC_SDC) }
read_sdc $constraints
source $platform/setRC.tcl
estimate_parasitics -placement

# Summary
puts "\n== placed timing, slow corner, func mode, clk_core at [get_property [get_clocks clk_core] period] ps"
report_wns
report_tns
report_worst_slack -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout

# Count cells by threshold voltage
set counts {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
    incr cells
  }
}
dict for {vt count} $counts {
  puts [format "threshold %-4s %7d cells  %5.1f%%" ${vt}VT $count [expr {100.0 * $count / max(1, $cells)}]]
}

# Group the failing endpoints by unit
source [file dirname [info script]]/report_units.tcl
report_units endpoints [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]

# Worst paths
puts "\n== worst paths"
foreach group {clk_core clk_dq} {
  report_checks -path_delay max -path_group $group -group_path_count 3 -fields {fanout cap slew} -digits 1
}
report_checks -path_delay min -group_path_count 3 -digits 1

# Congestion estimate
# A global route of the placed cells, with the flow's layer settings, shows
# where the M7 reservation and the east-edge buses crowd the tracks.
if {[info exists ::env(REPORT_CONGESTION)]} {
  puts "\n== congestion estimate by global routing"
  set_global_routing_layer_adjustment M2-M7 0.25
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -allow_congestion -congestion_report_file $::env(REPORT_CONGESTION)
}
