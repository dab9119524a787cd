Sign-off: both revisions from one clean make signoff
====================================================

Runs signoff-06 (base) and signoff-eco-03 (ECO) are the two sign-off runs of
one ``make signoff`` in a clean clone of commit ``b04d7d9``::

  git clone <repository> main && cd main
  make signoff SIGNOFF_ARGS=--record

``build/`` was an empty folder. The build of both revisions and their own
checks had been made by an earlier pass of the same command in that clone,
from commit ``b23add7``, whose layout scripts are those of ``b04d7d9``. That
pass had stopped its sign-off runs, since side by side they ran out of memory
and the base run was stopped, and its equivalence check failed on a fault of
the check's own netlist script. ``b04d7d9`` runs the two sign-off runs one
after the other, and ``c883d5e`` mends the netlist script. No layout stage ran
again in the final pass, because no stage's inputs had changed.

The own checks passed on both final layouts::

  equivalence: PASS in 36 s, Verdict: EQUIVALENT                  (base)
  equivalence: PASS in 38 s, Verdict: EQUIVALENT                  (ECO)
  scan shift: PASS, four-state: PASS in 3 s, RTL and 2 netlists   (both)
  PASS  skew clk_core slow     39.6 ps over 17971 pins             (both)
  PASS  skew clk_dq slow       15.4 ps over 131 pins               (both)
  targets: 4 of 4 groups met                                       (both)

The base revision's run took 58 minutes and ended with::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 69 of the die's 345 windows; --seed draws others
  SIGNOFF PASS cell_writer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +31.3 ps at SS, hold +8.7 ps at FF, clock skew 27.7 ps,
port skew 15.9 ps, clock slew 32.2 ps, drop 1.52% (10.65 mV), 98.06 mW on the
workload, 7.409 cells a cycle, and at least 6 uses of every block in the
recycling runs. Drop and power are estimates on the fake SRAM views.

The ECO revision's run took 57 minutes and ended with::

  PASS  frozen       6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS cell_writer_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +15.6 ps at SS with 33.3 ps of setup uncertainty, hold
+8.7 ps at FF, clock skew 27.7 ps, port skew 15.9 ps, drop 1.54% (10.81 mV),
101.0 mW and 7.419 cells a cycle. ``frozen`` found no change to ports, logic,
clock tree, pins, pin order or outline against the base DEF, and ``goals``
held the period to the revision's own 1.0695 ns. The whole command took 106
minutes.

``record`` had nothing to compare, since the run wrote its figures to
``runs/signoff.csv``. The checks that had nothing to judge are ``antenna``
(the kit has no antenna rules), ``rebuilt`` (no committed view is listed),
``levels`` (no hardened block inside), ``faults`` (none listed) and, in the
base, ``frozen``. ``drc`` ran the deck on a sample of the die's windows, as
the tool does by default, and ``lvs`` traced metal and vias to the cells' pins,
since ASAP7 has no LVS device deck.

The release runs with the release bars (``signoff run --release``) were not
run: a release run compares its figures with the record, so it must follow
this one, and the two runs take about two hours more.
