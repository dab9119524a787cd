Final: the base revision from a clean clone
===========================================

Run final-09 is the base layout that ``make signoff`` built from the RTL in a
clean clone of commit ``b04d7d9``, with an empty ``build/``. It carries every
change of this round: the SRAM clock branches chosen by their timed arrival
(record Clock tree: SRAM branches chosen by their arrival), the M6 straps
over the tail banks every 3.072 um (record Final: sizing the M6 straps over
the tail banks) and the held port nets (record Sign-off: first clean run, a
port without its buffer). The tree stage chose these branches::

  cts: g_bank[0].u_bank.u_macro wclk,rclk on a branch 2 levels up with 2 buffers, -8.8 ps from its registers' mean
  cts: g_bank[1].u_bank.u_macro wclk,rclk on a branch 2 levels up with 3 buffers, +14.8 ps from its registers' mean
  cts: g_bank[3].u_bank.u_macro wclk,rclk on a branch 3 levels up with 3 buffers, -7.1 ps from its registers' mean
  cts: u_prefetch_queue.u_ram_odd.u_macro wclk on a branch 3 levels up with 3 buffers, -2.9 ps from its registers' mean

=============================================== =========== ===========
Figure                                          final-07    final-09
=============================================== =========== ===========
setup worst slack at SS, flow report (ps)       +19.7       +22.82
hold worst slack at FF, flow report (ps)        +8.9        +9.56
gcell edges over capacity at global route (M6)  178 (91)    42 (15)
detailed routing violations                     0           0
hold buffers behind the tree                    6,141       5,099
clock skew at SS, ``clk_core`` / ``clk_dq``     45.1 / 46.9 39.6 / 15.4
clock skew at FF, ``clk_core`` / ``clk_dq``     29.1 / 23.9 21.8 / 6.5
cells after layout (check_targets.py)           100,640     99,445
SLVT share                                      2.7%        4.0%
=============================================== =========== ===========

The final-07 skew figures are those of the same layout rebuilt at the start
of this round and measured as the specification now defines skew (record
Clock tree: SRAM branches chosen by their arrival). The tightest global
route area moved to the north-west corner, (12.5, 169.9) to (14.8, 172.1) um,
at 112% of what detailed routing can fill. The skew of ``clk_core`` at SS,
39.6 ps, is its early spread (365.2 to 400.1 ps late), and it meets the
40 ps target by only 0.4 ps. The same scripts gave 36.5 ps before the port
nets were held, so the target is met but has no margin to spare. The whole
sign-off run of this layout is signoff-06.
