Release 1.0
===========

Runs release-01 (base) and release-eco-01 (ECO) are the two sign-off runs of
one ``make signoff`` in a clean clone of commit ``2e8e6b1``, made with the
release bars::

  git clone <repository> main && cd main
  make signoff SIGNOFF_ARGS=--release

``build/`` was an empty folder, and ``shared/`` lay beside the clone for the
lock check. The command rebuilt both revisions from the RTL to GDS, ran the
own checks on each final layout and then the two sign-off runs, one after the
other, each into its own folder under ``build/signoff/``. It exited 0 after
2 h 04 min::

  SIGNOFF PASS cell_writer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cell_writer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: both revisions built, checked and signed off

Both runs report ``release: true``. Their ``record`` check compared 19
figures each with the committed sign-off figures and found all within 2%.
The final DEF, netlist and synthesis netlist of the base, and the ECO's final
DEF, have the same checksums as those signed off in runs signoff-06 and
signoff-eco-03, so the rebuild reproduced both layouts exactly.

Own checks
----------

::

  equivalence: PASS in 39 s, Verdict: EQUIVALENT                  (base)
  equivalence: PASS in 38 s, Verdict: EQUIVALENT                  (ECO)
  scan shift 16 passed, 0 failed; four-state 8 passed on the RTL and both netlists
  PASS  SLVT share             4.0% (3971 of 99445 cells)          (base; ECO 3989)
  PASS  skew clk_core slow     39.6 ps over 17971 pins             (both)
  PASS  skew clk_dq slow       15.4 ps over 131 pins               (both)
  PASS  M7 reservation         33.8%, 784 of 2322 tracks in 49 stripes
  targets: 4 of 4 groups met                                       (both)
  read_views: passed, 0 failed                                     (both revisions' hand-off views)

Figures
-------

======================== ================ =================
Figure                   release-01       release-eco-01
======================== ================ =================
Period                   1.111 ns         1.0695 ns
Setup slack, SS          +31.3 ps         +15.6 ps
Hold slack, FF           +8.7 ps          +8.7 ps
Clock skew (sign-off)    27.7 ps          27.7 ps
Port skew                15.9 ps          15.9 ps
Clock slew               32.2 ps          32.2 ps
IR drop (estimate)       1.52% (10.65 mV) 1.54% (10.81 mV)
Power (estimate)         98.06 mW         101.01 mW
Cells a cycle, workload  7.409            7.419
Block uses, recycling    at least 6       at least 6
Cells after layout       99,445           99,445
Router violations        0                0
Lines and branches       100% and 100%    100% and 100%
Mutants                  29 of 30         28 of 30
Control mutants          20 of 20         20 of 20
======================== ================ =================

The base run took 55 minutes and the ECO run 61. ``drc`` ran the deck on 69
of the die's 345 windows in each run, and ``lvs`` traced metal and vias to
the cells' pins, since ASAP7 has no LVS device deck. Drop, power and paths
through the SRAMs rest on the fake SRAM views and are estimates.

Mutants
-------

Both runs draw the same 30 mutants. Survivor 17 (the oldest-entry choice in
the tail state) survives in both and is proved to change no output (run
mutant-01). Mutant 15 inverts the read clock of the odd prefetch macro. The
``starve`` run caught it at 1.111 ns and missed it at 1.0695 ns, so it
survives in the ECO run. It had survived in signoff-eco-03 as well, which
went unrecorded there. Both bars hold (at least 26 of 30), but the catch is
by chance: the mutant corrupts data only when the pointer window reads pairs
in two consecutive cycles, which the bench does not force. It is open, and a
bench phase that forces such reads is the fix.
