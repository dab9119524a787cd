Hand-off: views read back
=========================

Run handoff-01 built the hand-off views of the base revision by hand, with the
steps of the hand-off target, from the base layout that ``build/flow`` held on
2026-12-20 (``final.def`` with SHA-256 ``39810f48e057bf10...``). It then read
the views back in fresh sessions. The ECO revision's database did not exist
yet, so none of its views were built or read.

The abstract as the layout tool writes it obstructs every layer over the whole
block, M7 included, so the reservation stripes were closed to the top's
routes. The read-back of that file failed::

  FAIL  M7 openings against the DEF        49 stripes in the DEF, 0 openings in the LEF
  FAIL  M7 reservation in the LEF          0 of 2322 tracks open (0.0%) in 0 openings
  read_views: FAILED, 2 failed

The views script now replaces the M7 obstruction with the 50 strips between
the layout's M7 routing blockages. The block's M7 supply straps lie in those
strips, and ``check_targets.py`` counts no wire on the stripes in the same
DEF::

  PASS  M7 reservation         33.8%, 784 of 2322 tracks in 49 stripes of 16 every 48; evenly spaced; wires on them: 0 signal, 0 supply

========================================= ============== ==============
Figure                                    before         after
========================================= ============== ==============
M7 openings in the LEF                    0              49 of 1.024 um
M7 tracks open to the top                 0 of 2,322     784 (33.8%)
M1 to M6, M8, M9 obstructed               whole block    whole block
========================================= ============== ==============

With the new abstract every check passed::

  PASS  LEF size                           148.608 x 222.480 um, specification 148.608 x 222.480
  PASS  pin names                          2555 in the LEF, 2555 in the DEF
  PASS  pin edges and shapes               east 1296, north 38, south 611, supply 2, west 608
  PASS  M7 openings against the DEF        49 stripes in the DEF, 49 openings in the LEF
  PASS  M7 reservation in the LEF          784 of 2322 tracks open (33.8%) in 49 openings of 1.024 um
  PASS  views read by openroad             exit 0, abstract 148.608 x 222.480 um with 2555 pins and 64 obstructions, 2 timing models
  read_views: passed, 0 failed

Every pin lies on the edge and layer that the specification gives, with the
same shape as in the DEF. The two supply pins are the M9 straps.

Port budgets in the models
--------------------------

Each model's port checks and delays were set against the outside shares of
the specification, with the clock's uncertainty from the stand-alone
functional constraints of the same corner. The budget counts from the
midpoint of the model's earliest and latest register clock arrival. The
tables were read at every transition from 0 to 60 ps on the clock and data
pins, and at 4 fF on the outputs, and the table below gives the least margin
of each interface. Timing with the block's own constraints, which drive every
input with a ``BUFx4`` and credit the common clock path, gives the slacks in
the last two columns (run handoff-01, at 1111 ps).

=============== ========== ========== ========== ==========
Interface       model SS   model FF   timing SS  timing FF
=============== ========== ========== ========== ==========
arr_* in setup  +31.0      +241.7     +20.2      +236.8
arr_* in hold   +34.6      +20.3      +25.5      +12.5
arr_* out setup +271.1     +395.2     +207.6     +362.2
arr_* out hold  +137.9     +65.7      +111.2     +47.8
bw_* setup      +492.9     +595.2     +442.7     +575.3
bw_* hold       +79.4      +35.4      +56.5      +18.5
lw_* setup      +230.7     +438.6     +176.8     +404.8
lw_* hold       +93.8      +44.6      +67.4      +27.8
fr_* in setup   +402.4     +554.9     +388.6     +550.1
fr_* in hold    +78.8      +27.8      +64.5      +21.7
fr_* out setup  +541.8     +630.0     +505.9     +613.1
fr_* out hold   +109.1     +49.7      +93.9      +41.1
=============== ========== ========== ========== ==========

All margins are in ps, and every port meets its budget in both models. The
models read 5 to 64 ps better than timing. Part of that is the driving cell,
which the models leave out on purpose, and part is the tree's midpoint, which
stands in for the reference register. The rest of the gap was not traced, so
the read-back shows that the views fit the budgets but does not replace the
sign-off timing.

Stand-alone constraints
-----------------------

Each of the four stand-alone files gave the worst slack of every interface and
of the whole design within 0.001 ps of the committed constraints with their
reference registers (23 groups in the functional mode, 22 in the shift mode).
The reference registers' clock arrivals that were folded in are:

========= ====================== ====================
Clock     SS early / late (ps)   FF early / late (ps)
========= ====================== ====================
clk_core  320.763 / 374.089      180.028 / 209.451
clk_dq    276.710 / 320.762      152.301 / 175.824
========= ====================== ====================

The timer credits an output path with the clock path that its launching
register shares with the reference register, 7.2 to 25.0 ps here, and gives
inputs no such credit. A plain delay has no reference register, so the
worst path's credit of each set of ports was folded into its delays. Without
it the outputs read up to 25.0 ps worse at SS. The shift mode's constraints
set all core outputs in one command, which is split by interface in the
written file so that each interface keeps its own credit.

The check was shown to fail on a bad input: a copy of the functional SS file
with the ``bw_*`` maximum output delay raised by 10 ps gave::

  handoff_sdc: outputs bw clk_core setup        committed   442.744  stand-alone   432.744  gap -10.000  MISMATCH
  Error: handoff_sdc.tcl, 273 handoff_sdc: 1 groups of paths differ by more than 0.5 ps

The ECO revision's functional constraints, which read the base file by a
relative path, were written and checked against the base database only, as a
test of the reader (23 groups the same, setup -21.8 ps at 1069.5 ps).

Not checked
-----------

- No view of the ECO revision was built or read back, because its database
  did not exist yet.
- The comparison of the constraints uses the layout tool's timer, not the one
  of the sign-off command, which may credit the common clock path otherwise.
- M8 and M9 are obstructed over the whole block, over the supply pins too, as
  the layout tool writes them. A top grid that joins the pins by abutment on
  M9 was not tried.
- The Liberty views of the ECO revision are written from the base's functional
  constraints at 1069.5 ps, whose setup uncertainty is 32.1 ps rather than
  the ECO constraints' 33.3 ps. The read-back takes the uncertainty from the
  stand-alone file, but whether the models themselves depend on it was not
  checked.
- Figures at the SRAM macros rest on their abstract typical views and are
  estimates. The port paths pass through no macro.
