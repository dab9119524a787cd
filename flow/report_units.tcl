# Rawlins-CW failing endpoints by unit

# Return the unit of a pin: the first level of its instance name, or the
# interface of a port
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^([a-z]+)_} $name -> interface] && [llength [get_ports -quiet $name]]} { return "port $interface\_*" }
  regsub {^\\} $name {} name
  return [lindex [split $name "./"] 0]
}

# Print the paths' endpoints grouped by start and end unit, with the count and worst slack of each group
proc report_units {title paths} {
  puts "\n== failing $title by unit (start unit -> end unit): count, worst slack ps"
  set groups {}
  foreach path $paths {
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    if {![dict exists $groups $key]} { dict set groups $key [list 0 $slack] }
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  }
  foreach {key value} [lsort -stride 2 -real -index {1 1} $groups] {
    puts [format "%-60s %6d %8.1f" $key {*}$value]
  }
  puts "[llength $paths] failing $title"
}
