# Rawlins-CW stand-alone constraints

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set committed [file normalize $::env(VIEW_SDC)]
set output $::env(VIEW_OUTPUT)
set helper /opt/signoff/sdc.tcl
set tolerance 0.5
set_thread_count 4

# Read this corner alone, with the extracted wires
set library_corners [list $corner]
source [file dirname [info script]]/libraries.tcl
read_db $::env(FLOW_DB)
read_spef $::env(VIEW_SPEF)

# Worst slack of the paths from or to some ports, by the clock of the port's delay
proc port_slacks {direction ports check} {
  set option [dict get {inputs -from outputs -to} $direction]
  set side [dict get {inputs startpoint_clock outputs endpoint_clock} $direction]
  set ends [find_timing_paths $option $ports -path_delay [dict get {setup max hold min} $check] \
    -group_path_count 1 -endpoint_path_count 1]
  set slacks {}
  foreach end $ends {
    set clock [get_property $end $side]
    set clock [expr {$clock eq "" ? "unclocked" : [get_full_name $clock]}]
    set slack [get_property $end slack]
    if {![dict exists $slacks $clock] || $slack < [dict get $slacks $clock]} { dict set slacks $clock $slack }
  }
  return $slacks
}

# Worst slacks of each interface and of the whole design
# An interface is the ports of one direction that share the first word of
# their name, such as the outputs bw_*.
proc interface_slacks {} {
  set interfaces {}
  foreach {direction ports} [list inputs [all_inputs -no_clocks] outputs [all_outputs]] {
    foreach port $ports {
      dict lappend interfaces "$direction [lindex [split [get_full_name $port] _] 0]" $port
    }
  }
  set slacks [list "design setup" [worst_slack -max] "design hold" [worst_slack -min]]
  dict for {interface ports} $interfaces {
    foreach check {setup hold} {
      dict for {clock slack} [port_slacks [lindex $interface 0] $ports $check] {
        dict set slacks "$interface $clock $check" $slack
      }
    }
  }
  return $slacks
}

# Time the committed constraints, with the reference registers that they pick
if {[info exists ::env(FLOW_TEST_PINS_FREE)]} {
  error "handoff_sdc: FLOW_TEST_PINS_FREE is set, which frees the test pins of the layout constraints"
}
set ::clock_tree_built 1
source $committed
set_propagated_clock [all_clocks]
set before [interface_slacks]
puts "handoff_sdc: $mode mode at the $corner corner, [dict size $before] groups of paths timed"

# Clock arrival at each reference register, early and late
set arrivals {}
foreach clock [lmap object [all_clocks] { get_full_name $object }] {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} { error "handoff_sdc: no reference register for $clock, which needs a built clock tree" }
  set pin [lindex $words $at+1]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict set arrivals $clock [dict create pin [get_full_name $pin] min $early max $late]
  puts [format "handoff_sdc: %s reference %s, arrival %.3f early and %.3f late" \
    $clock [get_full_name $pin] $early $late]
}

# Run the committed file again in a reader of its own
# The reader keeps each constraint as text, with its objects as the queries
# that found them. It keeps each port delay with a reference register apart,
# with the arrival folded in. VIEW_CHECK_ONLY skips the writing and checks
# the file that stands at the output.
if {[info exists ::env(VIEW_CHECK_ONLY)]} {
  puts "handoff_sdc: checking $output as it stands"
} else {
  set reader [interp create]
  $reader eval [list set ::arrivals $arrivals]
  $reader eval [list set ::helper $helper]
  $reader eval {
    set ::lines {}
    set ::objects {}

    # Keep object queries as text
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
        all_inputs all_outputs all_clocks all_registers} {
      proc $query {args} "remember $query {*}\$args"
    }
    proc remember {query args} {
      set handle "@object[dict size $::objects]"
      dict set ::objects $handle [list $query {*}[lmap word $args { regsub -all {\s+} [string trim $word] " " }]]
      return $handle
    }

    # Write an argument back as text
    proc queries {word} {
      if {![string is list $word] || ![llength $word]} { return {} }
      foreach item $word {
        if {![dict exists $::objects $item]} { return {} }
      }
      lmap item $word { dict get $::objects $item }
    }
    proc spell {word} {
      set queries [queries $word]
      if {[llength $queries] == 1} { return "\[[lindex $queries 0]\]" }
      if {[llength $queries]} { return "\[concat [join [lmap query $queries { string cat {[} $query {]} }]]\]" }
      if {[string match @* $word]} { error "handoff_sdc: objects mixed with text in '$word'" }
      if {[string is double -strict $word] || [regexp {^-?[A-Za-z_][A-Za-z0-9_]*$} $word]} { return $word }
      return [list $word]
    }
    proc keep {command words} {
      lappend ::lines [join [concat $command [lmap word $words { spell $word }]]]
    }
    foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_drive set_load
        set_input_transition
        set_max_delay set_min_delay set_false_path set_multicycle_path set_clock_groups set_disable_timing
        set_max_transition set_max_capacitance set_max_fanout} {
      proc $command {args} "keep $command \$args"
    }

    # Fold the reference register's clock arrival into a port delay
    # An input is launched at the register's late arrival for setup and its
    # early one for hold, and an output is captured at the early one for setup
    # and the late one for hold.
    proc port_delay {command direction words} {
      set options {}
      set values {}
      set sides {}
      set reference ""
      for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        switch -- $word {
          -max - -min { lappend sides [string range $word 1 end] }
          -clock { lappend options -clock [lindex $words [incr index]] }
          -reference_pin { set reference [lindex $words [incr index]] }
          -rise - -fall - -add_delay - -clock_fall { lappend options $word }
          default {
            if {[string match -* $word]} { error "handoff_sdc: $command $word is not handled" }
            lappend values $word
          }
        }
      }
      if {[llength $values] != 2} { error "handoff_sdc: $command needs a delay and ports: $words" }
      lassign $values delay ports
      if {$reference eq ""} {
        keep $command $words
        return
      }
      set clock [string range $reference [string length @reference:] end]
      if {![llength $sides]} { set sides {max min} }
      foreach side $sides {
        set used [expr {$direction eq "inputs" ? $side : ($side eq "max" ? "min" : "max")}]
        set sign [expr {$direction eq "inputs" ? 1 : -1}]
        set value [expr {$delay + $sign * [dict get $::arrivals $clock $used]}]
        foreach part [interfaces $ports] {
          lappend ::lines [list @delay $command $direction $clock $side $value $options [spell $part] [queries $part]]
        }
      }
    }

    # Split one port query by interface, so that each gets its own credit
    proc interfaces {ports} {
      set queries [queries $ports]
      if {[llength $queries] != 1 || [llength [lindex $queries 0]] != 2 || [lindex $queries 0 0] ne "get_ports"} {
        return [list $ports]
      }
      set groups {}
      foreach pattern [lindex $queries 0 1] {
        dict lappend groups [lindex [split $pattern _] 0] $pattern
      }
      if {[dict size $groups] == 1} { return [list $ports] }
      lmap patterns [dict values $groups] { remember get_ports [join $patterns] }
    }
    proc set_input_delay {args} { port_delay set_input_delay inputs $args }
    proc set_output_delay {args} { port_delay set_output_delay outputs $args }

    # The helper names the reference register, and propagates the clocks
    proc at_mean_arrival {clock} {
      if {![dict exists $::arrivals $clock]} { error "handoff_sdc: no arrival measured for $clock" }
      return [list -clock $clock -reference_pin @reference:$clock]
    }
    rename source read_file
    proc source {file} {
      if {[file normalize $file] eq $::helper} {
        lappend ::lines "" "# Clocks through the built tree" "set_propagated_clock \[all_clocks\]" ""
        return
      }
      lappend ::lines "" "# Read from [file tail $file]"
      uplevel #0 [list read_file $file]
    }
    proc unknown {args} { error "handoff_sdc: [lindex $args 0] is no command that the reader keeps" }
  }
  $reader eval [list source $committed]
  set lines [$reader eval {set ::lines}]
  interp delete $reader

  # Credit of the common clock path
  # Timing credits the clock path that a port path shares with its reference
  # register, and a plain delay has no such path. Time each delay's ports with
  # and without the credit, and fold the difference of the worst into it.
  set delays [lsearch -all -glob $lines "@delay *"]
  foreach crpr {1 0} {
    set ::sta_crpr_enabled $crpr
    foreach index $delays {
      lassign [lindex $lines $index] - command direction clock side value options text queries
      set ports [concat {*}[lmap query $queries { uplevel #0 $query }]]
      set slacks [port_slacks $direction $ports [dict get {max setup min hold} $side]]
      dict set worst $index $crpr [expr {[dict exists $slacks $clock] ? [dict get $slacks $clock] : ""}]
    }
  }
  set ::sta_crpr_enabled 1
  foreach index $delays {
    lassign [lindex $lines $index] - command direction clock side value options text queries
    lassign [list [dict get $worst $index 1] [dict get $worst $index 0]] credited plain
    set credit 0.0
    if {$credited ne "" && $plain ne ""} { set credit [expr {$credited - $plain}] }
    set value [expr {$side eq "max" ? $value - $credit : $value + $credit}]
    lset lines $index [join [concat $command $options -$side [format %.3f $value] [list $text]]]
    puts [format "handoff_sdc: %s -%s on %s, credit %.3f" $command $side $text $credit]
  }

  # Write the file
  set title [dict get {func "functional mode" shift "scan shift mode"} $mode]
  set stream [open $output.new w]
  puts $stream "# Rawlins-CW $title at the $corner corner, stand-alone"
  puts $stream ""
  puts $stream "# Port delays count from the clock port. Each holds the clock arrival, at this corner,"
  puts $stream "# at the register nearest the mean arrival of its clock, less the common clock"
  puts $stream "# path that the worst path of those ports shares with that register:"
  dict for {clock arrival} $arrivals {
    puts $stream [format "#   %s at %s, %.3f ps early, %.3f ps late" $clock [dict get $arrival pin] \
      [dict get $arrival min] [dict get $arrival max]]
  }
  foreach line $lines { puts $stream $line }
  close $stream
  file rename -force $output.new $output
  puts "handoff_sdc: wrote [llength $lines] lines to $output"
}

# Time the written file alone
# The first new mode takes the place of the default one and drops the
# committed constraints, so the session then sees the written file only.
set_mode standalone
read_sdc $output
set after [interface_slacks]

# Compare each interface, and the whole design
set misses 0
foreach key [lsort [dict keys [dict merge $before $after]]] {
  if {![dict exists $before $key] || ![dict exists $after $key]} {
    puts "handoff_sdc: $key is timed by one file only"
    incr misses
    continue
  }
  set gap [expr {[dict get $after $key] - [dict get $before $key]}]
  set verdict [expr {abs($gap) <= $tolerance ? "same" : "MISMATCH"}]
  if {$verdict ne "same"} { incr misses }
  puts [format "handoff_sdc: %-32s committed %9.3f  stand-alone %9.3f  gap %7.3f  %s" $key \
    [dict get $before $key] [dict get $after $key] $gap $verdict]
}
if {$misses} {
  error "handoff_sdc: $misses groups of paths differ by more than $tolerance ps"
}
puts "handoff_sdc: $output gives the committed worst slacks within $tolerance ps"
