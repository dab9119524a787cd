Rawlins-CW specification
========================

Rawlins-CW is the enqueue cell writer of one egress quarter of a 51.2 Tb/s
traffic manager. A chip holds four of them, one for each quarter of 32 ports of
400GbE with eight classes each, so each writer serves 256 queues. In every
``clk_core`` cycle the writer takes up to eight cells from the ingress crossbar,
links each into its queue, and writes it to one of 16 buffer banks. Queues are
linked lists of four-cell blocks, and the dequeue side supplies free blocks.
The writer is one flat block, ``cell_writer``, in ASAP7 with ten SRAM macros. It
closes at 900 MHz, and a timing ECO of the routed design runs it at 935 MHz. A
1 GHz grade is laid out afresh from the same RTL in the same outline and pins.

The ports, the configuration registers and every rule that you can observe at
the ports are given in the interface specification. This document describes
how the writer is built and placed.

The RTL is frozen at commit ``bcab52b`` with ``BANK_QUEUE_DEPTH`` = 1. The
twelve testbench runs pass on it, and both protocol models pass (the models
document, section Running the models). Synthesis gives 79,169 cells at depth 1
(run record Bank queue depth study). The base revision is placed and routed on
the fixed die (run record Final: supply grid over the tail banks and a full M7
reservation) and passes the sign-off command (run record Sign-off: base
revision passes). The ECO revision is described in the run record ECO: first
timing round to 935 MHz, and the 1 GHz grade in section Revisions.
Figures called planned come from the plan and were not measured, and figures
marked *estimate* rest on the fake SRAM views.


Function
--------

Each lane holds its cells in a two-entry skid buffer. The queue grouping stage
compares the queue numbers of the eight lane heads, forms a group for each queue,
and gives each cell its rank inside the group with a running adder over the
earlier lanes. The rank places the cell in a slot after its queue's tail fill.
The tail state of every queue (tail block, head block, fill and cell count) is
held in eight tail banks, one for each value of ``queue[2:0]``. A queue that has
issued and whose state has not yet been written back is in flight. Its newest
state is forwarded from the pipeline, so only a queue that is not in flight
reads its tail bank.

When a group overflows its tail block, the allocator takes new blocks from a
pointer window, which is filled from a free-block prefetch queue in two SRAM
macros. The allocator forms each cell's address and one link record for each
new block. The bank router then moves each cell through a FIFO for its lane and
an 8-to-16 crossbar into a write queue for its buffer bank, and each bank
writes one cell a cycle.

Nothing after the issue decision stalls. Every resource that a cell needs later
(a lane FIFO credit, a write-back entry, free block pointers) is reserved when
its group issues, so the tail-state loop never waits.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Unit
     - Modules
     - Work
   * - Lane intake
     - ``cw_lane_intake``, ``cw_config``
     - Skid buffers, the age of every waiting cell, configuration decode,
       queue enables sampled at a packet's first cell, ``arr_ready``
   * - Queue grouping and issue
     - ``cw_issue``
     - Queue compares, groups and ranks, in-flight lookup, tail bank read
       arbitration, resource checks, the issue decision
   * - Tail-state engine
     - ``cw_tail_state``, ``cw_tail_bank``
     - Bank reads, forwarding, new fill, count and overflow, the write-back
       buffer, bank clear after reset
   * - Block allocator
     - ``cw_allocator``, ``cw_pointer_window``
     - Pointer ranges for each group, cell addresses, link records
   * - Prefetch queue
     - ``cw_prefetch_queue``, ``cw_prefetch_ram``
     - Asynchronous FIFO of free block pointers, the level and
       ``fr_request``
   * - Payload pipeline
     - ``cw_payload_pipe``
     - Carries each issued cell's ``sop``, ``eop`` and descriptor to the
       router, aligned with its address
   * - Bank router
     - ``cw_bank_router``, ``cw_lane_fifo``, ``cw_bank_queue``
     - Lane FIFOs and credits, the crossbar, bank write queues, output
       registers
   * - Reset control
     - ``cw_reset_control``, ``cw_reset_sync``
     - Both resets and the handshake between the domains

``cw_sync``, ``cw_reset_sync``, ``cw_clock_gate``, ``cw_tail_bank`` and
``cw_prefetch_ram`` are wrappers, so that every synchronizer, clock gate and
SRAM stands in one place. The top module ``cell_writer`` holds only instances
and port wiring. Its parameter ``BANK_QUEUE_DEPTH`` (default 1) is passed down
and never overridden by an instance.


Pipeline
--------

Every stage runs on ``clk_core`` except the write side of the prefetch queue.
The table counts rising edges from the edge that transfers a cell on its lane.

.. list-table::
   :header-rows: 1
   :widths: 8 10 20 62

   * - Stage
     - Edge
     - Unit
     - Work
   * - IN
     - 0
     - Lane intake
     - The cell enters the skid buffer. Configuration cells are decoded and
       consumed here.
   * - GM
     - 1
     - Grouping and issue
     - 28 pairwise queue compares, groups, ranks and group sizes, in-flight
       lookup, bank read arbitration, credit, write-back and pointer checks.
       The issue decision is registered.
   * - RD
     - 2
     - Tail-state engine
     - The issued set sits in registers, which drive the bank read address and
       enable straight into the macro. The macro reads at this edge.
   * - TS
     - 3
     - Tail-state engine
     - Bank read data or the forwarded state, new fill, count and open bit, new
       blocks for each group (0 to 2), running adder of new blocks over the
       groups
   * - AL
     - 4
     - Allocator
     - Each group's range of pointers from the window, cell addresses, final
       state to the write-back buffer. The link records leave from these
       registers.
   * - XB
     - 5 to 7
     - Bank router
     - Lane FIFO (5), bank write queue (6), output register (7)

The buffer samples the bank write at edge 8, so a cell that meets no conflict
takes 8 cycles from lane to bank write, as the testbench measures. The limit in the interface
specification, section Performance, leaves two cycles, which can pay for
splitting GM if its path proves too long.

Queue order and issue
~~~~~~~~~~~~~~~~~~~~~

A head is blocked while an earlier cell of its queue waits in another lane,
either as a held head or behind a head, where earlier means an earlier cycle or
the same cycle on a lower lane. The intake keeps an age matrix over the waiting
cells for this check. A group is formed from the unblocked heads of one queue
and issues whole or not at all.

A group's leader needs a tail bank read unless its queue is in flight. When
several groups need a read in one bank, a held group wins over a new one, and
the others are held for the next cycle with their lanes, while the lanes whose
groups issue go on. The lanes therefore drift out of step, so that the starts
of eight-cell bursts stop colliding.

A group also waits when its lane has no router credit, when its queue is not in
flight and its bank's write-back buffer has no free entry, or when the pointer
window cannot cover eight more blocks beyond those already reserved.

Tail state
~~~~~~~~~~

Tail bank *t* (a ``fakeregfile_32x46``) holds the 32 queues whose number ends in
*t*, at the address ``queue[7:3]``.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Field
     - Bits
     - Meaning
   * - tail
     - [45:30]
     - Current tail block
   * - head
     - [29:14]
     - First block since the queue opened
   * - fill
     - [13:12]
     - Cells in the tail block, less one
   * - count
     - [11:1]
     - Cells enqueued, modulo 2048
   * - open
     - [0]
     - The queue holds a block. It stays 1 until a core reset.

The fill and the overflow decision close within one cycle, so that a group of
the same queue in the next cycle sees them. A forwarded copy into the TS input
register carries fill, count and open only. The tail, head and previous tail of
a queue whose last group took a block are taken in AL from that group's AL
result one cycle later (an AL-to-AL bypass), because the new pointer is chosen
only in AL. The newest in-flight state is copied at the end of the RD cycle, so
the forwarding source may retire at once. The bank's read data are valid only
in the cycle after the read.

Updates go to a coalescing write-back buffer of six entries in each bank. An
update to a queue that already holds an entry overwrites it, and only a group
whose queue is not in flight needs a free entry. Each bank writes one entry a
cycle, chosen a cycle ahead so that the macro's write pins are driven from
flops. An entry is written and freed only when its queue is not in RD, TS or AL
and has not issued again. The lookup of a waiting group is no hit.

When a group waits for an entry in bank *t*, the queue of that bank's oldest
entry may not issue until that entry has been written and freed, and the freed
entry goes to the group that has waited longest. The head of a stopped queue
waits from its stop, and once its entry is freed it needs a new one.

These rules bound the wait. Only the heads of the other seven lanes can have
waited longer than a given group, and each of them takes at most one freed
entry before its lane's next head, which starts to wait later. The group
therefore takes at most the eighth entry freed after its wait starts. The first
is freed by the sixth cycle after the start, because the stop takes effect two
cycles after it, the stopped queue's last group is in RD, TS and AL for the
next three, and its entry is chosen and then written in the two cycles after.
Each later entry is freed by the seventh cycle after the issue that took the
one before, because the bank is full again and the next stop takes effect
three cycles after that issue. An earlier head that issues on a hit takes the
bank's read for one cycle but no entry. The wait is therefore at most
6 + 7 x 7 = 55 cycles, as long as the bank's groups have their router credits
and the window has pointers. The bound does not depend on
``BANK_QUEUE_DEPTH``, but a depth of 1 makes credits run short more often when
cells meet in a buffer bank, which lengthens the waits measured in the
interface specification, section Performance.

After a core reset the banks are cleared in 32 cycles, one address a cycle in
all eight banks, and ``arr_ready`` stays low until then.

Block allocation and the prefetch queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The prefetch queue is an asynchronous FIFO in two ``fakeregfile_128x64``
macros, written on ``clk_dq`` and read on ``clk_core``. Each refill word holds
four pointers and goes to the two macros in turn, so one read of both macros (a
pair) gives eight pointers. The Gray-coded write and read pointers cross through
two-flop synchronizers as whole buses. Read data arrive two cycles after the
read request (address flop, then macro read).

The pointer window is 56 entries of registers. Each group takes a contiguous
range of the window, starting at its running-adder sum of the new blocks of the
groups before it, and pointers leave in the order received. The window requests
a pair whenever 56 less the pointers that it holds and the pointers of the
reads in flight is at least eight.

The level is computed in the core from the prefetch queue and the window,
compared with the two marks to set or clear a request bit, and the bit is
synchronized into ``clk_dq`` and registered there as ``fr_request``.

Bank router
~~~~~~~~~~~

Each lane's cells enter a FIFO of six entries at the router. The issue stage
holds a credit counter for each lane, which starts at six, and issues a head
only with a credit. Each bank's write queue holds ``BANK_QUEUE_DEPTH`` entries
(one) and accepts, in each cycle, as many lane FIFO heads as it has free entries,
counting the entry that leaves in the same cycle, with round-robin priority
among the lanes. The credit returns through a register when an entry leaves a
lane FIFO, so a full bank queue holds back only the lanes that wait for that
bank. Bank writes of one queue may leave in any order, because their addresses
differ.

The issue decision must count a credit that returns in the same cycle. One more
cycle in the credit loop would cap each lane at six cells in seven cycles, 8 x
6 / 7 = 6.9 cells a cycle, below the burst target.


Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Size
     - Value
     - Derivation
   * - Skid buffer
     - 2 a lane
     - ``arr_ready`` is registered, so one entry takes the cell that arrives
       while ready falls.
   * - Pointer window
     - 56
     - 8 for a new issue, 24 for the groups in RD, TS and AL (3 x 8), and 24
       for the three-cycle refill loop (3 x 8): 8 + 24 + 24 = 56
   * - Write-back buffer
     - 6 a bank
     - A new queue holds its entry from issue through RD, TS and AL, the cycle
       in which it is chosen and the cycle of the write, 6 cycles in all. With
       eight new queues in eight banks in every cycle, each bank needs 6.
   * - Lane FIFO
     - 6 a lane
     - A credit spent at issue (edge 1) returns through a register when its
       cell leaves the FIFO (edge 6 at the earliest), and the issue decision in
       the next cycle can use it. That loop of six cycles needs six entries to
       keep a cell a cycle moving.
   * - Bank write queue
     - 1
     - ``BANK_QUEUE_DEPTH``, set by the depth study below
   * - Prefetch queue
     - 1,024 pointers
     - 2 macros x 128 words x 4 pointers
   * - Level
     - at most 1,080
     - 1,024 in the prefetch queue + 56 in the window

The refill rate covers the demand with margin. The dequeue side can deliver 4
pointers a ``clk_dq`` cycle, 4 x 800 MHz = 3.2 G pointers/s. At eight cells a
cycle and four cells a block the writer needs 2 blocks a cycle, 2 x 935 MHz =
1.87 G pointers/s, so refill exceeds demand by a factor of 1.7. In bursts the
writer takes up to eight blocks in one cycle (eight one-cell groups that each
open a block), which the window covers for 56 / 8 = 7 cycles.

The reset low mark of 64 pointers covers the refill loop at full load, two
blocks a cycle. No group issues unless the window holds eight pointers beyond
the worst case of the groups in RD, TS and AL, 8 + 3 x 2 = 14 pointers with an
eight-cell group in each, and a single word left in the prefetch queue cannot
reach the window without its pair. Of the 63 pointers held when the level
crosses the mark, 63 - 14 - 4 = 45 can therefore be used, which last 22.5
cycles. With synchronizers that resolve at once, ``fr_request`` rises up to
two ``clk_core`` and three ``clk_dq`` cycles after the crossing, 5.5 cycles at
935 MHz. From the dequeue side's first word, the second word, the crossing of
the write pointer, the pair read and the window's update take up to two
``clk_dq`` and six ``clk_core`` cycles more, 8.3 cycles. That leaves the
dequeue side about 9 ``clk_core`` cycles at 935 MHz (22.5 - 5.5 - 8.3 = 8.7)
from ``fr_request`` rising to its first word, if it then sends a word in every
``clk_dq`` cycle.

With one queue on all eight lanes and such a refill side, the writer kept
8.000 cells a cycle with an answer of up to 9 ``clk_dq`` cycles (10.5
``clk_core`` cycles), counted from the first edge that samples ``fr_request``
at 1 to the edge that transfers the first word. Answers of 10, 12, 14 and 18
``clk_dq`` cycles gave 7.95, 7.89 to 7.92, 7.81 to 7.82 and 7.75 to 7.76
cells a cycle, with no cell lost, at every ``BANK_QUEUE_DEPTH`` (run
probe-01). For a slower dequeue side, raise the low mark.

Depth study
~~~~~~~~~~~

``BANK_QUEUE_DEPTH`` moves the size most. Each entry step adds 16 x 80 = 1,280
flops (address, ``sop``, ``eop`` and descriptor in 16 banks) and the 80-bit
8-to-1 selection in front of each of the 16 entries, about 8,700 cells in
all. The throughput of both workloads in the interface specification, section
Performance, is measured at each depth from 1 to 4. Among the depths that meet
both targets, the one whose cell count is nearest 50,000 is set as the top's
default. No logic is added or removed to reach a size.

The study on the full RTL (commit ``d0aee17``) gave these figures (run record
Bank queue depth study).

=====  =======  ========  ======
Depth  Cells    Workload  banks8
=====  =======  ========  ======
1      79,169   7.409     8.000
2      88,025   7.885     8.000
3      96,458   7.980     8.000
4      105,445  7.993     8.000
=====  =======  ========  ======

Every depth meets both targets, so the default is 1, the count nearest
50,000. Three more workload seeds at depth 1 gave 7.423, 7.420 and 7.411
cells a cycle.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 8 18 22 30

   * - Macro
     - Count
     - Size (um)
     - Wrapper
     - Clocks
   * - ``fakeregfile_32x46``
     - 8
     - 6.08 x 16.80
     - ``cw_tail_bank``
     - Read and write on ``clk_core``
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.60
     - ``cw_prefetch_ram``
     - Write on ``clk_dq``, read on ``clk_core``

The macros are ASAP7's fake register files, whose views are abstract and typical
only. Their timing, power and pin figures are estimates. The project's own
behavioural models (simulation only) follow the LEF's pins. On a rising
``wclk`` with ``wen_in`` each bit whose ``wmask_in`` bit is 1 takes ``wdata_in``,
and on a rising ``rclk`` with ``ren_in`` the output takes the addressed word,
valid in the next cycle, and otherwise holds. A read and a write of one address
on the same edge returns the old word, and the design never relies on that
case. ``wmask_in`` is tied to all ones.

Every macro input comes straight from a flop inside the wrapper or its caller,
with no logic between the flop and the pin, because the pins carry 50 ps of
setup and hold (estimate) and need hold buffers. The flops sit at the macro's
pin edge.


Clocking and resets
-------------------

``clk_core`` clocks every unit except the write side of the prefetch queue, the
refill interface and the ``fr_request`` output register, which are on
``clk_dq``. The two clocks are asynchronous. Every crossing goes through
``cw_sync`` (two flops, no reset), and the Gray pointers cross as whole buses.

Each reset port passes through ``cw_reset_sync``, two flops with the reset at
the data input, so both assertion and release are synchronous. All other
registers use a synchronous reset, because ASAP7's scan flops have none. In
``test_mode`` the wrapper passes the raw port instead, so that the scan tester
controls the reset.

The domains tell each other of a reset as follows:

* ``core_rst_seen_dq`` is the core's synchronized reset, synchronized again
  into ``clk_dq``. The write pointer clears only while the refill reset and
  ``core_rst_seen_dq`` are both high.
* The internal core reset is the synchronized port reset, or ``ack_core`` (the
  synchronized ``core_rst_seen_dq``), or a two-cycle stretch after both fall.
  While it is high, the read pointer follows the synchronized write pointer,
  which empties the queue, and all core state clears.
* ``fr_ready`` is registered from the absence of a refill reset, the core's
  active state synchronized into ``clk_dq``, and a queue that is not full.

The core thus leaves its reset only after the refill domain can no longer clear
the write pointer, and after the synchronized write pointer is stable. A reset
of one domain alone never clears a Gray pointer. The minimum reset width in the
interface specification, section Reset, is long enough for both synchronizers
and the handshake. A one-cycle pulse of ``clk_core`` (1.07 ns) could fall between
two edges of ``clk_dq`` (1.25 ns), which is why the width is set in cycles of
both clocks.

Clock skew is the spread of the rising clock arrival over every register clock
pin and every SRAM clock pin of one clock, on the final database with its
extracted parasitics, at one corner, with the on-chip-variation derates off.
The early (minimum) and the late (maximum) arrivals are each spread out in
this way, and the larger of the two spreads is the skew. An early arrival is
never compared with a late one, because even without derates every pin's
early arrival lies about 20 ps before its late one, so such a figure would
count the tree's common path twice. Insertion delay is the latest late
arrival. Clock gates and the tree's own cells are not sinks. The target is
under 40 ps at SS on each clock. The figures at FF are reported and have no
limit.

Each crossing is bounded at 0.9 ns by ``set_max_delay -ignore_clock_latency``,
with ``set_false_path -hold``, in both revisions. The bound lies below the faster
core period of 1.0695 ns, so a Gray pointer's bits arrive within one period of
each other and a sample is at most one step old.


Scan and clock gating
---------------------

Every flop is on a scan chain except the first stage of each synchronizer. The
16 chains do not mix clocks. Chains 0 to 14 run on ``clk_core`` and chain 15 on
``clk_dq``. The scan ports stand in the RTL with the outputs tied low. Flops are
swapped for scan flops after the floorplan and stitched by location after the
first global placement, and each chain is ordered again by clock leaf once the
tree is built (run record Clock tree: scan order by clock leaf). ASAP7's ``SDFHx1`` has only an inverted output, so the
chains invert between some stages.

The routed base revision has 17,942 core flops and 116 on ``clk_dq`` on its
chains. A core chain holds 1,196 or 1,197 flops, and one load takes about
12.0 us at 100 MHz.

Register groups with a common enable, such as skid buffer, lane FIFO, bank
queue and write-back entries, get a clock gate through ``cw_clock_gate``, an
``ICGx1_ASAP7_75t_R`` whose ``SE`` is driven by ``scan_en``. In ``func``,
``scan_en`` and ``test_mode`` are held at 0 by case analysis. In ``shift`` both
clocks run at 100 MHz, ``test_mode`` is 1 and ``scan_en`` is timed, so that
neither the reset nor the scan enable keeps one value in every mode.


Floorplan
---------

Die size
~~~~~~~~

The die is fixed at 148.608 x 222.480 um (1.497:1), with the long edges west
and east and a core margin of 1.08 um, so the core is 146.448 x 220.320 um
(2,712 sites by 816 rows). The floorplan script sized it from the synthesis of
the full RTL, 79,179 cells with every register counted as its scan twin, for
46% utilization at 1.5:1 (run record Final: die size for the smaller RTL, and
a bound on tree skew). The routed base revision fills 51% of the core with
16,558 um2 of cells and macros. The outline is frozen with the RTL.

The plan sized the die at about 115 x 170 um for about 50,000 cells and
9,000 um2 of cells and macros. It grew because synthesis gives 79,169 cells
at depth 1, far above that plan, mostly in the tail state with its write-back
buffer, the bank router and the lane intake with its queue enable table
(section Size estimate). An earlier RTL of 86,980
cells had a die of 154.656 x 231.120 um, and the die was sized again when the
count fell.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 40 10 14 26

   * - Edge
     - Ports
     - Pins
     - Layers
     - Pitch
   * - West
     - ``arr_*``, 76 a lane, lane 0 at the north
     - 608
     - M4
     - 218.3 / 608 = 0.36 um
   * - East
     - ``bw_*``, 81 a bank, bank 0 at the north
     - 1,296
     - M4
     - 218.3 / 1,296 = 0.17 um
   * - South
     - ``lw_*`` (544), ``fr_*`` (67)
     - 611
     - M5
     - 144.4 / 611 = 0.24 um
   * - North
     - clocks, resets, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 38
     - M5
     -

Each edge's pins are spread evenly on the layer's tracks over the core's length
less 1 um at each end. Pins on the long edges use M4 (pitch 0.048 um), and the
east edge, which needs the most, has about three and a half M4 tracks a pin.
The plan alternated M4 and M6 on these edges of its smaller die. South and
north pins use M5 (pitch 0.048 um), about five tracks a pin on the south edge,
which keeps M7 free for the crossing routes. On the south edge the ``fr_*``
pins sit below the prefetch macros and the ``lw_*`` pins take the rest of the
edge in lane order from west to east. The clock pins are at the middle of the
north edge.

Regions
~~~~~~~

The regions follow the data flow from west to east. The widths below were
planned for the 114 um core of the plan and are not drawn as placement
regions. Only the macros, their keep-outs and the pins are fixed, and on the
fixed die the channel between the tail bank columns is 28% of the core width,
about 41 um. The tail-state logic that does not fit between the columns lies
north and south of them.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Region
     - Width
     - Contents
   * - West strip
     - 8 um
     - Lane intake and configuration beside the ``arr_*`` pins, lane 0 at the
       north
   * - West centre
     - 10 um
     - Grouping and issue
   * - Centre
     - 34 um
     - Tail-state logic between two columns of four tail banks. The payload
       pipeline runs west to east below the columns.
   * - Centre to east
     - 16 um
     - Allocator and pointer window, with the prefetch macros in the south
   * - East
     - 46 um
     - Lane FIFOs and crossbar, then the 16 bank write queues and output
       registers in bank order along the edge, each behind its own ``bw_*``
       pins

Macros
~~~~~~

Macros keep ASAP7's orientations with their M4 pins on a vertical edge, and sit
on the manufacturing grid. The tail banks stand in two columns of four at the
middle of the die. The west column is mirrored (``MY``) and the east column is
not (``R0``), so that every bank's pins face the tail-state logic between them.
The two prefetch macros stand side by side at the south edge below the
columns, above the ``fr_*`` pins, the west one mirrored, so that their pins
face a channel between them that opens north to the allocator. The east one
sits four sites (0.216 um) east of its snapped origin, so that its pins lie
between M5 tracks (run record Detailed route: pin access at the east prefetch
macro).

Each macro has a keep-out of 1 um on every side. Beyond the keep-out on the pin
edge, a strip at 50% placement density leaves room for the input flops and five
hold buffers for each input pin. A tail bank has 58 such inputs (read address
and enable, write address, enable and data), which need 58 x 5 x 0.058 um2 of
``HB1xp67`` buffers plus 58 x 0.365 um2 of flops, 38 um2 over its 16.8 um edge,
so the strip is 38 / 16.8 / 0.5 = 4.5 um wide. A prefetch macro has 80 such
inputs, 52.5 um2 over 33.6 um, so its strip is 3.1 um wide.

Routing and the M7 reservation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Signals use M1 to M7, and M7 is vertical. A third of the M7 tracks is reserved
for routes of the top level that cross the block. The floorplan script draws
the reservation as routing blockages, stripes of 16 tracks (1.024 um) every 48
tracks (3.072 um), as many as fit across the width and centred on it, so every
placement and global route sees the loss. The die's 2,322 tracks hold 49
stripes, 784 tracks or 33.8%. The bank write
buses stay short horizontal stubs on M4 and M6 from the east strip to their
pins. The long north-south distribution inside the router is the lane bus, on M5
and the free two thirds of M7. The macros block M1 to M4, and M5 to M7 pass
over them.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Layer
     - Direction
     - Use
   * - M1, M2
     - horizontal
     - Rails along the rows
   * - M5
     - vertical
     - Straps every 10.8 um from the rails upward, and over each macro every
       1.08 um, which join its M4 supply pins
   * - M6
     - horizontal
     - Straps every 10.8 um, and over each tail bank every 3.072 um
   * - M7
     - vertical
     - Straps that join M6 to M8, in every fourth gap between the reserved
       stripes and in every gap over a tail bank
   * - M8
     - horizontal
     - Main mesh
   * - M9
     - vertical
     - Main mesh, and the block's supply pins

The static drop must stay within 2.5% on each rail. The specification's
1.5 mW for each SRAM macro is taken on top of the power that the macro views
give for the workload, so the sign-off analysis takes about 6.5 mW in each
macro, about 9 mA at 0.7 V (estimate, since the views are abstract). That
current enters each macro's M4 stripes near their middle, and a sparse grid
dropped 44 mV there (run signoff-01). The grid over the tail banks therefore
carries it up within a few microns: M5 straps every 1.08 um across the M4
stripes, M6 straps every 3.072 um and a pair of M7 straps in each free gap of
the reservation, which the M8 mesh joins. The M6 straps only join M5 to M7
over less than 1.6 um, so they are kept sparse to leave room for the routes
that cross the banks (run record Final: sizing the M6 straps over the tail
banks). The prefetch macros face each other
across a channel too narrow for M6 straps of their own, so they have the dense
M5 straps alone. The via arrays between M6 and M7 and between M8 and M9 need a
wider cut pitch than the grid generator's default, which breaks the via
spacing rules.

Clock trees
~~~~~~~~~~~

The ``clk_core`` tree has about 17,950 sinks, some of them behind clock gates.
It starts at the north edge, balances the port registers on the west and east
edges, and clocks the tail banks and the prefetch macros' read clock from the
register tree, not from a separate macro tree. Each macro gets a branch of
two or three buffers that taps the register tree two to four levels above the
leaf nearest to it. The repair step times six such variants for every macro
and keeps the one whose arrival lies nearest the mean arrival of its clock's
registers (run record Clock tree: SRAM branches chosen by their arrival).
``clk_dq`` clocks about 130 flops and the prefetch macros' write clock in
the south centre, from a trunk that runs down from the north edge. The tree
builder is bounded to 25 ps (run record Final: die size for the smaller RTL,
and a bound on tree skew). Skew, as defined in Clocking and resets, must stay
under 40 ps at SS on each clock. The README gives the figures of the last
whole run.


Timing budget
-------------

The RTL is designed for the ECO's 1.0695 ns, because the ECO may only resize,
swap Vt and buffer. Flops are LVT, and SLVT is kept for the worst logic paths,
since SLVT flops would save about 20 ps each, but 13,000 of them alone would
break the cap of 25% SLVT cells. The figures below are at SS with 5% derate.
The 1 GHz grade keeps the sign-off limits' setup uncertainty of 33.3 ps, which
is more than 3% of its period.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Register to register
     - 1 GHz (ps)
     - 935 MHz (ps)
     - 900 MHz (ps)
   * - Period
     - 1,000.0
     - 1,069.5
     - 1,111.0
   * - Setup uncertainty
     - -33.3
     - -33.3
     - -33.3
   * - Clock skew
     - -40.0
     - -40.0
     - -40.0
   * - Derate of 5% on about 200 ps of unshared clock path, launch and capture
     - -20.0
     - -20.0
     - -20.0
   * - LVT ``SDFHx1`` setup
     - -24.0
     - -24.0
     - -24.0
   * - Left for clock-to-output, logic and wire, derated
     - 882.7
     - 952.2
     - 993.7
   * - The same without the 5% derate (/ 1.05)
     - 840.7
     - 906.9
     - 946.4
   * - LVT ``SDFHx1`` clock-to-output
     - -73.0
     - -73.0
     - -73.0
   * - Logic and wire
     - 768
     - 834
     - 873

The RTL is therefore built for about 830 ps of logic and wire on a register to
register path, which leaves about 40 ps in the base revision. A clock gate's
enable needs about 50 ps more setup and sees an earlier clock, so enable paths
are budgeted at about 780 ps. At 1 GHz a path has about 768 ps, 66 ps less
than the RTL was designed for, which synthesis and layout at the new period
must find (section 1 GHz path classes).

A macro read costs 218 ps, plus 10% derate because the fake views are typical
only, so 240 ps (estimate). A path from a tail bank's read data into the TS
register has (952.2 - 240) / 1.05 = 678 ps of logic and wire at
935 MHz, and (882.7 - 240) / 1.05 = 612 ps at 1 GHz. A macro input has 50 ps
of setup plus 10%, 55 ps, which leaves its flop ample time for the hold
buffers.

The expected long paths are the grouping and issue stage (compares,
arbitration, credits and issue), the TS loop from bank data through fill and
running adder, the window shift in AL and the bank queue enqueue. They are fixed
in the RTL before closure.

On placement estimates at SS the first full RTL had a worst setup slack of
0 ps at 1.111 ns and -17.6 ps at 1.0695 ns. The routed base revision of run
final-09 has +22.8 ps of setup slack at SS and +9.6 ps of hold slack at FF in
the flow's report after extraction, and +31.3 ps and +8.7 ps at sign-off (run
signoff-06). Timed at 1.0695 ns it misses by 4.0 ps (-8.1 ps TNS), and the
ECO round brings it to +9.2 ps, +15.6 ps at sign-off (run records ECO: the
round on the clean base, and Sign-off: both revisions from one clean make
signoff). Paths into and out of the macros in these figures are estimates.

1 GHz path classes
~~~~~~~~~~~~~~~~~~

Timed at 1.000 ns with the grade's constraints, the released base layout
misses on 685 endpoints, by up to 73.5 ps (run record 1 GHz grade: the
released base timed at 1.000 ns). ``flow/report_path_classes.tcl`` sorts them
into these classes. Every worst path still has LVT and RVT cells, and the base
holds 4% SLVT against the cap of 25%.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - Class
     - Ends
     - Worst (ps)
     - Lever
   * - Grouping and issue
     - 219
     - -73.5
     - Synthesis at 1.000 ns, so that the compares, age checks and issue
       decision are built for the period, and SLVT on the deepest of them
   * - Macro read
     - 9
     - -70.4
     - SLVT on the allocator's prefix adder behind the tail banks' read data,
       and the macros' clock branches kept near the registers' mean arrival
       so that the read launches no later than its data is needed
   * - Tail-state loop
     - 259
     - -42.8
     - Synthesis at 1.000 ns and SLVT, with the loop's one-cycle update kept
   * - Pointer window
     - 39
     - -38.2
     - Synthesis at 1.000 ns
   * - Ports
     - 147
     - -32.7
     - Synthesis and repair at 1.000 ns for the ``arr_queue`` lookups into
       the queue enable table and the age matrix. Their inside share falls
       to 393 ps (section Port budgets).
   * - Configuration
     - 12
     - -30.7
     - Synthesis at 1.000 ns
   * - Bank queue enqueue
     - 0
     -
     - None needed

Placement density (0.60) and the macro pin bands, wide enough for five hold
buffers on each macro input, stay as in the base, because no class is limited
by wire length or crowding: the grade's global route leaves 38 gcell edges
over capacity, where the base's left 42. Hold repair also stays as in the
base. The one tree setting that differs chooses the SRAM clock branches
(section Revisions).

The grade needed none of the RTL. Synthesis at 1.000 ns met the period by its
own estimate with the same area as at 1.111 ns (13,248 um2), and repair at the
floorplan, tree and global-route stages took SLVT to 11.1% of the cells. The
routed grade has +19.2 ps of setup slack at SS and +8.8 ps of hold slack at FF
in the flow's report after extraction (run record 1 GHz grade: layout from
the frozen RTL). Hold repair is as in the base, with 10 ps of margin at each
corner.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers, and the
budget allows the registers 30 ps of spread around it. The inside share at
935 MHz, after the outside delay, uncertainty, spread and derate, is:

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Ports
     - Outside
     - Inside
   * - ``arr_*`` in
     - 50%, 534.8 ps
     - (1,069.5 - 534.8 - 33.3 - 30 - 24) / 1.05 = 426 ps from pin to skid
       flop
   * - ``bw_*`` out
     - 35%, 374.3 ps
     - (1,069.5 - 374.3 - 33.3 - 30) / 1.05 - 73 = 529 ps from register to pin
   * - ``lw_*`` out
     - 40%, 427.8 ps
     - (1,069.5 - 427.8 - 33.3 - 30) / 1.05 - 73 = 478 ps from register to pin
   * - ``fr_*`` in
     - 40% of 1.25 ns, 500 ps
     - (1,250 - 500 - 37.5 - 30 - 24) / 1.05 = 627 ps from pin to flop
   * - ``fr_*`` out
     - 40% of 1.25 ns, 500 ps
     - (1,250 - 500 - 37.5 - 30) / 1.05 - 73 = 577 ps from register to pin

At 1 GHz the same shares of the period leave less inside, and ``clk_dq`` is
unchanged:

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Ports
     - Outside
     - Inside
   * - ``arr_*`` in
     - 50%, 500 ps
     - (1,000 - 500 - 33.3 - 30 - 24) / 1.05 = 393 ps from pin to skid flop
   * - ``bw_*`` out
     - 35%, 350 ps
     - (1,000 - 350 - 33.3 - 30) / 1.05 - 73 = 486 ps from register to pin
   * - ``lw_*`` out
     - 40%, 400 ps
     - (1,000 - 400 - 33.3 - 30) / 1.05 - 73 = 438 ps from register to pin

Every input lands in a flop beside its pin and every output leaves from one, so
each share is mostly wire and one buffer. The exceptions are the
``arr_queue`` inputs, which also look up the queue enable table and the age
matrix before their flops, and which bind at 1 GHz.


Size estimate
-------------

The writer is far above the plan's 50,000 cells. Synthesis at depth 1 gives
79,169 cells, and the routed base revision holds about 99,400 (99,445 in
run final-09, without fill or taps), because the layout adds the clock trees
and the cells of setup and hold repair. The unit counts after synthesis come from
the run record Bank queue depth study.

.. list-table::
   :header-rows: 1
   :widths: 52 18 30

   * - Unit
     - Planned
     - After synthesis
   * - Tail-state engine with the write-back buffer
     - 7,000
     - about 24,000, of which 2,208 write-back data flops
   * - Bank router with lane FIFOs and write queues
     - 22,000
     - about 23,600
   * - Intake and configuration with the queue enable table
     - 4,000
     - about 14,300, of which 9,800 the table with its eight write and eight
       lookup ports
   * - Payload pipeline, allocator, prefetch queue, grouping and issue
     - 16,000
     - about 17,300
   * - Total
     - 50,000
     - 79,169

The three largest parts hold most of the growth. The chains of the routed base
revision hold 18,058 flops, against about 14,000 planned. Of the routed cells
of run final-09, 26.9% are LVT, 69.1% RVT and 4.0% SLVT.


Revisions
---------

The base revision signs off at 900 MHz. The ECO revision runs ``clk_core`` at
935 MHz and keeps the function, floorplan, macros, pins, power grid and clock
tree of the base. Each ECO round is a script on the routed database that may
resize, swap Vt within the cap, buffer and move cells locally, touching at most
4% of the instances over all rounds. Each round is proved equivalent to the
frozen netlist, signed off again, and recorded with its WNS, TNS and change
count. ``make eco`` runs the round on the routed base database in two
sessions of one corner each, because sign-off times one corner at a time.
The first holds every clock net and clock driver, repairs setup at SS with the
test pins held as sign-off holds them, legalizes only the cells it changed,
routes their nets again and extracts, and repeats this up to three times
until the routed slack reaches 9 ps. The second mends hold at FF where an end
misses, and pads no end that already meets. The round stops with an error if
it touches more than 4% of the instances. The table gives the flow's own
reports at SS after extraction (run record ECO: one corner a session,
repaired in routed passes).

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Round
     - WNS at SS before (ps)
     - WNS at SS after (ps)
     - TNS after (ps)
     - Changes
   * - eco-01
     - -20.6
     - +3.6
     - 0
     - 118 cells resized, 338 buffers added, 0.43% of the instances
   * - eco-02
     - -20.6
     - +4.8
     - 0
     - 127 cells resized, 338 buffers added, 0.44% of the instances, with
       33.3 ps of setup uncertainty (eco-01 had 32.1 ps)
   * - eco-04
     - -4.0
     - +9.2
     - 0
     - 39 cells resized, 7 of them moved, no cell added, 0.04% of the
       instances, in one pass; no hold miss at FF


The 1 GHz grade, ``cell_writer_1ghz``, runs ``clk_core`` at 1.000 ns with
``clk_dq`` unchanged, in the same modes. It is synthesized and laid out afresh
from the frozen RTL with the base's floorplan, power grid, scan and clock
scripts, and its settings in ``flow/config_1ghz.mk`` change only its
constraints and the choice of SRAM clock branches. Its ports, pin shapes, pin
order, outline and M8 and M9 grid are those of the base, which its sign-off
configuration holds it to. Its cells, placement, clock tree and wires are its
own. Section 1 GHz path classes gives what each path class needed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure at sign-off
     - Base
     - ECO revision
     - 1 GHz grade
   * - Setup slack at SS (ps)
     - +31.3
     - +15.6
     - +13.4
   * - Hold slack at FF (ps)
     - +8.7
     - +8.7
     - +9.5
   * - SLVT share of cells
     - 4.0%
     - 4.0%
     - 11.1%
   * - ``clk_core`` skew at SS, registers and SRAM clock pins (ps)
     - 39.6
     - 39.6
     - 34.5
   * - Static drop, worst rail (estimate)
     - 1.52%
     - 1.54%
     - 2.36%

The base and ECO figures come from runs release-01 and release-eco-01, those
of the grade from run signoff-1ghz-01, and the skew and SLVT share from the
target check on each final layout.

Configuration stepping
~~~~~~~~~~~~~~~~~~~~~~

The configuration stepping, ``cell_writer_config_eco``, is the next stepping
of the ECO revision. It changes one arrival rule: only a one-cell packet whose
``arr_desc[63:56]`` is ``8'hC5`` is a configuration cell (interface
specification, section Configuration). The base, the ECO revision and the
1 GHz grade keep the old rule and rebuild unchanged. The RTL and testbench
changes are the patches ``eco/config/rtl.patch`` and ``eco/config/tb.patch``,
which ``make config-eco-sources`` applies to a copy in
``build/config_eco/src``, so ``rtl/`` and ``tb/`` stay as released.

The change is a script on the routed 935 MHz database, ``make config-eco``.
Synthesis keeps no name inside the type compare, so the script finds each
lane's decode from the registers that it feeds. It walks back from the lane's
packet open bit and low mark setting and takes the cell whose inputs depend on
nothing but ``arr_desc[63:56]`` of that lane while its output does. In the
935 MHz database that cell is an AND4 in seven lanes and an AND5 in lane 2.
The library has no AND cell with more than five inputs, so no single cell can
take the compare's four or five inputs and both flags. The script therefore
puts a new AND3 of ``arr_sop``, ``arr_eop`` and one descriptor bit on the last
gate's input that the bit drives straight from its input buffer, choosing the
input with the most setup slack. The flags thus join in parallel with the
compare's other branches, and the last gate keeps its cell, place and loads.
An AND5 in place of an AND4, fed by an AND2 of the flags, would have needed
one more site beside each last gate, and lane 5's AND4 has cells on both
sides, so it would have had to move or be removed.
The flags come from the net of each flag's buffer tree that the fewest buffers
reach with a load within 50 um of the decode. In lane 7 the first buffer of
both flags stands about 100 um north of the pins, where repair placed it
beside its loads, while the decode sits beside the pins, so each flag gets a
new buffer at its pin.

The new cells are placed in free sites beside the logic they join, with every
cell of the 935 MHz revision locked, so no cell moves, none is removed and
none is resized. Only the touched nets are freed and routed again: the chosen
bit nets, the flag nets, the new nets and the spare clusters' tie nets (82 in
all). The router also moved the wires of 15 neighbouring nets while it cleared
its violations.
After extraction every path from ``arr_desc``, ``arr_sop`` and ``arr_eop`` is
reported at SS, and cells of that cone are sized in place, to cells of the
same footprint, if any end is left below 5 ps. None was in run record
Configuration stepping: the change on the routed 935 MHz database.

The same script places 48 spare clusters for later metal-only fixes, on a grid
of 6 columns and 8 rows over the core (24.4 by 27.5 um), with each grid point
moved to the nearest row. A cluster holds two inverters, a buffer, NAND2,
NOR2, AOI21, OAI21, XOR2 and AO22 (the library has no multiplexer, so AO22 with
an inverter stands in for one) and a tie-low cell that drives every input.
Outputs are left open. Clusters hold no flip-flop, because a register whose
clock pin is tied off is an unclocked register to the timing checks, and a
spare on a clock net would change the frozen tree. A fix that needs a new
register is therefore an all-layer change. Spare instances are named
``spare_COLUMN_ROW_KIND`` and are marked do-not-touch for later repair. The
target check reads the clusters from the final DEF, checks their cells and
connections, and measures the distance from every point of the rows to the
nearest cluster, which must not exceed 20 um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure, flow's report after extraction
     - ECO revision
     - Configuration stepping
   * - Setup WNS at SS, all ends (ps)
     - +9.20
     - +8.37
   * - Worst ``arr_desc``, ``arr_sop`` or ``arr_eop`` end at SS (ps)
     - +23.67
     - +10.03
   * - TNS at SS (ps)
     - 0
     - 0
   * - Hold WNS at FF (ps)
     - +9.56
     - +9.56
   * - Cells added, resized, moved, removed
     - none
     - 490 (8 AND3, 2 buffers, 480 spare cells), 0, 0, 0
   * - Share of the 104,425 instances touched
     -
     - 0.47%


Verification
------------

The tail-state pipeline and the link records are model-checked in Murphi, in
the models ``tail_pipeline`` and ``link_records``, which the models document
describes with what they leave out. The models were written at the same time
as the RTL, not before it. Both pass (8,157,662 and 418,245 states), and each
of the seven broken variants fails.

The self-checking testbench is written from the interface specification and
compares the ports against a reference model. Its twelve runs pass on commit
``bcab52b`` in about 8 s together, with 7.409 cells a cycle in workload, 8.000
in banks8 and at most 8 cycles from lane to bank write. The runs and the faults
that each one covers are listed in the design review. The sign-off source
checks (lock, design, bench, coverage and mutants) pass. Mutant testing
at the base period catches 29 of 30 mutants and all 20 control mutants. The
one survivor, a stuck choice of the oldest write-back entry in tail bank 6,
is proved to change no output (run record Mutant 17: the oldest entry of a
full bank). The same draw at the ECO revision's period gives the same
figures. Its mutant 15, which inverts the read clock of the odd prefetch
macro, corrupts data only when the pointer window reads pairs in consecutive
cycles, and the starve run now forces such reads (run record Mutant 15:
reads in consecutive cycles).

The configuration stepping's testbench is the released one with the patch
``eco/config/tb.patch``, written from the interface specification by an
author other than the RTL change's. Its reference model takes only a one-cell
``8'hC5`` packet as a configuration cell, and its ``config`` run sends
configuration cells as one-cell packets and then runs every case of the new
rule, because the sign-off command allows a bench twelve runs. In 48 directed
rounds each lane gets a queue of its own, enabled or disabled, and one case:
``8'hC5`` as the first, a middle or the last cell of a packet, with ``arr_eop``
alone or neither flag on a lane with no open packet, with ``arr_sop`` alone
after a packet that had no end, a configuration cell between the cells of a
packet on its lane, or a packet of ``8'hC5`` cells. Each such data cell
carries a setting that would flip a probe queue, so a cell wrongly taken for
configuration changes the fate of the probe packet that follows. In every
fourth round all lanes run the same case in the same cycle. 4,000 cycles of
random traffic follow, with ``8'hC5`` in 30% of the cells of multi-cell
packets, configuration cells before and inside packets, stray cells and
packets with no end. The run counts 14 cases in each part and fails if any
count is zero. The released runs stay as they are. On the unpatched RTL the
patched ``config`` run fails, and the other eleven pass.

Block recycling
~~~~~~~~~~~~~~~

In most runs the testbench supplies every pointer value once. The runs
reset_core, reset_dq and mixed are given ``+recycle``, and in them a model of
the dequeue side supplies the blocks instead, from a pool of 1,024 blocks that
includes 0 and 65535. The model keeps the dequeue-side rules of the interface
specification:

* It reads a cell only after its bank write, in the order that the link
  records give for the cell's queue. It reads one cell a queue in turn and at
  most 6 cells a ``clk_dq`` cycle (``+drain_rate``).
* It frees a block once its four cells have been read and a link record has
  named its successor, so a queue's last block is kept even after it has been
  read empty.
* It returns freed blocks in the order in which they were freed, four to a
  refill word, whenever the run's refill mode asks for a word.
* A core reset frees every block of the pool, except those of a word that is
  still offered on ``fr_ptr``.

Burst traffic brings more than 6 cells a ``clk_dq`` cycle, so the pool runs
empty in reset_dq and mixed, and a freed block is then taken again soon after
it is offered.

The checks are those of the other runs. A link record may name only a block
that has come on ``fr_ptr`` since a queue last took it, every cell must be
written to its slot in queue order, and no cell may be lost. The dequeue side
also compares each cell that it reads with the reference model. At the end of
the run every cell must have been read, each queue must keep its tail block
alone, and the blocks that the writer holds must agree with the reference
model's count. In reset_core and reset_dq the first edge of ``arr_ready``
after each core reset, and the first edge of ``fr_ready`` after each reset,
must carry a transfer. The runs on commit ``bcab52b`` give these figures, and
each run prints its lowest count of uses as ``FIGURE block_uses_min``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 22 16 14

   * - Run
     - Resets
     - Blocks taken
     - Uses of a block (lowest, mean, highest)
     - Fewest free blocks
     - Run time
   * - reset_core
     - 5 core
     - 9,768
     - 6, 9.5, 12
     - 232
     - 0.7 s
   * - reset_dq
     - 5 refill
     - 8,079
     - 4, 7.9, 12
     - 0
     - 0.7 s
   * - mixed
     - 1 core, 1 refill
     - 11,223
     - 6, 11.0, 13
     - 0
     - 0.9 s
