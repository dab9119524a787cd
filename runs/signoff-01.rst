Sign-off: first whole run on the routed base
============================================

Run signoff-01 is the first whole run of the sign-off command,
``signoff run signoff/cell_writer.toml -D layout=build/frozen -j 6``, on a
kept copy of the layout of run final-03 (synthesized netlist, final DEF and
GDS), with the RTL of commit ``bcab52b``. It took over 70 minutes on six
cores. An earlier attempt on the live build folder was stopped, because the
layout was rebuilt under it and the GDS no longer matched the DEF.

Report lines::

  PASS  placement    4 of 4 items passed
  PASS  structure    6 of 6 items passed
  PASS  crossings    10 of 10 items passed
  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          6 of 6 items passed
  PASS  slack        36 of 36 items passed
        note: paths that touch fakeregfile_128x64, fakeregfile_32x46 are estimates: the timing views are typical only
  PASS  electrical   13 of 13 items passed
  PASS  routing      6 of 6 items passed
  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 6.3393 % (at most 2.5), 44.4 mV at u_enqueue_core.u_tail_state.g_bank[4].u_bank.u_macro (97.648, 143.808)
        fail drop/VSS: 5.5874 % (at most 2.5), 39.1 mV at u_enqueue_core.u_tail_state.g_bank[4].u_bank.u_macro (97.648, 143.04)
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
        note: 50448 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed
        note: survivor 17 (all): rtl/cw_tail_state.sv:291: ... in the logic of u_enqueue_core.u_tail_state.oldest

The first attempt also failed ``crossings`` with 24 functional and 39
shift-mode crossings unlisted. They are the Gray pointers of the prefetch
queue, the refill request, the reset handshake and the reset ports, which
test mode passes straight through the reset synchronizers. Each now has a
``[[crossing]]`` entry with its scheme and reason, and the check passed.

IR drop
-------

The drop on the standard cells is at most 12 mV (1.7%), but every tail bank
sees 40 to 44 mV at its supply pins, and the prefetch macros less. The
macros bring VDD and VSS as horizontal M4 stripes, which the macro grid
joins to the core grid by M5 straps every 2.16 um and the core grid's M6
straps every 10.8 um, so each macro's current passes through a few M5 and M6
vias. The analysis's own script shows 6.48 mW in each tail bank and 6.22 mW
in each prefetch macro: the specification's 1.5 mW is added to the power that
the macro views give for the workload. The fix to try next adds M6 straps over
each macro and denser M5 straps. The macro views are abstract, so these drops
are estimates.

The rest of the run
-------------------

The run ended after 97 minutes with ``SIGNOFF FAIL``. Besides ``ir``, the
checks that were still running when this record was first written gave::

  PASS  clocks       (5,844 s)
  PASS  constrained  (5,844 s)
  PASS  exceptions   (5,841 s)
  PASS  goals
  FAIL  sdc          fail target/clk_core: 1.111 ns (at most 1.0695), the
                     shortest period of any mode, against the design's target_ns
  ERROR record       runs/signoff.csv has no row for cell_writer

The run had started before ``design.json`` gave ``clk_core`` the base
revision's own target of 1.111 ns, so ``sdc`` judged the base against the
ECO's 1.0695 ns. The 935 MHz target now belongs to the ECO revision's own
configuration. ``record`` needs a run with ``--record``, which run
signoff-02 made.
