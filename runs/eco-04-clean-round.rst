ECO: the round on the clean base
================================

Run eco-04 is the timing round that ``make signoff`` ran on the routed base
of run final-09, in the clean clone of commit ``b04d7d9``. At 1069.5 ps the
base started at -4.00 ps WNS and -8.12 ps TNS at SS, much nearer than
final-07 (-20.6 ps), since final-09 met 900 MHz with +22.82 ps. The setup
session reached its target in one pass::

  eco: slow corner, pass 1, 0 hold misses
  eco: slow corner, pass 1, 39 cells changed
  eco: slow corner, pass 1, 144 nets to route again
  eco: pass 1, routed setup slack 9.55 ps, target 9.0 ps
  eco: 0 cells added, 39 resized, 7 moved, 0 removed; 39 of 104425 instances (0.04%)
  eco: fast corner, pass 1, 0 hold misses
  eco: fast corner, pass 1, 0 cells changed

============================================= =========== ===========
Figure                                        eco-02      eco-04
============================================= =========== ===========
base at 1069.5 ps, WNS at SS (ps)             -20.6       -4.00
setup after the round, flow report (ps)       +4.8        +9.20
hold at FF after the round, flow report (ps)  +8.9        +9.56
cells resized                                 127         39
cells added                                   338         0
share of the instances                        0.44%       0.04%
setup at SS, sign-off (ps)                    +0.95       +15.6
hold at FF, sign-off (ps)                     +8.6        +8.7
============================================= =========== ===========

The equivalence proof of the round's netlist against the RTL passed
(EQUIVALENT in 38 s), as did the scan shift, the four-state reset and the
target check, with 39.6 ps of skew on ``clk_core`` at SS, as in the base, and
an SLVT share of 4.0%. The whole sign-off run is signoff-eco-03.
