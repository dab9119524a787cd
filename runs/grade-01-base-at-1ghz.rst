1 GHz grade: the released base timed at 1.000 ns
================================================

Run grade-01 times the released base layout (run final-09, the layout signed
off in release-01) at a ``clk_core`` period of 1.000 ns, with no change to the
layout, to see which path classes the 1 GHz grade must mend. The flow's own
report (``flow/report_timing.tcl`` with ``REPORT_PERIOD=1000`` on the final
database and its SPEF at SS) reads::

  == timing, slow corner, func mode, build/flow/final.spef
  wns max -70.20
  tns max -12965.33
  threshold LVT    76869 cells   33.7%
  threshold RVT   143243 cells   62.8%
  threshold SLVT    7944 cells    3.5%

These counts include fill, taps and decaps. ``flow/report_path_classes.tcl``
groups the failing endpoints by class and by the two upper levels of their
start and end instances. With the grade's own constraints (1.000 ns and the
limits' 33.3 ps of setup uncertainty, where the base's constraints at 1.000 ns
give 30 ps), it reads:

==================== ========= ========== ========== ==========================================
Class                Endpoints Worst (ps) TNS (ps)   Start and end
==================== ========= ========== ========== ==========================================
grouping and issue   219       -73.5      -9,833     intake slots and read pointers to the
                                                     issue stage's read address, ``arr_ready``,
                                                     slot valid and the payload pipeline
macro read           9         -70.4      -361       tail bank read data to the allocator
tail-state loop      259       -42.8      -2,800     TS to AL and AL back into the TS input
pointer window       39        -38.2      -499       window shift in AL
ports                147       -32.7      -1,418     ``arr_queue`` to the enable lookup and age
                                                     matrix (``packet_keep``, ``earlier``,
                                                     ``same_cycle``), ``arr_desc`` to the
                                                     configuration decode
configuration        12        -30.7      -149       pending value to the queue enable table
bank queue enqueue   0                               none fails
total                685       -73.5      -15,059
==================== ========= ========== ========== ==========================================

With the base's constraints at 1.000 ns the same script counts 589 endpoints
(worst -70.2 ps), and the flow's report above counts 576.

The worst path, from lane 7's drop flag into the issue stage's read address,
has 24 cells. It starts at an ``SDFHx1`` loaded with 14.5 fF, whose
clock-to-output is 141 ps at a slew of 187 ps, and 10 of its cells are LVT or
RVT. The macro read path spends 240 ps in the tail bank's read (estimate)
before the allocator's prefix adder. None of the classes is in the tail-state
loop's one-cycle rule alone: every class has LVT and RVT cells on its worst
path, and SLVT stands at 4% of cells against a cap of 25%.

Levers, in the order tried:

- Synthesis at 1.000 ns, so that the grouping, issue and port logic is built
  for the period (the base netlist was built for 1.111 ns).
- SLVT on the failing classes, which synthesis and repair take within the cap.
- Repair at the floorplan, tree and global-route stages at 1.000 ns, with the
  hook's constraints read again for the built tree.
- The clock tree and hold repair as in the base.

An RTL change would come only if a class still failed after these, which run
grade-02 shows was not needed.
