Rawlins-CW interface
====================

Rawlins-CW (top module ``cell_writer``) is the enqueue cell writer of one
egress quarter of the traffic manager, and this document calls it the writer.
In each ``clk_core`` cycle it takes up to eight cells on eight arrival lanes,
appends each cell to one of 256 queues, and writes it to one of 16 buffer banks
outside the writer. Queues are linked lists of four-cell blocks. For every block
that a queue takes, the writer sends a link record to the dequeue side, which in
turn supplies free blocks over the refill interface. This document specifies
what you see at the ports and the registers that you can set, and it is the
reference for the testbench.


Clocks and modes
----------------

Every transfer takes place at a rising edge of the clock named for its port.

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 38

   * - Clock
     - Frequency
     - Period
     - Clocks
   * - ``clk_core``
     - 900 MHz, 935 MHz in the ECO revisions, 1 GHz in the 1 GHz grade
     - 1.111 ns, 1.0695 ns, 1.000 ns
     - Arrival lanes, bank writes, link records and every unit of the core
   * - ``clk_dq``
     - 800 MHz, asynchronous to ``clk_core``
     - 1.25 ns
     - Refill interface, the write side of the prefetch queue and
       ``fr_request``

In the functional mode (``func``) you hold ``scan_en`` and ``test_mode`` at 0.
In the scan shift mode (``shift``) both clocks run at 100 MHz and ``test_mode``
is 1. The section Test ports describes the shift mode.


Ports
-----

A bus that serves several lanes or banks is one packed vector, and lane or
bank *i* of a field *W* bits wide occupies bits ``[i*W +: W]``. Lane 0 is at
the north end of the west edge, and bank 0 at the north end of the east edge.
Every output is driven straight from a register, except ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 15 6 10 12 8 49

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - Core clock
   * - ``clk_dq``
     - in
     - 1
     -
     - north
     - Refill clock
   * - ``rst_core_n``
     - in
     - 1
     - none
     - north
     - Core reset, active low
   * - ``rst_dq_n``
     - in
     - 1
     - none
     - north
     - Refill reset, active low
   * - ``arr_valid``
     - in
     - 8
     - ``clk_core``
     - west
     - Lane *i* offers a cell
   * - ``arr_ready``
     - out
     - 8
     - ``clk_core``
     - west
     - Lane *i* takes a cell at the next edge if ``arr_valid[i]`` is 1
   * - ``arr_queue``
     - in
     - 8 x 8
     - ``clk_core``
     - west
     - Queue number of the cell
   * - ``arr_sop``
     - in
     - 8
     - ``clk_core``
     - west
     - First cell of a packet
   * - ``arr_eop``
     - in
     - 8
     - ``clk_core``
     - west
     - Last cell of a packet
   * - ``arr_desc``
     - in
     - 8 x 64
     - ``clk_core``
     - west
     - Cell descriptor, or a configuration command
   * - ``bw_valid``
     - out
     - 16
     - ``clk_core``
     - east
     - Bank *b* writes a cell in this cycle
   * - ``bw_addr``
     - out
     - 16 x 14
     - ``clk_core``
     - east
     - Cell address inside bank *b*
   * - ``bw_sop``
     - out
     - 16
     - ``clk_core``
     - east
     - The cell's ``arr_sop``
   * - ``bw_eop``
     - out
     - 16
     - ``clk_core``
     - east
     - The cell's ``arr_eop``
   * - ``bw_desc``
     - out
     - 16 x 64
     - ``clk_core``
     - east
     - The cell's ``arr_desc``
   * - ``lw_valid``
     - out
     - 8
     - ``clk_core``
     - south
     - Link record on lane *i* in this cycle
   * - ``lw_queue``
     - out
     - 8 x 8
     - ``clk_core``
     - south
     - Queue that took the new block
   * - ``lw_prev``
     - out
     - 8 x 16
     - ``clk_core``
     - south
     - The queue's tail block before the new one
   * - ``lw_next``
     - out
     - 8 x 16
     - ``clk_core``
     - south
     - The new block
   * - ``lw_head``
     - out
     - 8 x 16
     - ``clk_core``
     - south
     - The queue's head block
   * - ``lw_count``
     - out
     - 8 x 11
     - ``clk_core``
     - south
     - Cells enqueued in the queue, modulo 2048
   * - ``fr_valid``
     - in
     - 1
     - ``clk_dq``
     - south
     - The dequeue side offers a refill word
   * - ``fr_ready``
     - out
     - 1
     - ``clk_dq``
     - south
     - The writer takes the word at the next edge if ``fr_valid`` is 1
   * - ``fr_ptr``
     - in
     - 64
     - ``clk_dq``
     - south
     - Four free block pointers of 16 bits
   * - ``fr_request``
     - out
     - 1
     - ``clk_dq``
     - south
     - The writer asks for refill words
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - none
     - north
     - Test mode, static
   * - ``scan_in``
     - in
     - 16
     - see Test ports
     - north
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - see Test ports
     - north
     - Scan chain outputs

The outputs ``bw_addr``, ``bw_sop``, ``bw_eop`` and ``bw_desc`` of a bank carry
meaning only while its ``bw_valid`` bit is 1, and the ``lw_*`` fields of a lane
only while its ``lw_valid`` bit is 1. At other times their value is free and
may be unknown after power-up.


Arrival lanes
-------------

A cell moves on lane *i* at a rising edge of ``clk_core`` at which
``arr_valid[i]`` and ``arr_ready[i]`` are both 1, and the writer samples the
other ``arr_*`` fields of lane *i* at that edge. ``arr_ready`` comes from a
register and never depends on ``arr_valid`` in the same cycle. The writer places
no rule on ``arr_valid`` while ``arr_ready`` is 0, so you may raise, hold or
drop it.

``arr_ready[i]`` is 1 when the two-entry skid buffer of lane *i* will hold at
most one cell at the start of the next cycle, the core is out of reset and the
tail banks have been cleared after the last core reset.

Packets
~~~~~~~

The ingress crossbar must keep to these rules:

* All cells of a packet arrive on one lane and carry the same ``arr_queue``.
  The first cell has ``arr_sop`` set and the last has ``arr_eop`` set. A
  one-cell packet has both. Packets on other lanes may interleave with it.
* In the revisions of releases 1.0 and 1.1 (``cell_writer``,
  ``cell_writer_eco`` and ``cell_writer_1ghz``), a data descriptor never
  carries ``8'hC5`` in ``arr_desc[63:56]``, because that value marks a
  configuration cell in every cell. In ``cell_writer_config_eco`` only a
  one-cell packet can be a configuration cell, so the cells of longer packets
  may carry any descriptor.

A lane samples the enable of the packet's queue at the cell with ``arr_sop`` and
keeps that decision until the cell with ``arr_eop``. A packet of a disabled
queue is accepted as usual and dropped whole. A cell with ``arr_sop`` always
starts a new packet and samples the enable again, even when the lane's previous
packet had no end. A cell without ``arr_sop`` on a lane that has no open packet
is dropped. A dropped cell causes no bank write and no link record, and it
leaves the queue unchanged. The first cell of a dropped packet takes a skid
buffer entry and is discarded in the cycle after it reaches the head of its
lane. A configuration cell takes no entry.

Queue order
~~~~~~~~~~~

Cells of one queue are placed in the order of their arrival. A cell that was
transferred in an earlier cycle comes first, and of two cells transferred in
the same cycle the one on the lower lane comes first. The order holds whatever
lanes the cells use and however long any of them waits in the writer.


Cell addresses and bank writes
------------------------------

A queue's cells fill the four slots of its tail block in queue order, from slot
0 to slot 3, and the next cell goes to slot 0 of a new block. The first cell of
a queue after a core reset goes to slot 0 of a new block.

The cell address is ``{block[15:0], slot[1:0]}``. The cell is written to bank
``{block[1:0], slot}`` at the address ``block[15:2]`` inside that bank, so the
four cells of a block go to the four adjacent banks from ``4*block[1:0]`` to
``4*block[1:0] + 3``. For example, slot 2 of block ``16'h0123`` goes to bank 14
at address ``14'h048``.

Bank *b* writes at most one cell a cycle. When ``bw_valid[b]`` is 1, bank *b*
must write ``bw_desc``, ``bw_sop`` and ``bw_eop`` of lane *b* at ``bw_addr`` of
lane *b*. There is no backpressure, so the buffer takes every write. The three
data fields are the cell's ``arr_desc``, ``arr_sop`` and ``arr_eop`` unchanged.
Every cell that is accepted and not dropped is written exactly once, unless a
core reset discards it first. The bank writes of one queue may leave in any
order, across banks and across cycles.


Link records
------------

The writer sends one link record for each new block that a queue takes, and no
record otherwise. The cells of one queue that issue in one cycle take 0, 1 or 2
new blocks.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Content
   * - ``lw_queue``
     - The queue that took the block
   * - ``lw_next``
     - The new block
   * - ``lw_prev``
     - The queue's tail block before the new one. For the first block of a
       queue after a core reset it equals ``lw_next``.
   * - ``lw_head``
     - The queue's first block after the last core reset
   * - ``lw_count``
     - Cells of the queue issued since the last core reset, modulo 2048,
       including every cell of the queue issued in the same cycle. Both records
       of a two-block group carry the same count.

A record leaves on link lane *i*, where *i* is the lane of the cell that is
written to slot 0 of the new block. The records of one queue leave in the
order of the chain. A later block's record leaves in a later cycle, or in the
same cycle on a higher lane, and its ``lw_prev`` equals the ``lw_next`` of the
record before it. Up to eight records can leave in one cycle. In one cycle the
groups take the next pointers in the order of their lowest lanes, so the
records of one cycle need not be in pointer order by lane.

``lw_count`` counts cells that have issued, not cells that have been written.
The order between a block's link record and the bank writes of its cells is
free.

Dequeue-side rules
~~~~~~~~~~~~~~~~~~

The dequeue side must keep to these rules:

1. A cell exists, and may be read, only after its bank write. Match bank
   writes to queues by cell address, in any order. Neither a link record nor
   ``lw_count`` shows that a cell has been written.
2. Keep a queue's tail block, even after you have read every cell in it,
   until a link record names its successor. The writer never closes a queue. From
   its first block until a core reset a queue always has a tail block, and its
   later cells fill the slots that remain in it.
3. Offer a block on the refill interface only while it is free. A block stops
   being free when you offer it, and becomes free again when you have read its
   cells and a link record has named its successor, or at a core reset.


Refill interface
----------------

A refill word moves at a rising edge of ``clk_dq`` at which ``fr_valid`` and
``fr_ready`` are both 1. ``fr_ptr`` carries four block pointers, and the writer
uses them in the order ``[15:0]``, ``[31:16]``, ``[47:32]``, ``[63:48]``. Words
are used in the order in which they were transferred. Every value from 0 to
65535 is a valid pointer. Each pointer becomes exactly one new block, named by
one link record, unless a core reset discards it first.

``fr_ready`` comes from a register. It is 0 while the prefetch queue is full
(256 words, or 1,024 pointers), while either domain is in reset, and until the
core has left its reset. Every word that is transferred is kept and used, also
at the edge at which a refill reset takes effect, unless a core reset discards
it.

``fr_request`` asks for words. The level is the number of pointers that the
writer holds and that no cell has taken yet, in the prefetch queue and in the
pointer window, and it is at most 1,080. ``fr_request`` is set when the level
falls below the low mark, cleared when the level rises above the high mark, and
held otherwise. It is a request and not a condition. You may send words
whenever ``fr_ready`` is 1, whatever ``fr_request`` shows.

The level is compared in the core, and the result reaches the port through a
synchronizer. The core counts a word only once its write pointer has crossed
through a synchronizer of its own. ``fr_request`` therefore changes within
six ``clk_core`` cycles and five ``clk_dq`` cycles of the edge that transfers
the refill word that causes the change, and within two ``clk_core`` cycles and
four ``clk_dq`` cycles of the edge at which the link record that causes it is
sampled or the configuration cell that sets a mark is transferred. Both bounds
allow each synchronizer one cycle more to resolve.

Words reach the pointer window in pairs, so a single word waits in the
prefetch queue until the next one is transferred.


Configuration
-------------

Configuration cells travel on the arrival lanes. Which cells are configuration
cells depends on the revision:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Revision
     - Configuration cell
   * - ``cell_writer``, ``cell_writer_eco``, ``cell_writer_1ghz``
       (releases 1.0 and 1.1)
     - Any cell with ``arr_desc[63:56]`` equal to ``8'hC5``, whatever its
       ``arr_sop`` and ``arr_eop``
   * - ``cell_writer_config_eco`` (release 1.2)
     - A one-cell packet with ``arr_desc[63:56]`` equal to ``8'hC5``: both
       ``arr_sop`` and ``arr_eop`` are 1

In ``cell_writer_config_eco`` every other cell is a data cell, whatever its
top descriptor byte, and follows the packet rules of the section Packets. A
cell with ``8'hC5`` and ``arr_sop`` alone starts a packet and samples its
queue's enable, one with ``arr_eop`` alone ends the open packet, and one with
neither is the middle cell of the open packet or, with no open packet, is
dropped.

A configuration cell is accepted like any cell, and its ``arr_queue`` is
ignored. The lane consumes it, so it causes no bank write and no link record,
and it does not change the lane's packet state. It may therefore come between
the cells of a packet on the same lane. ``arr_desc[55:48]`` selects the
register.

.. list-table::
   :header-rows: 1
   :widths: 10 24 36 30

   * - Select
     - Register
     - Value
     - Reset value
   * - ``8'h01``
     - Enable of queue ``arr_desc[7:0]``
     - ``arr_desc[8]``, 1 enables
     - 1 for all 256 queues
   * - ``8'h02``
     - Prefetch low mark
     - ``arr_desc[10:0]``, in pointers
     - 64
   * - ``8'h03``
     - Prefetch high mark
     - ``arr_desc[10:0]``, in pointers
     - 192

The writer ignores other selects and the descriptor bits that the table does not
name. The registers cannot be read back. A core reset returns them to their
reset values, and a refill reset alone leaves them as they are.

A setting applies to cells that arrive in later cycles. A packet whose first
cell is transferred in the same cycle as the configuration cell, on any lane,
sees the old setting. When several configuration cells arrive in one cycle,
they apply in lane order, so on one register the highest lane wins.

Disabling a queue drops the packets that start after it, while a packet that
has already started ends whole. The queue keeps its state, and once it is
enabled again its next cells follow the last cell placed before.

A new mark applies to ``fr_request`` from the next cycle, with the delay given
in the section Refill interface. With the low mark above the high mark the value
of ``fr_request`` is free, and no pointer is lost.


Reset
-----

``rst_core_n`` resets the core and ``rst_dq_n`` the refill side. Both are active
low and asynchronous at the port, and each is synchronized into its own domain
by two flops, so it takes effect and ends a few cycles after the port changes.
The two domains tell each other of a reset through synchronizers.

You must keep to these rules:

* Hold each reset low for at least 8 cycles of ``clk_core`` and 8 cycles of
  ``clk_dq`` (10 ns at the frequencies above), with both clocks running.
* Keep both clocks running after a core reset ends. The core leaves its reset
  only after the refill domain has seen the reset end.
* Assert both resets at power-up. Otherwise you may assert and release the two
  resets in any order and with any overlap, as long as each meets the minimum
  width.

What each reset clears
~~~~~~~~~~~~~~~~~~~~~~

A core reset clears the tail state of every queue, the queue enables and marks,
the pointer window, the router, every cell that has not yet been written on
``bw_*`` and every link record that has not yet been sent. It empties the
prefetch queue, so every word transferred before ``fr_ready`` rises again is
discarded. After a core reset the writer holds no block pointer, and you may
offer every block again.

A refill reset alone clears no data. The writer keeps every word already
transferred, and the core goes on taking cells and using the pointers that it
holds. Only ``fr_ready`` and ``fr_request`` are held at 0.

When both resets overlap, the core reset rules apply to every port, and
``fr_ready`` rises only after both have ended.

Ports during and after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Edges are rising edges of the named clock, counted from the change at the reset
port. A port that is 0 from the *n*-th edge is 0 just after that edge and at
every later edge that samples it. Until then the old behaviour may go on, and a
cell transferred in that time may be discarded.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Port
     - Core reset asserted
     - Core reset released
     - Refill reset asserted
     - Refill reset released
   * - ``arr_ready``
     - 0 from the 6th ``clk_core`` edge
     - Still 0 at the 32nd ``clk_core`` edge while the tail banks are cleared,
       and 1 by the 64th
     - Unchanged
     - Unchanged
   * - ``bw_valid``, ``lw_valid``
     - 0 from the 6th ``clk_core`` edge
     - 0 until the first cell or block after the reset
     - Unchanged
     - Unchanged
   * - ``fr_ready``
     - 0 from the 5th ``clk_dq`` edge after the 6th ``clk_core`` edge
     - 1 after the core leaves reset, and no later than ``arr_ready`` if the
       refill domain is out of reset
     - 0 from the 6th ``clk_dq`` edge
     - 1 by the 6th ``clk_dq`` edge, if the core is out of reset and the
       prefetch queue is not full
   * - ``fr_request``
     - 0, as for ``fr_ready``
     - Follows the level, which is 0, so it rises
     - 0 from the 6th ``clk_dq`` edge
     - Follows the level by the 6th ``clk_dq`` edge

The first cycle after a reset is handled like any other:

* After a core reset, a cell transferred at the first edge at which
  ``arr_ready`` is 1 is placed and written as usual. Cells issue only once the
  pointer window holds at least eight pointers (two refill words), and they
  wait in the lanes until then.
* After a core reset, a word transferred at the first edge at which
  ``fr_ready`` is 1 is kept and used first.
* After a refill reset alone, a word transferred at the first edge at which
  ``fr_ready`` is 1 is kept and used after the words transferred before the
  reset.


Test ports
----------

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Port
     - In ``func``
     - In ``shift``
   * - ``scan_en``
     - 0
     - 1 while the chains shift, timed against both clocks
   * - ``test_mode``
     - 0
     - 1. The reset ports then act directly on the registers, without the
       synchronizers. ``test_mode`` has no other function.
   * - ``scan_in[14:0]``
     - Ignored
     - Inputs of the 15 chains clocked by ``clk_core``
   * - ``scan_in[15]``
     - Ignored
     - Input of the chain clocked by ``clk_dq``
   * - ``scan_out``
     - 0 in the RTL, free in the netlist
     - Chain outputs, in the same numbering

In the RTL, ``scan_out`` is tied to 0 and ``scan_in`` drives nothing. The chains
exist only in the netlist after scan insertion.


Contention and order
--------------------

The table gives the outcome wherever requests meet on one address or resource.
Where it says that the order is free, the testbench must accept any order.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - One queue on several lanes in one cycle
     - The cells form one group. They take consecutive slots after the queue's
       tail in lane order and issue together in one cycle, with no cost in
       throughput.
   * - One queue in consecutive cycles
     - The later cells follow the earlier ones directly, including across a
       block boundary, with no lost cycle and no tail bank read.
   * - An earlier cell of a queue waits in another lane
     - A later cell of the same queue waits until the earlier one has issued.
       The cells behind it in its own lane wait too.
   * - Two or more reads of one tail bank in one cycle
     - One group issues and the others are held for the next cycle with their
       lanes. A held group wins over a new one, and the choice among groups of
       equal standing is free. A queue that has issued and whose state has not
       yet been written back needs no read. Tail bank *t* holds the queues whose
       number ends in *t* (``queue[2:0]``).
   * - Every write-back entry of a tail bank in use
     - The group waits, and the queue of the bank's oldest entry may not issue
       until that entry has been written. The freed entry goes to the group that
       has waited longest. Only timing shows it.
   * - Several cells for one buffer bank in one cycle
     - They wait in the bank's write queue and leave one a cycle. The order is
       free.
   * - A full bank write queue
     - Lanes whose cells wait for that bank stop issuing once their credits are
       spent, and the other lanes go on. No cell is lost.
   * - Empty prefetch queue
     - When the pointer window cannot cover eight more blocks than those already
       reserved, no group issues. Cells that have issued are still written, and
       ``arr_ready`` falls as the skid buffers fill. Issue resumes after refill,
       with no cell lost or reordered.
   * - Two new blocks for one queue in one cycle
     - Two records leave in that cycle, in chain order on increasing lanes.
   * - Configuration and data in the same cycle
     - The data cells see the old setting, whatever their lanes.
   * - Configuration in the middle of a packet
     - The packet ends under the decision taken at its first cell. A
       configuration cell on the packet's own lane leaves the packet open.
   * - Two configuration cells on one register in one cycle
     - The higher lane wins.
   * - A cell with ``8'hC5`` in ``arr_desc[63:56]`` and ``arr_sop`` alone, as
       the first cell of a packet
     - ``cell_writer_config_eco``: a data cell that starts a packet and samples
       its queue's enable. Earlier revisions: a configuration cell, and the
       lane's packet state stays as it was.
   * - A cell with ``8'hC5``, neither flag, as a middle cell of an open packet
     - ``cell_writer_config_eco``: a data cell of that packet. Earlier
       revisions: a configuration cell, and the packet stays open.
   * - A cell with ``8'hC5`` and ``arr_eop`` alone, as the last cell of an
       open packet
     - ``cell_writer_config_eco``: a data cell that ends the packet. Earlier
       revisions: a configuration cell, and the packet stays open.
   * - A cell with ``8'hC5`` and ``arr_sop`` alone or ``arr_eop`` alone, or
       neither, on a lane with no open packet
     - ``cell_writer_config_eco``: with ``arr_sop`` alone, a data cell that
       starts a packet. With ``arr_eop`` alone or neither flag, a data cell
       that is dropped. Earlier revisions: a configuration cell.
   * - A one-cell packet with ``8'hC5`` between the cells of a packet on its
       lane
     - A configuration cell in every revision. The packet stays open, and
       its next cell continues it.
   * - Core reset alone, refill reset alone, both
     - As in the section Reset.
   * - First cycle after each reset
     - Handled like any other, as in the section Reset.
   * - Link record and bank writes of one block
     - The order is free. A cell may be read only after its bank write.
   * - A queue's tail block after its cells are read
     - The dequeue side keeps it until a link record names its successor.


Performance
-----------

The testbench checks these figures. A cell counts when its bank write leaves on
``bw_*``. The measured column gives the results on commit ``bcab52b`` at the
base period. At 1.000 ns, where ``clk_dq`` refills more slowly for each core
cycle, the workload gives 7.407 cells a cycle and the other two figures are
unchanged (run signoff-1ghz-01).

.. list-table::
   :header-rows: 1
   :widths: 26 12 10 10 42

   * - Figure
     - Target
     - Measured
     - Run
     - Traffic
   * - Cells a cycle, printed as ``FIGURE cells_per_cycle``
     - at least 7.0
     - 7.409
     - workload
     - Each lane sends eight-cell packets to uniformly random queues, with a
       cell offered in every cycle. The testbench supplies every pointer value
       once, in random order.
   * - Cells a cycle, printed as ``FIGURE cells_per_cycle_banks8``
     - 8.0
     - 8.000
     - banks8
     - The eight cells of every cycle go to eight queues in eight tail banks
       and to eight different buffer banks, as described below
   * - Lane to bank write without conflicts, printed as ``FIGURE
       lane_to_write_cycles``
     - at most 10 cycles
     - 8 cycles
     - every run
     - Counted in ``clk_core`` edges from the edge that transfers the cell to
       the edge at which its ``bw_valid`` bit is sampled

Both throughput figures are counted over at least 2,000 ``clk_core`` cycles,
after the first 200 cycles in which every lane sends, while the refill side
sends a word in every ``clk_dq`` cycle in which ``fr_request`` and
``fr_ready`` are both 1. A cell meets no conflict when its lane holds no
earlier cell, no earlier cell of its queue waits, its group needs no contested
tail bank read or write-back entry, its lane has a credit, the pointer window
holds enough pointers and its buffer bank's write queue is empty.

Eight cells a cycle are guaranteed only while the eight cells of each cycle go
to eight queues in eight tail banks and to eight different buffer banks. The
banks8 run drives that traffic in two phases, and its figure is the lower of
the two:

* In the first phase, lane *i* sends 32-cell packets to queue 224 + *i* in
  every cycle and starts *i* cycles late.
* In the second phase, the *n*-th cell of lane *i* is a one-cell packet to
  queue ``8*(n mod 32) + i``, and lane *i* starts 32\ *i* cycles late. Every
  queue of a cycle is new, because each is used once in 32 cycles.

In both phases the stagger puts the cells of lanes *i* and *i* + 4 in the same
slot, and the testbench supplies pointers whose neighbours in the stream
differ in ``block[0]``, which puts the two blocks taken in one cycle in
different buffer banks. Without the stagger all eight cells of a cycle fall
in one slot and reach only four buffer banks. In these runs the testbench
supplies each pointer value once and never offers a block again. The runs
that recycle blocks through a model of the dequeue side are described in the
specification, section Block recycling.

Three bounds hold under contention:

* Fairness at a buffer bank. While two lanes each send every cell to the same
  buffer bank, neither lane's bank writes run more than two ahead of the
  other's until the other lane has written all its cells (run bank_share).
* Wait for a write-back entry. A group that finds all six write-back entries
  of its tail bank in use issues within 55 ``clk_core`` cycles of the first
  cycle in which it waits, as long as the groups of that bank do not also wait
  for router credits or pointers (specification, section Tail state). A cell
  that arrives on a lane with no earlier cell is then written within 63
  cycles of its transfer. When six lanes stream 32-cell packets into six
  queues of one tail bank and the other two lanes send one-cell packets to
  other queues of that bank, the one-cell packets were written within 32
  cycles of their transfer and the stream cells within 39 at
  ``BANK_QUEUE_DEPTH`` 1, and within 21 and 20 cycles at depth 4 (run
  probe-01). The testbench holds the one cell of each round of run one_bank
  that waits for an entry to 24 cycles, its own limit for that traffic (15
  cycles were measured).
* Idle fill. With no cells arriving, the writer takes refill words however
  they are spaced until the prefetch queue holds 256 words and the pointer
  window has no room for eight more pointers, 1,080 - (*B* mod 8) pointers in
  all, where *B* is the number of blocks taken since the last core reset, and
  only then holds ``fr_ready`` at 0. Run starve checks it with *B* = 0.
