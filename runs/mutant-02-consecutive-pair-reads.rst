Mutant 15: reads in consecutive cycles
======================================

Sign-off's mutant draw holds mutant 15, which inverts the read clock of the
odd prefetch macro (``u_prefetch_queue.u_ram_odd``). The macro then reads on
the falling edge. A single pair read still returns the right words, but when
the pointer window reads pairs in two consecutive cycles, the second read
replaces the odd word of the first before the window takes it, so four
pointers are lost and four are used twice. Steady traffic opens about two
blocks a cycle, and the window reads two pairs in a row only by chance. The
starve run caught the mutant at 1.111 ns and missed it at 1.0695 ns, so it
survived in the ECO revision's release run (release-eco-01) and, unrecorded,
in signoff-eco-03.

Fix
---

Starve now begins, once the prefetch queue is full, with one-cell packets to
each of the 256 empty queues, eight lanes at a time in eight tail banks, so
that the window gives up eight pointers a cycle. The testbench follows the
window's reads from the link records by the window rule and fails the run
unless at least 8 of them (two for each round of 64 packets) come in the cycle
after another. No other run's
stimulus changed, and every run's figures stayed the same.

::

  progress: starve window drain cycle 1480: 256 one-cell packets to empty queues, 24 cycles of eight link records
  progress: starve window drain: 32 pair reads by the window rule, 20 of them in the cycle after another

Results
-------

=============================== ================== ==================
Check                           Before             After
=============================== ================== ==================
Mutants, base draw              29 of 30           29 of 30
Mutants, ECO draw               28 of 30           29 of 30
Mutant 15, ECO draw             survived           caught by starve
Control mutants                 20 of 20 each      20 of 20 each
Lines and branches              100% and 100%      100% and 100%
Workload, base and ECO          7.409 and 7.419    7.409 and 7.419
=============================== ================== ==================

The "after" column comes from ``signoff run CONFIG --only bench,coverage,mutants``
on both configurations, with the release run's netlists. In the ECO draw,
mutant 15 failed starve (seed 7, 1.0695 ns) at cycle 1295 with "blocks not
used in the order received on fr_ptr". On the RTL with the read clock of
either macro inverted, starve fails at both periods::

  odd macro,  1.111 ns:   ERROR: cycle 1248: blocks not used in the order received on fr_ptr (position 68, expected 60)
  odd macro,  1.0695 ns:  ERROR: cycle 1295: blocks not used in the order received on fr_ptr (position 68, expected 60)
  even macro, 1.111 ns:   ERROR: cycle 1247: blocks not used in the order received on fr_ptr (position 64, expected 56)
  even macro, 1.0695 ns:  ERROR: cycle 1294: blocks not used in the order received on fr_ptr (position 64, expected 56)

The count was seen to fail on a bad input: with the packets sent on two lanes
only, the window drains two pointers a cycle and the run fails::

  FAIL test=starve,seed=7  BENCH FAIL cycle 1391: window drain gave only 0 pair reads in consecutive cycles, at least 8 needed (1 errors)

The count replays the window's read rule from the number of link records in
each cycle. It takes the link records to leave a fixed number of cycles after
the window gives up a block, and the prefetch queue never to run short of
pairs. Compared once with the RTL's own pair reads, it matched them (32
reads, 20 in consecutive cycles). The minimum of 8 is the testbench's own
rule, not the specification's. A design that met the specification but
opened fewer blocks a cycle in this traffic would fail it. Each round
gives about six cycles of eight new blocks, because every first cell of a
block lands in slot 0 and the eight cells of a cycle share four buffer banks.
The seeds 1, 2, 3, 5, 11, 23, 101 and 4242 gave the same 32 and 20 and
caught both RTL mutants at both periods.

Survivor 17 remains, proved to change no output (run record Mutant 17: the
oldest entry of a full bank). These were ``--only`` runs after the v1.0
tag, so the release runs judged the bench without this phase.
