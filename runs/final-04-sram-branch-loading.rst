Final: SRAM clock buffers loading the tree
==========================================

Run final-04 added the input hold margin of final-03 and met timing at
both corners after extraction (setup +15.0 ps at SS, hold +4.8 ps at FF),
but the registers' clock arrivals spread over 57.8 ps at the slow corner,
although the tree builder had reported 17.3 ps.

The latest registers were the ``write_data`` registers beside the tail
banks, at 403 ps against 353 ps. Their clock passed a BUFx2 of the tree
that took 68.9 ps with an 82.7 ps slew::

  3   10.3   82.7   68.9  308.6 ^ clkbuf_5_12_0_clk_core/Y (BUFx2_ASAP7_75t_R)

That net also fed one of the SRAM clock buffers, a BUFx12f placed at the
macro, so the net carried the wire to the macro and the buffer's 2.2 fF
input. Holding every clock cell as built during repair left the spread at
51.2 ps, which cleared repair. Placing the BUFx12f beside the net's driver,
so that the buffer and not the tree drove the wire, brought it to 35.8 ps.

The fix gives each macro a branch of two buffers, as the registers' own
branches have below the same net: a BUFx8 (0.8 fF input) beside the net's
driver, and a BUFx12f at the macro.

=========================================== ======== ========== ======== ========
Figure (slow corner, tree stage, placement  cells    one buffer BUFx4 and BUFx8 and
estimates, no derates)                      held     at driver  BUFx12f  BUFx12f
=========================================== ======== ========== ======== ========
register clock spread (ps)                  51.2     35.8       18.4     21.7
latest macro after latest register (ps)     ahead    ahead      28.4     18.2
hold buffers at the tree                    4,957    5,292      5,694    5,466
setup WNS (ps)                              +7.0     +8.1       +5.5     +3.5
=========================================== ======== ========== ======== ========

All four ran on the final-04 placement. The BUFx8 was kept, because the
macros then come closer to the registers for little more spread. They still
come up to 33 ps after the latest register in final-05, which costs hold
buffers on the macro inputs; it is left so. The full run with the branch is
final-05.
