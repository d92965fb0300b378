Release runs
============

Release 1.0 was built and signed off by one run of ``make release``
(``make signoff`` under ``scripts/peak_memory.py``) in a fresh clone of commit
``3184149``, with ``build/`` linked to an empty folder. That is run
``release-1``. ``make signoff`` synthesizes and lays out the base to GDS at
eight threads, runs the clock report, the project's own checks on the final
netlist (scan shift through all eight chains at 0 and ±2.5 ns of ``reg_clk``
skew, the four-state reset check, the targets) and the supply feed check,
builds the ECO revision on the base's routed database at four threads with
its checks, cases and frozen-list comparison, writes the hand-off views of
both revisions, and then runs ``signoff run --release -j 3`` on
``signoff/onega_cs.toml`` and ``signoff/onega_cs_eco.toml``, one after the
other, and the ECO's cell count (``make eco-changes``). A release run
compares every recorded figure with ``runs/signoff.csv`` and fails on any open
item, so the record was written beforehand by ``signoff-3`` (base) and
``eco-record-2`` (ECO).

A first clean run, ``release-0`` (commit ``5d40942``), was stopped in the
ECO's patch step when the patch script was replaced (``runs/eco-layout.rst``);
its base part took 13 minutes and gave the same routed DEF as ``route-p3c``.

Time and memory
---------------

The watch samples the summed resident memory of the whole process tree every
10 s (``build/release.mem``).

.. list-table::
   :header-rows: 1

   * - phase
     - from
     - to
   * - base: synthesis to GDS, clock report
     - 0 min
     - 3 min
   * - base: own checks on the final netlist, supply feed check
     - 3 min
     - 9 min
   * - ECO: synthesis, patch (3.5 min), layout, GDS
     - 9 min
     - 15 min
   * - ECO: own checks, cases, frozen list
     - 15 min
     - 21 min
   * - hand-off views of both revisions
     - 21 min
     - 22 min
   * - base: whole sign-off with the release bars
     - 22 min
     - 1 h 53 min
   * - ECO: whole sign-off with the release bars, cell count
     - 1 h 53 min
     - 3 h 18 min

``make release`` ended with exit 0 after 11,865 s (3 h 17 min). The process
tree peaked at 40.1 GB, 8,491 s after the start, inside the ECO's sign-off;
its largest process, sign-off's own, held 28.6 GB. The machine has 47 GB, so
only one whole sign-off runs at a time. The build folder's routed DEFs of both
revisions are byte-identical to those of ``route-p3c`` and ``eco-layout-3``
built in the working tree.

Outcome
-------

Both revisions give SIGNOFF PASS with the release bars (excerpts in
``runs/release-excerpts.txt``). ``lock`` passes in both, since the clone
stood beside the locked limits.

.. list-table::
   :header-rows: 1

   * - figure
     - base (``onega_cs``)
     - ECO (``onega_cs-eco``)
   * - verdict
     - SIGNOFF PASS, 30 checks pass; N/A frozen, antenna, levels, faults
     - SIGNOFF PASS, 31 checks pass; N/A antenna, levels, faults
   * - setup at SS, func / shift
     - +52.3 ps / +1,506.7 ps
     - +52.4 ps / +1,494.0 ps
   * - hold at FF
     - +6.5 ps
     - +6.6 ps
   * - ``clk`` skew, latency
     - 23.8 ps, 300.2 ps
     - 24.0 ps, 300.3 ps
   * - power (estimate: typical memory models)
     - 91.8 mW
     - 91.7 mW
   * - static drop (estimate)
     - 1.30% (9.08 mV)
     - 1.30% (9.08 mV)
   * - coverage, lines and branches
     - 99.8%, 99.6%
     - 99.8%, 99.6%
   * - mutants, all and control
     - 90%, 95%
     - 90%, 95%
   * - DRC markers beyond stock
     - 0
     - 0
   * - wire length
     - 804,097 µm
     - 806,494 µm
   * - ECO cells added, removed, moved
     -
     - 129, 38, 0 (307 nets rerouted); goal at most 300 passes
   * - record
     - 17 figures within 2%
     - 18 figures within 2%

Not done by this run: the DRC windows that sign-off's seeded sample did not
draw (``runs/closure.rst``), and the mutant survivors 3 and 95, which are
neither caught nor proved (``doc/verification.rst``).

Release 1.1
===========

Release 1.1 was built and signed off by one run of ``make release`` in a
fresh clone of commit ``befe751``, standing beside the locked limits, with
``build/`` linked to an empty folder under ``/var/cache``. That is run
``release-1.1``. ``make signoff`` now also runs the keep-out check on both
routed layouts and on a copy with a wire across the square, and the hand-off
views' checks on their bad inputs (``runs/release-1.1.rst``). The record that
the release bars compare against was written beforehand by ``signoff-r11``
(base) and ``signoff-eco-r11d`` (ECO).

Time and memory
---------------

From ``build/release.mem`` (sampled every 10 s) and the times of the stage
logs in the clone's build folder.

.. list-table::
   :header-rows: 1

   * - phase
     - from
     - to
   * - base: synthesis to GDS, clock report
     - 0 min
     - 3 min
   * - base: own checks on the final netlist, supply feed check, keep-out
       check and its bad input
     - 3 min
     - 10 min
   * - ECO: synthesis, patch (15 min), layout, GDS
     - 10 min
     - 28 min
   * - ECO: own checks, cases, frozen list, keep-out check
     - 28 min
     - 35 min
   * - hand-off views of both revisions and their bad inputs
     - 35 min
     - 36 min
   * - base: whole sign-off with the release bars
     - 36 min
     - 2 h 16 min
   * - ECO: whole sign-off with the release bars, cell count
     - 2 h 16 min
     - 3 h 48 min

``make release`` ended with exit 0 after 13,723 s (3 h 48 min), against
3 h 17 min for release 1.0: the ECO's patch script now ends with its uniform
and dense checks (15 minutes against 3.5), and each whole sign-off took 7 to
8 minutes longer. The process tree peaked at 39.4 GB, 10,187 s after the
start, inside the ECO's sign-off; its largest process, sign-off's own, held
28.6 GB. The build folder's routed DEFs (``8_route.def``, ``9_eco.def``) and
final DEFs of both revisions are byte-identical to those of ``route-r11`` and
``eco-layout-r11d`` built in the working tree.

Outcome
-------

Both revisions give SIGNOFF PASS with the release bars (excerpts in
``runs/release-excerpts.txt``, second part). ``lock`` passes in both. Every
figure equals that of the recorded run (``signoff-r11``,
``signoff-eco-r11d``).

.. list-table::
   :header-rows: 1

   * - figure
     - base (``onega_cs``)
     - ECO (``onega_cs-eco``)
   * - verdict
     - SIGNOFF PASS, 30 checks pass; N/A frozen, antenna, levels, faults
     - SIGNOFF PASS, 31 checks pass; N/A antenna, levels, faults
   * - setup at SS, func / shift
     - +48.0 ps / +1,448.5 ps
     - +24.3 ps / +1,448.4 ps
   * - hold at FF
     - +5.1 ps
     - +5.1 ps
   * - ``clk`` skew, latency, port skew
     - 25.7 ps, 283.8 ps, 13.2 ps
     - 25.6 ps, 283.7 ps, 13.2 ps
   * - power (estimate: typical memory models)
     - 91.9 mW
     - 91.8 mW
   * - static drop (estimate)
     - 1.29% (9.03 mV)
     - 1.29% (9.03 mV)
   * - coverage, lines and branches
     - 99.8%, 99.6%
     - 99.8%, 99.6%
   * - mutants, all and control
     - 90%, 95%
     - 90%, 95%
   * - DRC markers beyond stock (default draw)
     - 0 (50,826 stock)
     - 0 (51,488 stock)
   * - wire length
     - 806,839 µm
     - 809,768 µm
   * - ECO cells added, removed, moved
     -
     - 232, 37, 0; goal at most 300 passes
   * - record
     - 17 figures within 2%
     - 18 figures within 2%

The project's own checks passed in the same run: scan shift through all
eight chains at 0 and ±2.5 ns of ``reg_clk`` skew on both final netlists, the
four-state reset check on both synthesized netlists, the targets, the supply feed check, the keep-out
check on both routed DEFs (and its failure on the copy with a wire across the
square), the pin order and view checks (and their failures on the moved
``clk`` pin, the swapped bus bits, the slow fast view and the abstract with a
shape in the square), the ECO's cases and its frozen list.

Not done by this run: the DRC windows that sign-off's seeded draw leaves out
(``runs/release-1.1.rst``, DRC over the whole die), and the mutant survivors
3 and 95, which are neither caught nor proved (``doc/verification.rst``).

Release 1.2 (first clean run, not completed)
============================================

``make release`` was run in a fresh clone of commit ``bb24d17``, standing
beside the locked limits, with ``build/`` linked to an empty folder under
``/var/cache``, on a machine replaced since the working tree's runs (no
build folder survived). That is run ``release-1.2``. Since release 1.1,
``make signoff`` also writes the enable slack of every clock gate on both
routed databases and checks that the report fails at a period cut to 800 ps
(``runs/release-1.2.rst``, Enable slack by bank). The record that the
release bars compare against was written by ``signoff-r12`` (base) and
``signoff-eco-r12`` (ECO). An earlier clean run of commit ``935ee4d`` was lost
with the old machine in the base's whole sign-off, after the layouts and own
checks of both revisions had passed.

The run built both revisions and passed every own check, and the base gave
SIGNOFF PASS with the release bars. The ECO's whole sign-off started 4 h 44
min into the run and was stopped nine minutes later, because at the base's
pace it could not end in the time that was left; release 1.2 is therefore not
made.

Time and memory
---------------

From ``build/release.mem`` (sampled every 10 s) and the times of the stage
logs in the clone's build folder.

.. list-table::
   :header-rows: 1

   * - phase
     - from
     - to
   * - base: synthesis to GDS, clock report, enable slack and its check at
       800 ps
     - 0 min
     - 7 min
   * - base: own checks on the final netlist, supply feed check, keep-out
       check and its bad input
     - 7 min
     - 21 min
   * - ECO: synthesis, patch (18 min), layout, GDS, enable slack
     - 21 min
     - 44 min
   * - ECO: own checks, cases, frozen list, keep-out check
     - 44 min
     - 62 min
   * - hand-off views of both revisions and their bad inputs
     - 62 min
     - 65 min
   * - base: whole sign-off with the release bars
     - 65 min
     - 4 h 44 min
   * - ECO: whole sign-off with the release bars
     - 4 h 44 min
     - stopped at 4 h 53 min

The base's whole sign-off took 13,108 s against 6,483 s for ``signoff-r12``
on the old machine. Its last check, ``exceptions``, audited the func mode
from 69 to 148 minutes into the sign-off and the shift mode after it, to
13,105 s; the two audits ran one after the other, each in one OpenROAD
process at one thread, while sign-off's three job slots held the rest. Other
runs shared the machine in the release's first three hours: CI of ``bb24d17``
at four threads (first 25 minutes), the seeded DRC runs ``drc-r12-s1`` and
``drc-r12-s2`` (two cores each, 9 to 77 minutes) and ``drc-eco-r12-s1`` and
``drc-eco-r12-s2`` (three cores each, 80 to 180 minutes), and the base layout
in the working tree (158 to 166 minutes). The stage times before the
sign-off were about twice release 1.1's (base to GDS 7 minutes against 3, own
checks 14 against 7). The process tree peaked at 25.5 GB, 6,227 s after the
start, inside the base's sign-off (sign-off's own process 10.9 GB and two
OpenROAD processes of 8.6 and 4.2 GB); release 1.1's peak, 39.4 GB, came in
the ECO's sign-off, which this run did not reach.

The clone's routed DEF, final DEF and final netlist of the base are
byte-identical to those built again in the working tree on the same machine
(``make final`` after ``2472593``). The two GDS files have the same size and
the same geometry by klayout's ``LayoutDiff`` (which tells the base's GDS from
the ECO's), and differ in 1,040 bytes of cell and library date stamps. The
hand-off views that the run wrote (abstract, pin order and the Liberty views
of three corners, both revisions) are byte-identical to those committed in
``views/`` from ``route-g3`` and ``eco-layout-g3``, and ``make doc-picture``
on the working tree's rebuild gives ``doc/layout.png`` unchanged.

Outcome
-------

The base gives SIGNOFF PASS with the release bars, 30 checks passed and
frozen, antenna, levels and faults not applicable; ``lock`` and ``record``
pass, every one of the 17 recorded figures equal to ``signoff-r12``'s
(excerpts in ``runs/release-1.2-excerpts.txt``, last part).

.. list-table::
   :header-rows: 1

   * - figure
     - base (``onega_cs``), ``release-1.2``
   * - setup at SS, func / shift
     - +56.0 ps / +1,630.0 ps
   * - hold at FF
     - +8.4 ps
   * - ``clk`` port skew and mean arrival at SS; sign-off's clock skew figure
     - 17.8 ps, 321.9 ps; 50.0 ps
   * - worst slew at SS
     - 0.219 ns
   * - power (workload at TT, macro estimates)
     - 69.77 mW; sequential 6.40, clock 4.83 mW
   * - static drop, VDD / VSS
     - 1.24% / 1.29% (8.99 mV)
   * - coverage, lines and branches
     - 99.8%, 99.6%
   * - mutants, all and control
     - 90%, 90%
   * - DRC markers beyond stock (default draw)
     - 0 (53,515 stock)
   * - wire length
     - 818,311 µm
   * - equivalence with the synthesized netlist
     - 25,624 registers and 101 outputs proved

The project's own checks passed in the same run on both revisions: scan
shift through all eight chains at 0 and ±2.5 ns of ``reg_clk`` skew on both
final netlists, the four-state reset check on both synthesized netlists, the
targets, the supply feed check, the clock report, the enable slack of all 488
gates on both routed databases (worst setup at SS +176.0 ps base and +123.9
ps ECO, worst hold at FF +90.5 and +90.8 ps, as in ``enable-slack-g3``; and
the failure of its report at 800 ps, on 126 enables), the
keep-out check on both routed DEFs (and its failure on the copy with a wire
across the square), the pin order and view checks (and their failures on
their bad inputs), the ECO's cases and its frozen list.

Not done by this run: the ECO's whole sign-off with the release bars, and so
the release itself; the DRC windows that sign-off's seeded draw leaves out
(``runs/release-1.2.rst``, DRC windows of the gated layouts); the mutant
survivor 3, which no input reaches; and the equivalence job of ``tools/`` on
the routed and ECO netlists.

Trial of the ECO's whole run at six jobs (``eco-j6``)
-----------------------------------------------------

To find whether more sign-off jobs would let a release fit, the ECO's whole
run was started again in the same clone at ``-j 6`` with the release bars and
its own ``--out``, alone on the machine, under ``scripts/peak_memory.py``, and
stopped after 44 minutes. In that time it passed 17 checks, among them
``frozen`` (1,066 s), ``equiv`` (1,274 s, against 2,951 s in the base's run
at three jobs), ``lvs``, ``slack``, ``corners`` and ``coverage`` (2,659 s),
and started both timing-exception audits together at 1,904 s, where the
base's run at three jobs ran them one after the other. Its process tree
peaked at 35.8 GB at 1,324 s (sign-off's own process 15.8 GB), and the
available memory fell to 10 GB. How long the audits take side by side, and
the peak over the whole run, were not measured.
