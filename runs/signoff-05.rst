Sign-off: first clean run, a port without its buffer
====================================================

Run signoff-05 was the first ``make signoff`` from a clean clone of commit
``2c1b0b8``, with an empty ``build/`` and ``SIGNOFF_ARGS=--record``. Both
revisions were built, and every own check passed on both layouts (the
equivalence proofs, the scan shift through all 16 chains, the four-state
reset, the SLVT share, the starting utilization, the clock skew of 36.5 ps
on ``clk_core`` and 16.2 ps on ``clk_dq`` at SS, and the M7 reservation).
The base revision's sign-off run took 48 minutes and ended with::

  FAIL  electrical   12 of 13 items passed, 1016 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: arr_queue[57]
  SIGNOFF FAIL cell_writer (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

In the final netlist the port drove a repair buffer and an OR gate that
timing repair had rebuilt::

  BUFx6f_ASAP7_75t_SL rebuffer23298 (.A(arr_queue[57]),
  OR2x6_ASAP7_75t_SL remap23070 (.A(arr_queue[57]),

Placement leaves every signal port on exactly one buffer. Repair behind the
tree and at global route may rebuild cones of logic, and here it moved a
gate onto the port's own net. The tree stage now marks the net between each
port and its buffer do-not-touch (2,518 nets, all but the scan ports, which
meet their chains' end registers and which the scan reorder joins again).
The rebuilt base then passed the electrical check alone (13 of 13 items) and
met timing in the flow's report with +22.82 ps at SS and +9.56 ps at FF.
Nineteen ports now meet an inverter that repair chose in place of the
buffer, which the check accepts.

All other checks of the base run passed, among them slack (36 items), clocks,
sdc, drc, lvs, ir, power, mutants and gatesim. The ECO revision's run was
stopped a few minutes in, since both revisions had to be built again.
