Release 1.2: CI and the builds in a clean clone
===============================================

Before release 1.2, CI and every build step of ``make signoff`` were run in a
clean clone of commit ``c9d807b``, with no ``build/`` and nothing else
running on the machine. The sign-off runs themselves were left out, so this
is not the release run.

``.ci/run`` passed in 543 s (9 min 3 s)::

  PASS  mutants      2 of 2 items passed, 334 s
  check: 0 failed
  ci: all steps passed

CI took 22 min for 1.1, with its steps one after the other. Its three groups
now run side by side (source checks of both testbenches, the base through
placement, the 1 GHz grade through placement). The log has no times for the
groups, so which one sets the total was not measured.

In the same clone, ``make final handoff eco eco-handoff 1ghz-final
1ghz-handoff config-eco config-eco-handoff`` then built the four revisions and
their hand-off views in 19 min 12 s, on top of CI's synthesis and placement.
Every view set was read back (``read_views: passed``). The checksums of
release 1.1 (``runs/release-1.1.md5``) all matched::

  build/flow/final.def: OK
  build/flow/final.v: OK
  build/flow/synth.v: OK
  build/eco/final.def: OK
  build/eco/final.v: OK
  build/1ghz/final.def: OK
  build/1ghz/final.v: OK
  build/1ghz/synth.v: OK

The stepping's final DEF and netlist and the patched RTL's synthesis equal
those that runs signoff-config-eco-01 and -02 judged (final DEF 5e2cc8be,
final netlist 72d35d19, synthesis 5e526d2b), so the change script and the
synthesis repeat exactly. ``runs/config-eco-01.md5`` holds these checksums,
and ``make signoff`` now checks them too. ``make config-eco-checks`` passed
every own check in 116 s: both proofs, the expected difference of 72
registers, scan shift through 16 chains, the four-state reset of the RTL and
both netlists, and the targets with the spares (5 of 5 groups).

Not run here: the four sign-off runs, about 52 to 59 min each one after the
other, which the release run adds.
