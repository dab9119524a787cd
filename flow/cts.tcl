# Rawlins-CW clock tree preparation

# The flow sources this inside a procedure, so the names that the repair step reads later are global.
global sram_clock_pins
set block [ord::get_db_block]

# Price clock wires as M5
# The tree is routed on M5 and above, whose resistance is less than half of
# the platform's clock estimate.
set_wire_rc -clock -layer M5

# Detach the SRAM clock pins
# Left on their clocks, the macros would get a tree of their own, clocked
# well ahead of the registers that drive their inputs. The repair step hangs
# each pin on the register tree once that is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "CLOCK"} continue
    set iterm [$inst findITerm [$mterm getName]]
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend sram_clock_pins [list [$inst getName] [$mterm getName] [$net getName]]
    $iterm disconnect
  }
}
if {[llength $sram_clock_pins] != 20} {
  error "cts: expected 20 SRAM clock pins, found [llength $sram_clock_pins]"
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins detached until the register tree is built"
