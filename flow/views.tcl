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
  write_abstract_lef -bloat_occupied_layers $directory/cell_writer.lef
  puts "views: abstract written"
}
