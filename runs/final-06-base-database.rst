Final: base database for sign-off
=================================

Run final-06 took RTL ``dd8a8f8cab15`` (79,179 synthesized cells) through
``make final`` and ``make handoff`` with the settings now in the flow: the
die of 148.608 x 222.480 um, the tree bounded by ``-max_skew 25``, scan
chains ordered by clock leaf, each SRAM on a branch of three buffers, and
10 ps of hold margin that the layout's constraints also apply to the input
ports. Each corner was timed in a session of its own on the parasitics that
the final report extracted.

=============================================== =========== ===========
Figure                                          slow (SS)   fast (FF)
=============================================== =========== ===========
setup worst slack, functional mode (ps)         +6.5        +223.2
setup TNS (ps)                                  0           0
hold worst slack, functional and shift (ps)     +19.2       +5.9
registers' late clock arrival, no derates (ps)  337.2-362.3 181.4-202.9
spread of those arrivals (ps)                   25.0        21.5
all clock pins, macros included, early to late  315.8-362.7 172.9-202.9
(ps)
=============================================== =========== ===========

=================================== ==========================================
Figure                              value
=================================== ==========================================
tree (clk_core)                     17,953 sinks, 932 leaf buffers, skew 17.3
                                    ps and insertion 353 to 370 ps at the
                                    builder (slow corner)
hold buffers                        5,219 at the tree, 1,647 at global route
global route                        34 gcell edges one track over the derated
                                    capacity, none short of tracks
detailed route                      0 violations, 969,394 um, 1,235,513 vias
cells (no fill or taps)             99,800: LVT 29.0%, RVT 65.1%, SLVT 6.0%
design area, utilization            16,670 um2, 52%
=================================== ==========================================

The worst setup paths run from the ``arr_*`` ports into the lane intake
(+6.5 ps), within the 50% input budget. The worst hold path that sign-off
reports at the fast corner is a scan link between two lane FIFO registers
(+7.8 ps).

Not checked here: the detailed route's antenna, DRC and LVS decks, power and
IR drop (the final report's own analysis, with its default activity and the
block's M9 pins as sources, reads 58.5 mV worst on VDD, 9.3% of 0.63 V),
and the hand-off views against a top level.

Sign-off of timing on this database
-----------------------------------

``signoff run signoff/cell_writer.toml --only slack,electrical,clocks --out
build/signoff/timing -j 4`` took 86 minutes, most of it in the clocks
check's audit of the 2,555 ports in each mode::

  PASS  electrical   13 of 13 items passed, 1354 s
  PASS  slack        36 of 36 items passed, 1358 s
  PASS  clocks       16 of 16 items passed, 5153 s
  figures: period_ns=1.111 setup_slack_ns=0.013297 hold_slack_ns=0.007834
  SIGNOFF PARTIAL cell_writer (not signed off): 3 passed; not run: ...

=========================== ======= ======= =======
Sign-off figure             SS      TT      FF
=========================== ======= ======= =======
setup slack, func (ps)      +13.3   +160.8  +237.0
setup slack, shift (ps)     +4004.8 +4338.6 +4414.8
hold slack, func and shift  +18.3   +12.2   +7.8
(ps)
mean clock arrival of       340.2   243.6   188.6
clk_core (ps)
=========================== ======= ======= =======

Sign-off also gave a clock skew of 24.7 ps, a port skew of 14.0 ps and a
clock slew of 26.2 ps at the typical corner. Its setup slack at SS is
6.8 ps more than the flow's own report. The final stage was run once more
after the report script changed: ``final.def`` came out identical, and
the GDS differs only in its time stamp.
