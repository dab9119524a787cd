# Netlist of a layout database

read_db $::env(CHECKS_DB)

# Drop the ports that the RTL leaves unconnected, so that their drivers stay as internal nets
if {[info exists ::env(CHECKS_DROP_PORTS)]} {
  set dropped 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $::env(CHECKS_DROP_PORTS) [$bterm getName]]} {
      # Free the port's net first: the layout holds the nets of buffered ports.
      set net [$bterm getNet]
      if {$net ne "NULL"} { $net setDoNotTouch 0 }
      odb::dbBTerm_destroy $bterm
      incr dropped
    }
  }
  if {$dropped == 0} { error "write netlist: no port matches $::env(CHECKS_DROP_PORTS)" }
  puts "write netlist: dropped $dropped ports matching $::env(CHECKS_DROP_PORTS)"
}

write_verilog $::env(CHECKS_NETLIST)
