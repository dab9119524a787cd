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

# SRAM grid
# The macros bring their supplies on M4, so M5 straps over each one join them
# to the M6 straps of the core grid.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeregfile_32x46 fakeregfile_128x64}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
