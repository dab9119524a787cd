Hand-off: views of both revisions read back
===========================================

The clean ``make signoff`` (record Sign-off: both revisions from one clean
make signoff) built the hand-off views of both revisions from the layouts of
runs final-09 and eco-04, wrote the stand-alone constraints of each mode and
corner, and read every view back in sessions with nothing else loaded. Run
handoff-01 had done this by hand on an earlier base only. Both read-backs
passed, with no mismatch::

  base  PASS  LEF size                 148.608 x 222.480 um, specification 148.608 x 222.480
  base  PASS  pin edges and shapes     east 1296, north 38, south 611, supply 2, west 608
  base  PASS  M7 reservation in the LEF  784 of 2322 tracks open (33.8%) in 49 openings of 1.024 um
  base  PASS  slow arr_* input setup   +49.2 ps at arr_queue[16] (50% of clk_core outside)
  base  PASS  fast arr_* input hold    +16.5 ps at arr_desc[418] (50% of clk_core outside)
  base  read_views: passed, 0 failed
  eco   PASS  slow arr_* input setup   +36.1 ps at arr_queue[22] (50% of clk_core outside)
  eco   PASS  fast arr_* input hold    +16.5 ps at arr_desc[418] (50% of clk_core outside)
  eco   read_views: passed, 0 failed

Each of the eight stand-alone SDC files (two revisions, two modes, two
corners) gave the committed constraints' worst slacks within 0.5 ps on every
interface and on the whole design. The ECO revision's models and
constraints now come from its own functional constraints, so its setup
uncertainty is the 33.3 ps of the limits; handoff-01 had noted that they came
from the base constraints at the ECO period (32.1 ps).

Not read back: the GDS beyond the sign-off command's own checks of it, and
the netlist beyond the equivalence proofs of both final netlists.
