Release 1.1: keep-out, written pin order, whole-die DRC
======================================================

Release 1.0 (commit ``3184149``) left three things in the way of the chip: the
monitor's keep-out was a placement blockage at the core's corner, crossed by
the block's M5 to M7 straps and one signal wire; the pins were placed by the
pin placer, with bus bits out of order along the edges; and 98 of the die's
442 DRC windows had not been drawn by any seeded run. Release 1.1 corrects the
first two in the base's floorplan, rebuilds both revisions from it and draws
the DRC windows again. This record gives what changed, the runs, and the
figures of 1.0 and 1.1 side by side.

Floorplan
---------

- Keep-out (``flow/floorplan.tcl``, KEEP-OUT; ``doc/spec.rst``, Keep-out). The
  square now lies on the die's corner, x 236.1 to 251.1 µm and y 0 to 15 µm,
  with routing obstructions on M1 to M7 and a placement blockage over it and a
  0.09 µm guard band on its west and north sides. The power grid stops short
  of the obstructions by its spacing rules; the M7 straps at x = 241.76 and
  242.46 µm now start at y = 15.162 µm, so ``VDD`` loses its feed point at
  (242.464, 5.4) µm (183 points, ``signoff/onega_cs.supply.toml``).
- Pins (``flow/pins.csv``; ``doc/spec.rst``, Pins). Every pin is placed from
  the written order by ``place_pin`` and fixed; no pin placer runs. The groups
  moved: ``clk`` from the pin placer's place to y = 83.724 µm, the die's
  mid-height on the west edge; ``reg_clk`` to x = 125.580 µm, the die's centre
  line on the north edge; every bus in bit order.

The first try at the guard band was 0.12 µm. Its north side then reached past
the row boundary at 15.12 µm, and the endcap of row 48 lost its ``VSS``
connection (the grid's check stopped the floorplan, PSM-0069). The band of
0.09 µm ends 0.03 µm below that boundary.

Base layout (``route-r11``)
---------------------------

``make final`` at eight threads, from commit ``d8bdf8e``. The first build
(``route-r11a``, commit ``99f2a47``) routed clean, but sign-off's electrical
check (``--only slack,electrical``, run ``slack-r11a``) failed on one pin:
``hold13218``, a ``BUFx2`` that hold repair on the global routes had put on the
net to 17 write-mask pins of strip 2's particle memory, gave 0.525 ns of slew
at SS against the limit of 0.32 ns. The router's own electrical report had
shown it (528.6 ps) without stopping the build. ``flow/route.tcl`` now repairs
the design rules once more after hold repair, and prints any electrical
violation left on the extracted routes; the second build is clean there and
in sign-off (``slack-r11``: worst slew 0.311 ns at SS).

``make keepout-check`` passes on the routed DEF: no shape of M1 to M7 or of a
cut layer between them lies in the square. ``make keepout-check-bad`` shows the
check failing on a copy with an M4 wire across the square. The floorplan
check, the clock report, the project's own checks on the final netlist (scan
shift through all eight chains at 0 and ±2.5 ns of ``reg_clk`` skew, the
four-state reset check, the targets) and the supply feed check pass.

ECO layout (``eco-layout-r11``, ``eco-layout-r11c``)
---------------------------------------------------

``flow/eco.tcl`` and ``flow/eco_patch.py`` on the new base's routed database,
at eight threads, with no hand edit. The first layout on the new base
(``eco-layout-r11a``, commit ``99f2a47`` with the first base) read +3.4 ps of
setup at SS in the router's extracted timing, and the one on the second base
(``eco-layout-r11b``) -8.2 ps: repair on the global routes had brought the
patch paths to +2.2 ps at its margin of 0, and detailed routing took about
10 ps more from the touched nets. Setup is now repaired to 20 ps on the global
routes (``flow/eco.tcl``). Only the new cells may be sized there, and the path
stopped at +12.7 ps; it ends at +6.7 ps in the router's timing and +26.1 ps in
sign-off (``eco-slack-r11``).

The worst setup path of the ECO now runs through the patch, from
``u_update.phase[2]`` through ``eco_58`` and ``eco_134`` into
``u_update.g_strip[2].u_decode.pair_queue[51]``. Its launch flop is clocked
49 ps later than its capture flop (308.6 against 259.6 ps at SS), a skew that
the ECO may not change, since the clock tree is frozen. In release 1.0 the
ECO's worst path was the base's (strip 3's ghost memory into the lane).

``make eco-changes``: 169 logic cells added, 22 removed, 0 moved (limit 300).
``make eco-frozen`` wrote the ``[frozen]`` except list again (the pointer flops
and the 22 removed cells). ``make eco-keepout-check``, ``eco-checks`` and
``eco-cases`` pass.

That layout is not equal to the revision. Its whole sign-off run
(``signoff-eco-r11``) failed ``equiv`` and ``rtl`` on one pin, bit 3 of the
read address of strip 2's ghost memory
(``u_update.g_strip[2].u_ghost_ram.u_macro/raddr_in[3]``), and ``gatesim`` on
6 of its 24 items, each with a wrong result word of the event that first
needed that bit. The run was stopped there. The patch script
(``flow/eco_patch.py``) had left the pin on the base's net: the base net and
the new one agreed on every pattern of its biased sets, checks included.
On 65,536 states drawn uniformly over the 44 registers of the pin's cone (the
decode queues and pair counts of all four strips, the phase and the new
pointer), 9 differ (``eco-patch-probe``). That is a state in which several
fields hold middling values at once, which the biased sets, built for bank
conflicts, seldom draw. The slack, electrical and DRC runs of that layout
read none of this, and ``eco-checks`` (scan shift, reset, targets) does not
test the revision's function.

``flow/eco_patch.py`` now draws eight uniform sets in every check besides the
four biased ones (``--uniform-checks 8``). A uniform set that finds an
endpoint wrong does not join the patterns: when it did (``eco-patch-u8a``),
most matches of the biased sets changed and the patch grew to 337 cells. The
endpoint is rewired with the new cone instead, a match that the set refutes is
not used again, and a patch mended so must then pass fresh sets
(``eco-patch-u8b``: the method's old patch failed on one uniform set, the
fifth attempt passed 4 biased and 8 uniform fresh sets, 106 patch cells).

``eco-layout-r11c`` (commit ``7d329e9``): 196 logic cells added, 35 removed,
0 moved. Its whole run (``signoff-eco-r11c``) failed ``equiv`` on the same bit
of strip 1's ghost memory, and ``power`` and ``ir``, whose workload fails on
the final netlist. On 1,048,576 uniform states of its cone the new net and the
patched one differ on 32 (``eco-patch-probe-2``): about one in 30,000, which
the 65,536 patterns of the uniform sets miss one time in seven.

The patch therefore ends with a dense check (``--dense 524288``): every
endpoint that the new registers reach is simulated cone by cone, its cone in
the new netlist against its counterpart's in the patched base, on 524,288
patterns that are uniform at the cone's own sources. A cone holds a few
hundred cells, so this takes seconds. On the patch of ``eco-layout-r11c`` it
found strip 1's bit and nothing else. An endpoint found wrong there gets a
copy of its new cone as far as the new registers reach, with no net matched
inside it, and the patch is checked again from the start
(``eco-patch-dense``: seven attempts, 124 patch cells, 18 minutes).

The revision's equivalence rests on sign-off's ``equiv`` and ``rtl`` checks.
The project's equivalence job gave no answer on the ECO's routed database
against the revision's sources within its budget of 1,800 s, with the
revision's synthesis stages as hints and with the base's
(``eco-equiv-try-1``, ``-2``: exit 2, the differing pin not found), so it does
not stand in for them. The patch's simulation, dense check included, is no
proof.

``eco-layout-r11d`` (commit ``d026793``): 232 logic cells added (108 of them
by repair), 37 removed, 0 moved (limit 300). Setup +6.3 ps at SS in the
router's timing, on the same path from ``u_update.phase[2]`` into strip 2's
``pair_queue[51]``; hold +5.7 ps at FF. ``make eco-frozen`` wrote the except
list again (the pointer flops and 37 removed cells); ``eco-frozen-check``, the
keep-out check and ``eco-checks`` pass. Its views are ``handoff-r11d``.

Figures
-------

Sign-off figures of 1.1 come from the whole runs ``signoff-r11`` (base, with
``slack-r11``) and ``signoff-eco-r11d`` (ECO, layout ``eco-layout-r11d``); release
1.0's from ``release-1``. The router's figures of 1.0 are those of
``route-p3c`` and ``eco-layout-3``.

.. list-table::
   :header-rows: 1

   * - figure
     - base 1.0
     - base 1.1
     - ECO 1.0
     - ECO 1.1
     - cause of the change
   * - setup at SS, sign-off
     - +52.3 ps
     - +48.0 ps
     - +52.4 ps
     - +24.3 ps
     - base: the same worst path (strip 3's ghost memory into
       ``result_residual[15]``) in a new placement; ECO: its worst path now runs
       through the patch, against 49 ps of frozen clock skew
   * - setup at SS, router
     - +49.5 ps
     - +43.4 ps
     - +35.8 ps
     - +6.3 ps
     - as above
   * - hold at FF, sign-off
     - +6.5 ps
     - +5.1 ps
     - +6.6 ps
     - +5.1 ps
     - hold is repaired to 10 ps in the router's timing, which reads 5.7 ps
       here; the worst hold is into a pair memory's write data
   * - shift mode, sign-off, setup at SS and hold at FF
     - not recorded
     - +1,448.5 ps, +5.1 ps
     - not recorded
     - +1,448.4 ps, +5.1 ps
     - hold in shift is the functional hold (scan paths are held to it)
   * - wire length
     - 804,097 µm
     - 806,839 µm (sign-off; router 806,838)
     - 808,953 µm (sign-off)
     - 809,768 µm (sign-off)
     - pins moved to their groups; the patch's nets
   * - global-route overflow
     - 2 gcell edges over the 25% reserve by 2 tracks, none short of tracks
     - 3 edges by 3 tracks, none short of tracks
     -
     -
     - no overflow in either
   * - ``clk`` latency at SS, mean at the flops
     - 340.7 ps
     - 321.3 ps
     -
     -
     - ``clk`` now enters at the die's mid-height
   * - ``reg_clk`` latency at SS, mean
     - 91.3 ps
     - 67.4 ps
     -
     -
     - ``reg_clk`` now stands above the register port
   * - ECO cells added, removed, moved
     -
     -
     - 129, 38, 0
     - 232, 37, 0
     - a new base netlist (other repair buffers) gives another patch; the
       20 ps repair margin adds buffers (108); the dense check copies strip 1's
       read-address cone (18 cells)
   * - drop per rail, power (whole run)
     - 1.25% VDD, 1.30% VSS; 91.8 mW
     - 1.25% VDD, 1.29% VSS; 91.9 mW
     - 1.25%, 1.30%; 91.7 mW
     - 1.25% VDD, 1.29% VSS; 91.8 mW
     - base: the same grid less one feed point; worst at strip 2's particle
       memory in both

The 1.0 wire length is release-1's sign-off figure; a rebuild of commit
``3184149`` at four threads (``route-r10-rebuild``) routed to the same total.

Input and output paths
----------------------

``make io-timing`` (``flow/io_timing.tcl``) reports the worst slack of each
interface group on the routed base, from its input pins in and to its output
pins out, in functional mode with the extracted parasitics. The same script
ran on ``route-r10-rebuild`` for release 1.0. Figures in ps.

.. list-table::
   :header-rows: 1

   * - group
     - setup SS 1.0
     - setup SS 1.1
     - hold FF 1.0
     - hold FF 1.1
   * - candidates in
     - 397.1
     - 364.2
     - 11.5
     - 12.7
   * - candidates out
     - 260.0
     - 212.8
     - 49.5
     - 61.7
   * - densities in
     - 75.0
     - 81.0
     - 9.0
     - 9.5
   * - densities out
     - 262.3
     - 224.6
     - 59.8
     - 83.4
   * - survivors in
     - 122.0
     - 130.7
     - 13.4
     - 23.2
   * - survivors out
     - 203.7
     - 241.6
     - 73.9
     - 72.4
   * - register port in
     - 5,339.3
     - 5,350.5
     - 11.7
     - 9.8
   * - register port out
     - 5,313.1
     - 5,312.2
     - 40.1
     - 43.0

Every group keeps positive slack at both corners against unchanged budgets.
The least setup slack is still the densities' input (+81.0 ps at SS, 6 ps more
than in 1.0); the register port's inputs lose 1.9 ps of hold at FF and keep
9.8 ps. No pin move cost a budget, so the floorplan needed no further change.
Sign-off's slack check, which times the same ports, passes at every corner and
in both modes (``slack-r11``, ``eco-slack-r11``).

Abstract and views
------------------

``make handoff`` (``handoff-r11``) writes both revisions' views. The block's
routing obstructions over the keep-out would close it in the abstract, so the
abstract's session takes them off its copy of the database first; both
abstracts have no shape in the square on any layer. ``flow/check_views.py``
fails on an abstract shape in the square, and ``make handoff-bad`` shows it
failing on an abstract with an M4 shape across it; the same target shows the
pin order failing on a DEF with ``cand_tdata[16]`` and ``[17]`` swapped against
``flow/pins.csv``. ``views/onega_cs.pins.csv`` is in the written order on
every edge; ``[[rebuilt]]`` holds it to the build in both configurations.

DRC over the whole die
----------------------

We ran ``signoff run signoff/onega_cs.toml --only drc`` on ``route-r11`` with
the default draw and seeds 1 to 22, each with its own ``--out`` at three
cores, five to eight side by side and never beside a whole sign-off
(``drc-r11-*``). A run takes about 4.5 GB and 15 minutes alone, 20 to 30
minutes eight wide. Each run checks 89 of the die's 442 windows.
``scripts/drc_windows.py`` places each window of a run in the 26 by 17 grid by
its vias, which the deck cuts at the tile widened by 0.6 µm, and counts the
windows drawn.

.. list-table::
   :header-rows: 1

   * - run
     - new windows
     - stock markers (rules)
     - time
   * - ``drc-r11-default``
     - 89
     - 50,826 (13)
     - 897 s
   * - seeds 1 to 5
     - 72, 49, 35, 32, 26
     - 47,776 to 49,446 (14 or 15)
     - 1,169 to 1,557 s
   * - seeds 6 to 10
     - 18, 14, 10, 8, 8
     - 48,506 to 49,644 (12 to 15)
     - 1,328 to 1,608 s
   * - seeds 11 to 15
     - 5, 6, 8, 0, 2
     - 48,108 to 49,034 (12 to 15)
     - 1,354 to 1,521 s
   * - seeds 16 to 22
     - 6, 3, 0, 0, 1, 0, 0
     - 48,141 to 50,702 (12 to 14)
     - 1,495 to 1,839 s

Every run passed: no marker of a rule that stock blocks don't break. Together
the 23 runs drew 392 of the 442 windows (``drc_windows.py --all`` fails on the
other 50, as it should). The draw is not uniform. Of the 52 windows that a
macro or the keep-out covers for half or more, 43 were never drawn, and the
seeds after the fourteenth added one window in eight runs. Of the other seven
undrawn windows four lie partly under a macro (9 to 45%) and three at the
die's south and east edges. The windows that were never drawn
hold the macros' abstracts, which the deck takes as black boxes, and the cells
along their sides. The router's own check covers the whole die and left no
violation (``route-r11``).

The base's draw was tried again on the layout of release 1.1 with seeds 23 to
30 (``drc-r11-seeds-2``, four side by side, 980 to 1,089 s each). All eight
pass with no marker beyond stock (47,930 to 50,754 stock markers in 12 to 14
rules). They drew five of the 50 windows left before: two that the macros
cover for 72% and 100% (columns 9 and 4 of the grid, rows 4 and 3, north at
the top), and three that they cover for 0 to 19%. Together the 31 runs have
drawn 397 of the 442 windows. Of the 45 left, 41 lie half or more under a
memory or the keep-out (coverage worked out once, by a short computation not
kept in the repository, from the routed DEF's macro placements, the memories'
LEF sizes and the same 26 by 17 grid), two partly under one (39% and 45%),
and two at the die's east and south edges with no macro; the new seeds drew
one new window in four runs.

For the ECO revision, ``drc_windows.py --touched`` finds 68 windows that hold
one of its 169 added cells or a wire of one of the 317 nets it routed again.
We ran ``signoff run signoff/onega_cs_eco.toml --only drc`` with the default
draw and seeds 1, 3, 5, 10, 11, 14, 16 and 17, chosen from the base's runs,
which draw the same windows for the same seed (checked on seed 3). All nine
passed with no marker beyond stock. They drew 52 of the 68 windows. The 16
others lie over the memory columns (tiles 11 and 14 of the grid) and the pair
memories (tiles 9 and 16), where the ECO's rerouted nets cross the macros on
M5 to M7, and none of them was drawn by any of the 23 base runs either.

Those nine runs were made on ``eco-layout-r11``, which sign-off's equivalence
check then refused (ECO layout, above). On the layout of release 1.1,
``eco-layout-r11d``, the ECO touches 67 windows (232 added cells, 421 nets
routed again). The default draw of its whole run and seeds 1, 3, 5 and 10
(``drc-eco-r11d-seeds``, four side by side, 989 to 1,023 s each) all passed
with no marker beyond stock and drew 40 of the 67; the other 27 lie over the
memory and pair-memory columns, as before. Seeds 11, 14, 16 and 17, which drew
windows there on the earlier layout, were then run on it as well
(``drc-eco-r11d-seeds-2``, four side by side, 1,012 to 1,073 s each): all four
pass with no marker beyond stock. The nine runs together drew 46 of the 67
touched windows; of the 21 others, 18 lie over the memory columns (columns
11 and 14 of the grid, rows 5 to 13) and three beside the pair memories
(columns 9, 15 and 16), where the rerouted nets cross the macros on M5 to M7.

Whole run of the base (``signoff-r11``)
---------------------------------------

``signoff run signoff/onega_cs.toml -j 3 --record`` on the layouts that
``make signoff`` builds (``route-r11``, views of ``handoff-r11``), under
``scripts/peak_memory.py``: SIGNOFF PASS, 29 checks, in 5,519 s (1 h 31 min),
peak 40.3 GB over its process tree (28.0 GB in its largest process). Setup +48.0 ps at SS, hold +5.1 ps at FF;
drop 1.25% on ``VDD`` and 1.29% on ``VSS`` at 183 and 161 feed points, worst
at strip 2's particle memory; power 91.9 mW; mutants 90% and 95%; coverage
99.8% of lines and 99.6% of branches; ``clk`` port skew 13.2 ps at SS; DRC of
the default draw with no marker beyond stock; 15 figures written to
``runs/signoff.csv``.

Whole run of the ECO (``signoff-eco-r11d``)
-------------------------------------------

``signoff run signoff/onega_cs_eco.toml -j 3 --record`` on ``eco-layout-r11d``
with the views of ``handoff-r11d``, under ``scripts/peak_memory.py``: SIGNOFF
PASS, 30 checks, in 5,919 s (1 h 38 min), peak 38.6 GB over its process tree
(28.0 GB in its largest process). ``equiv`` and ``rtl`` pass, ``gatesim`` 24
of 24. Setup +24.3 ps at SS (``u_update.phase[2]`` into strip 2's
``pair_queue[51]``), hold +5.1 ps at FF; drop 1.25% on ``VDD`` and 1.29% on
``VSS``; power 91.8 mW; mutants 90% and 95%; coverage 99.8% of lines and
99.6% of branches; ``clk`` port skew 13.2 ps; DRC of the default draw with no
marker beyond stock; ``eco_cells`` 232; 16 figures written to
``runs/signoff.csv``. The two runs before it, on ``eco-layout-r11`` and
``eco-layout-r11c``, failed as described under ECO layout.

Open
----

- The 45 base windows (after 31 runs), and 21 of the 67 windows that the ECO of
  ``eco-layout-r11d`` touched, that no seeded run drew. The sign-off
  command draws its windows itself and offers only ``--seed``; after 31 runs
  the windows over the macros stayed out of the draw. The router's check over
  the whole die stands in for them.
- The ECO patch is worked out and checked by simulation (biased, uniform and
  dense cone patterns); only sign-off's ``equiv`` and ``rtl`` prove it, since
  the project's equivalence job gave no answer on the ECO's routed database.
