Surviving mutants
=================

The mutant run of signoff-2 left four survivors: 3, 18 and 19 over all
modules and 95 in control logic. We added a bench step for 95, ran the mutant
run again, and tried to prove all four equal to the RTL with the equivalence
checker. Nothing was proved.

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

Proofs
------

``make mutant-proofs`` builds each mutant into a copy of the RTL, synthesizes
it with the memories on its path taken as logic, and compares it with the real
RTL at the ports, with ``scan_en`` held at 0. The claim is one way: every
behaviour of the mutant from any power-up state is one of the RTL, which no
test can tell apart. The memory models lose their power-up block in the copy,
so they start from any contents. Every run used three threads.

.. list-table::
   :header-rows: 1

   * - run
     - mutant, setup
     - time
     - result
   * - proof-18-reset
     - 18, pair memory model, both designs compared from reset, by hand
     - 13 min 48 s
     - no answer, budget spent looking for a relation between the registers
   * - proof-18-replace
     - 18, the same with the one-way claim, by hand
     - 13 min 56 s
     - no answer, as above
   * - proof-3 (``make mutant-proof-3``)
     - 3, every memory a box, one-way claim
     - 9 min 58 s
     - no answer, as above
   * - proof-18-stuck-0 (``make mutant-proofs-bad``)
     - the stuck-at-0 twin of 18
     - 10 min 23 s
     - no answer, wall budget of 600 s spent; the target fails because it
       wants a difference

Each log names registers far from the mutant as the ones left without a
partner (the partial products of the area multiplier, bits of
``u_issue.issue_bank_select``). The closing lines of the logs are in
``tools/mutant_proofs_excerpts.txt``.

A first try with a candidate lowered to generic gates by Yosys found no
partner for 12,482 registers and ran out of budget in 11 min 14 s.

The stuck-at-0 twin, which the bench fails at the first output word, got no
answer either. The setup therefore tells an equal mutant from an unequal one
no better than it proves either, and ``make mutant-proofs-bad`` fails.

Open
----

- Survivors 19 and 95 were not run through the checker. They have the same
  kind of setup as 18, which got no answer.
- All four differ from the RTL only in states where a valid or pending flag
  is clear, so a proof needs a relation of the form "flag implies equal
  values", which the checker did not find unaided. Proving each one on the
  block that holds it and its reader (``ocs_update`` for 18 and 19,
  ``ocs_capture`` with the pair memories for 3 and 95) is the next step.
