# Rawlins-CW scan chains

source [file join [file dirname [info script]] scan_common.tcl]
set report_file $::env(REPORTS_DIR)/scan_chains.tsv

# Return the net of a port
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan stitch: no port $name" }
  return [$bterm getNet]
}

# Order registers into a chain that runs down the west half of its strip and back up the east half
proc serpentine {registers} {
  lassign [serpentine_runs [lmap inst $registers { list $inst {*}[$inst getLocation] }]] down up
  return [lmap point [concat $down $up] { lindex $point 0 }]
}

# Split registers into balanced strips from west to east
proc strips {registers count} {
  set by_x [lsort -integer -index 1 [lmap inst $registers { list $inst {*}[$inst getLocation] }]]
  set total [llength $by_x]
  set result {}
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    lappend result [lmap point [lrange $by_x $first $last] { lindex $point 0 }]
  }
  return $result
}

# Sort the scan flops by clock
set core_registers {}
set dq_registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  switch [clock_root $inst] {
    clk_core { lappend core_registers $inst }
    clk_dq { lappend dq_registers $inst }
    default { error "scan stitch: [$inst getName] has no clock port" }
  }
}
puts "scan stitch: [llength $core_registers] scan flops on clk_core, [llength $dq_registers] on clk_dq"

# Form the chains
# Chains 0 to 14 take balanced strips of the core registers from west to
# east, in the order of their ports on the north edge. Chain 15 holds the
# refill registers.
set chains [strips $core_registers $core_chains]
lappend chains $dq_registers
set chains [lmap chain $chains { serpentine $chain }]

# Stitch each chain, scan_in to the first SI and each QN to the next SI
# SDFH has only QN, so every stage inverts. A chain of odd length ends in an
# inverter and an even one in a buffer, so that scan_out repeats scan_in.
set output_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set output_inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
set report [open_chain_report $report_file "stitched by location after global placement"]
foreach chain $chains index [lsearch -all $chains *] {
  set length [llength $chain]
  if {$length == 0} { error "scan stitch: chain $index is empty" }
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [pin_net $inst QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }

  # Drive scan_out from the last register
  set out_net [port_net "scan_out\[$index\]"]
  set driver [net_driver $out_net]
  if {$driver ne "NULL"} { $driver disconnect }
  set master [expr {$length % 2 ? $output_inverter : $output_buffer}]
  set cell [odb::dbInst_create $block $master "scan_out_driver_$index"]
  lassign [[lindex $chain end] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $previous
  [$cell findITerm Y] connect $out_net

  write_chain_rows $report $index $chain
  puts "scan stitch: chain $index has $length registers"
}
close $report

# Remove the tie cells and buffers that drove the scan outputs in the RTL
foreach inst [$block getInsts] {
  if {![regexp {^(TIELO|TIEHI|BUF)} [[$inst getMaster] getName]]} continue
  set out [expr {[$inst findITerm L] ne "NULL" ? "L" : ([$inst findITerm H] ne "NULL" ? "H" : "Y")}]
  set net [pin_net $inst $out]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
  }
}
global_connect
puts "scan stitch: chain order written to $report_file"
