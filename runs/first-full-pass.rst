First full pass
===============

The placed design of ``place-p3`` was taken through the clock trees, routing
and the GDS merge with the scripts of commit ``8c894ce`` (``make final
clock-report``), and the whole sign-off was run on the result (run
``signoff-1``, ``signoff run signoff/onega_cs.toml -j 2``). Its two misses led
to one RTL change and one flow change, and the second layout of this record
(``route-p3b``, commit ``8d8c3e3``) went through the whole sign-off again as
``signoff-2``. The layout stages ran at eight threads.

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
   * - clock trees, second layout (``cts-p3b``)
     -
     - +35.6 ps
     - +8.9 ps
     - ``clk`` insertion 333 to 359 ps at SS, skew 26.1 ps; ``reg_clk`` 91 ps,
       skew 0.7 ps
   * - detailed routing, second layout (``route-p3b``)
     - 3 min 49 s from synthesis to GDS
     - +53.8 ps
     - +8.7 ps
     - 0 routing violations, 804 mm of wire, 2 gcell edges over the 25%
       reserve, 61% utilization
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
port of strip 3's ghost memory the earliest (−24.5 ps). On the second layout
(``cts-p3b``) they arrive between 43.0 ps before and 17.5 ps after the mean,
the write port of strip 0's particle memory being the earliest; hold at FF
stays met after routing (+8.7 ps), so the spread was left as built.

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

On the second layout (``route-p3b``) only two gcell edges stay over the
reserve, one horizontal at (134.5, 89.5) µm on the east column's west edge and
one vertical at (131.1, 78.1) µm in the lane channel, and none is short of
tracks. The worst setup path has the same form, strip 3's ghost memory into
strip 3's ``result_residual[15]``, at +53.8 ps.

Sign-off, first layout
----------------------

The whole run ``signoff-1`` (commit ``c85ec44``, the layout of ``8c894ce``)
was started with two cores beside other runs. After 1 h 55 min the machine ran
out of memory with the sign-off process at 29 GB, and the process was killed.
By then it had reported as follows. DRC, routing, mutants and the project group
had not reported, and their outcome on this layout is not known.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - note
   * - lock, size, design, structure
     - pass
     - structure with the ``[[allow]]`` entries for the two lockup latches and
       the 29 reserved input bits
   * - grid, placement, macros
     - pass
     -
   * - lvs
     - pass
     - the kit has no LVS deck, so metal and vias were traced to the cells'
       pins; the macros are black boxes taken as their LEF pins
   * - equiv, rtl
     - pass
     - compared with ``scan_en`` and ``scan_mode`` at 0
   * - crossings
     - open (listed in ``signoff/pending``)
     - reset scheme, about 1,930 flops reached from ``rst_n`` and ``reg_rst_n``
   * - parasitics, corners, slack
     - pass
     - setup and hold in both modes at SS, TT and FF
   * - electrical
     - fail
     - 43 ports meet logic with no buffer
   * - power, ir
     - pass
     - macro power and drop are estimates (no macro power model)
   * - bench, gatesim, coverage
     - pass
     - 16, 24 and 3 items
   * - antenna, frozen, rebuilt
     - not applicable
     - the kit has no antenna rules; nothing is frozen or rebuilt

The crossings report read::

    fail reset/rst_n: reg_rst_n to u_regs.port_request_q: stage 1 of 2
    (u_regs.port_request_q) must feed one flip-flop of its own clock and
    nothing else, and feeds u_regs.port_address_q[0], ... and 1929 more

Both reset synchronizers end in the ``scan_mode`` bypass, ``reset_active =
scan_mode ? !reset_n_in : !stage2``. Synthesis had built that multiplexer as
one OA222 with a redundant consensus term (``reset_n_in | stage2``), so the
reset pin stayed on a logic path to the D input of every flop with a
synchronous reset even with ``scan_mode`` held at 0, and the sign-off takes
each such flop as the first stage of a reset chain. The function is the same
with and without the term, so nothing failed in simulation. We changed
``rtl/ocs_reset_sync.sv`` to build the pin's term ``scan_mode & !reset_n_in``
as a kept net of its own (commit ``87ae255``). On the layout rebuilt from that
RTL, ``signoff run --only crossings`` passes (6 of 6 items), and bench,
coverage and mutants pass.

The electrical report read::

    fail port_buffers: 43 ports meet logic with no buffer or pad between:
    cand_tlast, cand_tready, cand_tvalid, reg_addr[0], reg_addr[1] and 38 more

The placement stage had no port buffering, so a port kept a buffer only where
repair had put one. ``flow/detail_place.tcl`` now runs ``buffer_ports`` ahead
of the placement repair (commit ``8d8c3e3``), which adds 121 input and 109
output buffers. ``scan_en`` and ``scan_mode`` are under case analysis and are
not buffered there; ``scan_en`` keeps its repair tree.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (``route-p3``, ``signoff-1``)
     - second layout (``route-p3b``, ``signoff-2``)
   * - crossings
     - open, about 1,930 flops behind the reset pins
     - pass
   * - port buffers
     - 43 ports without a buffer
     - pass
   * - sign-off setup slack at SS
     - +71.5 ps (layout of ``87ae255`` before port buffers)
     - +55.1 ps
   * - sign-off hold slack
     - +5.9 ps at FF (layout of ``87ae255`` before port buffers)
     - +6.4 ps at FF
   * - router's setup slack at SS, hold at FF
     - +83.9 ps, +7.2 ps
     - +53.8 ps, +8.7 ps
   * - logic cells in the final netlist
     - 122,092
     - 121,682

Sign-off, second layout
-----------------------

The whole run ``signoff-2`` (``signoff run signoff/onega_cs.toml -j 2
--record``, commit ``8d8c3e3``, layout ``route-p3b``) ran alone on the machine
and took 2 h 15 min. Its verdict was SIGNOFF FAIL on DRC alone, with 27
checks passed; the DRC item was added to ``signoff/pending`` after the run. Its process peaked at 29 GB. The project's own checks
(``make checks-final``, 6 min 48 s) ran beside it and pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - note
   * - lock, size, design, structure, grid, placement, macros
     - pass
     -
   * - lvs
     - pass
     - traced, no deck; the macros are black boxes
   * - crossings
     - pass
     - the shift mode is not searched; ``other/rst_n`` is taken on its reason
   * - equiv, rtl
     - pass
     - in ``rtl``, 256 of 78,743 compare points (bits of the candidate cell
       array) rest on 20,000 random cycles, not on a proof
   * - parasitics, corners, slack, clocks, electrical, sdc, constrained,
       exceptions
     - pass
     - setup +55.1 ps at SS and hold +6.4 ps at FF, both in the functional
       mode; shift mode +1.51 ns and +6.4 ps
   * - power, ir
     - pass
     - static drop 0.81% on VDD and 0.82% on VSS, fed from all 23 pin shapes
       of each supply on M7; macro power is an estimate
   * - bench, gatesim, coverage
     - pass
     - coverage 99.8% of lines (1,182 of 1,184) and 99.6% of branches (514
       of 516), with no exclusion
   * - mutants
     - pass
     - 27 of 30 caught (90%), 19 of 20 in control (95%); the survivors are
       those listed in ``doc/verification.rst``
   * - routing
     - pass
     - 0 router markers, no open or short
   * - drc
     - fail
     - ``V0.M1.AUX.3``, 2 markers; the deck ran on 89 of the die's 442
       windows, and 50,757 markers in 15 rules that stock blocks also break
       were not judged

The DRC report read::

    fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along
    the direction perpendicular to the M1 length' at (149.88, 29.84) in
    onega_cs, (213.96, 18.23) in onega_cs; stock blocks have none

Both markers lie 0.07 to 0.08 µm inside the west edge of a logic cell
(``AO21x1`` at 149.80 µm and ``OR2x2`` at 213.89 µm), where the router's M1
access to a pin meets the cell's V0. The cause is not analysed yet, and the
other 353 windows were not checked in this run. The item stands in
``signoff/pending``.

The drop figure is optimistic, since the grid is fed over every M7 pin shape
rather than from the bump pitch of the chip; the chip's bump plan is not known
to this block.

Misses by class
---------------

.. list-table::
   :header-rows: 1

   * - class
     - first layout (``signoff-1``)
     - second layout (``signoff-2``)
   * - setup, hold
     - none in the flow (+83.9 ps, +7.2 ps); sign-off timing passed
     - none: +55.1 ps at SS, +6.4 ps at FF
   * - slew and capacitance
     - none; 43 ports without a buffer (electrical)
     - none
   * - clock
     - not reported (run killed)
     - none
   * - routing
     - 0 router markers; the sign-off's routing check did not report
     - none
   * - antenna
     - not applicable (no antenna rules in the kit)
     - not applicable
   * - DRC
     - not reported (run killed)
     - ``V0.M1.AUX.3``, 2 markers in 89 of 442 windows
   * - LVS
     - none
     - none
   * - power and drop
     - none
     - none; 0.82% drop
   * - function
     - crossings, reset scheme on about 1,930 flops
     - none

RTL freeze
----------

The RTL was frozen at commit ``96f2877`` after the first layout, and changed
once since, at ``87ae255``, for the crossings report of ``signoff-1`` (the
reset synchronizer's bypass term above). The freeze now stands at ``87ae255``.
The outline did not move with that change: the floorplan computed from the new
synthesis is again 251.1 × 167.4 µm (42,034 µm²), at 53.06% utilization of
standard cells (16,834 µm²) and macros (4,401 µm²) over the core less the
15 × 15 µm keep-out (``build/flow/reports/outline.rpt``). From here an RTL
change needs a reason from a report, a review or a failing test, and CI runs
coverage with the function checks.
