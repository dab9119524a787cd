Probe 01: interface bounds
==========================

Five figures and four rules of the interface specification did not match the
RTL, or left out what a verification engineer needs. The wait for a
write-back entry was given as 24 cycles from the transfer, which holds only
while one group waits. The idle fill was given as exactly 1,080 pointers,
which holds only after a multiple of eight blocks. The ``fr_request`` delay
was counted from the level, which a refill word joins only after its write
pointer has crossed into the core. The dequeue side's answer time was
derived as about 17 ``clk_core`` cycles, which left out the window's reserve
and the pair reads. The budget tables at 935 MHz used 32.1 ps of setup
uncertainty where the constraints apply 33.3 ps. The RTL is unchanged, and
the documents now state the rules that it keeps.

The figures below come from ``tests/run_bounds_probe.sh`` on the RTL of commit
``8e5fd00``, at 1.0695 ns unless a period is named. The script builds
``tests/bounds_probe.sv``, a directed driver around ``cell_writer``, at each
``BANK_QUEUE_DEPTH`` from 1 to 4, side by side, and runs 175 cases, eight at
a time, in 4 minutes. The probe measures and prints figures only. It is not part of the
testbench, CI or ``make signoff``, and it checks nothing.

Wait for a write-back entry
---------------------------

Lanes 0 to 5 stream 32-cell packets into queues 6, 14, ..., 46 of tail bank 6,
one cell a cycle, lane *i* starting *i* cycles after lane 0. The other lanes
send one-cell packets to other queues of bank 6, each 8 to 30 cycles after the
lane's previous cell was written and only to a queue with no unwritten cell.
The refill side sends a word in every ``clk_dq`` cycle. Each case runs 20,000
cycles, with four seeds. In the seven-stream cases lanes 0 to 6 stream and
lane 7 alone sends one-cell packets. Latency is counted from the edge that
transfers the cell to the edge at which its bank write is sampled::

  probe entry: depth 1 period 1.0695 streams 6 bank 6 seed 2 cycles 20000
  probe entry: one-cell cells 1865, max latency 32, over 8 cycles 1865
  probe entry: stream cells 90649, max latency 39, over 8 cycles 11076
  probe entry: transferred 92514 written 92514, longest wait in issue 23 cycles

====================  ===========  ==================  ===============
Depth                 Streams      One-cell, cycles    Streams, cycles
====================  ===========  ==================  ===============
1                     6            32                  39
2                     6            27                  26
3 and 4               6            21                  20
1                     7            33                  44
2, 3 and 4            7            27                  25 to 26
====================  ===========  ==================  ===============

No cell was lost in any case. The derivation in the specification, section
Tail state, bounds the wait of a group at 55 cycles, 63 from the transfer of a
cell on an empty lane. The probe's worst one-cell packet took 33 cycles, 25
beyond the 8 of an uncontested cell. The longest run of cycles in which a
lane's head waited in issue (the ``held`` register of ``cw_issue``) was 25.

A random case then looked for longer waits. Every lane sends packets of 1, 1,
1, 2, 4, 8 or 32 cells, chosen at random, to random queues of tail bank 6, or
of banks 6 and 7, with 0 to 3 idle cycles between packets, for 20,000 cycles,
at depths 1 and 4 with four seeds each::

  probe stress: depth 1 period 1.0695 banks 1 seed 4 cycles 20000: longest wait in issue 28 cycles, max latency 46

The longest wait in issue was 28 cycles at depth 1 and 25 at depth 4 with one
bank, 25 and 22 with two. Cells that also waited behind earlier cells of their
lane took up to 48 cycles from transfer. No case came near 55 cycles, and no
traffic built to reach the bound was tried.

Answer time of the dequeue side
-------------------------------

All eight lanes send 32-cell packets to queue 5 in every cycle, two new blocks
a cycle, with reset marks. The refill side samples ``fr_request`` at each
``clk_dq`` edge and offers a word in every cycle from *d* edges after the
first edge that sees it at 1, for as long as it saw it at 1 *d* edges
earlier. Cells a cycle are counted over cycles 1,000 to 2,000 of the traffic,
at four core clock phases and each depth::

  probe answer: depth 1 period 1.0695 answer 9 clk_dq cycles (10.5 clk_core cycles) seed 1: 8.000 cells a cycle over cycles 1000 to 2000
  probe answer: depth 1 period 1.0695 answer 10 clk_dq cycles (11.7 clk_core cycles) seed 1: 7.952 cells a cycle over cycles 1000 to 2000

=================  ==============  =================
*d*, ``clk_dq``    ``clk_core``    Cells a cycle
=================  ==============  =================
6, 8 and 9         up to 10.5      8.000
10                 11.7            7.952
12                 14.0            7.888 to 7.920
14                 16.4            7.808 to 7.824
18                 21.0            7.752 to 7.760
=================  ==============  =================

The depth made no difference, and no cell was lost. The new derivation in the
specification, section Sizes, gives about 9 ``clk_core`` cycles, which the
probe exceeds by a cycle or two, because it takes the worst case of each step.

Idle fill and pair reads
------------------------

After a core reset the refill side offers a word in random ``clk_dq`` cycles,
*k* one-cell packets go to *k* queues, and nothing more arrives. After 6,000
cycles ``fr_ready`` was 0 in every case, with the prefetch queue holding 256
words (128 pairs)::

  probe idle: k 4 words 270 blocks 4 held 1076 expected 1076 fr_ready 0 window 52 pairs 128
  probe idle: k 9 words 272 blocks 9 held 1079 expected 1079 fr_ready 0 window 55 pairs 128
  probe idle: k 20 words 274 blocks 20 held 1076 expected 1076 fr_ready 0 window 52 pairs 128

For *k* of 0, 1, 4, 7, 8, 9, 15 and 20 the writer held 1,080 - (*k* mod 8)
pointers. With seven pointers in the window, an empty prefetch queue and four
cells waiting, one more word left the cells waiting with 11 pointers held and
``fr_request`` at 1, and the second word let them issue::

  probe pair: one word later: words 3 blocks 1 held 11 written 1 window 7 fr_request 1
  probe pair: two words later: words 4 blocks 5 held 11 written 5 window 11

Delay of fr_request
-------------------

In each of 100 trials a period, after a core and refill reset, 50 words take
the level above the high mark, one-cell packets take it below the low mark,
and further words take it above the high mark again. The rise is timed from
the edge at which the link record that takes the level to 63 is sampled, and
the fall from the edge that transfers the word that takes it above 192:

==========  =====================  ====================
Period      Record to rise (ns)    Word to fall (ns)
==========  =====================  ====================
1.111 ns    3.61 to 4.86           8.75 to 10.00
1.0695 ns   3.59 to 4.82           8.75 to 10.00
1.000 ns    3.63 to 4.64           8.75
==========  =====================  ====================

From the RTL, the path from a transfer is the write counter, the Gray
register, two synchronizer flops, the core's copy of the count, the level
register and the request register, then two synchronizer flops and the port
register, at most five ``clk_core`` and four ``clk_dq`` cycles (10.35 ns at
1.0695 ns). From the edge at which a link record is sampled it is the level
and request registers, then the same three flops in ``clk_dq``, at most one
``clk_core`` and three ``clk_dq`` cycles (4.82 ns), which the probe reached.
A configuration cell that sets a mark takes two ``clk_core`` and three
``clk_dq`` cycles from its transfer. The interface specification adds one
cycle for each synchronizer to resolve, which the simulator does not show, so
it gives six and five cycles, and two and four.

Other items
-----------

The pointer ranges of the groups of one cycle, the skid buffer entry of a
dropped packet's first cell and the pointer stream of the workload run were
read from the RTL (``cw_allocator.sv``, ``cw_lane_intake.sv``) and the
testbench (``build_pointer_pool``), not probed. The 935 MHz budget tables were
recomputed with 33.3 ps: 834 ps of logic and wire on a register path and
678 ps after a macro read, and port shares of 426, 529 and 478 ps for
``arr_*``, ``bw_*`` and ``lw_*``.

Not checked
-----------

- No traffic built to reach the 55-cycle bound of the entry wait was tried;
  the random case reached 28 cycles. The bound leaves out groups that also
  wait for router credits or pointers.
- The probe's first build counted two words that moved before the resets had
  reached the design's registers at time zero, so the first idle fill showed
  1,084 pointers. The probe now offers words only after its reset sequence.
- The simulator has no metastability, so the extra synchronizer cycle in the
  ``fr_request`` bounds is from the RTL alone.
