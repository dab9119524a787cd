DRC: other window draws of the base layout
==========================================

Sign-off's ``drc`` runs the flow's deck on a draw of the die's 10 um
windows, 69 of 345 for this die, and the release run judged one draw. Five
more draws of the base revision's final GDS from the release run (run
record Release 1.0) were judged with the same check, each with another seed::

  signoff run signoff/cell_writer.toml --only drc --seed N -j 4 \
    -D layout=<release clone>/build/flow --out <folder of its own>

===== ================================ =================================
Seed  Result                           Stock markers, not judged
===== ================================ =================================
2     PASS, 3 of 3 items, 1051 s       49,952 in 15 rules
3     PASS, 3 of 3 items, 1077 s       50,367 in 15 rules
4     PASS, 3 of 3 items, 1066 s       49,355 in 16 rules
5     PASS, 3 of 3 items, 1070 s       48,814 in 15 rules
6     PASS, 3 of 3 items, 1094 s       51,632 in 14 rules
===== ================================ =================================

Each draw found no marker outside the rules that stock blocks break too,
and the GDS held every wire, via, pin and cell of the database. The draws
overlap, so the six (with the release run's) judge fewer than 6 x 69
distinct windows, and the rest of the die is still unjudged.

One more draw of the ECO revision's final GDS from the release run (seed 2,
with ``-D layout`` and ``-D base`` set to the release clone's folders) passed
as well: 3 of 3 items in 1382 s, with 50,003 stock markers in 15 rules. The
ECO round resized 39 cells and routed 144 nets again, and these two draws
are all that judged its GDS.
