ECO: first timing round to 935 MHz
==================================

Run eco-01 is the first round of the timing ECO, ``make eco``, on the routed
base database of run final-07. The round script ``eco/timing_eco.tcl``
extracts the routed wires, times both corners at 1069.5 ps, and repairs setup
and then hold by sizing, threshold swaps and buffers, with every clock net and
clock driver held. It then legalizes the cells it changed, with the others
locked, and routes again the nets on them.

Timed alone at the slow corner, the base database misses 1069.5 ps on 12
endpoints, all in the enqueue core, by at most 20.6 ps::

  u_lane_intake -> u_enqueue_core                                  11    -20.6
  u_enqueue_core -> u_enqueue_core                                  1     -5.2
  12 failing setup endpoints

The round's own session, with both corners loaded, saw 26 endpoints and
-84.9 ps of TNS. Setup repair resized 32 cells (9 larger, 2 smaller and 21 to
another threshold). Hold repair then inserted buffers although the fast corner
alone read no hold miss before the round (+8.9 ps): 1,322 with a 10 ps margin
in a first attempt, and 338 with the margin of 0 ps that the committed script
uses. The cause of those buffers was not traced.

=============================================== =========== ===========
Figure (flow reports, one corner a session,     base at     eco-01
1069.5 ps)                                      1069.5 ps
=============================================== =========== ===========
setup worst slack at SS (ps)                    -20.6       +3.6
setup TNS at SS (ps)                            -84.9       0
hold worst slack at FF (ps)                     +8.9        +8.9
hold worst slack at SS (ps)                     +18.0       +22.7
cells added, resized, removed                   -           338, 118, 0
share of the 105,620 instances touched          -           0.43%
nets routed again                               -           933
detailed route violations                       -           0
SLVT share of cells (check_targets.py)          2.7%        2.7%
=============================================== =========== ===========

With the 10 ps hold margin the round touched 1.42% of the instances and gave
+3.5 ps of setup and +13.3 ps of hold. The count of changes stays far inside
the 4% that an ECO may touch, and the script stops if a round goes over it.

The project's own checks on the ECO database passed, except the clock skew
aim that the frozen tree keeps (57.7 ps with the macros): the equivalence
proof of its netlist against the RTL (EQUIVALENT, 47 s), the scan shift
through all 16 chains, the four-state reset simulation, the SLVT share, the
utilization and the M7 reservation.

Not checked here: sign-off of the ECO revision, which run signoff-eco-01
judges.

Second round at the base's uncertainty (eco-02)
-----------------------------------------------

Sign-off of eco-01 (run signoff-eco-01) failed only ``sdc``: the ECO's
constraints derived 32.1 ps of setup uncertainty, 3% of 1069.5 ps, against
the specification's limit of at least 33.3 ps for ``clk_core`` in both
revisions. The ECO constraints now keep 33.3 ps, and the round ran again from
the same base database. Its session saw 34 failing endpoints. Setup repair
resized 41 cells (11 larger, 2 smaller, 28 to another threshold), and hold
repair again inserted 338 buffers.

=============================================== =========== ===========
Figure (flow reports, one corner a session)     eco-01      eco-02
=============================================== =========== ===========
setup uncertainty of clk_core (ps)              32.1        33.3
setup worst slack at SS (ps)                    +3.6        +4.8
setup TNS at SS (ps)                            0           0
hold worst slack at FF (ps)                     +8.9        +8.9
cells added, resized, removed                   338, 118, 0 338, 127, 0
share of the 105,620 instances touched          0.43%       0.44%
nets routed again                               933         959
=============================================== =========== ===========

The flow's report of eco-01 was read with the base constraints at the ECO
period; that of eco-02 reads the ECO's own constraints, as sign-off does.
