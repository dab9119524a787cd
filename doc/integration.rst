Integration notes
=================

Rawlins-CW (``cell_writer``) is delivered as one hardened ASAP7 block with ten
SRAM macros inside, in four revisions: the base at 900 MHz, the ECO revision
at 935 MHz, which shares the base's floorplan, pins, power grid and clock
tree, the 1 GHz grade, which is laid out afresh from the same RTL inside
the same outline, pins and supply straps (section Speed grades), and the
configuration stepping of the ECO revision, which changes one arrival rule
(section Configuration stepping). A chip
holds four copies, one for each egress quarter. The writer sits between the
ingress crossbar on its west side, its 16 buffer banks on its east side, and the
dequeue side to the south. The block is 148.608 um wide and 222.480 um high,
with its long edges west and east. These notes give what you need to place it
in a chip. The ports and their rules are in the interface specification, and
the floorplan in the specification, section Floorplan.

.. figure:: images/cell_writer_floorplan.png
   :width: 440

   The routed base revision with its macros and pin edges. The signal wires
   are drawn faint, and the M7 reservation and the supply layers M8 and M9 are
   left out.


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

Each reset port passes through a two-flop synchronizer of its own domain, so
both assertion and release are synchronous there, and the two domains tell
each other of a reset through synchronizers. The specification, section
Clocking and resets, describes the handshake, and the interface
specification, section Ports during and after each reset, gives the edge at
which each port changes.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Domain
     - Reset asserted
     - Reset released
   * - Core (``rst_core_n``)
     - All core state clears, and the prefetch queue empties because its read
       pointer follows the synchronized write pointer. ``arr_ready``,
       ``bw_valid`` and ``lw_valid`` fall. The reset reaches the refill
       domain, which drops ``fr_ready`` and ``fr_request``.
     - The core waits until the refill domain has seen the release and the
       synchronized write pointer is stable, then clears the tail banks.
       ``arr_ready`` rises once that is done.
   * - Refill (``rst_dq_n``)
     - ``fr_ready`` and ``fr_request`` fall. No data clears, and the words
       already transferred are kept. The write pointer clears only if the core
       is in reset too.
     - ``fr_ready`` rises if the core is out of reset and the prefetch queue
       is not full.

Assert ``rst_core_n`` and ``rst_dq_n`` together at power-up, with both clocks
running, for at least the minimum width of the interface specification, section
Reset. The resets are asynchronous at the pins and need no timing at the top.
You may release them in either order.

A core reset forgets every queue and every free block that the writer holds, so
the dequeue side must restart its queue state and its free list whenever
``rst_core_n`` is asserted. Drive ``rst_core_n`` from the same reset as the
dequeue side's queue state. ``rst_dq_n`` can be asserted alone.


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
matches bank writes to queues by address in any order, keeps each queue's tail
block until a link record names its successor, and offers on the refill
interface only blocks that are free. It should also answer ``fr_request``
quickly enough. At full load the reset low mark leaves the dequeue side about
9 ``clk_core`` cycles at 935 MHz from ``fr_request`` rising to its first word,
as the specification, section Sizes, derives. If your dequeue side takes
longer, raise the low mark with a configuration cell.


Speed grades
------------

Every revision drops into the same place in the chip. They have the same
cell name, outline, ports, pin shapes and pin order, M7 reservation and M8 and
M9 supply straps, so one chip floorplan serves all of them, and the same
neighbours, resets and test rules apply. The sign-off configuration of the
1 GHz grade holds it to the base's ports, pins, pin order, outline and M8, V8
and M9 shapes, and that of the ECO revision holds it to the base's logic and
clock tree as well.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * -
     - Base
     - ECO revision
     - 1 GHz grade
   * - ``clk_core`` period
     - 1.111 ns
     - 1.0695 ns
     - 1.000 ns
   * - Setup uncertainty of ``clk_core``
     - 33.3 ps
     - 33.3 ps
     - 33.3 ps
   * - ``clk_dq`` period
     - 1.25 ns
     - 1.25 ns
     - 1.25 ns
   * - Layout
     - routed from the RTL
     - the base with 39 cells resized
     - routed afresh from the same RTL
   * - Hand-off views
     - ``build/handoff/base/``
     - ``build/handoff/eco/``
     - ``build/handoff/1ghz/``

Each port keeps its share of the period, so at 1 GHz the outside gets 500 ps
on ``arr_*``, 350 ps on ``bw_*`` and 400 ps on ``lw_*``, against 555.5,
388.9 and 444.4 ps in the base. The ``fr_*`` budgets are those of ``clk_dq``
and do not change. The grade's netlist, clock tree, parasitics and timing
models are its own, so take every view of a grade from its own folder and do
not mix them. Its scan chains have the same 16 chains and clocks as the base,
but a different order. Its clock tree latency in the slow model is 331.6 to
382.0 ps against the base's 337.9 to 391.7 ps, so a top level balanced for one
grade is near the other, but time each grade with its own models.


Configuration stepping
----------------------

The configuration stepping, ``cell_writer_config_eco``, is the ECO revision
at 935 MHz with one change of function. Only a one-cell packet whose
``arr_desc[63:56]`` is ``8'hC5`` is a configuration cell, so the ingress
crossbar may put any value in the descriptors of longer packets. A one-cell
data packet must still not carry ``8'hC5`` in its top byte, since the writer
takes it for a configuration cell. The other revisions take every cell with
``8'hC5`` for a configuration cell, whatever its flags. The interface
specification, sections Packets, Configuration and Contention and order,
gives both rules.

Everything else that you see at the block's edge is that of the ECO revision:
ports, pin shapes and order, outline, M7 reservation, M8 and M9 straps, clock
tree and port budgets. The sign-off configuration holds the stepping to the
ECO revision's ports, pins, pin order, outline, clock tree, cell placement and
M8, V8 and M9 shapes. The change added eight AND3 cells and two buffers in the
lane intake and 48 spare clusters, and moved, removed and resized no cell. Its
timing models, netlist and parasitics are its own, in
``build/handoff/config_eco/`` from ``make config-eco-handoff``, so take every
view of the stepping from that folder.

The spare clusters are for later fixes in the metal layers alone. Each holds
two inverters, a buffer, NAND2, NOR2, AOI21, OAI21, XOR2, AO22 and a tie-low
cell that drives all their inputs, and no point of the rows is farther than
20 um from one. They are named ``spare_COLUMN_ROW_KIND`` in the netlist, with
column 0 at the west and row 0 at the south. They hold no flip-flop, so a fix
that needs a new register needs all layers. Their outputs are open and their
inputs tied low, so they add leakage only.


Routing over the block
----------------------

A third of the M7 tracks over the block is left free for your routes, as
vertical stripes that the specification, section Routing and the M7
reservation, places. Each stripe is 16 tracks (1.024 um) wide and one starts
every 48 tracks, so the 49 stripes hold 784 of the block's 2,322 M7 tracks
(33.8%). The block's LEF obstructs M1 to M7 over the whole block except those
stripes, so your router can cross the block from north to south on M7 inside
them. The block's own M7 supply straps lie between the stripes. M8 and M9 over
the block carry its power mesh and are obstructed too.


Power
-----

The block's supply pins are its M9 straps, ``VDD`` and ``VSS``. Its static drop,
measured from those pins, is within 2.5% of the supply on each rail. The drop of
your grid from the bumps to the block's pins adds to it, so your share is your
chip's budget less 2.5%. With a chip budget of 5% on each rail, for example, the
top's grid may drop at most 2.5% at the block's pins. The sign-off runs of the
workload give 98.1 mW for the base revision, 101.0 mW for the ECO revision
and 107.9 mW for the 1 GHz grade, with 1.5 mW for each of the ten SRAM
macros, and a drop of 1.52%, 1.54% and 2.36% (runs release-02,
release-eco-02 and release-1ghz-01, estimates). The configuration stepping
gives 101.0 mW and 1.54% (run signoff-config-eco-03, estimates). All stay
within the block's 2.5%, so the top's share is the same for every revision.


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
of the ECO revision in ``build/handoff/eco/``, ``make 1ghz-handoff`` those
of the 1 GHz grade in ``build/handoff/1ghz/``, and ``make config-eco-handoff``
those of the configuration stepping in ``build/handoff/config_eco/``. The four
sets have the same files, and the timing views and constraints of the ECO
revision and the stepping are at 1.0695 ns and those of the grade at
1.000 ns. Every timing view is written in
a session that has one corner loaded.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Content and origin
   * - GDS
     - ``cell_writer.gds``
     - The routed block as streamed by the flow. The SRAM macros are
       instances whose fake views carry no layout.
   * - LEF
     - ``cell_writer.lef``
     - Abstract written from the final database: outline, pins on M4 (west
       and east) and M5 (south and north), the supply pins on M9, and
       obstructions over every layer, with M7 open in the reservation stripes.
   * - Liberty
     - ``cell_writer_slow.lib``, ``cell_writer_fast.lib``
     - Timing models written from the final database with its extracted
       wires, from the functional constraints. The inputs have no driving
       cell, so the arcs carry no driver delay, and each clock pin carries the
       tree's latency as its clock tree paths.
   * - Netlist
     - ``cell_writer.v``
     - The final Verilog netlist with scan
   * - SPEF
     - ``cell_writer_slow.spef``, ``cell_writer_fast.spef``
     - The routed wires extracted at each corner, for flat timing at the top
       with the block's instance path
   * - SDC
     - ``cell_writer_func_slow.sdc``, ``cell_writer_func_fast.sdc``,
       ``cell_writer_shift_slow.sdc``, ``cell_writer_shift_fast.sdc``
     - Stand-alone constraints of each mode at each corner, which need no
       other file. They keep the clocks, uncertainties, derates, case
       analysis, drivers, loads and exceptions of the block's own
       constraints, and give every port delay as a plain number against its
       clock.

The block's own constraints count each port delay from the clock arrival at
the register nearest the mean arrival of its clock. The stand-alone files
fold that register's propagated arrival at the corner into each delay, less
the common clock path that timing credits between it and the worst path of the
same ports, so that each file gives the block the same worst slack on each
interface and on the whole design as its own constraints, within 0.5 ps. The
hand-off step checks this for every file, and the logs ``sdc_*.log`` beside
the views hold the comparison. The arrival differs by 124 to 165 ps between
the corners (run handoff-01), so each corner has its own file.

The hand-off step then reads the views back as you would, in a session with
nothing else loaded, and fails on a mismatch. It compares the LEF with the
routed DEF (size, pin edges and shapes, the M7 openings) and each Liberty
model's port checks and delays with the port budgets, and writes
``read_back.log``. It also fails unless the fast model's clock tree latency
and every output's clock-to-output lie below the slow model's: a model
written with both corners loaded takes the slow clock-to-output at the fast
corner too, which hides hold misses at the top. On the views of the release
run the fast delays are 0.51 to 0.56 of the slow ones (runs release-01 and
handoff-03). The run record Hand-off: views read back gives the figures.


Corners and estimates
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Corner
     - Library
     - Use
   * - Slow (SS)
     - 0.63 V, 100 C
     - Setup, and hold
   * - Fast (FF)
     - 0.77 V, 0 C
     - Hold

The wires are extracted with the platform's one set of extraction rules, so
both SPEF files carry the same resistance and capacitance, and only the
libraries differ between the corners. The constraints add 5% of on-chip
variation on cells and wires.

The SRAM macros have abstract views with typical timing only, which the
constraints derate by 10%. Every figure that passes through a macro is
therefore an estimate: the timing of paths into and out of the tail banks and
the prefetch queue, the models' minimum period, and the power and drop. The
port paths start and end in flops beside the pins and pass through no macro.
