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
