Mutant 17: the oldest entry of a full bank
==========================================

The sign-off command's mutant check, run alone on commit ``bf15561``
(``signoff run signoff/cell_writer.toml --only mutants -j 4``, 299 s), caught
29 of the 30 mutants drawn over all modules and all 20 control mutants. One
survivor remains::

  note: survivor 17 (all): rtl/cw_tail_state.sv:291: '~|(entry_valid[bank] & entry_older[bank][entry])' stuck at 0 in '~|(entry_valid[bank] & entry_older[bank][entry])', in the logic of u_enqueue_core.u_tail_state.oldest

In the check's mutated netlist the fault sits on one bit of the unrolled loop,
bank 6 and entry 0 (it reads ``entry_valid[6]`` and ``entry_older[6][0]``), so
the mutant computes ``oldest[6][0] = entry_valid[6][0]``. The patch
``tests/cases/mutant-17-oldest-entry.patch`` makes the same change in a copy
of the module.

Why no output changes
---------------------

``oldest`` is read in one place only, where a bank's stop is armed:
``stop_active[6]`` is low, ``wait_seen[6]`` is high and all six entries of the
bank are valid. There the mutated ``oldest[6][0]`` is 1. The loop that loads
``stop_entry[6]`` runs from entry 0 to entry 5 and the last entry with
``oldest`` set wins, so entry 0 is overwritten whenever another entry is
marked.

The age matrix always marks exactly one entry of a full bank. An allocation of
entry *e* sets every other bit of ``entry_older[e]`` and clears bit *e* in every
other row, a bank allocates at most one entry a cycle, and reset clears the
matrix and the valid bits. Of two valid entries exactly one is therefore older,
in the order of their last allocations, and six valid entries have one oldest.
If it is entry 0, both modules load 0. If it is entry *k* > 0, both set
``oldest[6][k]`` and load *k*. Nothing else reads ``oldest``, so
``stop_entry``, ``entry_stop`` and every other output agree in every cycle, and
no test can kill the mutant.

Take bank 6 with its entries allocated in the order 4, 0, 2, 1, 3, 5 and a
group that then waits for an entry. The control patch
``tests/cases/mutant-17-control-last-entry.patch`` puts the same fault on
entry 5, the last one in the loop.

=========== ================================ ================
Module      ``oldest[6]``, entries 5 to 0    ``stop_entry[6]``
=========== ================================ ================
original    ``010000``                       4
mutant 17   ``010001``                       4
control     ``110000``                       5
=========== ================================ ================

Proof
-----

You can repeat the proof from the project's root with::

  tools/mutant_proof.sh tests/cases/mutant-17-oldest-entry.patch build/mutant-01

The script synthesizes the mutated copy and proves that netlist equal to the
mutated RTL. It then compares the netlist with the original ``cw_tail_state``
from reset (one reset cycle, every output and every pin of the SRAMs). When
the equivalence checker gives no answer, a model checker (SymbiYosys with
ABC's ``pdr``) takes over on a miter of the two RTL copies.
There the SRAMs, the clock gates and the 48 state registers behind the gates
are cut out and compared at their pins, every register starts at zero, the
reset is a free input and each x may take any value in either copy. The script
exits 0 only on a proof and 1 on a difference. For mutant 17 it took 785 s on
four threads, and a repeat gave the same results in 843 s. The control stopped at the equivalence step after 52 s, and its
model checker run used the same miter, started by hand.

========== =========================== ================================ ======
Patch      Step                        Result                           Time
========== =========================== ================================ ======
mutant 17  netlist against mutated RTL equal                            7 s
mutant 17  equivalence from reset      no answer, budget of 600 s       556 s
mutant 17  model checker               proved                           216 s
control    netlist against mutated RTL equal                            7 s
control    equivalence from reset      differs at ``entry_stop[37]``    39 s
control    model checker               differs, trace of 7 steps        65 s
========== =========================== ================================ ======

The model checker's lines for mutant 17 and for the control::

  Property proved.  Time =   195.91 sec
  [pdr] summary: Elapsed clock time [H:MM:SS (secs)]: 0:03:36 (216)
  [pdr] summary: engine_0 (abc pdr) returned PASS
  [pdr] DONE (PASS, rc=0)

  [pdr] summary: engine_0 (abc pdr) returned FAIL
  [pdr] summary:   failed assertion miter._witness_.assert_auto_miter_cc_273_create_miter_equiv_14973 at  step 7
  [pdr] DONE (FAIL, rc=2)

In the control's trace bank 6 allocates entries 3, 4, 2, 1, 0 and 5, one a
cycle, and ``entry_wait[6]`` rises with the last allocation. Two cycles later
the original stops entry 3, the oldest, and the control stops entry 5. The
equivalence checker's lines are kept with the tool scripts.

Open points
-----------

- The equivalence checker did not prove the mutant. It pairs the registers by
  name, and the eleven next states that it cannot close (``stop_active`` of
  every bank and ``stop_entry[6]``) agree only under two facts about the
  original itself: valid entries are in age order, and ``stop_entry`` stays
  below 6. It found no relation in 600 s, nor in a trial with a budget of
  1,500 s, nor on a 45-register model of the age matrix and the stop logic.
  The proof therefore rests on the model checker standing in.
- The model checker starts both copies at zero. The mutated logic reads only
  registers with a reset (``entry_valid``, ``entry_older``, ``wait_seen``,
  ``stop_active``, ``stop_entry``), and the argument above holds after any
  reset, but the model checker itself covers only runs that start from zero.
- The netlist step takes an x of the mutated RTL as any value. The only x is
  the read of ``entry_valid`` at ``stop_entry`` 6 or 7, which no run reaches.
- Only ``cw_tail_state`` was compared, not ``cell_writer``. Its inputs were
  free in both proofs, which covers every way the top can drive it.
- The sign-off command still reports survivor 17, because its own proof gives
  up after about a minute. Its mutant bars are met without it.
