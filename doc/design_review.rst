Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone, by working concrete cases through it. A second reading of the plan
against the requirements added the cases R-1 to R-6. Each row gives the
failing case, its severity, the fix now in :doc:`spec` and the testbench run,
assertion or flow run that shows it. Bench runs are named as in
``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - At ``DIST_POSITIONS`` 9 the place pass makes 1.5 staging words a cycle
       against one write port, and two bins can fill in the same cycle, so a
       word was lost.
     - serious
     - Full staging words queue for the write port, and scoring stalls while
       the queue cannot take one more cycle's words.
     - run ``clustered`` at 9 and, through ``scripts/dist_sweep``, at 3 to 9;
       queue and pair-count assertions in the sort
   * - DR-2
     - A ghost's first pair read its own valid bit one cycle after issue set
       it, and took the previous event's stale word.
     - serious
     - The valid bit is read in the issue cycle and travels with the pair as
       a start-value flag, below forwarding.
     - run ``repeat_positions``; memory models start with random contents
   * - DR-3
     - Cell indices and start values were held one event deep, and stage A of
       the next event overwrote them while stage B still read them.
     - serious
     - Both are held two deep and swapped at the start of stage B.
     - run ``workload`` back to back, also at ``DIST_POSITIONS`` 3 by the sweep
   * - DR-4
     - The register crossing was timed from the pins (−3.4 ns), and a write
       reached the settings while ``reg_rst_n`` was low.
     - serious
     - Every ``reg_*`` pin is registered on ``reg_clk``; the crossing starts
       from those flops; read data is captured on ``reg_clk``.
     - run ``reset_reg``; sign-off ``slack`` and ``constrained``
   * - DR-5
     - Gated flops missed the synchronous reset while their gate was off, so
       ``out_tvalid`` could start unknown.
     - serious
     - The clock-gate wrapper ORs the synchronized reset into the enable;
       ``rst_n`` is held at least four cycles.
     - four-state simulation of the reset; sign-off ``gatesim`` from random
       and all-ones starts
   * - DR-6
     - Density words had no band number, so a reset in mid-set shifted every
       later event's bands.
     - serious
     - The band travels in ``rho_data[18:16]``; the intake drops words until
       band 0 after reset.
     - run ``reset_core`` (reset in mid-event and mid-set), ``RHO_DROPPED``
       read back
   * - DR-7
     - The grid was sized for 24 mW of macros, against 87 mW from their clock
       pins and the stated estimates.
     - serious
     - Macro port clocks are gated by their enables; straps over the macro
       columns are sized from both figures.
     - drop estimate on the placed database; sign-off ``power`` and ``ir`` on
       the routed one
   * - DR-8
     - Head-of-line blocking by held cross-bank pairs left 19% of pairs
       unreached.
     - serious
     - Own-bank pairs before cross-bank pairs within a bin.
     - runs ``workload`` and ``dense_conflicts`` check unreached counts
       against the model
   * - DR-9
     - A 405-cycle stage A gave a 437-cycle event spacing, since the pT array
       is held for stage B's start window.
     - minor
     - Stage A is budgeted at 373 cycles.
     - run ``workload`` prints ``event_interval_cycles``; the sweep at 3 to 9
   * - DR-10
     - Under backpressure the next loop could need the particle read port
       that the readout still used.
     - minor
     - The loop of *e* + 1 waits for the readout of *e*.
     - run ``stalls``
   * - DR-11
     - ``cand_tready`` from a synchronous-reset flop let a word move on the
       edge where the reset took effect.
     - minor
     - Both ready outputs are gated by the asynchronously asserted reset.
     - assertion in run ``reset_core``
   * - DR-12
     - Cell and area estimate low; the keep-out was not deducted.
     - minor
     - Only control and valid flops are reset; utilization is taken over the
       core less the keep-out.
     - first synthesis cell count and the outline computed from it
   * - R-1
     - Two ghosts of one word issued two cycles apart: the second read meets
       the first's masked write on the same edge, and the macro's read data is
       undefined then. A model returning old data hid it.
     - serious
     - Each result carries its full ghost word; a lane takes the word from a
       result stage holding the same bank and word before the memory. The
       memory models return corrupt data on such a read.
     - every run with full events; assertion in the lanes
   * - R-2
     - One lost density word gave every later event the next event's
       densities, and the drop counter stopped.
     - serious
     - A damaged set closes as its own event's, missing bands take ρ 0, and
       the next band 0 opens the next set. Counted in ``RHO_DAMAGED``.
     - run ``rho_slip``
   * - R-3
     - The 3 by 3 block is not the nine nearest ghosts whenever
       ``3L + S > 32`` (two thirds of a cell).
     - serious
     - The far corner is replaced by the ghost two cells along the long
       axis; edges and ties are defined.
     - run ``edges``; the model's own check
   * - R-4
     - A reset of the register port that reaches its flops at slightly
       different times could pass a request with a partly reset address.
     - serious
     - Only the request and acknowledge flops take the reset; address and
       data flops have none.
     - run ``reset_reg``
   * - R-5
     - A ``GHOST_AREA`` write between density words could give one event two
       areas.
     - minor
     - The area is sampled at the handshake of the set's first word.
     - run ``registers`` on case ``area_change``
   * - R-6
     - The rotating priority of the ECO revision had no rule for two
       conflicts in one cycle.
     - minor
     - The pointer follows the first winner from the pointer whose bank had a
       stalled lane.
     - the ECO revision's ``rotation`` case, event 0, after run
       ``dense_conflicts`` (``+then=rotation``); ``model/check_model.py``

Clock gating of the register banks
----------------------------------

Release 1.2 gates the register banks word by word (:doc:`spec`, Clock
gating). The change to the clock structure was reviewed in the same way, from
the requirements and the plan alone, before the layout was rebuilt. The
review worked the enable timing at SS, the event boundary, each reset alone,
scan shift and capture, and the ECO's pointer flops through the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - CG-1
     - A word gate behind a unit gate sees no edge when its enable rises
       while the unit gate is closed. The residual buffer's gates sit behind
       the output stage's gate, so a readout in a cycle when that gate is
       shut would leave the previous event's residuals in place.
     - serious
     - Stated as a rule in the plan: each word enable is one of the write
       conditions that the unit's gated clock already served in release 1.1,
       and every unit enable contains them (the output stage's enable ORs in
       ``ro_valid``, the strip gate opens with ``event_start``, the lane
       gate with the update's start).
     - every bench run on RTL and on both final netlists, ``workload``
       back to back; the per-word assertions
   * - CG-2
     - A write condition with 70 ps of slack at a hold multiplexer loses the
       gate's earlier clock and its setup as an enable, and can end about
       40 ps short.
     - moderate
     - The sort's key enables take a superset of its writes from registers,
       not the placement logic. Every enable is a timed endpoint with no
       exception, and the worst enable slack of each bank is read from the
       routed database.
     - sign-off ``slack`` at SS in both revisions (every enable timed, none
       among the worst paths); ``make enable-slack`` and ``eco-enable-slack``
       by bank on ``route-g4`` and ``eco-layout-g4``: worst enable setup at
       SS +171.7 ps (base) and +171.5 ps (ECO), both on the decode words,
       worst hold at FF +87.2 ps (output queue), no failure; the report fails
       at a period of 800 ps (``runs/reset-valid.rst``)
   * - CG-3
     - Balancing through two levels of gates was claimed, not measured. A
       late gated branch would cost the single-cycle loop or hold at FF.
     - moderate
     - The clock report gives latency and skew for ungated flops, flops
       behind one gate, flops behind two and the gates' own pins, at both
       corners.
     - ``make clock-report``; sign-off ``clocks`` and ``slack`` (hold at FF
       in both modes)
   * - CG-4
     - The ECO's pointer flops could land on a word gate's leaf, closed in a
       cycle in which the pointer must move or clear, and the bias would stay.
     - serious
     - The pointer is clocked by the issue stage's own clock, the lane gate,
       which is open in the update's start cycle and in every loop cycle. The
       ECO script walks only the buffers below that gate to find a leaf, so
       no word gate's leaf can be chosen.
     - sign-off ``equiv`` and ``frozen`` on the ECO revision; the ECO's
       ``rotation`` run on its final netlist
   * - CG-5
     - The estimate left out the gates' own power, the tree to the gates and
       the enable logic, and activity from a simulation without the gated
       nets would hide the saving.
     - moderate
     - Sign-off's power reads the activity of every pin from the workload
       run on the final netlist (100% of pins annotated), so the gated nets
       carry their own rates. The estimate is compared with the measured
       groups.
     - sign-off ``power``, ``runs/release-1.2.rst``
   * - CG-6
     - The size section spoke of inferred gates while the gating section
       said none are inferred, and inferred gates need not take ``scan_en``.
     - moderate
     - Synthesis infers no gate. Every gate is instantiated through the
       wrapper with its test enable on ``scan_en``; the size and
       utilization are restated for release 1.2.
     - synthesis report (488 gates); ``make scan-shift`` through every chain
   * - CG-7
     - In a zero-delay simulation a gated clock rises a delta after the root
       clock, and a flop behind it could take the new value of an ungated
       source.
     - moderate
     - The gated clock is formed combinationally from the root clock in the
       cell's model, so every edge comes before any flop updates. The
       sign-off netlist simulation instantiates the kit cell.
     - every bench run on RTL and sign-off ``gatesim`` on both netlists
   * - CG-8
     - A decode queue without a start term could carry words of a capped
       event into the next.
     - minor
     - None needed. The queue's word and pair counts take the start clear on
       the lane clock, so stale words are never valid.
     - runs ``dense_conflicts``, ``edges`` and ``workload``, whose events
       end with pairs unreached and are followed by more events
   * - CG-9
     - The wrapper opens the macro port gates in reset and in shift, so the
       ports are clocked with unknown address and data then.
     - minor
     - Accepted as in release 1.1. Every memory word is written before it is
       read in each event.
     - four-state reset simulation; bench runs ``reset_core``
   * - CG-10
     - ``scan_en`` and ``scan_mode`` have no budget in the functional mode,
       and an unknown ``scan_en`` would make every gated clock unknown.
     - minor
     - Both are held at 0 by case analysis in the functional constraints, as
       they were, and the testbench drives them low.
     - sign-off ``sdc`` and ``constrained``; four-state reset simulation
