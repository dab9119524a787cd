Release 1.1
===========

Runs release-02 (base), release-eco-02 (ECO) and release-1ghz-01 (1 GHz
grade) are the three sign-off runs of one ``make signoff`` in a clean clone of
commit ``fea906d``, made with the release bars::

  git clone <repository> main && cd main
  make signoff SIGNOFF_ARGS=--release

``build/`` did not exist, and ``shared/`` lay beside the clone for the lock
check. The command rebuilt the three revisions from the RTL to GDS, ran the
own checks on each final layout, checked the released layouts' checksums, and
ran the three sign-off runs one after the other, each into its own folder
under ``build/signoff/``. It exited 0 after 2 h 53 min::

  signoff: step cell_writer-build passed 02:32:21
  signoff: step cell_writer_eco-build passed 02:36:59
  signoff: step cell_writer_1ghz-build passed 02:46:15
  signoff: step released-1.0 passed 02:46:16
  SIGNOFF PASS cell_writer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cell_writer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cell_writer_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: all revisions built, checked and signed off

The sign-off runs took 55, 52 and 59 minutes. All three report
``release: true``, and their ``record`` checks found all 19 figures of each
within 2% of the committed ones. A first attempt at ``d6cee58`` was stopped
after 9 minutes, because ``scripts/signoff.sh`` named a make target for the
base's checks that does not exist (``base-checks``); commit ``fea906d`` names
``final-checks`` and builds all three revisions before the first wait.

Released layouts
----------------

Release 1.0's record said that its layouts were rebuilt unchanged but gave no
checksums. They are now in ``runs/release-1.0.md5``, taken from the build of
the 1.0 release run (``2e8e6b1``), and the step ``released-1.0`` compares the
new build with them:

================================== ================================
File                               MD5 (1.0 and 1.1)
================================== ================================
``build/flow/final.def``           ``c5484e91c473b8a6d29aabfc4f6404e5``
``build/flow/final.v``             ``6856cc6fe54eeb967d1ddcb18a2b6e7e``
``build/flow/synth.v``             ``9467f2324148cea475a1b6df0fc31a22``
``build/eco/final.def``            ``a6fbc44ccacc7045ea99fcff66a35c96``
``build/eco/final.v``              ``22039a06f2e6637d0f4028a249780304``
================================== ================================

All five matched. The GDS files are not compared, because each carries the
date it was written (bytes 17 to 89 of the two base GDS files differ). The
check was seen to fail once, on a copy whose ECO final DEF had one space
added. The grade's rebuilt final DEF, final netlist and synthesis netlist
equal those signed off in run signoff-1ghz-01, and ``runs/release-1.1.md5``
lists all eight files for the next release.

Own checks
----------

::

  equivalence: PASS in 41 s / 44 s / 36 s, Verdict: EQUIVALENT   (base / ECO / grade)
  scan shift: PASS, 16 chains; four-state: PASS, RTL and 2 netlists   (each)
  PASS  SLVT share             4.0% / 4.0% / 11.1%
  PASS  skew clk_core slow     39.6 ps / 39.6 ps / 34.5 ps
  PASS  skew clk_dq slow       15.4 ps / 15.4 ps / 23.5 ps
  targets: 4 of 4 groups met                                      (each)
  read_views: passed, 0 failed                                    (each revision's hand-off views)

Figures
-------

======================== ================ ================ =================
Figure                   release-02       release-eco-02   release-1ghz-01
======================== ================ ================ =================
Period                   1.111 ns         1.0695 ns        1.000 ns
Setup slack, SS          +31.3 ps         +15.6 ps         +13.4 ps
Hold slack, FF           +8.7 ps          +8.7 ps          +9.5 ps
Clock skew (sign-off)    27.7 ps          27.7 ps          32.4 ps
Port skew                15.9 ps          15.9 ps          19.9 ps
Clock slew               32.2 ps          32.2 ps          28.6 ps
IR drop (estimate)       1.52%            1.54%            2.36%
Power (estimate)         98.06 mW         101.01 mW        107.92 mW
Cells a cycle, workload  7.409            7.419            7.407
Block uses, recycling    at least 6       at least 6       at least 6
Cells after layout       99,445           99,445           100,926
Router violations        0                0                0
Lines and branches       100% and 100%    100% and 100%    100% and 100%
Mutants                  29 of 30         29 of 30         29 of 30
Control mutants          20 of 20         20 of 20         20 of 20
======================== ================ ================ =================

In each run the one survivor is mutant 17, which is proved to change no
output (run mutant-01). Mutant 15, which survived in release-eco-01, is
caught in release-eco-02 by the starve phase added after 1.0 (run
mutant-02), so this is the first release run that judges that phase.
``drc`` ran the deck on 69 of the die's 345 windows in each run, and ``lvs``
traced metal and vias to the cells' pins, since ASAP7 has no LVS device deck.
Drop, power and paths through the SRAMs rest on the fake SRAM views and are
estimates.
