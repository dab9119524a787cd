Clock tree: scan enable and SRAM clocks
=======================================

The first clock tree stage ran on the placed database of the earlier RTL
(86,980 synthesized cells) with the stock tree builder, the SRAM clock pins
hung on the nearest leaf net of the register tree, and repair of setup and
hold at both corners with a hold margin of 10 ps.

Setup repair started at -368.8 ps and gave up at -232.3 ps with 20,259
failing endpoints, and hold repair added 18,124 buffers::

  [INFO LPN-0116] The worst path runs from scan_en to
  u_enqueue_core.u_allocator.lw_valid\[5\]$_DFF_P_/SE, with slack -232.932.
  [INFO RSZ-0032] Inserted 18124 hold buffers.

Two faults caused this. The layout flow leaves ``scan_en`` free, and its
second input delay on ``clk_dq`` made every path into a ``clk_core`` scan
flop a clock crossing, bound by the 900 ps ``set_max_delay``. Once the tree
was built, the port budget counted from the mean clock arrival, so the
20,000-pin enable net had about 50 ps to spare where it needed 280. The
second fault was the SRAM clocks: a macro clock pin loads 25 fF, and on a
leaf net it put the tail banks' ``rclk`` at 477 ps against 291 to 363 ps at
the registers.

The fix cut the setup of ``scan_en`` in the layout's constraints only
(the shift mode times it, and sign-off holds it at 0 in the functional
mode), and gave each SRAM its own clock buffer off the register tree.

============================ ============ ============
Figure (slow corner)         before       after
============================ ============ ============
setup WNS at repair end (ps) -232.3       +24.4
failing setup endpoints      20,259       0
tail bank ``rclk`` (ps)      477          453
hold buffers                 18,124       16,433
============================ ============ ============

The after column is run cts-02, on the current RTL. The macro clock was
still late there, with a BUFx4 or BUFx5 driving both pins, and is taken up
in cts-02.
