Protocol models
===============

The tail-state pipeline reads a queue's state from a tail bank and writes it
back several cycles later, through a write-back buffer, while later groups of
the same queue take the state from forwarding paths. The dequeue side then
rebuilds each queue from link records and bank writes that reach it in any
order. Both protocols are checked with explicit-state models in Murphi, run by
rumur (Debian package ``rumur``). The models were written at the same time as
the RTL, not before it. The first findings reached the tail-state RTL before
its forwarding and write-back logic was written, and that logic follows the
rules below, but the order of work that the requirements ask for was not kept.

Running the models
------------------

You run both models from the repository root with ``make model``, or with
``make -C model``. Each model is translated by rumur, compiled with
``cc -O2 -mcx16`` and run with two threads under a limit of 300 seconds. The
generated C, the verifiers and their logs go to ``build/model``. A progress
line appears every 20 seconds, and each model ends with one line:

.. code-block:: text

   tail_pipeline variant 0: PASS, 8157662 states, 169 s
   link_records variant 0: PASS, 418245 states, 24 s
   models: PASS

The target fails when either model finds an error, runs out of time, or
cannot be built. On an error the line names the failed assertion, and the
counterexample trace is in ``build/model/MODEL_VARIANT.log``. The trace lists
the whole start state and then, for each rule, only the variables that
changed.

``make -C model broken`` runs every broken variant listed below. Each one
breaks a single rule and is expected to fail, so the target fails. Each model
selects its rule set with the ``VARIANT`` constant at its top, and the run
script sets it in a copy of the model. To run one variant alone, for example
variant 3 of the pipeline model, you type
``sh model/run_model.sh tail_pipeline 3 build/model``.

Tail-state pipeline model
-------------------------

``model/tail_pipeline.m`` follows the pipeline cycle by cycle. One rule is one
clock cycle and a second rule adds the cycle's arrivals, so the expensive
cycle is computed once for all arrival choices.

.. list-table:: Modelled stages and tables
   :header-rows: 1
   :widths: 20 80

   * - Part
     - Model
   * - Intake
     - A two-entry skid buffer a lane with a registered ready, arrival ages,
       the head blocking rule and the held flag of each lane.
   * - GM
     - Groups of unblocked heads of one queue, ranked in lane order, the
       in-flight lookup, one bank read a bank, write-back entry allocation,
       the stop of the oldest entry's queue and the window check. A group
       issues whole or waits.
   * - RD
     - Bank read from the issue registers, and forwarding into the TS input
       register.
   * - TS
     - Bank read data (valid only in the cycle after the read) or the TS input
       register; new fill, count, open and number of new blocks.
   * - AL
     - Pointers from the window by running adder, tail and head from the
       previous cycle's AL result (AL-to-AL bypass), cell addresses, link
       records, and the final state to the write-back buffer.
   * - Write-back buffer
     - Entries reserved at issue, written by AL, one write a bank a cycle
       selected a cycle ahead into the write register, freed at the write edge.
   * - Tail banks
     - One read and one write a bank a cycle. A read and a write of one word
       on one edge return the old word.
   * - Pointer window
     - Four entries, refilled two pointers at a time with data two cycles
       after the read, from a free list to which the dequeue side returns
       each replaced tail block at once.

The model checks every cell as it leaves AL against a reference copy of its
queue's state, and checks the pointers and the buffer in every state.

.. list-table:: Checks
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - Every block is in exactly one place (free list, refill in flight,
       window, or a queue's tail or head). A new block is owned by no queue, a
       block is never freed twice, AL never takes more pointers than the
       window holds, and every pointer that AL takes is used.
   * - Data
     - Each cell goes to the block and slot that its queue's arrival order
       gives. The link record names the queue's previous tail, and the state
       after each group (tail, head, fill, count) and each word written back
       to a bank match the reference. A forwarding hit always finds a source,
       and TS never uses read data of a bank that was not read.
   * - Order
     - Cells of a queue leave AL in arrival order, those of one cycle in lane
       order.
   * - Progress
     - No group waits more than 5 cycles for a write-back entry, and no more
       than 6 cycles in a row pass with groups waiting and none issuing. Both
       limits are the smallest that the rules below pass, and a deadlock
       breaks the second.

Size
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Parameter
     - Model
     - Design
   * - Lanes
     - 2
     - 8
   * - Tail banks
     - 2
     - 8
   * - Queues
     - 3 (queues 0 and 2 in bank 0)
     - 256
   * - Write-back entries a bank
     - 1
     - 6
   * - Skid buffer a lane
     - 2
     - 2
   * - Cells a block
     - 2
     - 4
   * - Pointer window, refill
     - 4, 2 pointers
     - 56, 8 pointers
   * - Count width
     - 2 bits
     - 11 bits
   * - Arrivals a run
     - 5
     - unbounded

Each run starts from any of 27 states, in which every queue is either closed
or open with any fill, with a full window. From there up to five cells arrive,
on any lane, for any queue, in any cycle. Reaching every collision with few
cells this way keeps the run under five minutes. With one entry a bank, two
queues of bank 0 compete for its write-back entry. With two entries a bank,
the three queues never wait for one.

Left out
~~~~~~~~

- Router credits, lane FIFOs and the payload pipe. A credit stall only holds
  a group, like the window check does.
- Configuration cells, queue enables, dropped packets, resets and the bank
  clear after reset.
- The prefetch queue and its clock crossing. Pointers return to the free list
  as soon as a link record names the successor, and head blocks never return,
  so that a head field never holds a reused pointer.
- Groups that need two new blocks. With two lanes and two-cell blocks a group
  needs one at most.
- Selection among several eligible write-back entries, which needs more than
  one entry a bank.
- Traffic longer than five cells. Waits that only grow with longer traffic
  are caught by the wait limits above, as variant 2 shows.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 10 10

   * - Variant
     - Rule set
     - Result
     - States
     - Time (s)
   * - 0
     - As specified here
     - PASS
     - 8,157,662
     - 169 to 198
   * - 1
     - TS copies the tail and head as well (review finding DR-1)
     - data or link error
     - 1,487,331
     - 24
   * - 2
     - Two-cycle pause of the entry-holding queues (the plan's rule)
     - progress error
     - 3,179,037
     - 62
   * - 3
     - Heads blocked by cells of earlier cycles only (the plan's rule)
     - order error
     - 3,069,030
     - 59
   * - 4
     - Stop released as soon as its entry is freed
     - progress error
     - 6,944,737
     - 163
   * - 5
     - A held group's lookup counts as a hit (review finding DR-5)
     - progress error
     - 3,098,812
     - 56

The times are wall-clock seconds with two threads on a shared machine, so
expect some spread. For a failing variant the two threads stop at the first
error either finds, so its state count and the assertion that fires first
can differ between runs. Variant 5 breaks the entry wait limit. With that limit
raised to 20 cycles, it breaks the limit of 6 cycles without issue instead
(5,643,412 states, 111 s), which shows that a deadlock is caught by that
check alone.

Findings
~~~~~~~~

The model found two faults in the rules as first written, and the rules
below replace them. Each counterexample is also a directed test.

Cells of one cycle overtaken (variant 3)
   Queue 0 holds bank 0's only entry, and a cell of queue 2 waits for it as
   lane 0's head. Cells of queue 1 then arrive on lanes 0 and 1 in one
   cycle, the lane 0 cell behind queue 2's head. Lane 1's queue 1 cell is a
   head at once, is not blocked because no cell of its queue is older by
   cycle, and issues before the lane 0 cell. The intake must order cells by
   arrival cycle and then by lane. A head is blocked by a cell of its queue
   in another lane that arrived in an earlier cycle, or in the same cycle on
   a lower lane unless that cell is the lower lane's head, in which case
   both are one group.

Freed entry taken by the stopped queue (variant 4)
   Queue 0 holds bank 0's only entry, and queues 0 and 2 then arrive in one
   cycle. Queue 2 waits for an entry, so queue 0 is stopped. The entry is
   written and freed, but in that cycle the window check holds every group.
   With the stop released at the free, both groups are held and of the same
   age in the next cycle, queue 0 wins on lane order, and queue 2 waits a
   second write-back round. The stop is therefore released only after its
   entry is freed and no other group that needs an entry of that bank is held
   in the same cycle. Held groups rank before new ones, and the oldest first
   within each class.

The other variants confirm faults found in the review of the plan. A tail
copied from TS puts a cell into the old tail block, or links a new block to
the old tail (variant 1). The two-cycle pause never leaves the holding queue
idle long enough for its entry to be written back (variant 2). When a held
group's lookup counts as a hit, the stopped queue's entry is never selected
for write-back and the waiting group waits for ever (variant 5).

Decisions
~~~~~~~~~

These rules were left open by the plan and are fixed by the model.

- The queue's newest in-flight state is taken in this order: a group of the
  queue in TS (fill, count and open from TS, tail and head from its AL result
  one cycle later), a group in AL (its whole result, including the pointer
  chosen in that cycle), and the queue's written entry. A reserved entry is
  never a source.
- A queue is in flight while a group of it is in RD, TS or AL or it holds an
  entry that is not freed at the end of the cycle. A held group never puts
  its queue in flight.
- The write register takes the oldest written entry whose queue has no group
  in RD, TS or AL. The entry is freed at the edge that writes the bank, if its
  queue still has no group in RD, TS or AL. In that cycle GM treats the entry
  as free and its queue as not in flight. A group of the same queue that issues
  in the selection cycle hits the entry, and the write then leaves it in place.
  Both decisions use registers only, and no bank word is read and written on
  one edge.
- The window check counts the pointers present, not those in flight, against
  the worst case of every group in RD, TS and AL plus one cycle of issue.
- Two choices bind only the model. Bank words of a queue with an entry are
  held undefined, so that a read of a stale word is an error. Symmetry
  reduction is off, because pointers are handed out in a fixed order and
  reduction costs more than it saves.

Link-record model
-----------------

``model/link_records.m`` models what the dequeue side receives. The writer
follows the tail state of the specification and sends, for each group of one
or two cells, one bank write a cell and one link record a new block, with the
queue's count after the group. Link records arrive in order, bank writes in
any order, and the two streams in any order against each other, so that a
bank write may arrive before the record that names its block. The dequeue
side keeps a written flag a cell address, reads each queue's cells in slot
order once written, and returns a block to the free list only after it has
read every slot and a link record has named the successor.

A record that the dequeue side's state does not expect is an error: a
previous tail other than the queue's tail, a first block for a queue that
has one, a successor that is in use, or a count outside the cells before the
new block plus one group.

.. list-table:: Checks
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - A block is free or held (by the writer as a tail, by the dequeue side,
       or named by a record in flight), never both. A returned block holds no
       unread cell, and no block is returned twice.
   * - Data
     - Each cell read belongs to the queue, and no cell is written over an
       unread one or read before its bank write.
   * - Order
     - Each queue's cells are read in arrival order.
   * - Deadlock
     - From every state, every cell can be read and every record delivered.

The model has two queues, four blocks of two cells, groups of up to two
cells and up to three records in flight. Block pointers are a symmetric type,
and symmetry reduction is on. It leaves out the writer's pipeline, which the
pipeline model covers, the record lanes and the bank mapping. The writer
waits while three records are in flight, which bounds the model. The link
record ports have no backpressure, so the dequeue side must take every
record in the cycle it arrives.

.. list-table:: Results
   :header-rows: 1
   :widths: 12 48 20 10 10

   * - Variant
     - Rule set
     - Result
     - States
     - Time (s)
   * - 0
     - As specified here
     - PASS
     - 418,245
     - 24 to 26
   * - 1
     - A drained tail block is returned before its successor is named
     - ownership error
     - 1,011
     - 1
   * - 2
     - A cell is read once ``lw_count`` covers it, before its bank write
     - data error
     - 69
     - 1

Variant 1 returns queue 0's only block after reading its first cell, because
the last record's count shows no more cells, while the second cell of the
next group is still on its way to that block. Variant 2 reads queue 0's
first cell as soon as the first record's count covers it, before the cell's
bank write has arrived. Both
rules are therefore part of the interface: the dequeue side keeps a queue's
tail block until a record names its successor, and a cell exists only after
its bank write.
