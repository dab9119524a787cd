Sign-off: make signoff with a miss present
==========================================

``make signoff`` used to stop at the first own check that missed, before
either sign-off run. It now builds both revisions, runs every own check on
both final layouts and both sign-off runs, and fails only at the end with
the list of failed steps. The base revision's sign-off runs beside the ECO
round.

To show this, the target was run in the working tree with the sign-off runs
cut to the lock check and the starting-utilization check pointed at a file
that does not exist::

  make signoff SIGNOFF_ARGS="--only lock" CHECKS_FLOORPLAN_DEF=/nonexistent/floorplan.def

It rebuilt both revisions from the floorplan in 10.5 minutes and ended
with::

  FAIL  utilization            not measured: [Errno 2] No such file or directory: '/nonexistent/floorplan.def' limit -
  targets: 3 of 4 groups met
  signoff: step base-checks failed
  signoff: step eco-build
  signoff: step eco-checks
  targets: 3 of 4 groups met
  signoff: step eco-checks failed
  SIGNOFF PARTIAL cell_writer (not signed off): 1 passed; not run: ...
  SIGNOFF PARTIAL cell_writer_eco (not signed off): 1 passed; not run: ...
  signoff: failed steps: base-checks eco-checks
  make: *** [Makefile:77: signoff] Error 1

Every other check ran after the miss and passed on both layouts: the
equivalence proofs (EQUIVALENT, 36 and 38 s), the scan shift through all 16
chains, the four-state reset on the RTL and both netlists, the SLVT share
(2.7% and 2.8%), the clock skew (36.5 and 36.4 ps on ``clk_core`` at SS)
and the M7 reservation. Nothing else was judged by the sign-off command in
this run.
