# Rawlins-CW scan flop swap

source [file join [file dirname [info script]] scan_common.tcl]
set reset_ports {rst_core_n rst_dq_n}

# Return the ports and registers that drive a net through buffers and inverters only
# Repair at the floorplan may buffer a reset net with clock inverters
# (CKINVDC) and in many levels, so those count as plain and the search goes
# up to 32 cells deep.
proc plain_sources {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
    set driver [net_driver $net]
    if {$driver eq "NULL"} { return {} }
    set cell [$driver getInst]
    if {[$cell findITerm CLK] ne "NULL"} { return [list register $cell] }
    if {![regexp {^(BUF|INV|CKINV|HB)} [[$cell getMaster] getName]] || [$cell findITerm A] eq "NULL"} { return {} }
    set net [pin_net $cell A]
  }
  return {}
}

# Find the synchronizers' first stages
# A first stage takes its data straight from a register of the other clock or
# from a reset port. It stays a plain flop, so that no scan path passes
# through a metastable node.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[1-3]_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} { lappend registers $inst }
}
foreach inst $registers { set domain([$inst getName]) [clock_root $inst] }
set first_stages {}
foreach inst $registers {
  lassign [plain_sources [pin_net $inst D]] kind source
  set crossing [expr {$kind eq "register" && [info exists domain([$source getName])] \
    && $domain([$source getName]) ne $domain([$inst getName])}]
  if {$crossing || ($kind eq "port" && $source in $reset_ports)} { lappend first_stages [$inst getName] }
}
puts "scan swap: [llength $first_stages] synchronizer first stages stay plain flops"
foreach name [lsort -dictionary $first_stages] { puts "scan swap:   $name" }

# Check them against the synchronizer wrappers, whose first flops are named first_stage
set named [lmap inst $registers { expr {[string match *first_stage* [$inst getName]] ? [$inst getName] : [continue]} }]
if {[lsort $named] ne [lsort $first_stages]} {
  foreach name $named {
    if {$name ni $first_stages} { puts "scan swap:   not found by its input: $name" }
  }
  foreach name $first_stages {
    if {$name ni $named} { puts "scan swap:   not named first_stage: $name" }
  }
  error "scan swap: the first stages found by their inputs differ from the registers named first_stage"
}

# Swap every other register for its scan twin
# SDFHx1 to x3 store and drive QN as the plain flops do, so only the pins
# move. The scan input stays open until the chains are stitched by location.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan swap: no net scan_en" }
set swapped 0
foreach inst $registers {
  set name [$inst getName]
  if {$name in $first_stages} continue
  if {$domain($name) ni {clk_core clk_dq}} { error "scan swap: $name is clocked from '$domain($name)'" }
  regexp {^DFFHQN(x[1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt
  set twin [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$vt]
  set nets [lmap pin {CLK D QN} { pin_net $inst $pin }]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped registers now scan flops"
