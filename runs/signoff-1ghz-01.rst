Sign-off: the 1 GHz grade passes
================================

Run signoff-1ghz-01 is the whole sign-off run of ``cell_writer_1ghz`` on the
layout of run grade-02b, with ``--record``, in 56 minutes at ``-j 6`` (a CI
run went beside it for 24 of them)::

  PASS  frozen       7 of 7 items passed, 315 s
  PASS  slack        36 of 36 items passed, 489 s
  PASS  ir           2 of 2 items passed, 2492 s
  PASS  mutants      2 of 2 items passed, 2786 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS cell_writer_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the grade's final DEF with the base's (run
final-09) and found the ports, pin shapes, pin order, outline and every shape
on M8, V8 and M9 unchanged. The goal ``period_ns`` <= 1.0 passed.

===================================== ============ ============
Figure                                 base         1 GHz grade
                                       (release-01) (this run)
===================================== ============ ============
``clk_core`` period (ns)               1.111        1.000
setup slack at SS (ps)                 +31.3        +13.4
hold slack at FF (ps)                  +8.7         +9.5
clock skew, sign-off's (ps)            27.7         32.4
port skew (ps)                         15.9         19.9
synthesized cells                      79,169       79,123
cell area (um2)                        15,120       15,264
wire length (um)                       974,850      974,470
power (mW, estimate)                   98.1         107.9
static drop, VDD and VSS (estimate)    1.49, 1.52%  1.88, 2.36%
mutants caught                         29 of 30     29 of 30
===================================== ============ ============

The mutant that survives is mutant 17 of the base draw, which is proved to
change no output (run record Mutant 17: the oldest entry of a full bank).

The drop is the run's thinnest margin. The worst point on both rails is the
same in the base and in the grade, a short row beside the prefetch macros at
(67.5, 35.1) um, where the grade has two SRAM clock branch buffers (the even
macro's read clock and the odd macro's write clock) and the base one. There
VSS reads 16.5 mV in the grade, against 10.7 mV in the base. Away from it
(outside 4 um around the point) the grade's worst VSS drop is 11.2 mV and
the base's 10.3 mV, as power rises by 10% with the clock. A move of that
branch buffer, or a strap over the row, was not tried.

Power by class (``scripts/power_classes.py``, SRAM rows are estimates):

====================== ====== ========= =========
Class                  Cells  Base (mW) 1 GHz (mW)
====================== ====== ========= =========
SRAM views             10     49.3      54.1
SRAM allowance         10     15.0      15.0
flops                  18,082 15.0      16.5
other logic                   11.0      12.6
clock tree buffers            6.9       8.4
hold buffers                  0.8       1.1
clock gates            184    0.2       0.2
total                         98.1      107.9
====================== ====== ========= =========

The grade has 2,096 clock tree buffers and 7,728 hold buffers, against 1,457
and 6,295 in the base.
