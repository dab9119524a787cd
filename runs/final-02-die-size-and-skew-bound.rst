Final: die size for the smaller RTL, and a bound on tree skew
=============================================================

RTL ``dd8a8f8cab15`` synthesized to 79,179 cells, against 86,980 when the
die was sized. Run final-01 routed it on the old die (154.656 x 231.120 um)
with no violation, and sign-off passed its slack (36 of 36 items) and
electrical (13 of 13) checks on it. The clocks check was stopped after 40
minutes, with about a fifth of its port audit done, because the floorplan
check had failed meanwhile::

  FAIL  utilization at the floorplan       42.8% of 34915 um2 (target 46% within 3 points)

The floorplan script sized the die again from this netlist for 46%, to
148.608 x 222.480 um (run final-02). Global routing then left 30 gcell edges
one track over the derated capacity, against 8 on the larger die, and the
detailed route again closed with no violation.

The registers' clock arrivals at the slow corner, read without derates on
the extracted layout, spread over 41.2 ps (316.0 to 357.2 ps). The tree
builder had reported 27.2 ps, and it spends skew on data paths when nothing
bounds it. With ``-max_skew 25`` on the tree (run final-03) its own skew fell
to 15.1 ps and the spread after repair to 19.0 ps on placement estimates,
for 30 ps more insertion delay and 830 more hold buffers. Most of what came
after the tree builder was found later in the SRAM clock buffers (run
final-04).

=================================== ============ ============
Figure (slow corner)                final-02     final-03 trial
=================================== ============ ============
tree skew at the tree builder (ps)  27.2         15.1
register arrival after repair (ps)  327.8-365.9  367.1-386.2
spread after repair (ps)            38.1         19.0
hold buffers at the tree stage      3,467        4,295
setup WNS, placement estimate (ps)  +3.2         +4.5
=================================== ============ ============

The trial ran on a copy of the final-02 placement. Final-03 is the full run
with the bound in the flow.
