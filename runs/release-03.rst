Release 1.2
===========

Runs release-03 (base), release-eco-03 (935 MHz), release-1ghz-02 (1 GHz
grade) and release-config-eco-01 (configuration stepping) are the four
sign-off runs of one ``make signoff`` in a clean clone of commit ``70dbd27``,
made with the release bars::

  git clone <repository> main && cd main
  make signoff SIGNOFF_ARGS=--release

``build/`` did not exist, and ``shared/`` lay beside the clone for the lock
check. The machine was a fresh one with no build cache. The command rebuilt
the four revisions from the RTL to GDS, ran the own checks on each final
layout, compared the layouts of 1.1 and the stepping with their committed
checksums, and ran the four sign-off runs one after the other, each into its
own folder under ``build/signoff/``. The sign-off command reported itself as
``signoff 1.6d``. It exited 0 after 4 h 51 min::

  signoff: step cell_writer-build passed 11:52:11
  signoff: step cell_writer_eco-build passed 11:58:45
  signoff: step cell_writer_1ghz-build passed 12:09:55
  signoff: step cell_writer_config_eco-build passed 12:14:50
  signoff: step released-1.1 passed 12:14:51
  signoff: step stepping-layout passed 12:14:52
  SIGNOFF PASS cell_writer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS cell_writer_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cell_writer_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS cell_writer_config_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  signoff: all revisions built, checked and signed off

The four builds took 32 min together, from 11:42:56. The sign-off runs took
64, 75, 74 and 69 minutes, longer than the 47 to 59 minutes of
release 1.1 and of run signoff-config-eco-03 on the earlier machine. All four
report ``release: true``, and their ``record`` checks found all 19 figures of
each within 2% of the committed ones.

Released layouts
----------------

The step ``released-1.1`` compared the rebuilt base, 935 MHz and 1 GHz
layouts with ``runs/release-1.1.md5``, and the step ``stepping-layout`` the
stepping's with ``runs/config-eco-01.md5``. All eleven files matched::

  build/flow/final.def: OK
  build/flow/final.v: OK
  build/flow/synth.v: OK
  build/eco/final.def: OK
  build/eco/final.v: OK
  build/1ghz/final.def: OK
  build/1ghz/final.v: OK
  build/1ghz/synth.v: OK
  build/config_eco/final.def: OK
  build/config_eco/final.v: OK
  build/config_eco/synth.v: OK

So the stepping's change script and the patched RTL's synthesis repeat
exactly on a new machine, as the other revisions' flows do.
``runs/release-1.2.md5`` lists all eleven files of this build, written by
``md5sum`` in the release clone, for the next release to compare with.

Own checks
----------

Each revision's checks passed::

  equivalence: PASS in 53 s / 48 s / 48 s / 63 s, Verdict: EQUIVALENT   (base / 935 MHz / grade / stepping, against the RTL)
  equivalence: PASS in 16 s, Verdict: EQUIVALENT                        (stepping against the patched RTL's synthesis, registers paired)
  equivalence: 72 points differ, 72 expected                            (935 MHz netlist against the patched RTL's synthesis)
  scan shift: PASS, 16 chains; four-state: PASS, RTL and 2 netlists     (each)
  PASS  SLVT share             4.0% / 4.0% / 11.1% / 4.0%
  PASS  skew clk_core slow     39.6 ps / 39.6 ps / 34.5 ps / 39.6 ps
  PASS  skew clk_dq slow       15.4 ps / 15.4 ps / 23.5 ps / 15.4 ps
  PASS  spare coverage         max 19.1 um at (52.56, 1.22), nearest spare_2_0 (stepping)
  PASS  macros FIXED as in the base                                      (935 MHz and stepping)
  targets: 4 of 4 groups met (5 of 5 in the stepping)
  read_views: passed, 0 failed                                          (each revision's hand-off views)

Each hand-off Liberty model was written in a session of its own for its
corner. The read-back found the fast model's clock-to-output at 0.51 to 0.56
of the slow model's in every revision (``scan_out[15]`` 202.3 ps against
359.7 ps in the stepping), so the fast views do not carry slow delays.

Figures
-------

======================== ================ ================ ================= ======================
Figure                   release-03       release-eco-03   release-1ghz-02   release-config-eco-01
======================== ================ ================ ================= ======================
Period                   1.111 ns         1.0695 ns        1.000 ns          1.0695 ns
Setup slack, SS          +31.3 ps         +15.6 ps         +13.4 ps          +10.5 ps
Hold slack, FF           +8.7 ps          +8.7 ps          +9.5 ps           +8.7 ps
Frozen                   -                9 of 9           7 of 7            9 of 9
Power (estimate)         98.06 mW         101.01 mW        107.92 mW         101.02 mW
Cells a cycle, workload  7.409            7.419            7.407             7.419
Cells after synthesis    79,169           79,169           79,123            78,439
Cell area                15,120 um2       15,120 um2       15,264 um2        15,164 um2
Lines and branches       100% and 100%    100% and 100%    100% and 100%     100% and 100%
Mutants                  29 of 30         29 of 30         29 of 30          29 of 30
Control mutants          20 of 20         20 of 20         20 of 20          20 of 20
======================== ================ ================ ================= ======================

The 935 MHz run's ``frozen`` check now also holds the M8, V8 and M9 shapes
(nine items, against six in release 1.1). In each run the one survivor is
mutant 17, which is proved to change no output (run mutant-01). ``drc`` ran
the deck on 69 of the die's 345 windows in each run, and ``lvs`` traced metal
and vias to the cells' pins, since ASAP7 has no LVS device deck. Drop, power
and paths through the SRAMs rest on the fake SRAM views and are estimates.
