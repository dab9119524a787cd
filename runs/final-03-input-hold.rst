Final: hold at the input ports
==============================

Run final-03 (RTL ``dd8a8f8cab15``, the tree bounded by ``-max_skew 25``)
routed clean, and sign-off's slack check passed on it, with the thinnest
margin the check allows::

  func/FF hold: arr_desc[463] -> u_lane_intake.g_slot[14].desc[15]$_DFF_P_   0.0001 ns (MET)

The flow's own report, with the fast corner alone in its session, gave the
same path +0.2 ps. Repair in the flow had aimed every end at +10 ps, but
it times both corners in one session, and there the fast corner's mean
clock arrival, to which the input budgets refer, read about 10 ps later.
The input paths (a port, its buffer and a register) therefore kept 10 ps
less than the flow believed.

The layout's constraints now set the minimum input delay of the data and
scan inputs to -10 ps when the layout flow reads them
(``FLOW_TEST_PINS_FREE``), so repair pads those paths by the same margin as
the rest. Sign-off reads the constraints without it. A trial at global
route on the final-03 placement:

=========================================== ========= =========
Figure (fast corner, global-route wires)    before    after
=========================================== ========= =========
hold worst slack (ps)                       +5.8      +10.5
hold buffers, tree and global route         5,663     6,033
gcell edges over the derated capacity       26        18
=========================================== ========= =========

The full run with this change is final-04.
