Sign-off: first whole run of the ECO revision
=============================================

Run signoff-eco-01 is a whole run of the ECO revision's configuration on kept
copies of the layout of run eco-01 and of the base layout of final-07, which
is the ``[frozen]`` start and gives the reference netlist::

  signoff run signoff/cell_writer_eco.toml -D layout=build/frozen_eco07 \
    -D base=build/frozen07 --out build/signoff/eco07 --record -j 6

It took 87 minutes and ended with::

  SIGNOFF FAIL cell_writer_eco (not signed off): 28 passed; failed: sdc;
  not applicable: antenna, rebuilt, levels, faults, record
  FAIL  sdc  20 of 21 items passed
        fail uncertainty/func: clk_core setup: 0.032085 ns (above 0 and at least 0.0333)

The ECO's constraints derived the setup uncertainty as 3% of 1069.5 ps,
32.1 ps, while the specification's limits hold ``clk_core`` to at least
33.3 ps, 3% of the base period, in both revisions. The ECO constraints now
keep 33.3 ps, which is more than 3% of the ECO period, and the round was run
again against it (run eco-02).

Every other check passed, among them:

============================== ===============================================
Check                          Figure
============================== ===============================================
frozen                         0 changes to ports, logic, clock tree, pins,
                               pin order and outline; 338 cells added, 118
                               resized, 4 moved, 955 nets rerouted
equiv, rtl                     the ECO netlist equals the base netlist and
                               the RTL
slack                          36 of 36 items; setup +3.7 ps at SS, hold
                               +8.6 ps at FF, at 1.0695 ns (32.1 ps of
                               uncertainty)
clocks                         skew 26.1 ps, port skew 13.3 ps
ir                             1.50% on VDD, 1.47% on VSS (estimate)
power                          101.3 mW on the workload at 1.0695 ns
                               (estimate)
drc, lvs, routing              passed
bench, goals                   7.419 cells a cycle
============================== ===============================================

As in signoff-02, ``drc`` ran its deck on 69 of the die's 345 windows, and
``lvs`` traced metal and vias to the cells' pins, since ASAP7 has no LVS deck.
``record`` wrote the figures of this layout to ``runs/signoff.csv``.
