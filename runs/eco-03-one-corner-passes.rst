ECO: one corner a session, repaired in routed passes
====================================================

Run eco-02 met 935 MHz at sign-off by only +0.95 ps, 3.9 ps below the
round's own report, and its hold repair added 338 buffers although no end
missed hold. Both were traced on the rebuilt base (trial1) before the round
was changed.

Hold buffers
------------

Timed on the routed base with extracted parasitics, no end missed hold in
any session: the worst hold slack was +8.87 ps at FF with the sign-off
constraints, +0.20 ps with the test pins free and the layout's 10 ps of
input margin, and +0.99 ps with both corners loaded. The round's own log
showed no hold miss after setup repair either. The repair pads ends that
meet hold narrowly unless it is told to keep nothing in hand, and those
pads were the 338 buffers. With ``-hold_missed_only`` the same round added
no buffer.

Slack lost between the round and sign-off
-----------------------------------------

Two effects made the round see more slack than sign-off:

* With both corners in one session, the reference register that the port
  budgets count from is chosen over both corners, and the ``arr_*`` input
  paths read about 8 ps better at SS than in a session of the slow corner
  alone, as sign-off times them. On trial1 the round's routed view gave
  +8.04 ps where the flow's one-corner report gave +3.43 ps, at an
  ``arr_desc`` input.
* With the test pins free, the clock gates' test enable is not held, and
  the arrival at gated registers moved so that they read about 4 ps better.
  With one corner but free test pins, the round read +10.70 ps where the
  flow's report gave +7.09 ps, at ``u_enqueue_core.u_tail_state.g_entry_bank[1].g_entry[4].state[41]``.

The round now runs as two sessions. The first reads the slow corner alone
with the sign-off constraints, repairs setup with a 12 ps aim, legalizes and
routes the changed nets, extracts, and repeats until the routed slack
reaches 9 ps (at most three passes). The second reads the fast corner alone
with the test pins free and mends hold where an end misses.

Rounds
------

=================================== ========== ========== ========== ========== ==========
Round                               start WNS  start TNS  routed     changed    hold
                                    (ps, SS)   (ps, SS)   WNS (ps)   cells      buffers
=================================== ========== ========== ========== ========== ==========
eco-02 (final-07, both corners)     -20.6      n/a        +4.8       465        338
trial1, both corners, two passes    -17.3      -367.4     +3.43      153        0
trial1, one corner, free test pins  -17.3      -371.4     +7.09      152        0
final base, one corner, held pins   -22.3      -813.2     +10.23     326        0
=================================== ========== ========== ========== ========== ==========

The routed WNS is the flow's final report at SS, one corner a session. The
last row is the committed round on the committed base, run in the working
tree with ``make signoff`` (record Sign-off: make signoff with a miss
present): pass 1 routed +5.23 ps in the round's own view and pass 2 +10.51
ps, with 308 and then 18 cells resized and 6 moved, 326 of 104,424
instances (0.31%), no buffer added, and no hold miss at FF. The sign-off
command's slack check on the trial with free test pins read +9.39 ps setup
and +8.0 ps hold, 2.3 ps above the flow's report. The whole sign-off run of
the committed round is recorded with the release.
