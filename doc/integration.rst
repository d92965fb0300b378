Integration
===========

Onega-CS is handed to the chip as one hard block of 251.1 × 167.4 µm in ASAP7.
Its pins are on M4 and M5 at three edges, its supply pins are the M7 straps
over the whole block, and it draws nothing above M7, so the chip routes over it
on M8 and M9. The block comes in two revisions with the same outline, pins and
views, and the chip instantiates one of them.

The figures below are from the base revision with the clock-gated register
banks and the survivor valid gated by reset, built from commit ``6bf4f8a``
(``route-g4``), and from its hand-off run ``handoff-g4`` unless a row names
another run.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 251.1 × 167.4 µm (42,034 µm²), origin at the south-west corner
   * - core
     - 246.78 × 163.08 µm, 2.16 µm inside every die edge
   * - keep-out
     - 15 × 15 µm at the south-east corner of the die, x 236.1 to 251.1 µm,
       y 0 to 15 µm, empty on M1 to M7
   * - utilization
     - 51.2% of the core less the keep-out (``route-g4``; 53.1% when the
       outline was frozen)
   * - cell name
     - ``onega_cs`` in both revisions

The keep-out is kept for the chip's process and voltage monitor. It lies on
the die's corner, so the chip reaches the monitor across the block's south and
east edges on any layer. The block holds no cell, tap, rail, strap, via, pin or
wire in it on M1 to M7 (:doc:`spec`, Keep-out):

- The floorplan puts a routing obstruction on each of M1 to M7 and a placement
  blockage over the square and a guard band of 0.09 µm along its west and north
  sides (x 236.01 to 251.1 µm, y 0 to 15.09 µm), and cuts the rows there.
- The nearest shapes of the block are the M1 and M2 rails ending at
  x = 235.98 µm and running along y = 15.12 µm, and the M7 supply straps at
  x = 241.76 µm (``VSS``) and 242.46 µm (``VDD``), which start at
  y = 15.16 µm. Every one of them stands at least
  0.09 µm from the square, more than the largest spacing rule of M1 to M7
  (0.072 µm), so the chip may draw up to the square's edge.
- ``make keepout-check`` holds the routed DEF of each revision to it.

The abstract keeps shapes as drawn within 20 µm of the die edge, which takes in
the whole square, and leaves out the floorplan's obstructions over it, so the
square is open in ``views/base/onega_cs.lef`` and ``views/eco/onega_cs.lef`` on
every layer.

Pins
----

Every signal pin is a rectangle that touches its die edge, on a track of its
layer, every fourth track (0.192 µm) along the edge. The order is the block's
written pin order, ``flow/pins.csv``, placed as it stands by the floorplan
(:doc:`spec`, Pins): each interface is one contiguous group in bit order, and
reserved bits keep their places. ``views/onega_cs.pins.csv`` lists every pin
shape with its edge, its order along the edge, layer, centre and size; the
hand-off fails if its order differs from ``flow/pins.csv``, and sign-off holds
each revision's build to the committed file. West and east pins are counted
from the south, north pins and the supply straps from the west.

.. list-table::
   :header-rows: 1

   * - edge, layer, pin shape
     - order, with the centre of the first and last pin of each group
   * - west, M4, 0.084 × 0.024 µm, 113 pins
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_en``, ``scan_mode``
       (y 80.652 to 82.380 µm); ``rst_n`` (83.340), an empty slot, ``clk``
       (83.724); ``rho_valid``, ``rho_ready``, ``rho_data[0]`` to
       ``rho_data[31]`` (84.684 to 91.020); ``cand_tvalid``, ``cand_tready``,
       ``cand_tlast``, ``cand_tdata[0]`` to ``cand_tdata[63]`` (108.060 to
       120.732)
   * - north, M5, 0.024 × 0.084 µm, 77 pins
     - ``reg_wdata[0]`` to ``reg_wdata[31]``, ``reg_addr[0]`` to
       ``reg_addr[7]``, ``reg_we``, ``reg_req`` (x 116.748 to 125.196 µm); an
       empty slot, ``reg_clk`` (125.580), an empty slot; ``reg_rst_n``,
       ``reg_ack``, ``reg_rdata[0]`` to ``reg_rdata[31]`` (125.964 to
       133.068). The group steps over the block's M5 supply straps, seven slots
       in all.
   * - east, M4, 0.084 × 0.024 µm, 75 pins
     - ``scan_out[0]`` to ``scan_out[7]`` (y 83.052 to 84.396 µm);
       ``out_tvalid``, ``out_tready``, ``out_tlast``, ``out_tdata[0]`` to
       ``out_tdata[63]`` (137.772 to 150.444)
   * - south
     - no pins

The ports and their function are in :doc:`interface`.

Supply
------

The supply pins are the block's M7 straps, 23 of ``VDD`` and 23 of ``VSS``,
each 0.544 µm wide and running north to south from y = 2.151 to 165.249 µm,
but for the two over the keep-out (``VSS`` at x = 241.76 µm and ``VDD`` at
242.46 µm), which start at y = 15.162 µm.
Each net repeats every 10.8 µm. ``VSS`` centres lie at x = 4.160 + 10.8 k µm
and ``VDD`` centres at x = 4.864 + 10.8 k µm, for k = 0 to 22. Under them the
block has its own grid (``flow/power_grid.tcl``).

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch
     - use
   * - M1, M2
     - 0.018 µm
     - 0.54 µm
     - rails on every row
   * - M5
     - 0.12 µm
     - 5.4 µm, 2.16 µm over the memories
     - straps
   * - M6
     - 0.288 µm
     - 5.4 µm
     - straps
   * - M7
     - 0.544 µm
     - 10.8 µm each net
     - straps, the block's supply pins

The drop limit is 3% of the supply on each rail. We split it as a contract
between block and chip:

- The chip feeds the block through its own M8 straps, running east to west,
  at least one of each rail every 21.6 µm, each crossing every M7 supply pin of
  its net with a via array at the crossing.
- The chip grid, from its bumps to those crossings, takes at most 1.5
  percentage points of the drop.
- The block, from the crossings to its cells, takes at most 1.5 percentage
  points.

Sign-off measures the block's drop with that feed and no more: one source at
each crossing, ``VDD`` straps at y = 5.4 + 21.6 n µm and ``VSS`` straps at
y = 16.2 + 21.6 n µm, 183 points on ``VDD`` and 161 on ``VSS``
(``signoff/onega_cs.supply.toml``, from ``scripts/supply_feed.py``). With
this feed the base revision drops 1.24% on ``VDD`` and 1.28% on ``VSS`` at
69.9 mW (whole run ``signoff-g4``), worst at strip 2's particle memory, within
the block's 1.5 points, which sign-off holds as its limit. The memories' power is an estimate, so the drop is one
too. The ECO revision has the same grid and feed.

Clocks
------

Both clocks have their trees inside the block and enter at the west (``clk``)
and north (``reg_clk``) edges. The clock tree report of the tree stage
(``build/flow/reports/7_cts.clock.rpt``, run ``route-g4``) gives the late
arrival at the registers with placement parasitics and a ``BUFx4_ASAP7_75t_L``
driving the port.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - arrival min, mean, max
     - skew
   * - ``clk``
     - SS
     - 25,533
     - 361.7, 373.7, 388.6 ps
     - 26.9 ps
   * - ``clk``
     - FF
     - 25,533
     - 212.2, 223.0, 237.0 ps
     - 24.8 ps
   * - ``reg_clk``
     - SS
     - 65
     - 69.8, 70.3, 70.6 ps
     - 0.8 ps
   * - ``reg_clk``
     - FF
     - 65
     - 40.6, 41.1, 41.5 ps
     - 0.9 ps

The memories' clock pins hang on the register tree and arrive from 41.4 ps
before to 10.6 ps after the flops' mean at SS. Of the ``clk`` registers, 826
are on ungated branches and the rest behind one or two of the block's 488
clock gates; the tree is balanced through the gates.

The timing views give the routed latency from the pin, extracted, with an
ideal edge at the port and the block's derates (early 0.95, late 1.05). The
shortest and longest paths cover every register and memory clock pin.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``, shortest to longest
     - 275.2 to 341.2 ps
     - 203.4 to 254.5 ps
     - 162.0 to 206.3 ps
   * - ``reg_clk``, shortest to longest
     - 49.0 to 56.2 ps
     - 36.8 to 42.2 ps
     - 29.9 to 34.3 ps

The chip balances each clock pin against its own registers with the views'
latency as the pin's insertion delay. Port budgets inside the block count from
the mean arrival at its registers (:doc:`interface`), and the views carry the
interface paths with the tree included, so the chip's skew at the pin is timed
at the top.

Inside the block hold is repaired with a margin of 10 ps (``hold_margin`` in
``flow/route.tcl``), and the routed base keeps +8.3 ps at FF in the router's
extracted timing and +8.4 ps in sign-off's (``route-g4``, ``signoff-g4``). The chip's balancing moves only the interface
paths, which the views time. That margin is what the inner paths keep for a
slower edge at the pin and for crosstalk, which neither the block's timing nor
the views count, so the chip must not spend it.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - lane priority
     - database and netlist
     - committed views
   * - base
     - fixed, lower lane first
     - ``build/flow/8_route.odb``, ``build/flow/final/onega_cs.v``
     - ``views/base/``
   * - eco
     - rotating (:doc:`spec`)
     - ``build/eco/flow/9_eco.odb``, ``build/eco/flow/final/onega_cs.v``, made
       by its script on the base's routed database
     - ``views/eco/``

Both revisions define the cell ``onega_cs`` in the libraries ``onega_cs_ss``,
``onega_cs_tt`` and ``onega_cs_ff``, with the same outline, pin shapes and
supply straps. The chip selects a revision by the files it reads: the netlist
or GDS of one revision together with the abstract and Liberty views of the
same one. It never reads both, since they define the same cell. The pin order
is one file for both, and sign-off holds each build to it.

Timing views
------------

Each revision has Liberty views at three corners, written by
``write_timing_model`` on the routed database with the extracted SPEF.

.. list-table::
   :header-rows: 1

   * - corner
     - conditions
     - ``clk`` minimum period
     - clock to output, mean of 109 outputs
   * - SS
     - 0.63 V, 100 °C
     - 1,027.6 ps
     - 438.6 ps
   * - TT
     - 0.70 V, 25 °C
     - 790.2 ps
     - 315.2 ps
   * - FF
     - 0.77 V, 0 °C
     - 676.2 ps
     - 245.2 ps

At SS the minimum period leaves 83.4 ps of the 1,111 ps period, the router's
setup slack. The ECO revision's views (layout ``eco-layout-g4``, hand-off
``handoff-g4``) give the same clock to output, 438.6, 315.2 and 245.2 ps at
SS, TT and FF, and a minimum period of 1,056.3 ps at SS, its router's setup
slack of 54.7 ps. Their ``clk`` latencies lie within 0.3 ps of the base's at
every corner. Clock to output is read at an ideal clock edge and the smallest
load of the table.

The views are written so that they hold at the top:

- Each corner is written in a session with that corner's libraries alone.
  With several corners loaded, every view would take the slow corner's clock
  to output. The build checks that clock to output falls from SS to TT to FF
  on every output.
- They come from the functional SDC less its ``set_driving_cell`` line
  (``build/handoff/onega_cs_func_model.sdc``, made at build time). The model
  writer would otherwise count the port's buffer into every arc. The chip times
  its own drivers.
- The TT views take the kit's TT libraries. The memories have typical models
  alone, derated by 10% each way, so arcs through them at SS and FF are
  estimates. The first lines of those views say so.
- The kit has one set of RC rules, so one extraction serves every corner. The
  three SPEF files of a revision are the same file under three names.

What they leave out:

- Shift mode. ``scan_en`` and ``scan_mode`` are held low, as in functional
  mode. The chip times shift from ``onega_cs_shift.sdc`` with the netlist and
  SPEF.
- Exceptions with ``-through`` or ``-to``. In this SDC those are the register
  port crossings inside the block, which no port arc passes.
- Power, leakage and noise.
- The resets as asynchronous inputs. ``rst_n`` and ``reg_rst_n`` appear with
  a setup arc to their own clock, from the one-period bound of the SDC, and no
  hold arc.

Views and rebuilding
--------------------

``make handoff`` writes each revision's views into ``build/handoff/REVISION/``
from its routed database and final netlist alone. The ECO revision joins as
soon as its database exists, ``build/eco/flow/9_eco.odb`` or
``build/eco/flow/final/onega_cs.odb`` (``ECO_DATABASE`` and ``ECO_NETLIST``
name other paths).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - committed
   * - ``onega_cs.gds``
     - copy of the final GDS
     - no
   * - ``onega_cs.v``
     - final netlist
     - no
   * - ``onega_cs.lef``
     - abstract with the supply pins
     - ``views/REVISION/``
   * - ``onega_cs_ss.lib``, ``_tt``, ``_ff``
     - Liberty views
     - ``views/REVISION/``
   * - ``onega_cs_ss.spef``, ``_tt``, ``_ff``
     - extracted parasitics, one extraction
     - no
   * - ``onega_cs_func.sdc``, ``onega_cs_shift.sdc``
     - each mode's constraints as read on the routed design, with the port
       budgets written against a register clock pin, so they read without the project's own Tcl procedures
     - no
   * - ``onega_cs.pins.csv``
     - pin order from the final DEF, checked against ``flow/pins.csv``
       (``flow/pin_order.py``)
     - ``views/onega_cs.pins.csv``

Every committed view begins with a comment that names its revision, the make
target and the script. The views carry no date or path of the machine that
built them, and the base views came out byte for byte the same at one and at
three threads. To rebuild and compare::

    make final
    make handoff THREADS=3
    make views
    signoff run signoff/onega_cs.toml --only rebuilt --out build/signoff/rebuilt -j 2

``make views`` copies the built views into ``views/``. The sign-off's rebuilt
check holds the committed views to the build, so a layout change needs a new
``make views`` and a commit. ``make handoff-bad`` shows the project's own checks
failing: the pin order on a DEF whose ``clk`` pin has left the west edge, and
the pin order on a DEF with ``cand_tdata[16]`` and ``[17]`` swapped against
``flow/pins.csv``, the view check on a fast view that carries the slow
corner's clock to output, and on an abstract with an M4 shape across the
keep-out.
