# Rawlins-CW hand-off views at one corner

set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set corner $::env(VIEW_CORNER)
set directory $::env(VIEW_DIR)
set_thread_count 4

# Read this corner's libraries alone
# With both corners loaded, the fast model would take the slow clock-to-output.
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach file [list asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $libraries/$file
  }
}
read_liberty $libraries/fakeregfile_32x46.lib
read_liberty $libraries/fakeregfile_128x64.lib
read_db $::env(FLOW_DB)

# Read the functional constraints for the built tree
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
