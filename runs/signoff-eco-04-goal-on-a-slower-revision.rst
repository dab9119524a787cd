Sign-off: the ECO configuration fails a slower revision
=======================================================

The ECO configuration now states its own target as a goal, ``period_ns`` at
most 1.0695, besides the limits that it shares with the base. To see the
goal fail, a copy of the repository timed the ECO revision at the base's
1.111 ns (its functional constraints and its design description set to
1111 ps and 1.111 ns), and judged the layouts of the clean run::

  signoff run signoff/cell_writer_eco.toml --only bench,placement,slack,goals -j 4 \
    -D layout=<clean clone>/build/eco -D base=<clean clone>/build/flow

It ended with::

  fail period_ns: 1.111 (at most 1.0695)
  figures: die_area_um2=33062 core_area_um2=32265 cell_area_um2=15120 period_ns=1.111 setup_slack_ns=0.036333 hold_slack_ns=0.008708
  SIGNOFF FAIL cell_writer_eco (not signed off): 2 passed; failed: bench, goals; ...

The bench did not build in that copy, which had been taken while the
testbench's include file was being added (``Cannot find include file:
'cell_writer_ports.svh'``), so the goal on throughput had no figure there.
The period goal failed on its value. In the signed run signoff-eco-03 the
same goal passed with 1.0695 ns (goals 4 of 4).
