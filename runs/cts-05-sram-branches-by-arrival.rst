Clock tree: SRAM branches chosen by their arrival
=================================================

The skew target was judged at the tree stage, from the earliest early
arrival to the latest late arrival. Measured on the routed and extracted
base instead (``flow/report_clock_tree.tcl``, one corner per session,
derates off), every pin's early arrival lies about 20 ps before its late one,
20.0 ps on average and 26.8 ps at most at SS. That gap is common to the whole
tree, so the old measure counted it twice: it put the registers alone at
40.5 ps where their late arrivals spread over 28.6 ps. The specification
(Clocking and resets) now defines skew as the larger of the early spread and
the late spread over every register and SRAM clock pin.

By that figure the committed base still missed, on both clocks, because the
SRAM branches came late. At SS the tail banks were 13 to 27 ps after their
registers' mean late arrival, the prefetch read clocks 12 to 17 ps and the
prefetch write clocks, on ``clk_dq``, 35 to 39 ps::

  slow clk_core: late spread 41.1, early spread 45.1; registers late 343.1..371.6 mean 356.9; srams late 369.1..384.2
  slow clk_dq:   late spread 46.9, early spread 46.9; registers late 298.7..310.2 mean 306.7; srams late 341.7..345.6

The repair step now builds six variants of every branch (a tap two, three or
four buffers above the nearest leaf, with two or three buffers), times them
all at once on placement estimates, and keeps for each macro the one whose
late arrival lies nearest its clock's mean register arrival. The chosen
offsets at the tree stage were -14.5 to +10.6 ps, where the fixed branch had
given +9.2 to +43.2 ps.

Trial ``trial1`` rebuilt the base from the committed placement with the new
step and the old supply grid:

============================================= ============ ============
Figure (routed, extracted)                    before       trial1
============================================= ============ ============
clk_core skew at SS (ps)                      45.1         33.1
clk_dq skew at SS (ps)                        46.9         14.5
clk_core skew at FF (ps)                      29.1         22.3
clk_dq skew at FF (ps)                        23.9         7.0
clk_core insertion at SS (ps)                 384.2        369.9
hold buffers inserted behind the tree         6,141        5,493
setup worst slack at SS, flow report (ps)     +19.68       +18.98
hold worst slack at FF, flow report (ps)      +8.87        +8.83
detailed routing violations                   0            0
============================================= ============ ============

The earlier SRAM clocks also cost fewer hold buffers, since the 50 ps hold
of the macro inputs is met against an earlier capture. The run with the
resized supply straps (final-08) gave 36.5 ps on ``clk_core`` at SS, and
the whole run that follows these changes gives the committed figure.
