# Rawlins-CW clock tree figures at one corner

set corner $::env(REPORT_CORNER)
set_thread_count 4

# Read this corner's libraries alone, the database and its parasitics
set library_corners [list $corner]
source [file dirname [info script]]/libraries.tcl
read_db $::env(FLOW_DB)
if {[info exists ::env(REPORT_PARASITICS)]} {
  read_spef $::env(REPORT_PARASITICS)
  set wires "extracted parasitics"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set wires "placement estimates"
}

# Read the functional constraints for the built tree
if {[info exists ::env(REPORT_PERIOD)]} { set ::clk_core_period $::env(REPORT_PERIOD) }
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# Time the tree alone, without the derates of on-chip variation
unset_timing_derate
puts "clock tree: $corner corner, $wires, derates off"

# List the rising arrival at every register and SRAM clock pin of each clock
# Clock gates and the cells of the tree are no sinks and are left out.
set sram_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fakeregfile*"] -filter "direction == input"] {
  if {[string match *clk [get_property $pin lib_pin_name]]} {
    dict lappend sram_pins [get_full_name [get_property $pin clocks]] $pin
  }
}
foreach clock {clk_core clk_dq} {
  set registers {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[regexp {^(SDFH|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend registers $pin
    }
  }
  set macros [expr {[dict exists $sram_pins $clock] ? [dict get $sram_pins $clock] : {}}]
  if {![llength $registers] || ![llength $macros]} {
    error "clock tree: $clock reaches [llength $registers] registers and [llength $macros] SRAM clock pins"
  }
  foreach {kind pins} [list register $registers sram $macros] {
    foreach pin $pins {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} {
        error "clock tree: no rising arrival at [get_full_name $pin]"
      }
      puts [format "sink %s %s %s %.2f %.2f" $clock $kind [get_full_name $pin] $early $late]
    }
  }
}
puts "clock tree: done"
