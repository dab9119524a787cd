# Rawlins-CW scan chain order by clock leaf

source [file join [file dirname [info script]] scan_common.tcl]
set chain_count 16
set report_file $::env(REPORTS_DIR)/scan_chains_cts.tsv

# Return the scan inputs that a net reaches directly or through buffers, with those buffers
proc scan_loads {net} {
  set pins {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend pins $iterm
    } elseif {[regexp {^BUF} [[$inst getMaster] getName]] && ![string match scan_out_driver_* [$inst getName]]} {
      lassign [scan_loads [pin_net $inst Y]] more_pins more_buffers
      if {[llength $more_pins]} {
        lappend pins {*}$more_pins
        lappend buffers $inst {*}$more_buffers
      }
    }
  }
  return [list $pins $buffers]
}

# Order the registers of one chain by clock leaf
# Each leaf net keeps its registers together, so that nearly every link of
# the chain joins two registers of one leaf buffer and needs no hold buffer.
# The leaves follow the serpentine of the placement stitch, down the west
# half of the strip and back up the east half.
proc order_by_leaf {registers} {
  set leaves {}
  foreach inst $registers { dict lappend leaves [[pin_net $inst CLK] getName] $inst }
  set centres {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [$inst getLocation] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    lappend centres [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
  }
  lassign [serpentine_runs $centres] down up
  set order {}
  foreach centre $down {
    set points [lmap inst [dict get $leaves [lindex $centre 0]] { list $inst [lindex [$inst getLocation] 1] }]
    lappend order {*}[lmap point [lsort -integer -decreasing -index 1 $points] { lindex $point 0 }]
  }
  foreach centre $up {
    set points [lmap inst [dict get $leaves [lindex $centre 0]] { list $inst [lindex [$inst getLocation] 1] }]
    lappend order {*}[lmap point [lsort -integer -index 1 $points] { lindex $point 0 }]
  }
  return $order
}

# Trace each chain from its scan input, reorder it and stitch it again
set report [open_chain_report $report_file "stitched by location after global placement, then ordered by clock leaf"]
set spare_buffers {}
set moved_links 0
for {set index 0} {$index < $chain_count} {incr index} {
  set head [[$block findBTerm "scan_in\[$index\]"] getNet]
  set net $head
  set chain {}
  while {1} {
    lassign [scan_loads $net] pins buffers
    if {[llength $pins] == 0} break
    if {[llength $pins] > 1} { error "scan reorder: chain $index forks after [llength $chain] registers" }
    set inst [[lindex $pins 0] getInst]
    if {[llength $chain] == 0} { set head [[lindex $pins 0] getNet] }
    lappend chain $inst
    lappend spare_buffers {*}$buffers
    set net [pin_net $inst QN]
  }
  set driver [$block findInst "scan_out_driver_$index"]
  if {$driver eq "NULL" || [llength $chain] == 0} { error "scan reorder: chain $index is not stitched" }

  set order [order_by_leaf $chain]
  set previous $head
  foreach inst $order old $chain {
    if {$inst ne $old} { incr moved_links }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [pin_net $inst QN]
  }
  set driver_input [$driver findITerm A]
  $driver_input disconnect
  $driver_input connect $previous

  write_chain_rows $report $index $order
  set leaf_count [llength [lsort -unique [lmap inst $order { [pin_net $inst CLK] getName }]]]
  puts "scan reorder: chain $index has [llength $order] registers on $leaf_count clock leaves"
}
close $report

# Remove the buffers that only carried scan links
set removed 0
set spare_buffers [lsort -unique $spare_buffers]
while {1} {
  set kept {}
  foreach inst $spare_buffers {
    set out [pin_net $inst Y]
    if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      incr removed
    } else {
      lappend kept $inst
    }
  }
  if {[llength $kept] == [llength $spare_buffers]} break
  set spare_buffers $kept
}
puts "scan reorder: $moved_links registers changed place, $removed link buffers removed, order written to $report_file"
