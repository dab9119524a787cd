Global route: overflow over the derated capacity
================================================

Global routing of the clock tree stage of RTL ``c32ca438947c`` (run
grt-01) ended with 22 gcell edges one track over the derated capacity, from
29 before the repair on global-route wires::

  [INFO GRT-9038] Overflow: 29 tracks on 29 gcell edges, 0 edges short of tracks.
  [INFO GRT-9010] 22 gcell edges exceed the adjusted capacity by 22 tracks; all have free tracks.

The edges lie in three places: along the west edge at the arrival lanes
(``arr_desc`` wires running beside the pins), along the east edge where the
output registers of bank 12 sit about 50 um north of their ``bw_desc`` pins,
and above the prefetch channel. M3 holds 18 of the 29, with 44% of its
tracks in use over the whole die.

The router stops its rounds once every edge over the derated capacity
still has free tracks. Three changes were tried on the same database:

=========================================== ==========
Change                                      edges over
=========================================== ==========
as run (layer adjustment 0.25 on M2 to M7)  22
100 congestion rounds in place of 30        22
adjustment 0.20 on M2 to M7                 16
adjustment 0.15 on M3, 0.25 on the rest     14
=========================================== ==========

None reached zero, so the stock adjustment was kept, and the detailed route
of this database was run to see whether these edges matter. It ended with
313 violations, none of them at these edges (run route-01). Every later run
left such edges too (8 on the old die in final-01, 26 to 34 on the resized
die in final-02 to final-06), and every detailed route from final-01 on
closed with no violation. No edge was short of physical tracks in any run.
The overflow is therefore reported as these counts, not as zero.
