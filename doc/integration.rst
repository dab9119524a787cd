Integration notes
=================

Rawlins-CW (``cell_writer``) is delivered as one hardened ASAP7 block with ten
SRAM macros inside, in two revisions, the base at 900 MHz and the ECO revision
at 935 MHz, which share the floorplan, pins, power grid and clock tree. A chip
holds four copies, one for each egress quarter. The writer sits between the
ingress crossbar on its west side, its 16 buffer banks on its east side, and the
dequeue side to the south. The block is 148.608 um wide and 222.480 um high,
with its long edges west and east. These notes give what you need to place it
in a chip. The ports and their rules are in the interface specification, and
the floorplan in the specification, section Floorplan.

The hand-off views of both revisions are built by the Makefile, and each
revision has passed a whole run of the sign-off command on its layout. The
figures at the SRAMs rest on their abstract views and are estimates.


Ports by edge
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 36 54

   * - Edge
     - Ports
     - Neighbour and order
   * - West
     - ``arr_*``
     - Ingress crossbar. Lane 0 at the north end, each lane's pins together.
   * - East
     - ``bw_*``
     - The 16 buffer banks, which must be adjacent. Bank 0 at the north end,
       each bank's pins together.
   * - South
     - ``lw_*``, ``fr_*``
     - Dequeue side. ``fr_*`` in the centre below the prefetch macros, ``lw_*``
       over the rest of the edge in lane order from west to east.
   * - North
     - ``clk_core``, ``clk_dq``, ``rst_core_n``, ``rst_dq_n``, ``scan_en``,
       ``test_mode``, ``scan_in``, ``scan_out``
     - Clock pins at the middle of the edge

The specification, section Pins, gives the pin counts, layers and pitches of
each edge.


Clocks
------

``clk_core`` and ``clk_dq`` are asynchronous, and the writer needs no phase or
frequency relation between them. Every crossing inside the writer goes through
a synchronizer and is bounded by a maximum delay with no hold check. When you
time the block flat at the top, keep those bounds, and do not declare the two
clocks as clock groups or false paths, which would remove them. Both clocks must
run whenever either reset is asserted or released.

Each port's budget counts from the mean clock arrival at the writer's port
registers, which the Liberty view includes. Balance the top's clock tree so
that the sending and receiving registers outside see the same arrival. The
outside shares of each period are in the specification, section Port budgets.
The buffer banks get the smallest share, so they must stand beside the east
edge.


Reset
-----

Assert ``rst_core_n`` and ``rst_dq_n`` together at power-up, with both clocks
running, for at least the minimum width of the interface specification, section
Reset. The resets are asynchronous at the pins and need no timing at the top.
You may release them in either order.

A core reset forgets every queue and every free block that the writer holds, so
the dequeue side must restart its queue state and its free list whenever
``rst_core_n`` is asserted. Drive ``rst_core_n`` from the same reset as the
dequeue side's queue state. ``rst_dq_n`` resets only the refill interface, which
keeps the words already transferred, and can be asserted alone.


Obligations of the neighbours
-----------------------------

The ingress crossbar must keep to these rules:

* All cells of a packet go on one lane, with one queue number, from the cell
  with ``arr_sop`` to the cell with ``arr_eop``.
* A data descriptor never carries the configuration type code in
  ``arr_desc[63:56]``. The code and the configuration cell format are given in
  the interface specification, section Configuration.

The buffer banks take every bank write. There is no backpressure on ``bw_*``.

The dequeue side must keep to the rules of the interface specification, section
Dequeue-side rules. In short, it reads a cell only after the cell's bank write,
matches bank writes to queues by address in any order, and keeps each queue's
tail block until a link record names its successor. On the refill side it
offers only free blocks, four to a word, and it should answer ``fr_request``
quickly enough. At full load the reset low mark leaves the dequeue side about
17 ``clk_core`` cycles to answer, as the specification, section Sizes, derives.
If your dequeue side takes longer, raise the low mark with a configuration cell.


Routing over the block
----------------------

A third of the M7 tracks over the block is left free for your routes, as
vertical stripes that the specification, section Routing and the M7 reservation,
places. The block's LEF obstructs M1 to M7 except those stripes, so your router
can cross the block from north to south on M7 inside them. M8 and M9 over the
block carry its power mesh.


Power
-----

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``. Its static drop,
measured from those pins, is within 2.5% of the supply on each rail. The drop of
your grid from the bumps to the block's pins adds to it, so your share is your
chip's budget less 2.5%. With a chip budget of 5% on each rail, for example, the
top's grid may drop at most 2.5% at the block's pins. The block's power comes
from the sign-off run of its workload, with 1.5 mW for each of its ten SRAM
macros (estimate), and it has not been computed yet.


Test
----

In functional use tie ``scan_en`` and ``test_mode`` to 0. The 16 scan chains
run at 100 MHz in the shift mode. Chains 0 to 14 are on ``clk_core`` and chain
15 on ``clk_dq``, and no chain mixes clocks. The chains invert between some
stages, since ASAP7's scan flop has only an inverted output, so take the
polarity from the netlist. In ``test_mode`` the reset pins act on the registers
directly. The scan netlist comes with the hand-off views. The chain order is
written by the layout flow with its results and is not yet among them.


Hand-off views
--------------

``make handoff`` builds the views of the base revision from the routed layout
and places them in ``build/handoff/base/``. ``make eco-handoff`` builds those
of the ECO revision in ``build/handoff/eco/``. The two sets have the same
files, and the ECO's timing views are written at 1.0695 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - View
     - File
     - Content
   * - GDS
     - ``cell_writer.gds``
     - The routed block, with the SRAM macros as instances
   * - LEF
     - ``cell_writer.lef``
     - Outline, pins, M7 reservation and obstructions
   * - Liberty
     - ``cell_writer_slow.lib``, ``cell_writer_fast.lib``
     - Timing views at the slow and fast corners. Each is written with one
       corner loaded and without a driving cell on the inputs, so that the
       fast view keeps fast clock-to-output and the arcs carry no driver
       delay.
   * - Netlist
     - ``cell_writer.v``
     - The final Verilog netlist with scan
   * - SPEF
     - ``cell_writer_slow.spef``, ``cell_writer_fast.spef``
     - Parasitics for each corner, for flat timing at the top with the block's
       instance path
   * - SDC
     - ``cell_writer_func.sdc``, ``cell_writer_shift.sdc``, and for the ECO
       revision ``cell_writer_eco_func.sdc``
     - The block's constraints for the functional and shift modes. The ECO
       revision's functional file sets the 1.0695 ns period and reads the base
       file beside it.

The timing views and the drop rest on the fake SRAM views, so their SRAM figures
are estimates.
