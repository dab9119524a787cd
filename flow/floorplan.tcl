# Rawlins-CW floorplan

# The flow sources this inside a procedure, so the names that procedures share are global.
global block tech dbu hold_buffer row_height die_width die_height
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {round($value * $::dbu)}] }

# Bar the flow's unused cells here too, since the repair that follows this
# script would otherwise use them and move registers off LVT.
set_dont_use $::env(DONT_USE_CELLS)

# Outline
# The die was sized by the synthesis of the full RTL (79,179 cells) for 46%
# utilization once every register has its scan twin, at 1.5:1 with the long
# edges west and east. Emptied, the two sizes are computed again.
set die_width 148.608
set die_height 222.480
set core_margin 1.08
if {$die_width eq ""} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regsub {^DFFHQN(x[0-9])} $name {SDFH\1} scan_name] && [set twin [[ord::get_db] findMaster $scan_name]] ne "NULL"} {
      set master $twin
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  set core_width [expr {sqrt($area / 0.46 / 1.5)}]
  set die_width [expr {ceil(($core_width + 2 * $core_margin) / 0.432) * 0.432}]
  set die_height [expr {ceil((1.5 * ($die_width - 2 * $core_margin) + 2 * $core_margin) / 2.16) * 2.16}]
  puts [format "floorplan: %.1f um2 of cells and macros" $area]
}
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]
initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(MAKE_TRACKS)

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set centre_x [expr {$die_width / 2.0}]
set centre_y [expr {$die_height / 2.0}]

# Macros
# The SRAM pins all lie on the M4 west edge of the LEF, so a macro in MY faces
# east. Origins are snapped to the site and M4 track grids (0.432 by 0.048),
# which keeps every pin on a track.
proc snap {value step} { return [expr {round($value / $step) * $step}] }
proc macros_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}
proc place_fixed {inst x y orient {shift 0.0}} {
  $inst setOrient $orient
  $inst setLocation [um [expr {[snap $x 0.432] + $shift}]] [um [snap $y 0.048]]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-44s %-3s at (%.3f, %.3f)" [$inst getName] $orient \
    [expr {[lindex [$inst getLocation] 0] / double($::dbu)}] [expr {[lindex [$inst getLocation] 1] / double($::dbu)}]]
}

# Size the pin-side keep-out for five hold buffers on every data input
# The band is a soft blockage, so global placement keeps logic out of it and
# hold repair can still put its buffers there.
set hold_buffer [[ord::get_db] findMaster [lindex $::env(HOLD_BUF_CELL) 0]]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
proc pin_band {master} {
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL" && ![string match *clk* [$mterm getName]]} { incr inputs }
  }
  set buffer_width [expr {[$::hold_buffer getWidth] / double($::dbu)}]
  set height [expr {[$master getHeight] / double($::dbu)}]
  set width [expr {5 * $inputs * $buffer_width * $::row_height / ($height * 0.5)}]
  return [expr {ceil($width / 0.216) * 0.216}]
}
set tail_banks [macros_of fakeregfile_32x46]
set prefetch_rams [macros_of fakeregfile_128x64]
if {[llength $tail_banks] != 8 || [llength $prefetch_rams] != 2} {
  error "floorplan: expected 8 tail banks and 2 prefetch macros, found [llength $tail_banks] and [llength $prefetch_rams]"
}
set halo_x $::env(MACRO_ROWS_HALO_X)
set tail_master [[lindex $tail_banks 0] getMaster]
set tail_width [expr {[$tail_master getWidth] / double($dbu)}]
set tail_height [expr {[$tail_master getHeight] / double($dbu)}]
set tail_band [pin_band $tail_master]
set prefetch_master [[lindex $prefetch_rams 0] getMaster]
set prefetch_width [expr {[$prefetch_master getWidth] / double($dbu)}]
set prefetch_height [expr {[$prefetch_master getHeight] / double($dbu)}]
set prefetch_band [pin_band $prefetch_master]
puts [format "floorplan: pin-side bands of %.3f um at the tail banks and %.3f um at the prefetch macros" $tail_band $prefetch_band]

# Place the tail banks in two columns of four, pins facing the tail-state logic between them
# The channel between the columns takes about a quarter of the core width.
set tail_channel [expr {max(0.28 * ($core_right - $core_left), 2 * ($halo_x + $tail_band) + 14.04)}]
set tail_pitch [expr {ceil(($tail_height + 4.32) / 4.32) * 4.32}]
set column_bottom [expr {$centre_y - (3 * $tail_pitch + $tail_height) / 2.0}]
foreach inst $tail_banks index {0 1 2 3 4 5 6 7} {
  set y [expr {$column_bottom + (3 - $index % 4) * $tail_pitch}]
  if {$index < 4} {
    place_fixed $inst [expr {$centre_x - $tail_channel / 2.0 - $tail_width}] $y MY
  } else {
    place_fixed $inst [expr {$centre_x + $tail_channel / 2.0}] $y R0
  }
}

# Place the prefetch macros in the south centre as a mirrored pair
# Their pins face the channel between them, which opens north to the
# allocator. The channel is wide enough for the taps of its short rows.
set prefetch_channel [expr {max(14.04, 2 * ($halo_x + $prefetch_band) + 8.64)}]
set prefetch_y [expr {$core_bottom + 2.16}]
place_fixed [lindex $prefetch_rams 0] [expr {$centre_x - $prefetch_channel / 2.0 - $prefetch_width}] $prefetch_y MY
# Shift the east one by four sites, half an M5 pitch, so that its pin column
# lies between M5 tracks as its mirrored partner's does. The 128x64 view
# starts its M4 supply stripes 0.024 um behind the pins, and with the pins
# under an M5 track the router dropped vias onto them that touched the
# stripes (313 shorts and spacing faults).
place_fixed [lindex $prefetch_rams 1] [expr {$centre_x + $prefetch_channel / 2.0}] $prefetch_y R0 0.216
if {$prefetch_y + $prefetch_height + 2.16 > $column_bottom} {
  error "floorplan: the die is too short for the prefetch macros below the tail banks"
}

# Draw the keep-outs on the pin sides
foreach inst [concat $tail_banks $prefetch_rams] {
  set box [$inst getBBox]
  set band [expr {[$inst getMaster] eq $tail_master ? $tail_band : $prefetch_band}]
  set reach [expr {[um $halo_x] + [um $band]}]
  if {[$inst getOrient] eq "MY"} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $blockage setSoft
}

# Pins
# Each list is spread evenly along its edge on the pin layer's tracks, the
# first name at the north end of an upright edge and at the west end of a
# level one.
proc track_grid {layer_name direction} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  if {$direction eq "x"} {
    return [list [lindex [$grid getGridPatternX 0] 0] [lindex [$grid getGridPatternX 0] 2]]
  }
  return [list [lindex [$grid getGridPatternY 0] 0] [lindex [$grid getGridPatternY 0] 2]]
}
proc place_edge_pins {names edge layer_name from to} {
  set upright [expr {$edge in {west east}}]
  lassign [track_grid $layer_name [expr {$upright ? "y" : "x"}]] origin step
  set first [expr {int(ceil(([um $from] - $origin) / double($step)))}]
  set last [expr {int(floor(([um $to] - $origin) / double($step)))}]
  set count [llength $names]
  if {$last - $first + 1 < $count} { error "floorplan: $count pins do not fit on the $edge edge" }
  set width [expr {[[$::tech findLayer $layer_name] getWidth] / double($::dbu)}]
  set depth [expr {4 * $width}]
  set index 0
  foreach name $names {
    set offset [expr {round($index * ($last - $first) / double(max(1, $count - 1)))}]
    set track [expr {$upright ? $last - $offset : $first + $offset}]
    set position [expr {($origin + $track * $step) / double($::dbu)}]
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $::die_height] }
    }
    set size [expr {$upright ? [list $depth $width] : [list $width $depth]}]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
proc bits {name low count} {
  set names {}
  for {set bit $low} {$bit < $low + $count} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# Place the arrival lanes on the west edge, lane 0 at the north
set names {}
for {set lane 0} {$lane < 8} {incr lane} {
  lappend names arr_valid\[$lane\] arr_ready\[$lane\] arr_sop\[$lane\] arr_eop\[$lane\]
  lappend names {*}[bits arr_queue [expr {8 * $lane}] 8] {*}[bits arr_desc [expr {64 * $lane}] 64]
}
place_edge_pins $names west M4 [expr {$core_bottom + 1.0}] [expr {$core_top - 1.0}]

# Place the bank writes on the east edge in bank order, bank 0 at the north
set names {}
for {set bank 0} {$bank < 16} {incr bank} {
  lappend names bw_valid\[$bank\] bw_sop\[$bank\] bw_eop\[$bank\]
  lappend names {*}[bits bw_addr [expr {14 * $bank}] 14] {*}[bits bw_desc [expr {64 * $bank}] 64]
}
place_edge_pins $names east M4 [expr {$core_bottom + 1.0}] [expr {$core_top - 1.0}]

# Place the link writes on the south edge, the refill interface between their halves
proc link_lane {lane} {
  return [list lw_valid\[$lane\] {*}[bits lw_queue [expr {8 * $lane}] 8] {*}[bits lw_prev [expr {16 * $lane}] 16] \
    {*}[bits lw_next [expr {16 * $lane}] 16] {*}[bits lw_head [expr {16 * $lane}] 16] {*}[bits lw_count [expr {11 * $lane}] 11]]
}
set names {}
foreach lane {0 1 2 3} { lappend names {*}[link_lane $lane] }
lappend names fr_valid fr_ready fr_request {*}[bits fr_ptr 0 64]
foreach lane {4 5 6 7} { lappend names {*}[link_lane $lane] }
place_edge_pins $names south M5 [expr {$core_left + 1.0}] [expr {$core_right - 1.0}]

# Place the clocks at the middle of the north edge, with resets and test pins beside them
set names [concat [bits scan_in 0 8] [bits scan_out 0 8] test_mode rst_core_n clk_core clk_dq rst_dq_n scan_en \
  [bits scan_in 8 8] [bits scan_out 8 8]]
place_edge_pins $names north M5 [expr {$centre_x - 0.35 * $die_width}] [expr {$centre_x + 0.35 * $die_width}]

# Check that every port has its place
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "floorplan: port [$bterm getName] has no place" }
}

# M7 reservation
# A third of the M7 tracks is kept for routes that cross the block: stripes
# of 16 tracks every 48, as many as fit, centred across the die. With the
# first stripe at track 16, the width left 6 tracks short of a third.
set m7 [$tech findLayer M7]
lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin tracks step
set stripes [expr {($tracks - 16) / 48 + 1}]
set first_track [expr {($tracks - 48 * ($stripes - 1) - 16) / 2}]
for {set index 0} {$index < $stripes} {incr index} {
  set left [expr {$origin + ($first_track + 48 * $index) * $step - $step / 2}]
  odb::dbObstruction_create $block $m7 $left 0 [expr {$left + 16 * $step}] [um $die_height]
}
puts "floorplan: $stripes M7 reservation stripes of 16 tracks every 48, from track $first_track of $tracks"
