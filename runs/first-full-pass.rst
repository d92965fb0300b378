First full pass
===============

The placed design of ``place-p3`` was taken through the clock trees, routing
and the GDS merge with the scripts of commit ``8c894ce`` (``make final
clock-report``), and the whole sign-off was run on the result (run
``signoff-1``, ``signoff run signoff/onega_cs.toml -j 2``). The layout stages
ran at eight threads.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage (run)
     - time
     - SS setup
     - FF hold
     - other figures
   * - clock trees (``cts-p3``)
     - 3 min 3 s
     - +81.9 ps
     - +9.1 ps
     - ``clk`` insertion 308 to 349 ps at SS, skew 40.6 ps; ``reg_clk`` 89 ps,
       skew 0.7 ps; 61% utilization
   * - global routing, before repair
     -
     - +60.2 ps
     - −7.6 ps (TNS −100 ps)
     - 65 gcell edges over the 25% reserve, none over the full capacity
   * - detailed routing, extracted (``route-p3``)
     - 3 min 32 s
     - +83.9 ps
     - +7.2 ps
     - 0 routing violations, 821 mm of wire, 1.45 million vias
   * - GDS merge
     - 20 s
     -
     -
     - the three macro masters are empty cells (abstracts only)

Hold after the tree and after routing is the fast corner's. Both modes were
timed at both corners in each stage, and shift mode has more than 1.4 ns of
setup slack at SS.

Clock trees
-----------

The macro clock pins were taken off their nets before the tree was built and
hung on taps of the register tree afterwards, each behind its own clock buffer.
From the clock report (``build/flow/reports/7_cts.clock.rpt``) the 26 macro
clock pins arrive between 24.5 ps before and 23.9 ps after the flops' mean at
SS. The record store's banks are the latest (+23.9 and +19.4 ps) and the read
port of strip 3's ghost memory the earliest (−24.5 ps).

Routing
-------

Every congestion marker of the global route lies over the east memory column
(x = 134.8 to 143.2 µm, y = 58 to 110 µm), on horizontal edges. These are the
crossbar wires from the lane channel to the ghost and particle memories of
strips 2 and 3 and on to the east band, which pass over the macros on M6. The
lane loop itself stays inside the lane channel between the two memory columns
(x = 116.8 to 134.8 µm). Its tightest spot, at (124.3, 73.0) µm, is at 104% of
what detailed routing can fill, and routed without a violation. The worst
setup path after routing is still the transfer loop: strip 2's ghost memory
read through the crossbar into ``u_lane.result_residual[15]`` of strip 1.

Sign-off
--------

The whole run ``signoff-1`` was started at 15:45 on the layout above with two
cores. Where its checks had reported by 17:07, 1 h 22 min into the run, they
stood as follows. The remaining checks (bench, mutants, gate simulation, rtl,
timing, power, drop, DRC, routing and the project group) had not reported by then, and their outcome is
not known from this pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - note
   * - lock, size, design
     - pass
     -
   * - grid, placement
     - pass
     -
   * - lvs
     - pass
     - the kit has no LVS deck, so metal and vias were traced to the cells'
       pins; the macros are black boxes taken as their LEF pins
   * - equiv
     - pass
     - compared with ``scan_en`` and ``scan_mode`` at 0
   * - structure
     - fail, then pass
     - two lockup latches and the 29 reserved input bits were not listed;
       with the ``[[allow]]`` entries added, run ``structure2`` passes
   * - crossings
     - fail
     - the reset scheme takes ``u_regs.port_request_q`` and
       ``u_regs.read_loaded_q`` as first stages of a ``reg_rst_n`` chain;
       listed in ``signoff/pending``, not analysed yet
   * - macros
     - pass
     -
   * - coverage
     - pass
     - 3 of 3 items
   * - antenna, frozen, rebuilt
     - not applicable
     - the kit has no antenna rules; nothing is frozen or rebuilt

Misses by class, from this pass:

- Setup, hold: none in the layout flow's own extracted timing (+83.9 ps at SS,
  +7.2 ps at FF); the sign-off's own timing had not reported.
- Slew and capacitance: none in the flow's report after routing.
- Clock: none in the clock report.
- Routing, DRC: 0 router violations; the DRC deck had not reported.
- LVS: none.
- Power and drop: not reported.
- Function: crossings (reset scheme on the register-port reset).

The project's own checks on the final netlist and DEF all pass (``make checks``
with ``NETLIST`` and ``DEF`` on the final files, 10 min 19 s): every chain
returns its pattern with ``reg_clk`` in phase and 2.5 ns either side, no control
output is unknown after reset, SLVT is 0%, the netlist has 122,092 logic cells
against the corrected plan of 120,000, the 14 macros are present with their
sizes, and the outline is 251.1 × 167.4 µm at 53.1% (61.3% after routing).

RTL freeze
----------

The RTL is frozen at commit ``96f2877``, the last commit that changed ``rtl/``.
No run of this pass called for an RTL change: setup and hold are met at both
corners after routing, and the equivalence checks pass. The freeze fixes the
outline of the floorplan, 251.1 × 167.4 µm (42,034 µm²), computed from the
synthesized area at 53% utilization of standard cells and macros over the
core less the 15 × 15 µm keep-out. From here an RTL change needs a reason from
a report, a review or a failing test.
