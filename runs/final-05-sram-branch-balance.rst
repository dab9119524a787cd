Final: balancing the SRAM clock branches
========================================

Run final-05 gave each SRAM a branch of two buffers (a BUFx8 beside the
driver of the net two levels above the nearest leaf, a BUFx12f at the
macro). It met timing after extraction (setup +19.7 ps at SS, hold +8.6 ps
at FF), and the registers' late clock arrivals spread over 29.5 ps at SS.
The macros, however, came after every register::

  329.3         network latency u_bank_router.g_lane[3].u_fifo.g_entry[3].contents[67]$_DFF_P_/CLK
          392.7 network latency u_enqueue_core.u_tail_state.g_bank[5].u_bank.u_macro/rclk

That is the earliest and the latest clock pin of ``clk_core`` at the tree
stage, slow corner, no derates. Counted with the macros, the clock's
arrivals spread over 63 ps, against the plan's 40.

Two further trials ran on the same placement. A branch of two buffers from
three levels above the leaf put the prefetch macros at 312 ps, 17 ps
ahead of the earliest register. A branch of three buffers from three levels above, as deep as the
registers' own branches and spread from the tree's driver to the macro, put
them inside the registers' range:

============================================== ========= ========= =========
Figure (slow corner, tree stage, no derates)   2 levels, 3 levels, 3 levels,
                                               2 buffers 2 buffers 3 buffers
============================================== ========= ========= =========
clock pin arrivals, macros included (ps)       329-393   312-371   329-374
registers' late arrivals (ps)                  353-375   353-371   353-371
hold buffers at the tree                       5,466     4,654     5,219
setup worst slack, placement estimate (ps)     +3.5      -1.4      -1.8
============================================== ========= ========= =========

The three-buffer branch was kept (run final-06). Its setup miss at the tree
stage, a single end of -1.8 ps, was repaired at global route.
