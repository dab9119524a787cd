Design review
=============

The first form of the Rawlins-CW specification was reviewed before any design
work, against the requirements alone, by working concrete cases through it.
Rows DR-1 to DR-10 are the faults found in that form. Rows SR-1 to SR-6 are the
faults found when the refined architecture was reviewed again, since it changed
the first form. Each fix is part of the specification or the interface
specification. The bench runs named below are runs of the top-level testbench
on commit ``bcab52b``, and ``tail_pipeline`` and ``link_records`` are the Murphi
models, whose broken variants are numbered as in the models document. A status
of passed means that every run, model or check named beside it passes, and a
broken variant named there fails as it should.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 19 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Queue 5's tail block ``0x0120`` is full. Cell c1 overflows it in TS, but
       its new block N is chosen only in AL. Cell c2 of queue 5 issues a cycle
       later, copies tail ``0x0120`` with fill 0, overwrites slot 1 and then
       loses block N. A new queue's first two cells on consecutive cycles fail
       alike.
     - high
     - A copy from TS carries fill, count and open only. Tail, head and
       previous tail come from the previous group's AL result (AL-to-AL
       bypass).
     - same_queue (back-to-back cells across a block boundary, a new queue's
       first cells), ``tail_pipeline`` and its variant 1
     - passed
   * - DR-2
     - A 16-entry pointer window. Eight one-cell groups reserve eight pointers
       at issue, fewer than eight remain, and issue waits every other cycle, at
       3.6 to 4.6 cells a cycle.
     - high
     - A larger window that reads whenever eight entries are free, counting
       reads in flight. SR-5 sets its size.
     - workload (``FIGURE cells_per_cycle`` 7.409)
     - passed
   * - DR-3
     - Lane 0's head loses a bank read and is held, and its next cell, for
       queue 7, waits behind it. Lane 1's cell for queue 7 arrived in the same
       cycle and issues first, which reverses queue 7.
     - high
     - A head is blocked while an earlier cell of its queue waits in another
       lane, as a held head or behind one. Earlier includes the same cycle on a
       lower lane. The intake keeps an age matrix over waiting cells.
     - held_lane, checked against the reference model's queue order,
       ``tail_pipeline`` variant 3
     - passed
   * - DR-4
     - The refill side has written ten words and the core has read six. A
       refill reset alone clears the write pointer, so the core sees 250 words
       or reads words 0 to 5 again, and a block goes to two queues. Such a reset
       also drops up to 1,024 pointers, and a one-cycle core reset can fall
       between two ``clk_dq`` edges.
     - high
     - A reset of one domain never clears a Gray pointer. A core reset empties
       the queue by moving the read pointer up to the synchronized write
       pointer. A refill reset alone keeps the words and holds ``fr_ready`` low.
       The pointers clear only under both resets, and a minimum reset width is
       specified.
     - reset_core, reset_dq (each in mid-traffic, with a transfer in the first
       cycle after, and a scoreboard of pointers), reset_close
     - passed
   * - DR-5
     - Four queues of tail bank 1 hold all four write-back entries and a fifth
       waits. If waiting lookups count as hits, no entry is ever written. With
       long packets the fifth waits about 60 cycles and a short arrival stamp
       wraps.
     - high
     - Only a group whose queue is not in flight needs an entry, and a waiting
       lookup is no hit. The wait is bounded by the rule of SR-2, and ages are
       kept in a matrix, not in stamps.
     - one_bank (five long packets to one tail bank, under the watchdog),
       ``tail_pipeline`` and its variants 2 and 5
     - passed
   * - DR-6
     - The budget took 80 ps of flop overhead, which only SLVT ``SDFHx1`` gives.
       LVT costs 73 + 24 ps, and 13,000 SLVT flops would be 26% of the cells,
       over the cap. RTL built for 900 ps of logic would miss 1.0695 ns by
       about 75 ps on every long path, which the ECO may not mend.
     - high
     - The RTL is designed for 1.0695 ns with LVT flops, about 830 ps of logic,
       40 ps of skew and about 780 ps on clock-gate enables. Macro inputs come
       from flops.
     - Timing at SS. Placed, the first full RTL had 0 ps at 1.111 ns and
       -17.6 ps at 1.0695 ns. Routed, run final-07 had -20.6 ps at 1.0695 ns
       on 12 endpoints, and the ECO mended it by sizing, Vt swaps and buffers
       alone (run record ECO: first timing round to 935 MHz). Run final-09
       missed by 4.0 ps at 1.0695 ns, and its round resized 39 cells.
       Sign-off slack passed at 1.111 ns and at 1.0695 ns (run record
       Sign-off: both revisions from one clean make signoff).
     - passed
   * - DR-7
     - Lane FIFOs of four entries with a four-cycle credit round trip and a
       registered return give four cells in five cycles a lane, 6.2 to 6.4
       cells a cycle.
     - medium
     - Lane FIFOs of six entries, the round trip plus one. A bank queue counts
       the entry leaving in the same cycle as free.
     - workload (a credit is usable in the cycle in which it returns)
     - passed
   * - DR-8
     - Depth 1 gives 5.6 cells a cycle under bursts. With a 45,000-cell first
       synthesis the count rule alone would pick depth 4 and add about 5,000
       cells only to reach a size. Depth 2 may hold eight queues in eight tail
       banks to 6.6 to 7.4 cells a cycle.
     - medium
     - Throughput is measured at each depth from 1 to 4, and of the depths that
       meet both targets the one nearest 50,000 cells is taken.
     - The run record Bank queue depth study (7.409 and 8.000 at depth 1)
     - passed
   * - DR-9
     - A four-cell packet to queue 9 arrives on lane 3 in cycles 1 to 4, and a
       configuration cell in cycle 2 disables queue 9. Cells 3 and 4 are
       dropped with the end of packet, and after a later enable the next packet
       is joined to the cut one.
     - medium
     - A lane samples the queue's enable at the packet's first cell and keeps
       it to the last. Packets stay on one lane.
     - config (disable and enable in mid-packet)
     - passed
   * - DR-10
     - The Gray read pointer steps on two core edges 1.0695 ns apart. Bit 0
       travels 1.10 ns and bit 1 0.02 ns, so a ``clk_dq`` edge can sample a
       value one step ahead, and a full queue then overwrites an unread word.
     - medium
     - Every crossing is bounded at 0.9 ns in both revisions.
     - The constraints' 0.9 ns crossing bounds, held by the sign-off
       crossings check (10 entries)
     - passed
   * - SR-1
     - The dequeue side reads every cell of a queue and frees its tail block.
       The block is offered again and taken by another queue, while the first
       queue, whose fill shows room, writes its next cell into the same block.
     - high
     - The dequeue side keeps a queue's tail block until a link record names
       its successor. The writer never closes a queue.
     - ``link_records`` and its variant 1, and the bench runs reset_core,
       reset_dq and mixed, in which a dequeue-side model keeps this rule and
       returns each block of a pool of 1,024 from 4 to 13 times (the
       specification, section Block recycling)
     - passed
   * - SR-2
     - The first form's two-cycle pause is shorter than the three cycles that a
       queue's last group spends in RD, TS and AL. When the pause ends, the
       entry-holding queues issue again before any entry can be written, and
       the waiting group can starve.
     - high
     - The queue of the bank's oldest entry may not issue until that entry has
       been written, and the freed entry goes to the group that has waited
       longest.
     - one_bank (worst wait 14 cycles), ``tail_pipeline`` and its variants 2
       and 4
     - passed
   * - SR-3
     - A refill reset follows a core reset closely. The core leaves reset and
       starts to read while the refill domain, which saw the core reset late,
       still clears the write pointer. The synchronized write pointer steps
       back, and words are read twice.
     - high
     - The core stays in reset until the refill domain's copy of the core reset
       has fallen and its acknowledgement has come back, plus two cycles. Each
       reset lasts at least eight cycles of both clocks.
     - reset_close, reset_core, reset_dq
     - passed
   * - SR-4
     - The dequeue side takes a link record or ``lw_count`` as notice that the
       cells are in the buffer, and reads a slot whose bank write still waits
       in a bank queue.
     - high
     - A cell exists only after its bank write. The dequeue side matches bank
       writes by address, in any order, and ``lw_count`` counts issued cells.
     - ``link_records`` and its variant 2, and the testbench, which matches
       bank writes by address in any order
     - passed
   * - SR-5
     - A 32-entry window holds eight pointers for a new issue and 24 for the
       groups in RD, TS and AL, and none for the three cycles between a read of
       the prefetch macros and its data. At eight new blocks a cycle, issue
       waits for the window.
     - medium
     - A window of 56 entries that reads eight pointers whenever 56 less its
       pointers and those in flight is at least eight.
     - banks8, workload
     - passed
   * - SR-6
     - Four write-back entries a bank. With eight new queues in eight tail
       banks in every cycle, each entry is held six cycles, so a bank starts at
       most four queues in six cycles, about 8 x 4 / 6 = 5.3 cells a cycle.
     - medium
     - Six write-back entries a bank.
     - banks8 (all eight queues new in every cycle, 8.000)
     - passed

The run starve, which lets the prefetch queue run empty in mid-traffic, and the
run banks8 also check the contention outcomes of the interface specification,
section Contention and order, beyond the rows above. Starve begins with the
prefetch queue full and one-cell packets to every empty queue, eight new
blocks a cycle, so that the pointer window reads pairs in consecutive
cycles. The testbench counts those reads from the link records and fails the
run with fewer than 8 (run record Mutant 15: reads in consecutive cycles).

The testbench found one design fault, on an earlier RTL. In one_bank with seed
5, streams on lanes 0 to 5 to queues of tail bank 3 held every write-back
entry, and queue 51 on lane 6 waited 573 cycles. The stop of the oldest
entry's queue (SR-2) fixed it.


Functional change after release 1.1
------------------------------------

The section of the specification on the configuration stepping was reviewed
the same way before the change was made, by working cases through it with the
released interface specification. Rows FR-1 to FR-5 are the faults found, and
the stepping's documents carry each fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 19 8

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - FR-1
     - Lane 7 and lane 0 carry enable cells in one cycle. Lane 7's decode
       reaches lane 0's pending enable register in the configuration block
       through the lane priority, and ``arr_ready[7]`` through the slot valid
       bits. The flags had been budgeted against the intake's slots with
       427 ps, while the share is (1,069.5 - 534.75 - 33.3 - 30 - 24) / 1.05
       = 426 ps and one more gate costs 20 to 35 ps at SS.
     - high
     - The flags join in parallel with the type compare, one level before its
       last gate, and cells of that cone may be sized in place.
     - The change's table of every ``arr_desc``, ``arr_sop`` and ``arr_eop``
       end at SS, before and after (run record config-eco-01), and the
       stepping's sign-off run at 1.0695 ns (signoff-config-eco-01, +10.5 ps)
     - passed
   * - FR-2
     - A spare cluster with a flip-flop whose clock pin is tied low adds a
       register clock pin that no clock reaches, so the constrained check
       fails in both modes, and no setting exempts an instance.
     - medium
     - Clusters hold combinational cells only. A fix that needs a new register
       is an all-layer change.
     - The spare check's list of kinds, and the constrained check of the
       stepping's sign-off run (signoff-config-eco-01)
     - passed
   * - FR-3
     - On the unchanged 935 MHz netlist, a cell with ``8'hC5``, ``arr_sop``
       1 and ``arr_eop`` 0 raises ``config_valid`` where the stepping stores a
       data cell. The proof against the stepping's synthesis fails at nine
       registers a lane, three of them in the configuration block, not only
       at the intake.
     - low
     - The expected set is the 72 registers (two slot valid bits, write
       pointer, packet open and keep bits and ``arr_ready`` of each lane in
       the intake, and its pending enable, low mark and high mark registers),
       and the check requires exactly that set.
     - ``make config-eco-difference``, which also failed once on a netlist
       with one more gate changed
     - passed
   * - FR-4
     - No ASAP7 7.5-track library has a multiplexer, so a cluster with a MUX2
       cannot be built.
     - low
     - AO22 with an inverter stands in for the multiplexer.
     - The spare check's count of each cluster's kinds
     - passed
   * - FR-5
     - The 935 MHz configuration kept ports, logic, clock tree, pins, pin order
       and outline, but neither the supply grid nor the macros, so a script
       that moved a strap or a macro would pass, and the stepping would
       inherit the gap.
     - medium
     - Both ECO configurations keep the M8, V8 and M9 shapes, and the
       floorplan check compares each ECO revision's macro places and
       orientations with the base's final DEF.
     - The frozen check of both ECO configurations (runs
       signoff-config-eco-01 and a run of the 935 MHz configuration with
       ``--only frozen``), and the floorplan check's macro comparison
       (``make eco-macros``, ``make config-eco-macros``), which failed once
       on a copy of the ECO revision's DEF with one macro moved by one site
     - passed
