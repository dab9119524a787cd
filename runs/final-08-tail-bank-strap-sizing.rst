Final: sizing the M6 straps over the tail banks
===============================================

Run final-07 had left 178 gcell edges over the derated capacity at global
route, against 34 on final-06, after the grid over the tail banks went to
M5 straps every 1.08 um and M6 pairs every 1.536 um. Detailed routing was
clean, but a later metal ECO needs that room. The global router's report
on the rebuilt base (trial1, same grid) gave::

  M2  ... 2 /  0 / 26
  M4  ... 2 /  0 / 45
  M6  ... 1 /  0 / 97
  Total   5 /  3 / 178
  Tightest area (50.2, 88.9) (52.4, 91.2) um: 113% of what detailed routing can fill

Of the 151 congested gcells in the congestion report, 144 lie over a macro or
within 4 um of one, and 142 are horizontal. The tightest area is the gap
between ``g_bank[2]`` and ``g_bank[3]`` in the west column, at their pin
edge. The M6 pairs of 0.288 um every 1.536 um covered about 44% of the M6
width over each bank, which is where the horizontal routes to and across
the banks run.

M6 there only joins the M5 straps to the M7 pairs above them, over less than
1.6 um, so it carries little of the drop. Two sizes were laid out from the
same netlist and judged by the sign-off command's ``grid``, ``power`` and
``ir`` checks (about 17 minutes each):

=========================================== ========== ========== ==========
Figure                                      trial1     A          B
=========================================== ========== ========== ==========
M6 over a tail bank                         0.288 um   0.16 um    0.288 um
                                            every      every      every
                                            1.536 um   1.536 um   3.072 um
gcell edges over capacity (M6)              178 (97)   55 (32)    28 (14)
static drop, worst rail (estimate)          1.52%      1.86%      1.49%
drop (mV)                                   10.64      12.99      10.40
power (mW, estimate)                        98.19      98.72      98.04
=========================================== ========== ========== ==========

Narrower straps at the same pitch cost drop, because the straps' vias to M5
and M7 shrink with them. Half as many straps of the same width left the drop
where it was and took 150 edges off the overflow, so B was committed. The
drop figures rest on the fake SRAM views and the specification's 1.5 mW a
macro, so they are estimates. B routed with no violation and met timing in
the flow's report (setup +17.06 ps at SS, hold +9.52 ps at FF).

The whole sign-off run of the final base (signoff-06), with held port nets
and a placement that differs in detail, read 1.52% (10.65 mV), the figure of
the dense grid in trial1. The strap change therefore left the drop where it
was, within the scatter between placements, and took the overflow from 178
to 42 edges in that run.
