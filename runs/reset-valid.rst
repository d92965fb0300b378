Survivor valid under reset: new layout of both revisions
========================================================

A word stalled on the survivor port was still valid at the first rising edge
of ``clk`` with ``rst_n`` low. ``rtl/ocs_output.sv`` drove ``out_tvalid``
from its flop alone, and that flop takes the synchronous reset only at that
edge, so a consumer with ``out_tready`` high took one more word of an event
that the reset throws away, or its ``out_tlast``. ``cand_tready`` and
``rho_ready`` were already gated by the synchronizer's output, which asserts
at once with ``rst_n``. ``out_tvalid`` is now gated the same way (commit
``6bf4f8a``). The other ready and valid outputs were read for the same
fault: ``cand_tready`` and ``rho_ready`` have the gate, and ``reg_ack``
belongs to the register port, whose reset acts at ``reg_clk`` edges as the
specification states.

The change moves the netlist, so the base was laid out again by the scripts
on the same floorplan and the ECO revision laid into it again. The same round
tightens the IR drop bar to the block's share of 1.5% per rail
(``signoff/onega_cs.limits.toml``).

Test
----

The extra bench ``tb/onega_cs_reset_tb.sv`` runs eight rounds. Each sends a
density set of zero densities and one event, takes some of its words, stalls
the next one with ``out_tready`` low, and asserts ``rst_n`` between two edges
(12 to 93% into the cycle) for six edges. At every edge with ``rst_n`` low,
``out_tvalid``, ``cand_tready`` and ``rho_ready`` must be low and no word may
move. Four rounds stall an event's last word, and four raise ``out_tready``
as the reset falls. Sign-off runs extra benches in its ``coverage`` and
``mutants`` checks, not in ``bench``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - result
   * - ``xb-reset-old``
     - ``2de521c`` (before the gate)
     - ``coverage`` fails: ``round 0, clk edge 1 with rst_n low: out_tvalid
       is 1 on word 0 (124b63aa74ab188f, last 1)``. The simulator, run
       through the whole bench, reports 12 failures: ``out_tvalid`` high at
       the first edge of all eight rounds, and the word taken in the four
       rounds with ``out_tready`` high.
   * - ``xb-reset-cov``
     - ``6bf4f8a``
     - ``coverage`` passes with the bench, 1,215 cycles

Layout
------

Synthesis to GDS of the base (``route-g4``, commit ``6bf4f8a``, eight
threads) took about five minutes, and laying the ECO into it
(``eco-layout-g4``) eleven.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-g3``
     - ``route-g4``
   * - setup at SS, router's extracted timing
     - +52.1 ps
     - +83.4 ps
   * - hold at FF, router's extracted timing
     - +8.1 ps
     - +8.3 ps
   * - router markers
     - 0
     - 0
   * - clock latency at SS, mean (clock tree stage)
     - 355 ps
     - 374 ps
   * - clock skew at SS (clock tree stage)
     - 49.0 ps
     - 26.9 ps
   * - enable slack, worst setup at SS and hold at FF
     - +176.0 ps, +90.5 ps
     - +171.7 ps, +87.2 ps
   * - ECO cells added, removed, moved
     - 183, 55, 0
     - 134, 48, 0
   * - ECO setup at SS and hold at FF, router's timing
     - +33.8 ps, +8.1 ps
     - +54.7 ps, +8.4 ps
   * - ECO pointer flops' scan hop
     - 66.7 µm
     - 32.3 µm

The new placement gave the clock tree a tighter spread. The ECO patch took
111 cells in three attempts, as before, and repair added 3 setup and 20 hold
buffers. ``make eco-frozen`` wrote the 49 exceptions of ``[frozen]`` again.
The project's own checks pass on both final netlists and layouts (scan shift
through all eight chains at three ``reg_clk`` offsets, the four-state reset
check, targets, floorplan, keep-out and supply feed), and so do the bad
inputs of the enable slack (93 enables fail at a period of 800 ps), keep-out,
pin order and view checks. The hand-off views of both revisions were written
again, one corner a session, with the pin order unchanged.

Base sign-off (``signoff-g4``)
------------------------------

The whole run on ``route-g4`` (commit ``81dc025``, ``--record``, six jobs)
gives SIGNOFF PASS, 29 checks, in 4,218 s with a peak of 27.6 GB over its
process tree (``scripts/peak_memory.py``). It ran beside CI and two seeded
DRC runs. Lines from its report (``runs/reset-valid-excerpts.txt``)::

    PASS  slack        setup/func/SS : 0.097766 ns, u_capture.u_rho_intake.u_multiplier.operand_area[2]$_DFF_P_/QN
                       to u_capture.u_rho_intake.u_multiplier.partial[19]$_DFF_P_/D
                       output_setup/func/SS : 0.20866 ns, u_core_reset.stage2$_DFF_PN0_/QN to out_tvalid
                       hold/func/FF : 0.008401 ns
    PASS  electrical   slew/func/SS : 0 pins over; worst _129747_/B 0.2291 ns (at most 0.32)
    PASS  clocks       port_skew/func/SS/clk : 0.014577 ns (at most 0.05555)
    PASS  power        total : 69.88 mW on the run test=workload, mode func, corner TT
    PASS  ir           drop/VDD : 1.2351 %, drop/VSS : 1.2767 % (at most 1.5)
    PASS  mutants      all : 96.667 %, 29 of 30; control : 100 %, 20 of 20
    PASS  coverage     lines : 99.833 %, branches : 99.615 %

The new path from the reset synchronizer to ``out_tvalid`` is the worst of
the survivor outputs at SS and keeps 208.7 ps of its 500 ps budget. It falls
under the reset's existing exception from ``rst_n``, so the twelve
exceptions and their 134 endpoints are unchanged. Mutants count both extra
benches here; the locked testbench alone catches 90% and 90%, as before.
The seeded DRC runs ``drc-g4-s1`` and ``drc-g4-s2`` pass with no marker
beyond stock, and with the run's own draw they cover 210 of the die's 442
windows.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-r12``
     - ``signoff-g4``
   * - setup at SS
     - +56.0 ps
     - +97.8 ps
   * - hold at FF
     - +8.4 ps
     - +8.4 ps
   * - worst slew at SS
     - 0.219 ns
     - 0.229 ns
   * - ``clk`` port skew at SS
     - 17.8 ps
     - 14.6 ps
   * - power
     - 69.77 mW
     - 69.88 mW
   * - drop on VDD, VSS
     - 1.24%, 1.29%
     - 1.24%, 1.28%
   * - cells after synthesis
     - 110,554
     - 110,402
   * - cell area
     - 20,748 µm²
     - 20,802 µm²
   * - wire
     - 818,311 µm
     - 822,503 µm
   * - time, jobs
     - 1 h 48 min, three (old machine)
     - 1 h 10 min, six

ECO sign-off (``signoff-eco-g4``)
---------------------------------

The whole run of the ECO configuration on ``eco-layout-g4`` (commit
``4d3abe0``, ``--record``, six jobs) gives SIGNOFF PASS, 30 checks, in
3,526 s with a peak of 34.7 GB. ``make eco-cases`` had written its cases
before the run, and nothing rewrote them beside it. Lines from its report::

    PASS  equiv        registers : 25626 of 25626 registers' next states proved equal to the synthesised netlist
    PASS  frozen       clock_tree: frozen.except allows 2 changes; placement: frozen.except allows 48 changes
    PASS  slack        setup/func/SS : 0.077481 ns, u_update.phase[1]$_SDFFE_PP0P_/QN
                       to u_update.g_strip[1].u_decode.pair_queue[69]$_DFFE_PP_/D
                       output_setup/func/SS : 0.20852 ns, u_core_reset.stage2$_DFF_PN0_/QN to out_tvalid
                       hold/func/FF : 0.008439 ns
    PASS  electrical   slew/func/SS : 0 pins over; worst eco_188/Y 0.2378 ns (at most 0.32)
    PASS  power        total : 69.77 mW on the run test=workload,cases=cases, mode func, corner TT
    PASS  ir           drop/VDD : 1.2353 %, drop/VSS : 1.2767 % (at most 1.5)
    PASS  goals        eco_cells : 134 (at most 300); power_mw : 69.774 (at most 75)
    PASS  mutants      all : 90 %, 27 of 30; control : 90 %, 18 of 20

The worst setup path runs through the patched issue logic into a decode
queue. The ECO configuration carries the reset bench but not the clock
gates' bench, so mutants 18 and 19 (memory read gates) survive there with 3.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-eco-r12``
     - ``signoff-eco-g4``
   * - verdict
     - 29 checks pass, ``bench`` fails on case files rewritten beside it
     - SIGNOFF PASS, 30 checks
   * - setup at SS
     - +56.1 ps
     - +77.5 ps
   * - hold at FF
     - +8.4 ps
     - +8.4 ps
   * - worst slew at SS
     - 0.219 ns
     - 0.238 ns
   * - power
     - 69.66 mW
     - 69.77 mW
   * - drop on VDD, VSS
     - 1.24%, 1.29%
     - 1.24%, 1.28%
   * - ECO cells
     - 183
     - 134
   * - wire
     - 820,876 µm
     - 825,331 µm

DRC windows
-----------

The seeded runs draw the same windows in both configurations. With the
default draw and seeds 1 and 2, both layouts are drawn over 210 of the die's
442 windows. The ECO touches 68 windows (134 cells, 276 nets routed again,
``scripts/drc_windows.py --touched``), of which these three draws cover 27.
Seeds 3 to 10 on the ECO configuration (``drc-eco-g4-s3-10``, about 19
minutes each at three cores) bring it to 357 windows and 50 of the 68
touched, and the same seeds on the base (``drc-g4-s3-10``) draw the same 357
windows. Every run passes with no marker beyond stock.

Failed or not checked
---------------------

- No ``make release`` was run of this state, so the release bars (the record
  comparison among them) were not applied to these layouts.
- 18 of the ECO's touched windows and 85 of the die's windows were not
  drawn by sign-off's deck on either layout; the router's check of the whole
  die stands in for them.
- The equivalence job of ``tools/`` ran on the stitched netlist in CI
  (``ci-4d3abe0``), not on the routed or ECO netlists.
- The reset bench counts outside a release only, and it does not reset while
  inputs move.
