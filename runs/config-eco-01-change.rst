Configuration stepping: the change on the routed 935 MHz database
=================================================================

Run config-eco-01 is ``make config-eco`` on the released 935 MHz database
(``build/eco``, final DEF a6fbc44c as in release 1.1), with the patched RTL
synthesized beside it for the proofs. The script found the type compare of
every lane from the registers that it feeds::

  eco: lane 0, decode _081622_ (AND4x1_ASAP7_75t_SL), flags join at pin B (106.9 ps), bit net net1105, flags net1219 and net1147
  eco: lane 2, decode _095331_ (AND5x1_ASAP7_75t_SL), flags join at pin C (74.6 ps), bit net _023986_, flags net1221 and net1149
  eco: lane 7, sop buffer tree reaches 143.4 um from the decode, so a buffer at the pin feeds it
  eco: lane 7, eop buffer tree reaches 96.8 um from the decode, so a buffer at the pin feeds it
  eco: 48 spare clusters of 10 cells, 6 columns and 8 rows at 24.4 by 27.5 um
  eco: 82 nets to route
  eco: change, 1232 ends of arr_desc, arr_sop and arr_eop, worst 10.03 ps
  eco: 490 cells added (480 spares), 0 resized, 0 moved, 0 removed; 490 of 104425 instances (0.47%)

Four earlier runs of the script decided how the flags reach the decode.

1. The flags were taken from the net of each flag's buffer tree with a load
   nearest the decode. Lane 7 missed by 106.6 ps: ``arr_sop[7]`` enters at
   y = 28.4 um, beside lane 7's decode (15.3, 18.4), but its first buffer
   ``rebuffer12334`` stands at (17.3, 129.9), where repair placed it beside
   the lane's other loads, so every net of the tree is over 96 um away. The
   buffer then drove 32 fF with a 209 ps slew.
2. Leaving out the port's own net (it is do-not-touch, and the port keeps one
   buffer) changed nothing for lane 7 (-104.0 ps).
3. A new buffer on the port's net at the pin, for a decode that no load of the
   tree comes within 50 um of, took lane 7 to +9.5 ps. Lane 4 then missed by
   0.27 ps at ``packet_open[4]``: its ``arr_eop`` came from the nearest net,
   three buffers deep in the tree.
4. Taking the net that the fewest buffers reach among those within 50 um, the
   nearest breaking a tie, gave the run above. No end was below the 5 ps at
   which the script sizes cells in place, so nothing was resized.

The sign-off command's frozen check later counted 97 rerouted nets. A
comparison of the two final DEFs, net by net, gives the 82 that the script
routed (24 existing nets and 58 new ones) and 15 neighbouring nets whose
wires the router moved while it cleared its violations.

The fifth run renamed the two pin buffers, whose instance and output net had
the same name, which the sign-off command's netlist reader refused; its
figures are those above.

The table gives the worst setup slack at SS of every end that a path from
``arr_desc``, ``arr_sop`` or ``arr_eop`` reaches, grouped by register. The
change script writes these ends before and after the change
(``lane_ends_start.tsv`` and ``lane_ends_change.tsv`` in the run's results),
and ``runs/config-eco-01-lane-ends.tsv`` joins the two files, end by end, in
order of the slack after. The decode's new paths from the flags are the cause
of every drop.

================================== ===== ============ =========== ================
Ends                               Count Before (ps)  After (ps)  Largest change
================================== ===== ============ =========== ================
``u_config.pending_enable``        8     +23.67       +10.03      24.78
``u_lane_intake.packet_open``      8     +35.81       +34.90      19.22
``u_lane_intake.slot_valid``       16    +44.56       +37.55      26.50
``u_lane_intake.arr_ready``        8     +38.49       +38.09      26.48
``u_config.pending_low``           8     +84.76       +59.69      25.07
``u_config.pending_high``          8     +84.84       +59.77      25.07
``u_lane_intake.write_pointer``    8     +74.28       +67.27      26.40
``u_lane_intake.packet_keep``      8     +110.10      +103.20     24.64
slot ``sop``                       16    +154.49      +135.15     19.37
slot ``desc``                      1024  +153.33      +153.51     9.11
``u_config.pending_value``         88    +155.97      +156.19     3.38
slot ``eop``                       16    +215.16      +169.86     65.11
slot ``drop``                      16    +204.35      +185.02     19.36
================================== ===== ============ =========== ================

The final database's own reports after extraction, against the 935 MHz
revision's:

=========================================== =========== ================
Figure                                      ECO         Stepping
=========================================== =========== ================
setup WNS at SS, ``func`` (ps)              +9.20       +8.37
TNS at SS (ps)                              0           0
hold WNS at FF, ``func`` and ``shift`` (ps) +9.56       +9.56
cells added                                 -           490
cells resized, moved or removed             -           0
=========================================== =========== ================

Checks on the final layout:

- The final netlist is proved equal to the patched RTL (EQUIVALENT in 44 s)
  and, register by register, to the patched RTL's synthesis (12 s).
- The unchanged 935 MHz netlist, proved against that synthesis, differs at
  exactly the 72 registers of ``tests/cases/config_eco_differences.txt`` and
  at no other point (23 s). A copy of it with one more gate changed
  (``_080635_``, AND2 swapped for OR2) failed the check: 136 points differed,
  64 of them ``u_config.queue_enable`` bits not on the list.
- The spare check found 48 clusters of 10 cells, 912 inputs on their own
  cluster's tie cell, 432 open outputs, and 19.1 um as the farthest any row
  point lies from a cluster, at (52.56, 1.22). On a copy of this final DEF
  without cluster ``spare_2_3`` it failed with 23.4 um at (61.67, 100.84).
  It also failed on test layouts with an untied input and with a connected
  output.
- The ten macros stand where and as the base's final DEF has them. The same
  comparison failed on a copy of the ECO revision's DEF with one macro moved
  by one site.
- The hand-off views were written and read back (``read_views: passed``).
