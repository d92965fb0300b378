Release 1.2: clock gating of the register banks
===============================================

Release 1.1 (commit ``befe751``) signed off both revisions at 91.9 mW (base)
and 91.8 mW (ECO) in sign-off's power check, on the ``workload`` run at TT.
A third of it, 33.6 mW, was flip-flops and the clock tree, because the
storage banks were clocked on every cycle while they held. Twelve engines sit
on the trigger ASIC, so this was the block's largest open cost. Release 1.2
gates the banks word by word in the RTL (``doc/spec.rst``, Clock gating),
with the function, ports, floorplan and limits unchanged, and rebuilds both
revisions. The power report is the reason for this RTL change after the
freeze.

Baseline
--------

Sign-off's power groups of release 1.1, from the whole runs of the release
(``release-1.1``), and sums of ``power/instances.tsv`` by unit, written by
``python3 scripts/power_units.py --instances TSV --netlist final.v --report
report.json`` on the same runs. The macro estimates of the specification
(2 × 3.0 + 12 × 1.5 mW) are in the macro group and in their own row.

.. list-table:: Release 1.1 by group (mW)
   :header-rows: 1

   * - group
     - base
     - ECO
   * - total (``power_mw``)
     - 91.93
     - 91.80
   * - internal
     - 56.17
     - 56.02
   * - switching
     - 9.80
     - 9.81
   * - leakage
     - 1.97
     - 1.97
   * - macro (24.00 of it estimates)
     - 54.37
     - 54.26
   * - sequential
     - 22.74
     - 22.72
   * - clock
     - 10.91
     - 10.90
   * - combinational
     - 3.91
     - 3.93

.. list-table:: Release 1.1 base by unit (mW)
   :header-rows: 1

   * - unit
     - flops
     - sequential
     - clock tree and gates
     - combinational
     - total
   * - strip arrays and intake
     - 7,576
     - 8.02
     - 0.01
     - 0.39
     - 8.42
   * - distance (4)
     - 836
     - 0.84
     -
     - 0.41
     - 1.25
   * - sort (4)
     - 10,156
     - 8.48
     -
     - 0.84
     - 9.32
   * - issue, decode, ghost valid bits
     - 3,053
     - 2.96
     - 0.00
     - 1.14
     - 4.10
   * - lanes (4)
     - 704
     - 0.91
     -
     - 0.37
     - 1.28
   * - output
     - 2,877
     - 1.13
     - 0.00
     - 0.28
     - 1.41
   * - register port
     - 395
     - 0.39
     -
     - 0.00
     - 0.39
   * - particle memories (4)
     -
     -
     -
     - 0.10
     - 14.38
   * - ghost memories (4)
     -
     -
     -
     - 0.26
     - 11.99
   * - pair memories (4)
     -
     -
     -
     - 0.07
     - 2.91
   * - record memories (2)
     -
     -
     -
     - 0.05
     - 1.58
   * - memory clock gates (26)
     -
     -
     - 0.03
     - 0.00
     - 0.03
   * - clock tree
     -
     -
     - 10.87
     -
     - 10.87
   * - macro estimates
     -
     -
     -
     -
     - 24.00

The memories' total is their Liberty power (1.345 pJ on each edge of an open
port) and the cells traced to their pins. The largest flop banks were the
intake's cell words (3,584 flops, 3.78 mW), pT words (2,048, 2.15 mW) and
offsets (1,280, 1.33 mW), the four sorts' staging words (6,912, 5.69 mW) and
key counters (2,304, 1.92 mW), the residual buffer (2,048, 0.77 mW), the
decode word queues (1,024, 0.99 mW), the ghost valid bits (1,024, 0.86 mW)
and the start values (256, 0.27 mW): 18.0 mW of the 22.7 mW sequential
group. Each flop took 0.8 to 1.1 µW, whatever it loaded. The ECO revision's
table differs by less than 0.1 mW in any row.

Plan and review
---------------

The plan gates the storage by word, one gate for each group of flops written
together: 128 intake record slots, 128 sort keys, 32 residual-buffer indices,
8 output-queue entries, 16 decode words, 128 ghost valid-bit rows and 16 start
values, 456 gates over 21,000 flops. Every gate is the kit's ``ICGx1`` behind
``ocs_clock_gate``, open in reset and in shift. Each enable is the word's
write condition, or for the sort keys a superset of it taken from registers,
so that no enable passes through the deep part of the placement logic. The
plan expected the sequential and clock groups to fall from 33.6 to about
10.5 mW and the total to about 69 mW.

The review (``doc/design_review.rst``, CG-1 to CG-10) worked the enable timing
at SS, the event boundary, each reset alone, scan and the ECO's pointer flops
through the plan. It found no fault in the gate table's counts. Its two
serious findings were gaps in the plan's text: the rule that a word gate
behind a unit gate needs the unit gate open (CG-1), now stated, with an
assertion on the output stage; and the ECO pointer's clock leaf (CG-4), which
the patch and the ECO script already keep on the lane gate's tree.

RTL and function
----------------

The gates and their enables are in ``ocs_cand_intake``, ``ocs_rho_intake``,
``ocs_sort``, ``ocs_output``, ``ocs_decode`` and ``ocs_ghost_bank``; the
reference model and the cases are unchanged. The arrays written on several
gated clocks are packed: as unpacked arrays they were read as memories with a
write port on each word's clock, which the mutant prover could not model
(``g1-mut``: "Cannot find the model for subcircuit $mem_v2", no survivor
tried for equivalence).

- Bench (``b3``): 16 of 16 runs pass, interval 396 cycles and latency 928, as
  in release 1.1.
- Coverage and mutants on the RTL (``g2-mut``): coverage passes; mutants 27 of
  30 caught (90%, bar 85%) and 18 of 20 in control (90%, bar 70%). Survivors:
  3 (a bit of ``phi_cell`` in the score's column subtraction, a survivor of
  release 1.1 too), 18 and 19 (a memory read enable stuck at 1, which only
  clocks a read port while idle), 104 (``~set_half`` stuck at 1 in the
  density intake's ``open_half``) and 106 (the strip gate's reset term
  inverted, which leaves the gate open outside reset; outputs do not change,
  only power). The mutant numbers differ from release 1.1's because the
  draw follows the changed text.
- Checks seen to fail: the sort's key-gate assertion with the ``full`` term
  dropped from the enable (every bench run fails, "word pointer or fill of
  key 17 changed while its clock gate is closed"); a copy whose intake never
  enables slot 5 of strip 1 (every run fails); and the output stage's new
  assertion with ``ro_valid`` dropped from the stage enable (run
  ``bad-stage``: "residual buffer or output queue written while the stage
  clock is off").

Base layout
-----------

Synthesis gives 110,674 cells with 488 clock gates and 25,598 registers,
against 119,766 and 32 in release 1.1: the gated words lost their hold
multiplexers. The floorplan script used to compute the outline from the
synthesized area, and with less area it drew a smaller die, on which the
written pin order no longer fitted (``cand_tdata[42]`` beside a memory at
the west edge). The outline is now the one frozen with the RTL, 620 rows or
251.1 × 167.4 µm, and utilization in it falls from 53.1% to 51.2%. The
floorplan check holds the frozen outline and utilization at most 54%, and is
seen to fail on a die one micron wider.

``make final`` at eight threads, three builds:

- ``route-g1``, RTL with unpacked arrays: +58.0 ps setup at SS, +6.5 ps hold
  at FF, 0 router markers, in 3 min 11 s.
- ``route-g2``, the packed RTL of ``ee7956a``: +47.5 ps, +7.9 ps, 0 markers.
  The project's own checks pass on its netlist (scan shift through all eight
  chains at 0 and ±2.5 ns of ``reg_clk`` skew, the four-state reset check,
  the targets, the supply feed and keep-out checks). Its netlist carried four
  clock buffers without loads: a leaf whose only sink was a macro gate is
  left empty once that gate's tap buffer hangs elsewhere, and it still
  switches every cycle.
- ``route-g3`` (``61d5dbe``): the clock stage takes such buffers out (four).
  +52.1 ps setup at SS and +8.1 ps hold at FF in the router's timing, 0
  markers, 819,787 µm of wire (806,838 in release 1.1). The project's own
  checks pass again on its netlist and layout.

The clock report of ``route-g3`` (late arrival at SS, placement parasitics):

.. list-table::
   :header-rows: 1

   * - sinks
     - pins
     - mean (ps)
     - skew (ps)
   * - all flops
     - 25,533
     - 355.1
     - 49.0
   * - ungated flops
     - 826
     - 365.2
     - 49.0
   * - flops behind one gate
     - 10,875
     - 354.5
     - 35.9
   * - flops behind two gates
     - 13,832
     - 355.0
     - 19.4
   * - gate clock pins
     - 488
     - 268.0
     - 168.9

The tree balances the branches through the gates to within a few
picoseconds of mean latency, but its spread at SS rose from 24.2 ps to
49.0 ps and its mean from 321 to 355 ps. The widest spread is among the 826
ungated flops, whose leaves share buffers with gate clock pins.

Power
-----

Sign-off's power check on ``route-g2`` (run ``g2-power``, ``--only
power,goals``) read 69.82 mW; the whole run on ``route-g3``
(``signoff-r12``) reads 69.77 mW. The plan against the whole run (mW):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1
     - plan
     - release 1.2 (signoff-r12)
   * - sequential
     - 22.74
     - about 6.2
     - 6.40
   * - clock (tree and gates)
     - 10.91
     - about 4.3
     - 4.83
   * - sequential and clock
     - 33.65
     - about 10.5
     - 11.22 (limit of this release: 16.8)
   * - combinational
     - 3.91
     -
     - 4.19
   * - macro (24.00 of it estimates)
     - 54.37
     - unchanged
     - 54.36
   * - total (``power_mw``, goal at most 75)
     - 91.93
     - about 69
     - 69.77

By unit, from ``scripts/power_units.py`` on ``signoff-r12`` (mW, total of
each row):

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1
     - release 1.2
     - gates in 1.2
   * - strip arrays and intake
     - 8.42
     - 1.40
     - 148
   * - distance (4)
     - 1.25
     - 1.25
     - 0
   * - sort (4)
     - 9.32
     - 2.35
     - 128
   * - issue, decode, ghost valid bits
     - 4.10
     - 2.78
     - 145
   * - lanes (4)
     - 1.28
     - 1.35
     - 0
   * - output
     - 1.41
     - 0.70
     - 41
   * - register port
     - 0.39
     - 0.40
     - 0
   * - memories (14), their port gates and traced cells
     - 30.89
     - 30.93
     - 26
   * - clock tree
     - 10.87
     - 4.62
     -
   * - macro estimates
     - 24.00
     - 24.00
     -

The gated banks now take 1.2 mW, against the plan's 1.5 mW, and the 488 gates
0.21 mW. The tree fell less than the plan expected: it drives 5,100 sinks,
but it has 2,516 buffers against 1,012, because each gated net of more than a
few flops gets a buffer of its own, and the root tree still runs to every
corner of the die. The combinational group rose by 0.28 mW, mostly in the
enable decoders. The distance units and the lanes keep their pipeline
registers ungated, since they load on almost every cycle of their stage
(about 1.9 mW together), and the memories are as they were: their ports were
gated already, and the particle and ghost memories read or write on most
cycles of the update loop.

Base sign-off (``signoff-r12``)
-------------------------------

The whole run on ``route-g3`` (commit ``a5a78c6``, ``--record``, three jobs)
gives SIGNOFF PASS, 29 checks, in 1 h 48 min. Lines from its report::

    PASS  slack        setup/func/SS : 0.056018 ns, u_update.g_strip[3].u_ghost_ram.u_macro/rdata_out[16]
                       to u_update.g_strip[2].u_lane.result_residual[15]$_DFF_P_/D
                       hold/func/FF : 0.008403 ns, u_output.queue_data_q[13]$_SDFF_PP0_/QN
                       to u_output.out_tdata_q[8]$_DFFE_PP_/SI
    PASS  electrical   slew/func/SS : 0 pins over; worst hold27961/Y 0.2186 ns (at most 0.32)
    PASS  clocks       port_skew/func/SS/clk : 0.017771 ns (at most 0.05555)
    PASS  power        total : 69.77 mW on the run test=workload, mode func, corner TT
    PASS  ir           drop/VDD : 1.2426 %, drop/VSS : 1.285 % (at most 3)
    PASS  mutants      all : 90 %, 27 of 30; control : 90 %, 18 of 20
    PASS  coverage     lines : 99.833 %, branches : 99.615 %
    PASS  goals        power_mw : 69.774 (at most 75)

The worst slew is 0.219 ns at SS, under the 0.29 ns that this release holds
the block to, against 0.311 ns in release 1.1. Every gate enable is a timed
endpoint: the run times 106,742 endpoints (105,830 in release 1.1), with the
same twelve exceptions and none added. The worst setup path is the lanes'
loop of release 1.1, and no enable path is among the 20 worst at SS in the
router's report. The project's own checks passed on the netlist and layout of
``route-g3`` before the run (scan shift through all eight chains, the
four-state reset check, the targets, the floorplan, keep-out and supply
feed checks).

Enable slack by bank
--------------------

``make enable-slack`` and ``make eco-enable-slack`` (``scripts/enable_slack.tcl``)
read the routed databases of ``route-g3`` and ``eco-layout-g3`` with their
extracted parasitics in functional mode, and give the slack of each clock
gate's enable pin, setup at SS and hold at FF, summed by bank (run
``enable-slack-g3``, working tree after commit ``935ee4d``, 6 s each). Every
one of the 488 enables is timed and none fails. ``make enable-slack-bad``
cuts the clock period to 800 ps in a copy of the constraints, and the report
then fails on 126 enables, as it must. Base, in ps:

.. list-table::
   :header-rows: 1

   * - bank
     - gates
     - setup min
     - setup mean
     - hold min
   * - sort keys (``u_sort.g_key``)
     - 128
     - 242.6
     - 337.1
     - 120.2
   * - candidate intake slots
     - 128
     - 220.8
     - 310.9
     - 136.8
   * - ghost rows (``u_ghost_bank.g_row``)
     - 128
     - 309.3
     - 386.2
     - 90.5
   * - output buffer words, queue words, stage
     - 32, 8, 1
     - 378.2, 288.1, 456.5
     - 477.0, 309.5, 456.5
     - 118.5, 97.6, 173.2
   * - density intake bands
     - 16
     - 455.5
     - 514.1
     - 129.1
   * - decode words
     - 16
     - 176.0
     - 277.8
     - 115.5
   * - strip gates, lane gate
     - 4, 1
     - 276.7, 398.9
     - 352.0, 398.9
     - 166.7, 205.0
   * - memory port gates (pair, ghost, particle, record memories)
     - 26
     - 257.7
     - 435.1
     - 91.8
   * - all gates
     - 488
     - 176.0
     - 361.4
     - 90.5

The ECO revision's table differs by less than 3 ps except at the ghost
memories' read gates, whose enable now comes through the rotating pointer:
+123.9 ps worst setup (base +257.7 ps). Its worst hold is +90.8 ps. The
largest group that the review worked through at SS, the sort keys, keeps
+242.6 ps.

ECO revision
------------

``flow/eco.tcl`` and ``flow/eco_patch.py`` lay the rotating priority into the
gated base with no hand edit. The first patch on the new base did not
converge: each attempt left one endpoint wrong on a fresh biased set, with
one refuted match used again every time, and it was stopped after nine
attempts. Dropping refuted matches in every attempt made it converge, but an
endpoint found wrong only on a uniform set was then answered by copying its
whole cone, 255 cells; the layout (``eco-layout-g3a``) added 342 cells with
its repair buffers, over the limit of 300. With failing uniform sets joining
the patterns like biased ones, the patch converged in three attempts with 111
cells and passed the dense check of every endpoint that the pointer reaches
on 524,288 uniform patterns and four biased and eight uniform fresh sets.
The 20 ps setup margin of the ECO's repair, kept since release 1.0's base,
added 59 buffers to the larger patch while its paths read 52 ps once routed;
setup is now repaired to the limit alone.

The layout ``eco-layout-g3`` (commit ``bc6f241``) adds 183 cells (111 from
the patch, 72 from repair, 22 of them hold buffers), removes 55 and moves
none; +33.8 ps setup at SS and +8.1 ps hold at FF in the router's timing, 0
router markers. The pointer flops join one leaf of the lane gate's tree,
3.4 and 2.8 µm from its driver, and chains 4 and 0. The second joins its
chain 66.7 µm from its neighbour, because the nearest chain ends whose next
flop is on ``clk`` lie in the intake. ``make eco-frozen`` wrote the 56 exceptions of ``[frozen]``.

ECO sign-off (``signoff-eco-r12``)
----------------------------------

The whole run of the ECO configuration on ``eco-layout-g3`` (commit
``bc6f241``, ``--record``) passed 29 checks and failed one: ``bench``, 15 of
16, where ``test=stalls,seed=1`` read a wrong pT in word 114 of its event 2.
The cause was outside the design. ``make eco-cases``, run beside the sign-off
to check the ECO's own cases, rewrote ``build/eco/src/tests/cases`` at the
minute that run read them. The same compiled bench, run again with the same
command line on the rewritten files, prints BENCH PASS, and the files are
the same generator's output. ``--only bench`` on the ECO configuration
afterwards (``eco-bench-r12``) passes 16 of 16. The whole run is not repeated here,
so the ECO revision has no whole SIGNOFF PASS of release 1.2 yet; the
figures it recorded in ``runs/signoff.csv`` are those of the checks that
passed. Its other lines::

    PASS  equiv        25626 of 25626 registers' next states proved equal to the synthesised netlist
    PASS  frozen       ports, pins, pin order, outline, clock tree, placement: 0 changes
    PASS  slack        setup/func/SS : 0.056077 ns; hold/func/FF : 0.008403 ns
    PASS  electrical   slew/func/SS : worst hold27961/Y 0.2186 ns (at most 0.32)
    PASS  power        69.66 mW; goal power_mw 69.664 (at most 75)
    PASS  goals        eco_cells 183 (at most 300)
    PASS  mutants      all : 90 %, 27 of 30; control : 90 %, 18 of 20

Release run (``release-1.2``)
-----------------------------

One ``make release`` in a fresh clone of commit ``bb24d17`` with ``build/``
empty rebuilt both revisions from the scripts, passed the project's own
checks on both, and gave SIGNOFF PASS for the base with the release bars,
every recorded figure equal to ``signoff-r12``'s. Its base sign-off took
13,108 s, twice ``signoff-r12``'s, and the ECO's whole run with the release
bars was stopped nine minutes in, since it could not end in the time left.
So release 1.2 is not made. Phases, time, peak memory (25.5 GB) and figures
are in ``runs/release.rst`` (Release 1.2, first clean run), the sign-off lines
in ``runs/release-1.2-excerpts.txt``.

DRC windows of the gated layouts
--------------------------------

We ran ``signoff run --only drc`` with seeds 1 and 2 on both configurations in
the release clone, each with its own ``--out``, beside the release's first
three hours (``drc-r12-s1``, ``drc-r12-s2`` at two cores, 3,616 and 4,043 s;
``drc-eco-r12-s1``, ``drc-eco-r12-s2`` at three cores, 2,237 and 2,890 s;
4.5 GB each). All four pass, with no marker beyond stock (49,676 to 51,990
stock markers in 12 rules). Seeds 1 and 2 each draw the same 89 windows in both
configurations (``scripts/drc_windows.py`` finds no new window in
``drc-eco-r12-sN`` after ``drc-r12-sN``). With the default draw of the release's base run, seeds 1
and 2 added 73 and 43 windows: 205 of the 442 together. The ECO touches 83 windows (183 added cells, 449 nets whose
routing changed, ``drc_windows.py --touched``); seeds 1 and 2 drew 21 of them. The
default draw, which ``signoff-eco-r12`` ran on the ECO and which is taken to
be the same windows as the base's default draw (as seed 1 was found to be;
this was not checked for the default), adds 14: 35 of the 83. All
touched windows lie in columns 8 to 19 of the 26 by 17 grid, around the lane
channel that the pointer's nets cross. Release 1.1 drew 397 windows over 31 runs; the same number of seeds was
not run on the gated layouts for lack of time beside the release.

Release 1.1 against 1.2
-----------------------

Sign-off figures from ``signoff-r11``/``signoff-eco-r11d`` (1.1) and
``signoff-r12``/``signoff-eco-r12`` (1.2); router figures from ``route-g3``
and ``eco-layout-g3``.

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.1
     - base 1.2
     - ECO 1.1
     - ECO 1.2
     - cause
   * - power
     - 91.93 mW
     - 69.77 mW
     - 91.80 mW
     - 69.66 mW
     - word clock gates
   * - sequential, clock
     - 22.74, 10.91 mW
     - 6.40, 4.83 mW
     - 22.71, 10.90 mW
     - 6.39, 4.82 mW
     - as above
   * - cells after synthesis, flops, clock gates
     - 119,766; 25,598; 32
     - 110,554; 25,598; 488
     - 121,303; 25,600; 32
     - 110,710; 25,600; 488
     - gated words need no hold multiplexer
   * - cell area, placed cells
     - 19,951 µm², 132,468
     - 20,748 µm², 140,186
     - 19,969 µm², 132,663
     - 20,760 µm², 140,314
     - 2,516 tree buffers against 1,012, and the gates
   * - utilization at the floorplan
     - 53.1%
     - 51.2%
     -
     -
     - outline kept
   * - setup at SS, sign-off (router)
     - +48.0 ps (+43.4)
     - +56.0 ps (+52.1)
     - +24.3 ps (+6.3)
     - +56.1 ps (+33.8)
     - ECO: its worst path no longer runs through the patch
   * - hold at FF, sign-off
     - +5.1 ps
     - +8.4 ps
     - +5.1 ps
     - +8.4 ps
     -
   * - shift, setup at SS and hold at FF
     - +1,448.5, +5.1 ps
     - +1,630.0, +8.4 ps
     - +1,448.4, +5.1 ps
     - +1,630.0, +8.4 ps
     -
   * - worst slew at SS
     - 0.311 ns
     - 0.219 ns
     - 0.311 ns
     - 0.219 ns
     - 12% slew margin in design-rule repair
   * - ``clk`` latency at SS, mean; skew
     - 283.8 ps; 25.7 ps
     - 321.9 ps; 50.0 ps
     - 283.7 ps; 25.6 ps
     - 322.0 ps; 49.7 ps
     - gates and their branch buffers
   * - ``clk`` port skew at SS
     - 13.2 ps
     - 17.8 ps
     - 13.2 ps
     - 17.8 ps
     -
   * - wire length
     - 806,839 µm
     - 818,311 µm
     - 809,768 µm
     - 820,876 µm
     - gated nets and enables
   * - global-route overflow over the 25% reserve
     - 3 edges by 3 tracks
     - 22 edges by 22 tracks, none short of tracks
     -
     -
     - not analysed; the router repaired it with no marker
   * - drop VDD, VSS
     - 1.25%, 1.29%
     - 1.24%, 1.29%
     - 1.25%, 1.29%
     - 1.24%, 1.29%
     - the macros' estimates dominate
   * - ECO cells added, removed, moved
     -
     -
     - 232, 37, 0
     - 183, 55, 0
     - patch of 111 cells and repair to the limit

Failed or not checked
---------------------

- Release 1.2 is not made. The ECO's recorded whole run failed one bench
  item for the reason above; ``make release`` (``release-1.2``) passed the
  base with the release bars, and its ECO whole run was stopped nine minutes
  in for lack of time, so the ECO revision has no whole SIGNOFF PASS of
  release 1.2.
- The equivalence job of ``tools/`` proved the gated base's scan-stitched
  netlist equal to the RTL (EQUIVALENT, in CI of commit ``bb24d17``, run
  ``ci-bb24d17``); it was not run on the routed netlists or on the ECO's
  database, which sign-off's ``equiv`` proved.
- DRC of the gated layouts: 205 of the 442 windows drawn (default draw and
  seeds 1 and 2), and 35 of the 83 windows that the ECO touched; the other
  windows were not checked by sign-off's deck. The router's check over the
  whole die, with no violation, stands in for them.
- The strip gates stay open while stage A waits for its first word; the power
  of an idle block was not measured.
- Enable slack by bank was written after the whole runs, from the router's
  extraction (``enable-slack-g3``), not from sign-off's parasitics.
