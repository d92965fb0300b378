ECO layout of the rotating priority
===================================

The ECO revision (``eco/10-rotating-priority.patch``) adds a two-bit
``priority_pointer`` to the issue stage and lets the conflict order start at
it. We laid it into the base's routed database (``build/flow/8_route.odb`` of
run ``route-p3c``) without touching the frozen RTL or the base's flow scripts:
``make eco-final`` synthesizes the patched copy in ``build/eco/src`` with the
base's synthesis script, works out a logic patch, edits the routed database and
writes the final DEF, netlist and GDS to ``build/eco/flow/final``. The first
layout, ``eco-layout-1``, failed equivalence; the second, ``eco-layout-2``,
passed it with 384 cells against the limit of 300; the layout that stands is
``eco-layout-3`` (next section), with 129. The sections after it describe the
flow with the figures of ``eco-layout-1`` (``make eco-final`` at commit
``c6607bd``, four threads) unless another run is named.

Third patch (``eco-layout-3``)
------------------------------

The second patch grew to 295 cells because its retry loop answered every
endpoint that the fresh pattern sets found wrong by copying that endpoint's
new cone (82 of them), and blacklisted the take-overs behind it. The cause of
the wrong endpoints was the patterns, not the take-overs' idea: the main set
had not shown the case that a fresh set then found. Two changes to
``flow/eco_patch.py`` (commit ``761e4c4``):

- ``--refine``: a fresh pattern set on which an attempt is wrong joins the
  patterns of the next attempt, and nothing is blacklisted or forced. The next
  attempt judges its matches and take-overs on the case that it missed, and
  the attempt that passes is checked on four pattern sets that it never saw.
- ``--sharing groups``: in every fourth block of patterns each strip's
  registers copy those of a strip drawn for each pattern (any strip, itself
  included), so that every subset of lanes, not only all four at once, meets
  on a bank on some patterns.

The source words are now generated once for each register and pattern set,
which took an attempt from about five minutes to seconds; with the old
settings the script still gives the same 295-cell patch, in 7 minutes in
place of 70. The study runs of five settings (8,192 patterns a set unless named) on the netlists of
``route-p3c`` and the ECO's synthesis:

.. list-table::
   :header-rows: 1

   * - settings
     - attempts
     - patch cells
   * - strip 0 shared, blacklist (``eco-layout-2``)
     - 13
     - 295
   * - groups, blacklist
     - 16
     - 294
   * - groups, blacklist, 32,768 patterns a set
     - 3
     - 107
   * - strip 0 shared, ``--refine``
     - 4 (pattern sets 1, 2, 6, 7, 13)
     - 119
   * - groups, ``--refine`` (``eco-layout-3``)
     - 2 (pattern sets 1 to 4)
     - 101

Run ``eco-layout-3`` (``make eco-final`` at commit ``761e4c4``, four threads,
5 min 30 s from synthesis to GDS) laid the last into ``route-p3c``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco-layout-3``
   * - patch cells (with the two pointer flops)
     - 101 (46 loads taken over, 20 endpoints rewired)
   * - logic cells added, removed, resized, moved
     - 129, 38, 0, 0
   * - repair
     - 38 cells sized up for setup (in place), 28 hold buffers
   * - nets touched by the patch
     - 205
   * - SS setup, FF hold (router's extracted timing)
     - +35.8 ps, +8.8 ps
   * - worst setup into and out of the pointer
     - +54.3 ps, +176.2 ps
   * - router markers
     - 0

The worst setup path now runs through the patch: from ``u_update.phase[0]``
through the new grant cells (``eco_40``, ``eco_58``, ``eco_46``) into strip
2's decode queue (``pair_queue[62]``), at +35.8 ps against +49.5 ps in the
base, so the issue loop still closes in one cycle. Legalization placed the 31
new cells that had no free site within reach up to 12 rows from their start
(``priority_pointer[0]`` by 20.2 µm); no unchanged cell moved. The pointer
flops joined leaf nets of the ``clk`` tree 2.5 and 2.0 µm from their buffers,
and chains 3 and 7. Sign-off checked this layout in the run ``eco-record-2`` (``signoff run
signoff/onega_cs_eco.toml --only equiv,frozen,goals,size,placement,bench,power,slack
--record``, commit ``fd4e753``, four cores, 24 min): all eight pass. ``equiv``
proves the final netlist equal to the patched RTL (with ``scan_en`` and
``scan_mode`` at 0); ``frozen`` passes with the pointer flops and 38 removed
cells excepted; the goal ``eco_cells`` reads 129 of at most 300; setup at SS
+52.4 ps (the base's path out of strip 3's ghost memory; the path through the
new grant cells into ``pair_queue[62]`` follows at +52.8 ps, which the router's
timing put at +35.8 ps), hold at FF +6.6 ps; bench 16 of 16 against the ECO
model; power 91.7 mW. Its figures are the revision's record in
``runs/signoff.csv``. ``make eco-checks`` passes on the final netlist (scan
shift through the eight chains of 3,199 flops, the four-state reset check and
the targets: 121,751 logic cells, 60.98% utilization after layout).

The sign-off configuration's ``[frozen]`` list of
exceptions (the pointer flops and the 38 removed cells) is written from the
change report by ``make eco-frozen`` and compared by ``make
eco-frozen-check``, whose failing case ``make eco-frozen-bad`` drops the
pointer flops from a copy.

Second patch (``eco-layout-2``)
-------------------------------

Sign-off's ``equiv`` found the patch of ``eco-layout-1`` wrong at strip 2's
grant (42 registers and a ghost memory read port). The patch script matches
nets of the two netlists by simulation, and its biased patterns almost never
made lanes 0 and 2 meet on bank 1, because the heads of two lanes come from
different registers that were drawn apart. In every fourth block of patterns
the registers of the four strips now take the patterns of their strip 0 twin,
with a few bits flipped in every other such block, so that the lanes' heads
agree in bin and bank (commit ``e7ab4ac``). The script's own check on four
fresh pattern sets then found 56 endpoints wrong at the first attempt, and its
retry loop converged at the 13th (now allowed 24): 44 loads taken over and 82
endpoints rewired with copies of their new cones.

Run ``eco-layout-2`` (``make eco-final`` at commit ``e7ab4ac``, four threads)
laid that patch into ``route-p3c``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco-layout-1``
     - ``eco-layout-2``
   * - patch cells (with the two pointer flops)
     - 76
     - 295
   * - logic cells added, removed, moved
     - 143, 13, 0
     - 384, 195, 0
   * - nets rerouted
     - 138
     - 575
   * - SS setup, FF hold (router's extracted timing)
     - +35.2 ps, +8.8 ps
     - +49.0 ps, +8.8 ps
   * - worst setup into and out of the pointer
     - +114.9 ps, +202.9 ps
     - +128.8 ps, +245.7 ps
   * - router markers
     - 0
     - 0
   * - sign-off ``equiv``
     - fail
     - see the whole run below

The worst setup path is again the base's, strip 3's ghost memory into
``result_residual[15]``, at +49.0 ps, so the issue loop closes in one cycle
with room. Repair added 65 setup buffers and 26 hold buffers and removed 4.
All eight chains hold 3,199 flops, and ``make eco-checks`` (scan shift through
every chain, the four-state reset check and the targets) was run on this
netlist. The 384 cells exceed the ECO's limit of 300 added plus moved, so the
goal stands in ``signoff/pending`` with its figure.

Flow
----

- ``flow/eco_patch.py`` compares the ECO netlist with the netlist written with
  the routed database. Gate and net names differ between the two, and the
  synthesis result differs in structure well away from the issue stage, so nets
  are matched by value: both netlists are simulated on 8,192 biased random
  patterns, with registers, macros and ports as named sources. A third run
  holds the pointer at 0, where the revision equals the base, and so names the
  base net that plays each changed net's part. The patch then moves single
  loads of those base nets onto a copy of the new logic wherever that mends
  endpoints and breaks none, and copies the new cone into the few endpoints
  still wrong. The patched netlist must agree with the ECO netlist at every
  register, clock gate, macro and port input on four fresh pattern sets, or
  the patch is worked out again without the matches that failed.
- ``flow/eco.tcl`` applies the patch by odb, with the pointer flops as
  ``SDFHx1`` scan flops, and sweeps the cells left without loads.
- New cells start at the mean of the pins they connect to. Fill and decap
  within 2 µm and two rows of each start are removed, every unchanged cell is
  ``LOCKED``, and ``detailed_placement`` legalizes the new cells alone.
- Each pointer flop joins the leaf net of the ``u_update.u_lane_gate`` tree
  whose buffer is nearest. Each goes into a chain of the shortest length,
  behind its nearest flop of ``clk`` whose successor is a ``clk`` flop, so all
  eight chains hold 3,199 flops (``build/eco/flow/reports/scan_chains.rpt``).
- The wires of the 138 touched nets are destroyed inside an incremental global
  route. Setup and hold are then repaired with every unchanged cell and net
  held (``dont_touch``) and locked, so repair works on the patch alone.
- The router works on M2 to M7 with the macro pin obstructions of the base,
  followed by fill (``ECOFILL_*``), extraction and timing at both corners, each
  with its own ``read_spef``.

Cells
-----

``make eco-changes`` compares the base's routed DEF with the ECO's
(``build/eco/flow/reports/9_eco.changes.rpt``).

.. list-table::
   :header-rows: 1

   * - cells
     - added
     - removed
     - resized
     - moved
   * - logic
     - 143
     - 13
     - 0
     - 0
   * - fill and decap
     - 778
     - 796
     - 0
     - 0

Of the 143 logic cells, 76 are the patch (two pointer flops, 74 gates) and 67
come from repair (about 30 setup buffers and resized copies, and 29 hold
buffers on five ghost memory address pins, which the patch now drives straight
from the decode queue). Cells added plus moved come to 143, against a limit of
300.

Timing
------

.. list-table::
   :header-rows: 1

   * - run
     - SS setup
     - FF hold
     - routing
   * - base, ``route-p3c``
     - +49.5 ps
     - +8.8 ps
     - 0 markers
   * - ECO on global routes, before repair
     - −103.9 ps
     - −24.3 ps
     -
   * - ECO on global routes, after repair
     - +18.6 ps
     - +10.0 ps
     -
   * - ECO extracted, ``eco-layout-1``
     - +35.2 ps
     - +8.8 ps
     - 0 markers

Shift mode is +1,463.4 ps setup and +8.8 ps hold. The worst setup path still
closes the issue loop in one cycle: from ``u_update.phase[0]`` through the
eligibility logic, the new grant cells (``eco_102``, ``eco_100``), the lane's
pop into ``u_update.g_strip[2].u_decode.pair_queue[62]``, at +35.2 ps. The
worst paths through the pointer itself are +114.9 ps into
``priority_pointer[0]`` and +202.9 ps out of it (both at SS), and +73.7 ps of
hold at FF.

Checks
------

``make eco-checks`` runs the project's own checks on the ECO netlist and
layout, with the chain report of the ECO stage: scan shift passes through all
eight chains at each ``reg_clk`` skew (0 and ±2.5 ns), the reset X-check passes
on the patched RTL and the ECO netlist, and the targets pass (121,751 logic
cells, 1.01 times the plan, LVT only, 60.98% utilization after layout).
``make eco-issue-check`` holds the patched issue stage to the model's rotating
schedule over 28 updates and 9,426 cycles (the double-conflict case first),
and ``eco-issue-check-bad`` shows it failing on the base issue stage.

Sign-off ran in parts, because a first run of ``frozen, equiv, structure,
crossings, placement, routing, parasitics, corners, slack, clocks,
electrical, goals`` (``build/signoff/eco-layout``) was ended by the machine
running out of memory after placement and structure had passed.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - result
   * - ``eco-layout``
     - placement, structure
     - pass (then ended, out of memory)
   * - ``eco-timing``
     - parasitics, corners, slack, electrical
     - pass; SS setup +53.0 ps, FF hold +6.7 ps (func), shift +1,506.7 ps
       and +6.7 ps
   * - ``eco-frozen-equiv``
     - frozen
     - pass; the pointer flops on the tree and the 13 removed cells are the
       listed exceptions
   * - ``eco-frozen-equiv``
     - equiv
     - **fail**: 42 registers (the decode queue and count of strip 2, one
       count bit of strip 0) and the read port of strip 2's ghost memory
       differ from the ECO netlist
   * - ``eco-frozen-equiv``
     - goals
     - ``eco_cells`` = 143 (at most 300) passes; the three goals of the
       included limits have no figure in a partial run

The equivalence failure means the patch of ``eco-layout-1`` is wrong in a case
that the patch script's simulation never met: its 8,192 biased patterns and
four fresh sets of the same size agreed at every endpoint, yet the proof finds
strip 2's grant wrong. The layout of this run is therefore not the ECO
revision. With 16,384 patterns the script's own fresh check does see the fault
(36 endpoints wrong after the first attempt), but its retry loop, which bars
refuted matches and rewires wrong endpoints, did not converge in three
attempts (38, then 72 endpoints wrong), and 32,768 patterns ran out of memory
beside other runs. Routing, clocks and crossings were not run on this layout.

Whole sign-off
--------------

The whole run ``signoff-eco-1`` (``signoff run signoff/onega_cs_eco.toml -j 3
--record``, commit ``1f304c3``, layout ``eco-layout-2``, 1 h 55 min) ended in
SIGNOFF FAIL. Every layout and logic check passed: ``equiv`` and ``rtl``
against the patched RTL, ``frozen`` (the pointer flops on the tree and the 195
removed cells excepted), ``crossings``, ``structure``, timing in both modes at
every corner (setup +51.8 ps at SS, hold +6.8 ps at FF), ``clocks``,
``electrical``, ``routing`` (0 markers), ``drc`` (0 markers beyond stock in
the default draw), ``lvs``, ``grid`` and ``rebuilt``. ``bench``, ``gatesim``,
``coverage``, ``mutants``, ``power`` and ``ir`` failed because the case folder
of the run held the base's expected outputs: ``make eco-source`` copies the
base cases, and the ECO cases come from ``make eco-cases``, which the first
form of ``make signoff`` did not run (now it does, commit ``65fa039``). The
goal ``eco_cells`` read 384 against 300, which ``signoff/pending`` lists.

Those checks were run again with the ECO cases, as ``--only`` runs, since a
second whole run did not fit in the time left.

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - result
   * - ``eco-function-2`` (commit ``0c48046``)
     - design, bench, gatesim, coverage
     - pass: 16 of 16 bench items, 24 of 24 gate-level items
   * - ``eco-function-3`` (commit ``59c05b3``)
     - power, ir, mutants
     - pass: 91.7 mW, drop 1.25% on VDD and 1.30% on VSS, mutants 90% and
       95% (survivors 3, 18, 19 and 95, as in the base)

The mutant run of ``eco-function-2`` was cut short when its proof step was
killed for lack of memory beside the whole run, and is not counted.

Open
----

The wrong patch of ``eco-layout-1`` is mended by the second patch: ``equiv``
passes on ``eco-layout-2`` in the whole run ``signoff-eco-1``, which also ran
the ``routing``, ``clocks`` and ``crossings`` checks that were missing here.

- The 384 cells of ``eco-layout-2`` exceed the limit of 300. The 82 endpoints
  that the patch rewires with copies of their new cones account for most of
  them. A patch matched by proof instead of simulation could take over more
  base nets and stay smaller; this was not tried.
- Repair adds 91 cells, 26 of them hold buffers.

For comparison, the base's sign-off (``signoff-2``) read +55.1 ps of setup
and +6.4 ps of hold.

What failed on the way
----------------------

- Structural matching of the two netlists found 23,573 endpoints changed,
  because synthesis of the patched RTL differs in structure throughout. Random
  simulation with uniform patterns matched nets that differ only when two
  lanes share a bin and a bank, which uniform patterns almost never give, so
  the patterns are biased in blocks.
- Taking over whole base nets left 84 decode queue endpoints to be rewired
  (318 cells), because the base shares one net between a lane's grant and its
  eligibility. Taking loads over one at a time brought the patch to 76 cells.
- Repair with the base free added 41 hold buffers, most of them on base paths
  that read 1.9 ps short on global routes only, and moved 15 cells beside the
  patch. Holding and locking the base fixed both.
