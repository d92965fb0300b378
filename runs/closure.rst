Closure of the base revision
============================

The first full pass ended with the whole run ``signoff-2`` (commit
``8d8c3e3``) at SIGNOFF FAIL on DRC alone. This record takes each class of
miss in turn, with the report lines, the cause, the fix and the figures before
and after. The layout of this record is ``route-p3c`` (commit ``2039431``,
``make final`` at eight threads, 1 min 21 s from the clock tree database to
GDS), and the whole run on it is ``signoff-3``.

DRC
---

``signoff-2`` read::

    fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along
    the direction perpendicular to the M1 length' at (149.88, 29.84) in
    onega_cs, (213.96, 18.23) in onega_cs; stock blocks have none

We read the routed GDS at both markers. At (149.88, 29.84) µm the V0 of the
``AO21x1`` sits on a horizontal run of the cell's M1 pin. The router had
dropped two stacked-up ``VIA12`` on that pin and joined them with an M1 wire of
its own, 18 nm wide and running north to south over the V0 (149.868 to 149.886
µm, 29.808 to 29.862 µm). With the pin and the wire merged, the M1 around the
via is wider than the via in both directions, which the rule forbids. The
``OR2x2`` at (213.96, 18.23) µm shows the same shape: an M1 wire from 18.198 to
18.252 µm between two ``VIA12`` across the V0 of the cell's input pin.

The cause is in ``flow/route.tcl``: detailed routing ran with
``-bottom_routing_layer M1``, while global routing planned every net from M2
up, as the kit's stock settings do. The detailed router was then free to lay
short M1 jogs between the vias of one pin, and the technology LEF that it
checks against knows nothing of V0. Detailed routing now starts at M2 (commit
``2039431``). M1 is still reached, by the vias onto the cells' pins, but the
router draws no M1 wire: the route log reads ``Total wire length on LAYER M1
= 0 um``, against 804 mm of wire on M2 to M7. Both places are clean in the new
GDS (only the cells' own M1 and the ``VIA12`` landing pads remain there), and
the router still finishes with no marker.

The deck checks 89 of the die's 442 windows of 10 µm in a run, drawn by the
seed. We ran ``signoff run signoff/onega_cs.toml --only drc`` on the new
layout with the default seed and with seeds 1 to 8, each at four to seven cores
with its own ``--out``. ``scripts/drc_windows.py`` places each window in the
26 by 17 grid from the window GDS that the run leaves behind.

.. list-table::
   :header-rows: 1

   * - run
     - seed
     - windows not drawn before
     - markers beyond stock
     - stock markers
     - time
   * - ``drc_seed_default``
     - default
     - 89
     - 0
     - 50,592 in 12 rules
     - 633 s
   * - ``drc_seed_1``
     - 1
     - 72
     - 0
     - 49,099
     - 573 s
   * - ``drc_seed_2``
     - 2
     - 45
     - 0
     - 49,239
     - 608 s
   * - ``drc_seed_3``
     - 3
     - 38
     - 0
     - 47,905
     - 590 s
   * - ``drc_seed_4``
     - 4
     - 31
     - 0
     - 47,425
     - 596 s
   * - ``drc_seed_5``
     - 5
     - 24
     - 0
     - 50,281
     - 887 s
   * - ``drc_seed_6``
     - 6
     - 18
     - 0
     - 49,110
     - 950 s
   * - ``drc_seed_7``
     - 7
     - 16
     - 0
     - 48,158
     - 960 s
   * - ``drc_seed_8``
     - 8
     - 11
     - 0
     - 48,566
     - 919 s

Together the nine runs checked 344 of the 442 windows (78%), spread over
every row and column of the die, and found no marker of any rule that stock
blocks don't break. The other 98 windows were not checked by any run. Each
further seed added fewer new windows (72 with seed 1, 11 with seed 8), and a
run with seed 9 was stopped to free the machine's memory for the ECO's
sign-off. The default
seed's run failed only on the pending row, which had nothing left under it,
and the row was removed. The rules ``M1.S.6`` and ``M1.S.4-5`` that
``signoff-2`` counted among the stock markers (40 markers) no longer appear.

Power and drop
--------------

``signoff-2`` measured 0.81% on VDD and 0.82% on VSS with the grid fed over
the whole length of all 23 M7 pins of each rail. That feed is better than any
chip grid can give. The block is now fed at the crossings of the chip's M8
straps with its M7 pins, one strap of each rail every 21.6 µm and the two
rails 10.8 µm apart (``doc/integration.rst``). ``scripts/supply_feed.py``
writes these points from the routed DEF into ``signoff/onega_cs.supply.toml``
as ``power.sources``: 184 points on VDD and 161 on VSS. ``make signoff``
checks the file against the layout, and ``make supply-feed-bad`` shows the
check failing on a pin moved by 80 nm.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-2``, whole M7 pins
     - ``ir-feed``, M8 crossings
   * - power at TT
     - 91.8 mW
     - 91.8 mW
   * - drop on VDD
     - 0.81%
     - 1.25% (8.78 mV)
   * - drop on VSS
     - 0.82%
     - 1.30% (9.08 mV)
   * - worst place
     -
     - strip 2's particle memory at (139.0, 128.4) µm

The run ``ir-feed`` is ``signoff run --only power,ir`` on commit ``20326e3``.
Both rails stay within the 3% limit and within the 1.5 points that the
integration notes give to the block. The memories' power is an estimate, since
they have no power model, so the drop is one too.

Function
--------

``signoff-2`` passed every function check, with four mutants alive: 3, 18
and 19 over all modules and 95 in the control logic (27 of 30, 19 of 20).
Survivor 95 inverts the reset term of strip 2's clock-gate enable, the case of
a gated register that misses reset. ``reset_core`` now resets the core at a
moment when all three record slots are taken, stage A is idle and every strip
gate is off, with the strips still holding their last event, and checks the
next event word for word (commit ``edaf4a9``). A probe showed the state is
reached, but the mutant still passes: the flags that skip the reset are
cleared by the first ``event_start`` before anything reads them.

The equivalence checker then proved survivors 18 and 19 on their memory
wrappers, with reset and scan held off, and found the stuck-at-0 twin of 18
different on the same block. Survivor 95 is different at the ports of stage A
(a write address while its write enable is low), and survivor 3 got no answer
on stage A. Each stays listed as a miss in ``doc/verification.rst`` with its
reason, and ``runs/mutant-proofs.rst`` has the runs.

Whole sign-off
--------------

The whole run ``signoff-3`` (``signoff run signoff/onega_cs.toml -j 3
--record``, commit ``d098070``, layout ``route-p3c``) gave SIGNOFF PASS in
1 h 43 min: 29 checks passed, and frozen, antenna, levels, faults and record
had nothing to judge. It ran with the machine's other work kept below it in
memory, and its process reached 28 GB. A first start at six cores beside the
seeded DRC runs was killed for lack of memory after equivalence had passed.
The project's own checks (``make checks-final``) pass on the same netlist:
scan shift through all eight chains at 0 and ±2.5 ns of ``reg_clk`` skew,
the four-state reset check and the targets.

.. list-table::
   :header-rows: 1

   * - class
     - ``signoff-2`` (``8d8c3e3``)
     - ``signoff-3`` (``d098070``)
   * - setup at SS
     - +55.1 ps
     - +52.3 ps (func); shift +1.51 ns
   * - hold at FF
     - +6.4 ps
     - +6.5 ps (func and shift)
   * - slew and capacitance
     - pass
     - pass
   * - clock
     - pass
     - pass; ``clk`` skew 23.8 ps, latency 300 ps at SS, clock slew 24.5 ps,
       port skew 12.7 ps
   * - routing
     - pass, 0 markers
     - pass, 0 markers, 804 mm of wire, none on M1
   * - antenna
     - not applicable (the kit has no rules)
     - not applicable
   * - DRC
     - fail, ``V0.M1.AUX.3`` 2 markers
     - pass, 0 markers beyond stock in the default draw; 344 of 442 windows
       clean over nine seeds
   * - LVS
     - pass (traced, no deck)
     - pass (traced, no deck)
   * - power and drop
     - 91.8 mW, 0.82% fed from whole M7 pins
     - 91.8 mW, 1.30% fed at the M8 crossings
   * - function
     - pass; mutants 90% and 95%; coverage 99.8% and 99.6%
     - pass; the same, with the new ``reset_core`` step

Setup moved from +55.1 to +52.3 ps because the router no longer takes M1 for
short connections. The worst path is again the transfer loop from a ghost
memory into a lane's ``result_residual``.

Not checked
-----------

- 98 of the die's 442 DRC windows were checked by none of the nine runs.
- The memories have typical models alone, so their timing at SS and FF, their
  power and the drop are estimates.
- Survivors 3 and 95 are neither caught nor proved.
