# Rawlins-CW timing ECO to 935 MHz

set start $::env(ECO_START)
set output $::env(ECO_OUTPUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(ECO_THREADS)

# Read both corners and the routed base database
set library_corners {slow fast}
source $::env(ECO_FLOW)/libraries.tcl
read_db $start
set block [ord::get_db_block]
set_dont_use $::env(ECO_DONT_USE)

# Read the constraints of the ECO revision for the built tree
# The test pins stay free, as in the base flow, so that hold repair sees the shift paths.
set ::env(FLOW_TEST_PINS_FREE) 1
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $output/start.spef
foreach corner $library_corners { read_spef -corner $corner $output/start.spef }

# Report the start
puts "\n== start at $::clk_core_period ps"
report_worst_slack -max
report_tns
report_worst_slack -min

# Note each cell's master and place before the round
set instances_before 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set before([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  incr instances_before
}

# Take out the fillers, and note their masters for the refill
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} { lappend fillers [[$inst getMaster] getName] }
}
set fillers [lsort -unique $fillers]
remove_fillers

# Hold the clock tree
# The tree is frozen with the floorplan, so its cells and nets are out of
# the repair's reach.
set clock_cells 0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  $net setDoNotTouch 1
  incr clock_nets
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      [$iterm getInst] setDoNotTouch 1
      incr clock_cells
    }
  }
}
puts "eco: $clock_nets clock nets and $clock_cells clock cells held"

# Repair setup, then hold, by sizing, threshold swaps and buffers
# Pin swaps, cloning, buffer removal, rebuilt logic and copied registers are
# left out, because the frozen netlist allows only resizing and buffering.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7 -signal M2-M7
global_route -start_incremental
repair_timing -setup -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_placing_again \
  -copy_registers off -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Legalize the new and resized cells alone
# Every cell that the round left in place is locked meanwhile, so that
# detailed placement moves only what changed.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    lappend changed $inst
  } elseif {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Count the round's changes
set added 0
set resized 0
set moved 0
foreach inst $changed {
  set name [$inst getName]
  if {![info exists before($name)]} {
    incr added
    continue
  }
  incr resized
  if {[lrange $before($name) 1 2] ne [$inst getLocation]} { incr moved }
}
set removed [expr {$instances_before + $added - [llength [lmap inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set inst
}]]}]
set touched [expr {$added + $resized + $removed}]
set share [expr {100.0 * $touched / $instances_before}]
puts [format "eco: %d cells added, %d resized (%d of them moved), %d removed; %d of %d instances (%.2f%%)" \
  $added $resized $moved $removed $touched $instances_before $share]
if {$share > 4.0} { error "eco: the round touched $share% of the instances, over the 4% that an ECO may" }

# Free the wires of every net on a changed cell
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $nets] nets to route again"

# Route them, refill and join the supplies
global_route -end_incremental -congestion_report_file $output/congestion.rpt
detailed_route -output_drc $output/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -droute_end_iter 64 -verbose 1
filler_placement $fillers
global_connect
check_placement

# Write the ECO database and its constraints
write_db $output/5_route.odb
write_sdc -no_timestamp $output/5_route.sdc
