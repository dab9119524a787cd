Sign-off: base revision passes
==============================

Run signoff-03 is a second whole run on the same kept copy of the final-07
layout as run signoff-02, after the stale ``ir`` rows were taken out of
``signoff/pending``::

  signoff run signoff/cell_writer.toml -D layout=build/frozen07 \
    --out build/signoff/full07b -j 6

It took 95 minutes, partly beside the ECO revision's runs, and ended with::

  SIGNOFF PASS cell_writer: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults

``record`` compared the run's figures with the rows that signoff-02 wrote to
``runs/signoff.csv``, and all 18 items passed. The figures equal those of
signoff-02: setup +23.3 ps at SS, hold +6.7 ps at FF, clock skew 26.1 ps,
port skew 13.3 ps, clock slew 34.7 ps at TT, drop 1.45% on VDD and 1.42% on
VSS, 98.2 mW on the workload, 7.409 cells a cycle.

The checks that had nothing to judge: ``frozen`` (the base freezes nothing),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view is
listed), ``levels`` (no hardened block inside) and ``faults`` (none listed).
As in signoff-02, ``drc`` ran on 69 of the die's 345 windows, ``lvs`` traced
metal and vias to the cells' pins, and figures at the SRAMs are estimates.

The project's own target for clock skew including the SRAM clock pins is
still missed (57.7 ps against 40 ps, run final-07), so the base revision
passes the sign-off command but the project's checks do not all pass.
