Clock tree: timing the SRAM branches, a trial
=============================================

The skew aim of 40 ps at SS, counted over every clock pin of ``clk_core``
with the macros, was missed by run final-07 with 57.7 ps at the tree stage.
The twelve SRAM branches of three buffers clocked their macros 1 to 18 ps
after the latest register, by the tree stage's timing with derates::

  cts: u_enqueue_core.u_tail_state.g_bank\[3\].u_bank.u_macro at 396.9 ps, latest clk_core register at 395.7 ps
  cts: u_enqueue_core.u_tail_state.g_bank\[4\].u_bank.u_macro at 413.8 ps, latest clk_core register at 395.7 ps

A trial on a copy of the repository, from the placement of final-07, timed
each branch after the tree was built and took the middle buffer out of every
branch that clocked its macro after the latest register of its clock. All
twelve qualified, and each came about 30 ps earlier, 366 to 383 ps for the
clk_core pins.

=================================================== ========== ==========
Figure (tree stage, slow corner, check_targets.py)  final-07   trial
=================================================== ========== ==========
clk_core spread, macros included (ps)               57.7       41.2
earliest pin                                        register,  g_bank[3],
                                                    336.3 ps   335.6 ps
latest pin                                          g_bank[4], register,
                                                    394.0 ps   376.8 ps
setup worst slack, placement estimate (ps)          +2.3       +2.8
=================================================== ========== ==========

The measure that the target check uses runs from the earliest early arrival
to the latest late arrival. By that measure the registers alone spread from
336.3 to 376.8 ps, 40.5 ps, so balancing the macros cannot bring the figure
under 40 ps by itself. The trial also overshot ``g_bank[3]``, which had been
only 1.2 ps late. A rule that keeps whichever branch lands nearer the
registers' mean, and a tighter tree at the registers' early end, are the next
steps.

The change was not committed, because both revisions would have to be laid
out and signed off again. Routing, extraction and sign-off were not run on
the trial.
