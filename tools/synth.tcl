# Rawlins-CW synthesis

# Take the netlist, the constraints and the RTL files from the command line
lassign $argv netlist constraints
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM
set_thread_count 4

# Read the slow corner, LVT first so that it sets the units
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $libraries/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $libraries/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $libraries/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $libraries/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}

# Read the SRAMs last
read_liberty [list $libraries/fakeregfile_32x46.lib $libraries/fakeregfile_128x64.lib]
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# Bar the layout's list of cells
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register of the RTL
# The sign-off check of the RTL pairs registers by name and polarity, so none
# may be joined, dropped or stored inverted until the outline is frozen.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top cell_writer {*}$sources
read_sdc -read_dir /opt/signoff $constraints

# Synthesize
# Keep the inner stages as hints for the equivalence check
set stages [file join [file dirname $netlist] stages]
file delete -force $stages
synthesize -effort high -stages $stages
report_results
report_cell_usage
write_netlist $netlist

# Count cells by threshold voltage
set file [open $netlist r]
set text [read $file]
close $file
set cells 0
foreach vt {L R SL} {
  set count($vt) [regexp -all -line "^\\s*\\S+_ASAP7_75t_${vt}\\s" $text]
  incr cells $count($vt)
}
foreach vt {L R SL} {
  puts [format "threshold %-4s %7d cells  %5.1f%%" ${vt}VT $count($vt) [expr {100.0 * $count($vt) / $cells}]]
}

# Stop above the SLVT cap of 25% of cells
if {$count(SL) >= 0.25 * $cells} {
  error "SLVT cells are [format %.1f [expr {100.0 * $count(SL) / $cells}]]% of the netlist, over the cap of 25%"
}
