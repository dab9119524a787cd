Sign-off: ECO revision passes at 935 MHz
========================================

Run signoff-eco-02 is a whole run of the ECO revision's configuration on a
kept copy of the layout of run eco-02, with the base layout of final-07 as the
``[frozen]`` start and the reference netlist::

  signoff run signoff/cell_writer_eco.toml -D layout=build/frozen_eco08 \
    -D base=build/frozen07 --out build/signoff/eco08 --record -j 6

It took 89 minutes, partly beside the base revision's run, and ended with::

  SIGNOFF PASS cell_writer_eco: 29 passed; not applicable: antenna, rebuilt,
  levels, faults, record

``record`` wrote this layout's figures to ``runs/signoff.csv`` in place of
those of eco-01, and compared none.

============================== ===============================================
Check                          Figure
============================== ===============================================
sdc                            21 of 21 items, with 33.3 ps of setup
                               uncertainty on clk_core at 1.0695 ns
slack                          36 of 36 items; setup +0.95 ps at SS, hold
                               +8.6 ps at FF
frozen                         0 changes to ports, logic, clock tree, pins,
                               pin order and outline; 338 cells added, 127
                               resized, 4 moved, 1,016 nets rerouted
equiv, rtl                     the ECO netlist equals the base netlist and
                               the RTL
clocks                         skew 26.1 ps, port skew 13.3 ps, clock slew
                               34.7 ps at TT
ir                             1.50% on VDD, 1.47% on VSS (estimate)
power                          101.3 mW on the workload at 1.0695 ns
                               (estimate)
bench, goals                   7.419 cells a cycle
============================== ===============================================

The setup margin at sign-off is 3.9 ps below the flow's own report of eco-02
(+4.8 ps), so a later round should aim further than 5 ps. As in the base
runs, ``drc`` ran on 69 of the die's 345 windows, ``lvs`` traced metal and
vias to the cells' pins, and figures at the SRAMs are estimates.
