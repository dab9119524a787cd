Placement: first full RTL at the real clock
===========================================

Run place-01 took the first full RTL (bank queue depth 2, RTL hash
``21719e0f``, 86,980 cells after synthesis) through synthesis, the
floorplan and timing-driven placement with scan flops swapped in and the
chains stitched. Timing is the placement estimate at SS with ideal clocks,
5% derates and 3% uncertainty (``flow/report_place.tcl``).

=============================== ============ ==============
Figure                          1111 ps      1069.5 ps
=============================== ============ ==============
setup WNS (ps)                  0            -17.6
setup TNS (ps)                  0            -126.7
failing endpoints               0            17
worst hold before the tree (ps) -7.1         -7.1
=============================== ============ ==============

The failing paths at 1069.5 ps, worst first: the arrival ports into the
intake's packet state (``arr_queue`` to ``packet_keep``), the TS-to-AL path
of the slot selection into the allocator, the intake's head select into the
issue decision, and the intake's read pointer into ``arr_ready``. The die was
154.656 x 231.120 um at 47.0% utilization after the floorplan, with 62
global-route gcell edges over their adjusted capacity, all with free tracks.

The base period met, so the RTL was kept. The paths at the ECO period are
left for the timing ECO, which may only resize, swap Vt and buffer; they
are listed here so that its first round starts from them.
