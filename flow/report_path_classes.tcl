# Rawlins-CW failing paths by class

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count 4

# Read the slow corner and the layout
set library_corners slow
source [file dirname [info script]]/libraries.tcl
read_db $::env(FLOW_DB)

# Read the functional constraints at the period in REPORT_PERIOD (ps), or those in REPORT_FUNC_SDC
if {[info exists ::env(REPORT_PERIOD)]} { set ::clk_core_period $::env(REPORT_PERIOD) }
set constraints [file dirname [info script]]/../constraints/cell_writer_func.sdc
if {[info exists ::env(REPORT_FUNC_SDC)]} { set constraints $::env(REPORT_FUNC_SDC) }
set ::clock_tree_built 1
source $constraints
set_propagated_clock [all_clocks]

# Annotate the wires
source $platform/setRC.tcl
read_spef $::env(REPORT_PARASITICS)

# Return the block of a pin: a port's interface, or two levels of its instance name
proc block_of {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]]} {
    regsub {\[.*} $name {} name
    return "port $name"
  }
  regsub {^\\} $name {} name
  set block [join [lrange [split $name "./"] 0 1] .]
  regsub -all {\[[0-9]+\]} $block {[*]} block
  regsub {\$_.*} $block {} block
  if {[string match *u_macro* $name]} { append block " (macro)" }
  return $block
}

# Return the class of a path from its start and end blocks
proc class_of {start end} {
  if {[string match "port *" $start] || [string match "port *" $end]} { return "ports" }
  if {[string match "* (macro)" $start]} { return "macro read" }
  if {[string match u_bank_router* $end]} { return "bank queue enqueue" }
  if {[string match u_config* $start]} { return "configuration" }
  if {[string match u_lane_intake* $start] || [string match u_enqueue_core.u_issue $end]} { return "grouping and issue" }
  if {[string match u_enqueue_core.u_pointer_window $end]} { return "pointer window" }
  if {[regexp {^u_enqueue_core\.u_(tail_state|allocator|issue)} $start]} { return "tail-state loop" }
  return "other"
}

# Group the failing setup endpoints by class, then by start and end block
# REPORT_SLACK_MAX (ps) counts the endpoints below that slack instead, to show the nearest classes of a layout that meets.
set slack_max [expr {[info exists ::env(REPORT_SLACK_MAX)] ? $::env(REPORT_SLACK_MAX) : 0}]
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max]
set classes {}
set blocks {}
foreach path $paths {
  set start [block_of [get_property $path startpoint]]
  set end [block_of [get_property $path endpoint]]
  set slack [get_property $path slack]
  set class [class_of $start $end]
  foreach {table key} [list classes $class blocks "$class: $start -> $end"] {
    if {![dict exists [set $table] $key]} { dict set $table $key [list 0 $slack 0.0] }
    lassign [dict get [set $table] $key] count worst total
    dict set $table $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  }
}

# Print both tables, worst first
puts "\n== setup endpoints below $slack_max ps by class at SS, clk_core at [get_property [get_clocks clk_core] period] ps"
puts [format "%-24s %8s %10s %12s" class endpoints "worst ps" "sum ps"]
foreach {key value} [lsort -stride 2 -real -index {1 1} $classes] {
  puts [format "%-24s %8d %10.1f %12.1f" $key {*}$value]
}
puts "[llength $paths] setup endpoints below $slack_max ps"
puts "\n== setup endpoints below $slack_max ps by class, start block and end block"
foreach {key value} [lsort -stride 2 -real -index {1 1} $blocks] {
  puts [format "%-100s %6d %8.1f %10.1f" $key {*}$value]
}
