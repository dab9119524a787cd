1 GHz grade: layout from the frozen RTL
=======================================

Runs grade-02a and grade-02b lay out ``cell_writer_1ghz`` afresh from the
frozen RTL (commit ``bcab52b``), with the base's floorplan, grid, scan and
clock scripts, its constraints at 1.000 ns (``make 1ghz-final``). Only the
constraints and, in grade-02b, one clock tree setting differ from the base.

Synthesis at 1.000 ns met the period by its own estimate, with the same area as
at 1.111 ns::

  [FLOW-040] 79133 cells, 18082 of them registers, area 13248.1; the clock of 1000 ps is met with 2 ps to spare
  threshold LVT    28554 cells   36.1%
  threshold RVT    48414 cells   61.2%
  threshold SLVT    2155 cells    2.7%

Repair at the floorplan resized 12,695 cells, 11,724 of them by Vt. The first
floorplan stopped in the scan swap, because that repair had buffered the core
reset state with ``CKINVDC`` cells on its way to ``u_core_state_to_dq``'s first
stage, and the swap's trace back to the synchronizer's source followed only
``BUF``, ``INV`` and ``HB`` cells. The trace now follows clock inverters too,
and up to 32 cells deep. The base's floorplan DEF is unchanged by this.

Placed with ideal clocks, four endpoints missed, all from ``arr_queue`` into
the queue enable lookup (``packet_keep``), by up to 33.7 ps. Every other class
of run grade-01 already met. After the tree and its repair the design was
within 8 ps, and global routing met setup.

grade-02a took the base's six SRAM clock branch variants. Tail banks 5 and 6
came out 39.7 and 33.6 ps before their registers' mean on the latest of them,
and the target check failed::

  FAIL  skew clk_core slow     51.5 ps over 17971 pins (late 336.4 to 387.9 ps,
        u_enqueue_core.u_tail_state.g_bank[5].u_bank.u_macro/rclk to ...)

The grade's settings now add four variants that tap the tree zero or one
level above the leaf nearest the macro (``SRAM_BRANCH_VARIANTS`` in
``flow/config_1ghz.mk``). They come after the base's six, so the base keeps
its choice and its layout. In grade-02b banks 5 and 6 took a branch one level
up with three buffers, +0.1 and +5.2 ps from the mean, and the even prefetch
macro's read clock one level up with two, -0.1 ps.

============================================ ============ ============
Figure (flow's report at SS unless named)    grade-02a    grade-02b
============================================ ============ ============
setup after the tree, placement wires (ps)   -4.1         -7.9
setup at global route (ps)                   +6.3         +3.1
gcell edges over capacity at global route    42           38
detailed route violations                    0            0
setup after extraction (ps)                  +11.6        +19.2
hold at FF after extraction (ps)             +9.3         +8.8
``clk_core`` skew at SS, target check (ps)   51.5         34.5
``clk_dq`` skew at SS, target check (ps)     26.0         23.5
SLVT share of cells                          9.1%         11.1%
============================================ ============ ============

The own checks passed on grade-02b: equivalence with the RTL (EQUIVALENT in
33 s), the scan shift through all 16 chains, the four-state reset on the RTL
and both netlists, and the targets (4 of 4 groups). The hand-off views were
built and read back with no mismatch, and the fast model's clock-to-output is
0.51 to 0.55 of the slow one's. The sign-off run is signoff-1ghz-01.
