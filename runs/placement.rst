Placement at DIST_POSITIONS 3
=============================

Run ``place-p3`` on commit ``96f2877``: ``make place`` (synthesis, floorplan,
power grid, scan swap, global placement, scan stitch, detailed placement) at
four threads, 1 min 52 s. Timing is at SS 0.63 V 100 C with 5% derates, 35 ps
setup uncertainty, estimated wires and ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - DIST_POSITIONS 9 (``place-p9``)
     - DIST_POSITIONS 3 (``place-p3``)
   * - logic cells
     - 148,986
     - 119,982
   * - die
     - 270.5 × 180.4 µm
     - 251.1 × 167.4 µm
   * - utilization at the floorplan, after placement
     - 52.8%, 58%
     - 53.1%, 59.0%
   * - worst setup slack, total
     - +48.0 ps, 0
     - +60.9 ps, 0
   * - scan chains
     - 8 of 3,373 or 3,374
     - 8 of 3,198 or 3,199, two lockup latches in chain 0

What limits timing is the transfer loop, as planned. The worst path runs from
the ghost memory of strip 2 (read data 240 ps after the clock) through the
crossbar and word select of lane 3, the borrow chain of the 16-bit subtract and
the select of the kept difference, into ``u_lane.result_residual[15]`` of lane
3, 987 ps in all. The next is the area multiplier of the density intake
(+79.5 ps), then the same loop in the other lanes. The lanes sit in the centre
channel between the two columns of ghost and particle memories, so the
crossbar wires stay within the channel. Nothing in the RTL had to change for
timing at this stage.

The placement's congestion estimate flags 80 gcells, each over by one or two
tracks, all horizontal, between x = 134 and 143 µm: the mouth of the lane
channel, where the four lanes' result words cross to the ghost banks of the
other column. The picture (``doc/layout.png``) shows the cells packed evenly,
with the macro columns and the record store where the floorplan puts them and
the keep-out empty.

Not checked here: hold (ideal clocks), routing, drop.
