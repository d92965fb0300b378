Surviving mutants
=================

The mutant run of signoff-2 left four survivors: 3, 18 and 19 over all
modules and 95 in control logic. We added a bench step for 95, ran the mutant
run again, and tried to prove all four equal to the RTL with the equivalence
checker, first on the whole design and then on the block that holds each one.
18 and 19 are proved on their memory wrappers. 95 is refused at the ports of
stage A, and 3 got no answer there.

Reset with the strip gates off
------------------------------

Survivor 95 inverts the reset term of the strip 2 clock gate, so the gate
follows ``strip_active[2]`` during a reset instead of opening. ``reset_core``
now holds ``out_tready`` low, sends three events of reset_post, and waits
until ``STATUS`` shows stage A idle with stages B and C busy. All three record
slots are then taken, stage A cannot start, and every strip gate is off. The
core is reset there, and reset_post is sent again and checked word for word
against the model.

A probe in a copy of the bench showed that the step reaches the intended state.
At the reset the strip 2 gate is off with ``strip_done``, ``count_done`` and
``place_issued`` high, and on the mutated copy the three flags are still high
after the reset. The output is right all the same, because the first
``event_start`` clears them before they are read. The mutant still survives.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - bench-base, before the step
     - bench passes, 3.25 s of simulation over all runs, ``reset_core`` 4,947
       cycles
   * - bench-a, with the step
     - bench passes, 3.46 s, ``reset_core`` 8,403 cycles
   * - coverage-a
     - 99.8% of lines, 99.6% of branches, as before
   * - mutants-a (``--only mutants -j 3``, seed 0)
     - 27 of 30 (90%) and 19 of 20 in control (95%), 710 s; survivors 3, 18,
       19 and 95

Hand-built copies of the four survivors (``scripts/mutant_copy.py``) pass
``workload`` and ``reset_core`` in the simulator. The stuck-at-0 twin of 18
fails ``workload`` at the first output word.

Whole-design proofs
-------------------

The first setup built each mutant into a copy of the whole RTL, synthesized
it and compared it with the RTL at the chip ports. No run gave an answer.

.. list-table::
   :header-rows: 1

   * - run
     - mutant, setup
     - time
     - result
   * - proof-18-reset
     - 18, pair memory model, both designs compared from reset
     - 13 min 48 s
     - no answer
   * - proof-18-replace
     - 18, the same with the one-way claim
     - 13 min 56 s
     - no answer
   * - proof-3
     - 3, every memory a box, one-way claim
     - 9 min 58 s
     - no answer
   * - proof-18-stuck-0
     - the stuck-at-0 twin of 18
     - 10 min 23 s
     - no answer

Each log named registers far from the mutant as left without a partner (the
partial products of the area multiplier, bits of
``u_issue.issue_bank_select``). Since the twin, which the bench fails at the
first output word, got no answer either, the setup could not tell an equal
mutant from an unequal one.

Block proofs
------------

``make mutant-proofs`` now proves each mutant on the block that holds it.
The reference is the block's own RTL, and the candidate is its mutated copy,
synthesized with every register kept. Registers therefore keep their names
on both sides. Every run uses mode replace (each power-up of the mutated
block acts as some power-up of the real one), three threads and a wall budget
of 600 s (``make THREADS=3``). A target passes only on exit 0, and ``make
mutant-proofs-bad`` passes only when each stuck-at-0 twin ends in a
difference. Each run lies in ``build/mutant_proofs`` under the mutant's name
(block-18 in ``18``). block-3-multiplier was run before the density intake
became a box, and block-3 replaced its folder.

.. list-table::
   :header-rows: 1

   * - run
     - block, inputs held
     - time, peak memory
     - result
   * - block-18
     - ``ocs_tp_ram128`` with the memory model as logic, ``reset_active`` and
       ``test_enable`` at 0
     - 74 s, 0.8 GB
     - equivalent
   * - block-19
     - ``ocs_tp_ram64``, the same
     - 43 s, 0.6 GB
     - equivalent
   * - block-18-stuck-0
     - stuck-at-0 twin of 18 on ``ocs_tp_ram128``, the same
     - 52 s, 0.4 GB
     - difference at ``read_data[11]`` after 4 frames, as required
   * - block-18-in-reset (by hand)
     - 18 with ``reset_active`` free, or held for 2 cycles and then free
     - 29 s and 28 s
     - difference at ``read_data``
   * - block-95
     - ``ocs_capture``, ``test_enable`` at 0, reset for 4 cycles
     - 160 s, 2.7 GB
     - difference at ``pm_write_address[14]`` after 9 frames
   * - block-3-multiplier
     - ``ocs_capture`` as for 95, density intake as logic
     - 564 s, 4.5 GB
     - no answer, the multiplier's partial products left without a partner
   * - block-3
     - ``ocs_capture`` as for 95, density intake a box on both sides
     - 583 s, 5.2 GB
     - no answer, 18,130 registers on each side and no relation found
   * - block-3-stuck-0
     - twin of 3 (``phi_cell[4]`` held at 0 in strip 2, lane 0), as block-3
     - 524 s, 4.8 GB
     - difference at ``pm_write_data[128]`` (strip 2) after 66 frames, as
       required

The closing lines of the logs are in ``tools/mutant_proofs_excerpts.txt``.

Read enables, 18 and 19
~~~~~~~~~~~~~~~~~~~~~~~

The read data register of the memory model loads only on a read clock edge.
Outside reset and scan the read clock gate opens only with ``read_enable``,
so ``ren_in`` is 1 on every edge that reaches the register, in the RTL and in
the mutant alike. The proof holds ``reset_active`` and ``test_enable`` at 0
and starts the real wrapper from whatever contents serve, which includes the
mutant's own. A box in place of the memory model would not do, because the
two sides then differ at the ``ren_in`` pin whether or not it is clocked.

The claim stops at reset. While ``reset_active`` is high the gate is open and
the mutated memory loads ``read_data`` from ``read_address`` on every cycle,
which block-18-in-reset shows at the wrapper's ports. At the chip this stays
unseen because the decode, the lane and the readout take read data only in
the cycle after a read they asked for, which reloads the register on both
sides. Scan shift is outside the function claim.

Strip 2 clock gate, 95
~~~~~~~~~~~~~~~~~~~~~~

The proof at the ports of stage A is false, and the checker says so. With the
reset term inverted, the strip 2 gate opens whenever ``reset_active`` is low
and follows ``strip_active[2]`` during a reset. In the trace of block-95 the
strip 2 gate stays shut through the reset on the mutant's side, so
``pm_write_address`` of strip 2 keeps its power-up value, while the RTL loads
it from the reset pointers. ``pm_write_enable[2]`` is low on both sides
throughout. The same register is loaded on every edge that reaches it, so
between events the mutant goes on updating it where the RTL holds it.

Neither difference reaches the chip ports, for these reasons, which rest on
reading the RTL:

- The pair memory takes address, data and mask only with
  ``pm_write_enable``, and its write clock is gated by it.
- Strip 2 misses its reset only when ``strip_active[2]`` is low at the reset.
  It then keeps its state, and from the end of the reset its clock runs. If
  that state is a place pass with staging words full (only possible from
  power-up), it writes stale words into pair memory 2 until the first
  ``event_start``, which sets the phase to count and clears ``full``. Those
  writes land before any event has written the memory, whose contents are
  arbitrary at power-up anyway (the model draws them at random in the bench).
- ``strip_done``, ``count_done`` and ``place_issued`` are read only during an
  event, and the first ``event_start`` clears them on both sides.

Proving this needs the pair memories in the block, which is most of the
design, and the whole-design setup above gave no answer.

Ghost column, 3
~~~~~~~~~~~~~~~

The strip of a candidate is ``phi_cell[4:3]`` (``word_strip`` in
``ocs_cand_intake``), so every particle written into strip 2 has bit 4 set.
Neither ``ocs_score`` nor ``ocs_distance`` holds that constant, because the
particle arrives on a port, and the arrays of stage A power up with any
contents. The mutant therefore changes the key of a lane that reads a stale
entry, and only the valid bits of the distance unit and the pending bits of
the sort keep such a key out of the pair words. The smallest block holding
the constant and the masking is stage A. There the checker found no relation
between the registers within the budget, with or without the density intake
as a box. The same setup finds the difference of the stuck-at-0 twin, so the
block and its pairing are right, and what is missing is the relation that
makes the key of an invalid lane a don't-care.

Open
----

- 3 is not proved. A proof at stage A needs the relation "valid lane implies
  equal key", which the checker did not find unaided in 10 minutes, and the
  run took 5.2 GB.
- 95 is false at the ports of stage A and was not tried on a block with the
  pair memories. The reasons above are from reading the RTL.
- 18 and 19 are proved outside reset and scan only. The use of read data
  after a reset rests on reading the decode, lane and readout.
