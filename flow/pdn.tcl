# Rawlins-CW power grid

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the free M7 between the reservation stripes
# The M7 straps sit in the middle of every fourth gap, so that they take no
# reserved track.
set edges {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} { lappend edges [list [$box xMin] [$box xMax]] }
}
set edges [lsort -integer -index 0 $edges]
if {[llength $edges] < 2} { error "pdn: the M7 reservation is missing" }
set stripe_period [expr {[lindex $edges 1 0] - [lindex $edges 0 0]}]
set gap_middle [expr {([lindex $edges 0 1] + [lindex $edges 1 0]) / 2.0 / $dbu}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_width 0.544
set m7_spacing 0.16
set m7_pitch [expr {4 * $stripe_period / double($dbu)}]
set m7_offset [expr {$gap_middle - $m7_width - $m7_spacing / 2.0 - $core_left}]
if {$m7_offset < 0} { set m7_offset [expr {$m7_offset + $m7_pitch}] }

# Core grid
# M1 and M2 rails, sparse M5 and M6 straps, M7 straps between the reserved
# stripes, and the M8 and M9 mesh that carries the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the vias above M6 by the cut pitches that the rule deck needs, since
# the default arrays break V6 spacing and the wire rules of M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tail bank grids
# The drop analysis takes each macro's current in at the middle of its M4
# supply stripes, so the straps over a tail bank must carry about 9 mA up
# within a few microns. Each bank gets dense M5 straps, M6 straps every
# 3.072 um and a pair of M7 straps in every free gap of the reservation
# above it, which the M8 mesh joins. M6 pairs at twice that density took
# 44% of the M6 tracks over the banks, where routes cross them, and left
# 178 gcell edges over capacity for no gain in drop.
set stripe_period_um [expr {$stripe_period / double($dbu)}]
set gaps {}
foreach left_stripe [lrange $edges 0 end-1] right_stripe [lrange $edges 1 end] {
  lappend gaps [list [lindex $left_stripe 1] [lindex $right_stripe 0]]
}
# The banks of one column share their orientation and their place across the
# reservation, so one grid for each orientation can put its M7 straps in the
# gaps.
set gap_offsets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  set box [$inst getBBox]
  set first_gap ""
  foreach gap $gaps {
    lassign $gap gap_left gap_right
    if {$gap_left >= [$box xMin] && $gap_right <= [$box xMax]} {
      set first_gap [expr {($gap_left + $gap_right) / 2.0 / $dbu}]
      break
    }
  }
  if {$first_gap eq ""} { error "pdn: no free M7 gap over [$inst getName]" }
  set offset [format %.3f [expr {$first_gap - ($m7_width + $m7_spacing) / 2.0 - [$box xMin] / double($dbu)}]]
  dict lappend gap_offsets [$inst getOrient] $offset
}
dict for {orient offsets} $gap_offsets {
  if {[llength [lsort -unique $offsets]] != 1} { error "pdn: tail banks in $orient sit differently across the reservation" }
  set grid tail_banks_$orient
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells {fakeregfile_32x46} -orient $orient
  add_pdn_stripe -grid $grid -layer M5 -width 0.216 -spacing 0.096 -pitch 1.08 -offset 0.3
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 3.072 -offset 0
  add_pdn_stripe -grid $grid -layer M7 -width $m7_width -spacing $m7_spacing -pitch $stripe_period_um -offset [lindex $offsets 0]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch {0.078 0.078}
}
if {[llength [concat {*}[dict values $gap_offsets]]] != 8} { error "pdn: expected 8 tail banks" }

# Prefetch macro grid
# The two macros face each other across a narrow channel, where straps of
# their own on M6 leave the core grid a gap that it cannot repair, so dense
# M5 straps alone join them to the core grid's M6.
define_pdn_grid -name prefetch -voltage_domains CORE -macro -cells {fakeregfile_128x64}
add_pdn_stripe -grid prefetch -layer M5 -width 0.216 -spacing 0.096 -pitch 1.08 -offset 0.3
add_pdn_connect -grid prefetch -layers {M4 M5}
add_pdn_connect -grid prefetch -layers {M5 M6}
