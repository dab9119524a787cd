# Rawlins-CW hand-off views at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set directory $::env(VIEW_DIR)
set_thread_count 4

# Read this corner's libraries alone
# With both corners loaded, the fast model would take the slow clock-to-output.
set library_corners [list $corner]
source [file dirname [info script]]/libraries.tcl
read_db $::env(FLOW_DB)

# Read the functional constraints for the built tree, at the core period in VIEW_PERIOD (ps) if given
if {[info exists ::env(VIEW_PERIOD)]} { set ::clk_core_period $::env(VIEW_PERIOD) }
set ::clock_tree_built 1
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# Extract the routed wires and write them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $directory/cell_writer_$corner.spef
read_spef $directory/cell_writer_$corner.spef
puts "views: parasitics of $corner written"

# Write the timing model
# The model carries the tree's own delay, so the clock source latency is zeroed.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cell_writer_$corner -cell_name cell_writer $directory/cell_writer_$corner.lib
puts "views: timing model of $corner written"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $directory/cell_writer.lef.new

  # Find the M7 reservation stripes
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set units [$block getDbUnitsPerMicron]
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
      error "views: an M7 blockage at x = [expr {[$box xMin] / double($units)}] um stops short of the die edges"
    }
    lappend stripes [list [$box xMin] [$box xMax]]
  }
  if {![llength $stripes]} { error "views: no M7 reservation in [$block getName]" }

  # Obstruct M7 between the stripes only
  # The abstract obstructs every layer in use over the whole die, which would
  # close the stripes that the top routes through.
  set rects {}
  set x [$die xMin]
  foreach stripe [lsort -integer -index 0 $stripes] {
    lassign $stripe low high
    if {$low > $x} { lappend rects [list $x $low] }
    set x [expr {max($x, $high)}]
  }
  if {$x < [$die xMax]} { lappend rects [list $x [$die xMax]] }
  set lines [lmap rect $rects {
    format "     RECT  %g %g %g %g ;" [expr {[lindex $rect 0] / double($units)}] [expr {[$die yMin] / double($units)}] \
      [expr {[lindex $rect 1] / double($units)}] [expr {[$die yMax] / double($units)}]
  }]
  set stream [open $directory/cell_writer.lef.new]
  set text [read $stream]
  close $stream
  set obstructions [string first "\n  OBS\n" $text]
  set pattern {\n    LAYER M7 ;\n( *RECT [^;]*;\n)(?= *(LAYER|END))}
  if {$obstructions < 0 || ![regexp -start $obstructions -indices $pattern $text -> span]} {
    error "views: the abstract has no single M7 obstruction to open"
  }
  set text [string replace $text {*}$span "[join $lines \n]\n"]
  set stream [open $directory/cell_writer.lef.new w]
  puts -nonewline $stream $text
  close $stream
  file rename -force $directory/cell_writer.lef.new $directory/cell_writer.lef
  puts "views: abstract written, M7 open in [llength $stripes] stripes"
}
