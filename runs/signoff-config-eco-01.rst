Sign-off: the configuration stepping's first runs
=================================================

Run signoff-config-eco-01 is the first whole sign-off run of
``cell_writer_config_eco`` on the layout of run config-eco-01, with
``--record``, on the working tree just before commit ``a726a91``, whose
change script it used, with the testbench patch of that time.
It took 57 min at ``-j 8``::

  SIGNOFF FAIL cell_writer_config_eco (not signed off): 27 passed; failed: design, coverage; not applicable: antenna, rebuilt, levels, faults, record

Both failures were in the patched testbench, not in the layout:

- ``design``: ``fail bench/runs: 13 runs (at most 12)``. The patch had added
  the stepping's cases as a thirteenth run, ``config_eco``, and the sign-off
  command allows a bench twelve runs. The cases now run at the end of the
  ``config`` run, and the released twelve plusargs stand as they were.
- ``coverage``: the line-coverage build of the bench stopped in the compiler
  with duplicate symbols in the bench's main ``initial`` block
  (``Vbench___024root___eval_initial__TOP__Vtiming__2__2``, ``{lambda()#1}``
  already defined). The testbench patch was restructured until that build
  compiled; its coverage then read 834 of 834 lines and 194 of 194 branches.

Every layout, timing and logic check passed:

=========================== ========================================================
Check                       Result
=========================== ========================================================
frozen                      9 of 9: ports, pins, pin order, outline, clock tree,
                            placement, M8, V8 and M9 unchanged; 490 cells added,
                            0 removed, resized or moved, 97 nets rerouted
equiv, rtl                  passed against the patched synthesis and RTL
slack                       setup +10.5 ps at SS (``arr_sop[7]`` to
                            ``u_config.pending_enable[2]``), hold +8.7 ps at FF
                            (a lane FIFO entry, as in the ECO revision)
clocks                      port skew 10.8 ps at SS on ``clk_core``
ir                          1.54% on VDD and VSS (estimate), at the SRAM clock
                            buffers beside the prefetch macros
power                       101.0 mW (estimate)
mutants                     29 of 30 and 20 of 20; survivor 17 as in every
                            revision (run record Mutant 17)
drc, lvs                    passed, 69 of 345 windows
structure, electrical       passed; the spare cells' open outputs and tied inputs
                            raised nothing
=========================== ========================================================

The worst setup path is the new one of lane 7: ``arr_sop[7]`` through its
new pin buffer and AND3 into lane 7's decode, then through the lane priority
into the pending enable register of lane 2. The change's own report gave
+10.03 ps for the same end.

Run signoff-config-eco-02 is the sign-off command's function group alone
(lock, design, bench, coverage, mutants, gatesim), with ``--record``, on the
testbench patch with twelve runs.

A run of the 935 MHz configuration with ``--only frozen``, after that
configuration gained the M8, V8 and M9 layers, passed 9 of 9 on its
unchanged layout.

Run signoff-config-eco-02 gave, in 9 min::

  PASS  design       14 of 14 items passed, 64 s
  PASS  bench        16 of 16 items passed, 159 s
  PASS  coverage     3 of 3 items passed, 180 s
  PASS  gatesim      24 of 24 items passed, 487 s
  PASS  mutants      2 of 2 items passed, 520 s
  SIGNOFF PARTIAL cell_writer_config_eco (not signed off): 6 passed; not applicable: record; not run: ...

Coverage was 100% of lines and branches, and mutants 29 of 30 and 20 of 20,
with survivor 17 again. The patched testbench on the unpatched RTL (a scratch
design description with ``rtl/`` and the patched copy of ``tb/``) failed the
``config`` run at cycle 7682 with 109 errors, the first being::

  ERROR: cycle 7682: link record of queue 90 opens block 30, but only 119 cells were accepted
  ERROR: cycle 7683: queue 39 cell 101 (block d65e slot 1) written as desc f538527b00008c33 sop 0 eop 0, expected desc c501f7d49ee4261f sop 0 eop 0 (lane 1, arrival 7674)

and passed the other eleven runs, since one-cell configuration packets act
alike in both rules.

Run signoff-config-eco-03 is a whole run with ``--release`` in the working
checkout at commit ``939c894``, on the layout whose checksums
``runs/config-eco-01.md5`` gives and which the clean clone of the rehearsal
rebuilt to the same checksums. It took 47 min at ``-j 8``::

  PASS  frozen       9 of 9 items passed, 355 s
  PASS  slack        36 of 36 items passed, 481 s
  PASS  mutants      2 of 2 items passed, 1915 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS cell_writer_config_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report gives ``release: true``, with the figures of the runs before:
setup +10.5 ps at SS, hold +8.7 ps at FF, 101.0 mW, 15,164 um2 of cells. It
is not release 1.2, which is one clean-clone ``make signoff`` of all four
revisions.
