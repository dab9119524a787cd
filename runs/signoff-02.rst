Sign-off: whole run on the base layout of final-07
==================================================

Run signoff-02 is a whole run of the sign-off command on a kept copy of the
layout of run final-07 (synthesized netlist, final DEF and GDS), which the
committed scripts build from RTL commit ``bcab52b``::

  signoff run signoff/cell_writer.toml -D layout=build/frozen07 \
    --out build/signoff/full07 --record -j 6

It took 90 minutes on six cores and ended with::

  SIGNOFF FAIL cell_writer (not signed off): 27 passed; failed: ir;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop now meets its limit, and ``ir`` failed only on the two pending rows
that the failure of run signoff-01 had put in ``signoff/pending``::

  PASS  ir  drop/VDD: 1.4504 % (at most 2.5), 10.2 mV at clkbuf_sram_30_clk_core (67.5, 35.37)
  PASS  ir  drop/VSS: 1.4176 % (at most 2.5), 9.92 mV at clkbuf_sram_30_clk_core (67.5, 35.64)
  fail pending/drop/VDD: nothing fails under the pending row cell_writer:ir:drop/VDD: remove the row
  fail pending/drop/VSS: nothing fails under the pending row cell_writer:ir:drop/VSS: remove the row

Both rows are now removed. ``record`` wrote 16 figures to
``runs/signoff.csv`` and compared none, as the first recorded run.

=========================================== ============ ============
Figure                                      signoff-01   signoff-02
                                            (final-03)   (final-07)
=========================================== ============ ============
setup slack at SS (ps)                      +24.2 (flow) +23.3
hold slack at FF (ps)                       +0.1         +6.7
clock skew, sign-off's measure (ps)         not read     26.1
port skew (ps)                              not read     13.3
clock slew at TT (ps)                       not read     34.7
static drop, VDD and VSS                    6.34%, 5.59% 1.45%, 1.42%
power on the workload (mW, estimate)        98.2         98.2
placed cells                                98,404       100,640
utilization                                 51.7%        51.9%
detailed route violations                   0            0
=========================================== ============ ============

Every other check passed: lock, design, bench, coverage (100% of lines and
branches), mutants (96.7%, every control mutant killed), gatesim, size,
equiv, rtl, structure, crossings, placement, macros, grid, routing, power,
drc, lvs, corners, parasitics, slack (36 of 36 items), clocks, electrical,
sdc, constrained, exceptions and goals (7.409 cells a cycle).

Not judged by this run: ``drc`` ran its deck on 69 of the die's 345 windows,
as it says, and other windows need another ``--seed``. ASAP7 has no LVS deck,
so ``lvs`` traced the GDS's metal and vias to the cells' pins. Timing, power
and drop at the SRAMs rest on the fake views and are estimates.
