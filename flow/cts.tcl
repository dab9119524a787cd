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

# Hold the port buffers
# Timing repair behind the tree may rebuild logic onto the net between a
# port and its buffer, which leaves the port without a buffer, so each such
# net is kept as it is from here on. The scan ports meet their chains' end
# registers directly and the scan reorder joins them again, so only nets
# whose one cell pin is a buffer's are held.
set held 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {![string match BUF* [$master getName]]} continue
  $net setDoNotTouch 1
  incr held
}
puts "cts: $held port nets held"
