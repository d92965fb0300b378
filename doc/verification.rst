Verification
============

We check the RTL against a behavioural reference model written from
:doc:`spec`. The model (``model/onega_cs_model.py``) runs the intake, the density
framing, the window, the sort and the update schedule cycle by cycle, and gives
every output word, each event's unreached count and the counters.
``model/gen_cases.py`` writes the cases under ``tests/cases/``, and
``model/check_model.py`` holds the model to hand-computed results.

Testbench runs
--------------

The testbench (``tb/onega_cs_tb.sv``) drives the ports only and checks every
output word in order, the counters over the register port, the AXI hold rules,
the four-phase register handshake, the ready latency after ``rst_n`` and that
no control output is unknown after a reset. Each run has a watchdog.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it shows
   * - ``workload``
     - 16 full random events back to back, output always ready
     - every word; prints ``event_interval_cycles`` and
       ``event_latency_cycles`` and fails above 405 and 1,230
   * - ``stalls``
     - workload
     - long and random ``out_tready`` stalls, output held while stalled
   * - ``overflow``
     - 40 in one strip, 150 words in one event, placeholders
     - drops and ``CAND_DROPPED``
   * - ``empty``
     - empty events and a no-survivor event
     - one all-zero word with ``out_tlast`` each
   * - ``rho_slip``
     - lost band 3, lost band 0, lost band 7, repeated band, junk first
     - density framing, ``RHO_DROPPED`` and ``RHO_DAMAGED``
   * - ``reset_core``
     - reset_pre, then reset_post twice
     - ``rst_n`` alone in mid-event and mid-set; a register request waiting
       through the reset; ``rst_n`` with stage A idle behind a held output
       (three events of reset_post taken, every strip clock gate off), then
       reset_post checked word for word; a word and a write in the first
       cycle after a reset
   * - ``reset_reg``
     - workload
     - ``reg_rst_n`` alone in mid-access and together with ``reg_req``; a
       write and read in the first ``reg_clk`` cycle after it
   * - ``registers``
     - area_change
     - every register, unmapped addresses, read-only writes, counter clear,
       ``GHOST_AREA`` changes between sets
   * - ``clustered``
     - most pairs in few bins
     - the sort's write stalls
   * - ``repeat_positions``
     - same positions, other densities, event after event
     - no stale ghost value from the previous event
   * - ``edges``
     - grid edges and corners, strip borders, the replacement threshold, and
       every bin and class of every strip filled to 30 pairs over the case;
       a last event of high-pT particles on the η edges fills a whole bin 14
       own-bank word in every strip
     - window rule, crossbar, the sort's staging fields, the sixth included
   * - ``dense_conflicts``
     - crowded strip borders
     - bank conflicts and events that run out of the 360-cycle budget;
       unreached counts per event

The memory models return random contents at power-up and the complement of the
stored word on a read that meets a write of the same word, so a use of such a
read shows as a wrong residual in any full run.

The extra bench ``tb/onega_cs_reset_tb.sv`` holds a survivor word on the
port with ``out_tready`` low and asserts ``rst_n`` between two edges, eight
times, four of them on an event's last word and four with ``out_tready``
raised as the reset falls. At every edge with ``rst_n`` low, ``out_tvalid``,
``cand_tready`` and ``rho_ready`` must be low and no word may move. It failed
at the first edge in reset on the RTL before ``out_tvalid`` was gated by the
reset. Sign-off runs it in the coverage and mutant checks of both
configurations, outside a release only.

``make dist-sweep`` runs ``workload`` and ``clustered`` at every
``DIST_POSITIONS`` from 3 to 9 on a copy of the package, since the bench
overrides no parameter.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - target
     - check
   * - ``make scan-shift``
     - shifts patterns through all eight chains of a netlist, with ``reg_clk``
       in phase and 2.5 ns either side; ``scan-shift-bad`` shows it failing on
       a cut, a swapped and a bypassed-lockup copy
   * - ``make reset-xcheck``
     - four-state reset of the RTL and the synthesized netlist, no unknown
       control output; ``reset-xcheck-bad`` shows it failing
   * - ``make targets``
     - SLVT share, cell count against the plan, macro count and sizes, and the
       floorplan check (utilization, outline, keep-out, pin sides, macro
       orientation, chains, layers); ``targets-bad`` shows it failing
   * - ``make mutant-proofs``
     - proves each surviving mutant equal to the RTL of the block that holds
       it, on a copy edited by ``scripts/mutant_copy.py``;
       ``mutant-proofs-bad`` must end in a difference on the stuck-at-0 twins
       of 18 and 3. 18 and 19 pass, 95 ends in a difference and 3 without an
       answer, so the target fails (``runs/mutant-proofs.rst``)
   * - ``make flow-ci``
     - the flow through scan stitching fails on an unconstrained endpoint, an
       SDC line that matches nothing, an illegal macro or an unconnected
       supply; equivalence of the stitched netlist with the RTL

ECO revision
------------

The ECO revision rotates the lane priority as :doc:`spec` states under
"Rotating priority". Its sources are built, never committed, under
``build/eco/src``: ``make eco-source`` copies ``rtl``, ``tb``, ``tests``,
``model`` and ``macros`` there and applies every ``eco/*.patch`` in name
order. The issue stage patch comes first, and ``eco/20-tests-bench.patch``
adds the ``rotation`` test and the ``+then=CASE`` option to the testbench.
``make eco-cases`` then writes every case again from the model under the
rotating priority (``model/gen_cases.py --eco``) into the copy, together with
the ``rotation`` case, so the committed cases under ``tests/cases`` stay those
of the base. ``eco/design.json`` describes the patched sources and
``signoff/onega_cs_eco.toml`` signs them off against the same locked limits.

The revision's testbench has the twelve runs of the base on the ECO cases. The
``dense_conflicts`` run goes on with the ``rotation`` case (``+then=rotation``)
after a counter clear, and checks each event's unreached count in both. A
follow-on case must open with a band 0 word, because the density intake stays
synchronized from the first case.

.. list-table:: events of the ``rotation`` case
   :header-rows: 1

   * - event
     - content
     - what it shows
   * - 0
     - five particles: A and B at column 7 of strip 0, C at column 9, D at
       column 22 and E at column 24; every ghost starts at 1,000
     - the double conflict at the ports. At pointer 0 lanes 0 and 1 meet on
       ghost (10, 8) of bank 1 and lanes 2 and 3 on ghost (20, 23) of bank 2
       in bin 1, and lanes 0 and 1 meet again in the next cycle. The pointer
       moves to 1 and C wins, so B keeps 500 more than under the fixed
       priority
   * - 1
     - event 0 again, after an event that ends with the pointer at 3
     - the pointer is 0 at the first issue cycle of every event
   * - 2 to 8
     - events crowding the strip borders, 16 to 32 particles a strip, drawn
       until their outputs or unreached count differ between the revisions
     - conflicts resolved at every pointer value in every event, and three
       events that run out of the 360 cycles with other unreached counts
       than under the fixed priority (75 against 35, 100 against 118, 32
       against 8)

The generator asserts each of these properties on the model. Under the
rotating priority six of the eleven base cases change: ``workload``,
``overflow``, ``edges``, ``dense_conflicts``, ``reset_pre`` and ``reset_post``
in output words or unreached counts (the two reset cases in unreached counts
alone). ``empty``, ``rho_slip``, ``area_change``, ``clustered`` and
``repeat_positions`` are the same in both.

.. list-table::
   :header-rows: 1

   * - target
     - check
   * - ``make eco-bench``
     - every run of ``eco/design.json`` on the patched sources with the
       simulator, a few seconds a run; in CI
   * - ``make eco-bench-base``
     - the ``rotation`` case fails under the fixed-priority model
       (``expect.hex`` line 1) and on the base RTL (word 0, particle B), and
       the bench script fails when ``eco/design.json`` names the base RTL
   * - ``make eco-pointer-mutants``
     - twelve hand mutants of the pointer and the lane order in the patched
       issue stage, each caught by the ``rotation`` run;
       ``eco-pointer-mutants-bad`` shows the check failing on a mutant that
       changes nothing
   * - ``signoff run signoff/onega_cs_eco.toml --only design,bench,coverage``
     - the function checks of sign-off on the patched sources, after
       ``make eco-cases``; ``--only mutants`` draws the mutants

The results are in ``runs/eco-function.rst``.

Known weaknesses
----------------

- Mutant run mutants-a (seed 0, bench of commit ``edaf4a9``): 27 of 30
  mutants over all modules caught (90%, at least 85% required) and 19 of 20 in
  control logic (95%, at least 70% required). Four mutants survive, the same
  as in mut_h1 and signoff-2. None is caught by a test, and only 18 and 19
  are proved, on their own blocks and outside reset (``runs/mutant-proofs.rst``):

  - 95 (control) inverts the reset term of the strip 2 clock gate. The gate
    then runs whenever no reset is active and stays shut through a reset that
    comes while strip 2 is idle. The equivalence checker refuses the mutant
    at the ports of stage A (run block-95): strip 2's ``pm_write_address``
    differs while ``pm_write_enable[2]`` is low, after a reset that the
    strip skipped. The new ``reset_core`` step makes the skipped reset happen, and
    the output is still right, because the pair memory ignores the address
    without a write and the first ``event_start`` clears ``strip_done``,
    ``count_done`` and ``place_issued`` before anything reads them. Stale
    pair words that a strip skipping its power-up reset may write land before
    the first event, in a memory whose contents are arbitrary at power-up.
    We know of no input sequence that shows it at the chip ports, and the
    proof would need the pair memories in the block.
  - 18 and 19 hold the read enable of pair memory 1 and particle memory 1 at
    1 at the macro pin. They are proved equal to the RTL of their memory
    wrappers with reset and scan held off (runs block-18 and block-19). In a
    reset the gate is open and the mutated memory reloads its read data, a
    difference at the wrapper's ports (block-18-in-reset). It stays unseen
    because the decode, the lane and the readout take read data only in the
    cycle after a read they asked for. That step is not proved.
  - 3 holds bit 4 of the particle's φ cell at 1 in the ghost column of strip
    2, lane 0. Every particle stored in strip 2 has that bit set, and a key
    scored from a stale array entry has no valid bit, so it never reaches the
    pair list. The constant comes from the strip assignment in the intake,
    not from a parameter, so the smallest block is stage A, where the checker
    found no answer within 10 minutes (block-3).

  Each was built into a copy of the RTL and passed ``workload`` and the new
  ``reset_core``. All four stay misses. For 3 and 95 the reasons rest on
  reading the RTL, and for 18 and 19 only the part during a reset does.
- Mutant run eco-mutants (seed 0, ECO sources): 27 of 30 over all modules
  and 19 of 20 in control logic caught, with the same four survivors as
  mutants-a, kept as misses for the reasons above. Only one drawn mutant fell
  in the pointer and grant logic, and it was caught, so the hand mutants of
  ``make eco-pointer-mutants`` stand in for a draw there. One more hand
  mutant, a stalled lane counted like a winner for the pointer move, passes
  and is not in the list. It is taken as equivalent from reading the RTL,
  without a proof, because a stalled lane always comes after the winner of
  its own bank in the order.
- Under the rotating priority the model gives more unreached pairs on
  ``workload`` than the fixed order does (279 against 210 of 18,432), although
  conflicts are fewer. This is the specified behaviour, and no case holds the
  revision to a bound on unreached pairs.
- A staging word's sixth field is written only when one event puts six pairs
  of one bin and class into one strip. Bin 14 of the own bank is reached only
  from the η edges, and no earlier event gave strip 2 six such pairs, so
  mutant 28 of mut4 (an inverted staging write of that field in strip 2,
  ``rtl/ocs_sort.sv`` line 357) changed no output. The last event of
  ``edges`` now fills that word in every strip, and ``model/gen_cases.py``
  draws the event again until every sixth pair still moves momentum. Over
  all cases, these words still never reach six pairs in one event: own-bank
  bin 12 in strips 0 to 2 and bin 13 in strip 3, cross-bank bins 11 to 13 in
  every strip, cross-bank bin 14 in strips 0, 1 and 3, bin 10 in strips 1 and
  3, and bin 0 in strips 2 and 3 (strip 0 has no cross-bank pair in bin 0).
- Release 1.2's mutant run g2-mut (seed 0, RTL of ``ee7956a``, locked
  bench alone): 27 of 30 over all modules and 18 of 20 in control logic
  caught. The clock gating moved the draw, and five mutants survive: 3 (as
  above), 18 and 19 (as above), 104 (``~set_half`` stuck at 1 in the density
  intake's ``open_half``) and 106 (the reset term of strip 2's clock gate
  inverted, the former 95). The extra bench ``tb/onega_cs_gating_tb.sv``
  answers four of them (run xb-mut2: 29 of 30 and 20 of 20 with it). It
  watches every ``ICGx1`` cell and every memory model through ``bind``
  probes, so no hierarchical path into the design is needed: every gate
  must pass every edge while ``rst_n`` is low (catches 106), no memory port
  may be enabled or clocked while the block idles (18, 19), and no gate but
  the lane and output gates may pass an edge while the output stalls. Its
  density sets are closed by the next band 0, with expected outputs
  computed in the bench from the specification (104). Mutant 3 cannot be
  shown at any input, since strip 2 only ever holds φ cells 16 to 23. The
  extra bench counts for mutants outside a release only, and each check was
  seen to fail on a copy with one gate's enable or reset term broken.
- The strip gates stay open while the block idles with stage A waiting for
  its first candidate word, because stage A opens the next event as soon as
  it can (``event_start``). That is about 1.7 mW of idle clocking, not seen
  in the back-to-back workload that sign-off's power reads. The extra bench
  allows it in its idle window and checks the strip gates closed while the
  output stalls.
- The scan and reset checks use cell functions without delays.
- The locked testbench checks ``out_tvalid`` only from the fourth edge in
  reset, and the extra bench that checks the first edge counts outside a
  release only, so a release's sign-off alone would not catch a return of
  that fault. The extra bench uses zero densities, so its words are the
  candidates unchanged, and it does not reset while inputs are moving.
