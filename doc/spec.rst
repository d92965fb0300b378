Onega-CS design specification
=============================

Onega-CS removes pileup from one detector region's event by constituent
subtraction. An event brings up to 128 particle candidates in four φ strips of
32 and eight pileup densities, one for each band of four η rows. Ghosts sit on
a 32 by 32 grid of cells (η rows by φ columns), and each strip owns eight
columns. Every particle is paired with its nine nearest ghosts, the pairs are
taken in order of distance, and each pair moves the smaller of its two residual
momenta out of both members. Particles with momentum left are sent on.

The engine takes a new event every 405 cycles of the 900 MHz core clock and
delivers the last output word of an event within 1,230 cycles of its first
input word. It is one flat block, ``onega_cs``, in ASAP7 with 14 SRAM macros.
Ports, registers and the outcome of every collision are specified in
:doc:`interface`.

Data formats
------------

Candidates
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``
     - pT, unsigned
   * - ``[25:16]``
     - η position: cell ``[25:21]``, offset ``[20:16]``
   * - ``[35:26]``
     - φ position: cell ``[35:31]``, offset ``[30:26]``
   * - ``[63:36]``
     - carried through unchanged

A position is a 5-bit cell index over a 5-bit offset in 1/32 of a cell, so the
position in cell units is ``cell + offset/32``. The strip is ``[35:34]``, the
top two bits of the φ cell, and the column within the strip is ``[33:31]``.

A word with pT 0 is a placeholder. It is not stored, makes no pairs and counts
toward no limit, but its ``cand_tlast`` ends the event as usual. An event made
only of placeholders is empty.

Each strip stores at most 32 particles and an event at most 128. A candidate
beyond either limit is dropped and counted in ``CAND_DROPPED``. Because four
strips of 32 hold exactly 128, the event limit never drops a word that the strip
limit would keep. A particle's index within its strip (0 to 31) is its arrival
order among the stored particles of that strip.

Densities
~~~~~~~~~

A density word carries ρ in ``[15:0]`` and the band number in ``[18:16]``.
Bits ``[31:19]`` are ignored. Eight words, band 0 to 7 in order, form the
density set of one event, and set *n* after ``rst_n`` belongs to event *n*.

The intake keeps the next expected band and follows these rules.

- After ``rst_n`` the intake is unsynchronized. Words are dropped and counted in
  ``RHO_DROPPED`` until a band 0 word arrives, which opens a set.
- A word of the expected band is taken. Band 7 closes the set.
- A word of a later band than expected is taken. The bands skipped over are
  missing, and band 7 closes the set.
- A word of an earlier band than expected, other than band 0, is dropped and
  counted in ``RHO_DROPPED``.
- A band 0 word while a set is open closes that set with its remaining bands
  missing, and then opens the next set.
- With no set open, a word of band *w* > 0 opens a set in which bands 0 to
  *w* − 1 are missing.

A missing band has ρ = 0. Every set closed with a missing band is counted in
``RHO_DAMAGED``. One lost word therefore damages only its own event, and the
next band 0 word is given to the next event. An extra word is not detected. An
extra band 0 word, or an extra word of any band between two sets, makes a set
of its own, so every later event takes the set before its own until ``rst_n``,
and ``RHO_DAMAGED`` counts it once. A set whose band 7 word is lost
closes only when the next band 0 word arrives, so the last event before a pause
in the density stream waits for the next event's densities.

Ghost start values
~~~~~~~~~~~~~~~~~~

The register ``GHOST_AREA`` is sampled once per set, at the edge that takes
the set's first word, and that value serves all eight bands of the event.
Density sets are held two deep. Out of reset, ``rho_ready`` is low only while
no set is open and both are in use, and while a band 0 word is held. A band 0 word that closes an open set is taken and held
as the next set's first word until a set is free. A ghost in row *r* starts at

``S(band) = min((ρ(band) × area) >> 16, 0xFFFF)``, with band = *r* / 4.

Window
~~~~~~

Positions are compared in units of 1/32 cell. For a particle at cell *c* with
offset *o* on one axis, a ghost in row or column *g* lies at

``D = 32 × (c − g) + o − 16``

and the squared distance is ``R2 = Dη² + Dφ²`` in units of 1/1024 cell².

The window centre is the particle's cell, clamped to 1 to 30 on each axis, so
that a particle at the grid edge still has nine distinct ghosts. Window
position *p* (0 to 8) is the ghost at ``(kη + p/3 − 1, kφ + p%3 − 1)`` around
the centre ``(kη, kφ)``.

The 3 by 3 block around the cell is not always the nine nearest ghosts. Let
``a = |oη − 16|`` and ``b = |oφ − 16|``, let the long axis be η if
``a ≥ b`` and φ otherwise, and let *L* and *S* be the long and short values.
Let ``s = +1`` where ``o ≥ 16`` and −1 otherwise, on each axis. When

- ``3L + S > 32``,
- neither axis is clamped (the cell is 1 to 30 on both axes), and
- the cell two steps along the long axis, ``c + 2s``, is on the grid,

the far corner of the block, the position with offsets ``(−sη, −sφ)``, is
replaced by the ghost two cells away along the long axis,
``(cη + 2sη, cφ)`` or ``(cη, cφ + 2sφ)``. That ghost is then nearer than the far
corner, and the nine ghosts are the nine nearest. A tie (``3L + S = 32``)
keeps the corner. At a clamped edge the plain shifted block is used. The
choice is made once per particle at intake and stored with its cell index as
four bits: replace, long axis, ``sη`` and ``sφ``.

Bins
~~~~

A pair's bin is ``min(R2 / 288, 15)`` with integer division, so bins 0 to 14
are 0.28 cell² wide and bin 15 takes everything from 4,320 up. The window's
farthest unclamped ghost lies at 4,608.

Banks and pairs
~~~~~~~~~~~~~~~

A ghost belongs to the bank of its column's strip, ``column[4:3]``. Within a
bank, word ``row × 2 + column[2]`` holds four ghosts of 16 bits, field
``column[1:0]`` at bits ``[16f+15:16f]``. A pair is own-bank when its ghost's
bank equals the particle's strip and cross-bank otherwise. Windows never reach
further than the neighbouring strip.

Pair lists
~~~~~~~~~~

Each strip's list is sorted by bin. Within a bin, own-bank pairs come before
cross-bank pairs, and each class keeps particle order and then window order.
Every bin starts on a new word, and a word holds six pair fields and the bin:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[10j+9]``
     - valid, pair field *j* (0 to 5)
   * - ``[10j+8:10j+4]``
     - particle index within the strip
   * - ``[10j+3:10j]``
     - window position
   * - ``[63:60]``
     - bin of every pair in the word

The valid fields of a word are a prefix, and every word but the last of a bin
is full. With at most 288 pairs in a strip the list needs at most 61 words,
because each of the 16 bins wastes at most five fields. The list of the event
occupies words 0 to ``W − 1`` of its half of the pair memory.

Transfer rule
~~~~~~~~~~~~~

A pair of particle residual *p* and ghost residual *g* takes ``m = min(p, g)``
out of both, so ``p' = p − m`` and ``g' = g − m``. Every particle residual
starts at its pT, and every ghost at its band's start value.

Survivors
~~~~~~~~~

Stored particles leave in arrival order with a residual above zero, and with
pT replaced by the residual. The last survivor carries ``out_tlast``. An event
with no survivor, an empty event included, sends one word of zeros with
``out_tlast``. Placeholders and dropped candidates never appear at the output.

Update schedule
---------------

The update of an event is a sequence of issue cycles, counted from 0. In each
issue cycle every lane *s* has a head, the first pair of strip *s*'s list that
it has not issued, or none once its list is done.

- The current bin is the lowest bin among the heads.
- A lane whose head is in the current bin is eligible.
- An eligible lane issues its head unless a lower eligible lane needs the same
  bank. Two heads on the same ghost need the same bank.
- The others hold their head for the next cycle.

The update ends after the cycle that issues the last pair, or after issue cycle
359, whichever comes first. Pairs not issued by then are not processed, and
their number, nine times the stored particles less the pairs issued, is the
event's unreached count. An event without pairs ends its update at once, with 0
unreached.

Two pairs of one cycle never share a bank, a ghost or a particle, so the values
after each cycle are those of taking its pairs one at a time in any order. The
schedule depends only on the four lists, which lets the reference model give
the exact residuals and unreached count of every event. The hardware keeps
every lane's next pair ready at the decode queue, so no cycle is lost to list
fetch, and the schedule above holds cycle for cycle.

Rotating priority (ECO revision)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO revision replaces the fixed order by a two-bit pointer. Conflicts are
resolved in the order pointer, pointer + 1 and so on, modulo four. In a cycle
in which a conflict stalls at least one lane, the pointer moves to one past the
first winner, in that order, whose bank also had a stalled lane. The pointer is
0 at the first issue cycle of every event. With two conflicts in one cycle the
pointer therefore follows the winner that comes first from the pointer.

Event pipeline
--------------

Three stages run on three different events, and each starts when its input
event is ready and its resources are free. Backpressure on ``out_tready``
stalls the engine stage by stage, and ``cand_tready`` falls between events
while stage A cannot start.

.. list-table::
   :header-rows: 1

   * - stage
     - work
     - cycles
   * - A, capture and sort
     - accept candidates and densities, write records, fill the strip arrays,
       count pairs by bin, place them into the pair memory, compute the start
       values
     - at most 373 from the first word
   * - B, update
     - start window, update loop, drain, readout
     - 32 + at most 360 + 3, then a 32-cycle readout that overlaps the next
       start window
   * - C, output
     - read records in arrival order, substitute residuals, send survivors
     - 128 words at one a cycle, up to twice that while record reads meet
       record writes

Stage A
~~~~~~~

Intake accepts one candidate word a cycle. A stored candidate is written to the
record store and to its strip's arrays: offsets, cell with window choice, and
pT. After ``cand_tlast`` each strip's distance unit makes two passes over its
particles. The count pass scores every window position and counts pairs by bin
and class. The sort then derives each bin's first word and the first slot of
each class. The place pass scores the positions again and puts every pair into
its slot. A distance unit scores ``DIST_POSITIONS`` positions of one particle a
cycle, so a particle takes ``ceil(9 / DIST_POSITIONS)`` cycles in each pass.

The place pass collects pairs into staging words, one for each bin and class.
A full staging word joins a queue for the pair memory's single write port, and
the place pass stalls while the queue cannot take the words of one more cycle.
A staging word owns the fields of its word that belong to its class, and writes
them all with the write mask, so unused fields are written as zeros. After the
place pass every partly filled staging word is flushed in the same way.

Stage A of event *e* ends when the place passes and flushes of all four strips
are done and density set *e* is closed. Its budget is 373 cycles from the first
word at every ``DIST_POSITIONS`` from 3 to 9 and every arrival order. At 3 the
worst case is 128 cycles of intake, 96 of counting, 96 of placing, up to 32 of
flushing and a few of pipeline, about 360.

Stage B
~~~~~~~

Stage B of event *e* starts when stage A of *e* has ended and the loop and drain
of *e* − 1 are done. At its start it takes over the cells, start values, pair
list half and counts of *e*.

- Start window, 32 cycles: every strip writes its 32 pT values into its half of
  the particle memory, and the ghost valid bits are cleared. The decode queues
  fetch their first words.
- Loop: the issue cycles of the update schedule, starting once the readout of
  *e* − 1 has finished, because both use each strip's particle read port.
- Drain, 3 cycles: the last results reach the memories.
- Readout, 32 cycles: the final residuals of all four strips move into the
  output stage's residual buffer, four a cycle. It starts once stage C has
  finished event *e* − 1.

Stage C
~~~~~~~

Stage C of event *e* starts when its readout is done. It reads the event's
records in arrival order. For each record the strip comes from its φ bits and
the index within the strip from a running count for each strip, and together
they select the residual. A record read that meets a record write on the same
macro waits a cycle, since writes come from the candidate stream and cannot
wait. Stage C ends, and frees its records and the residual buffer, once it has
read the event's last record. Its last words may then still wait in the output
queue.

Resources and their depth
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - resource
     - depth
     - written by
     - freed when
   * - records
     - 3 events
     - A
     - C of that event ends
   * - offsets, pT array
     - 1 event
     - A
     - B's start window has read the pT values
   * - cells with window choice
     - 2 events
     - A
     - B's loop ends
   * - density sets and start values
     - 2 events
     - A
     - B's loop ends
   * - pair lists, counts
     - 2 events
     - A
     - B's loop ends
   * - particle memory halves
     - 2 events
     - B
     - B's readout ends
   * - ghost banks and valid bits
     - 1 event
     - B
     - B's loop ends
   * - residual buffer
     - 1 event
     - B's readout
     - C ends

Stage A of *e* + 1 can start as soon as the start window of *e* has read the
pT array and stage C of *e* − 2 has ended. In steady state stage B sets the
pace at 395 cycles, under the 405-cycle slot. The worst latency at
``DIST_POSITIONS`` 3 is about 360 (A) + 33 (waiting for B) + 395 (B) + 32
(readout) + 256 (C with collisions), about 1,080 cycles, under the 1,230 of the
requirement.

Memories
--------

.. list-table::
   :header-rows: 1

   * - macros
     - master
     - contents
   * - 2
     - ``fakeram_256x64``, single port
     - records, 3 events of 128, even records in one macro and odd in the other,
       address ``slot × 64 + k / 2`` for record *k* of slot ``event mod 3``
   * - 4
     - ``fakeregfile_64x64``, two ports
     - particle residuals of one strip, 2 events of 32 words, residual in bits
       ``[15:0]``
   * - 4
     - ``fakeregfile_64x64``, two ports
     - ghost residuals of one bank, 64 words of four ghosts
   * - 4
     - ``fakeregfile_128x64``, two ports
     - pair lists of one strip, 2 events of 64 words

Every macro sits behind a wrapper, and every macro port clock passes a clock
gate that opens only when that port is enabled. The kit has no usable model of
the two-port macros, so the project models them from their LEF pins. A read
and a write of one address on the same edge return undefined data in our
model, as in a real register file, and the design never uses such a read.

The transfer loop
-----------------

A pair issued in cycle *t* has its read addresses captured at edge *t* + 1. In
cycle *t* + 1 the lane takes the particle residual and the ghost word through
the bank crossbar, picks the ghost's field, substitutes forwarded values,
computes both differences, keeps the one that does not borrow, zeroes the
other member and registers both results at edge *t* + 2. The first result stage
drives the write ports, so the memories change at edge *t* + 3. A second result
stage keeps the result one more cycle for forwarding.

The two result stages cover exactly the two cycles in which memory is stale.
The lane's particle value comes, in priority order, from the first result stage
if it holds the same particle, from the second if it does, and from memory
otherwise. A particle is only ever touched by its own lane.

The ghost value comes from either result stage of any lane that holds the same
ghost, first stage first. Otherwise, if the ghost had not been touched in this
update when the pair issued, it is the start value. The ghost's valid bit is
looked up in the issue cycle, before the pair sets it, and travels with the
pair, so the banks need no clearing. Otherwise the value is the ghost's field of
the memory word.

Four ghosts share a word, so a read can meet the masked write of a neighbour
ghost on the same edge, and a real register file returns undefined data then.
Each result therefore carries the full ghost word as it stands after its own
write. The lane takes the word from the first result stage of any lane that
holds the same bank and word, else from the second, and from memory only when
neither does. Its own result's word is that word with its own field replaced.
This way no lane ever uses a word read on the edge where it is written.

The forwarding selects are compared at issue from registered indices. The loop
from one lane's result register, through another lane's forwarding multiplexer
and subtractor, back to a result register is the single-cycle path that decides
the clock, and it must close at the slow corner.

Clocks, resets and scan
-----------------------

``clk`` (1.111 ns) runs the whole engine. ``reg_clk`` (10 ns) runs only the
register port's front end at the north edge, and is asynchronous to ``clk``.
The register crossing is described in :doc:`interface`.

Resets
~~~~~~

Each reset asserts asynchronously and leaves through a two-flop synchronizer of
its own domain. The flops behind it take a synchronous reset, because ASAP7 has
no scan flop with an asynchronous one. Only control and valid flops are reset.
``scan_mode`` bypasses both synchronizers so that the tester controls reset.

``rst_n`` alone resets the whole core: every stage, the density intake (which
becomes unsynchronized), the settings (``GHOST_AREA`` returns to its reset
value) and the counters. An event in flight is lost without ``out_tlast``. The
sources and the consumer are required to restart at an event boundary with the
reset. ``cand_tready``, ``rho_ready`` and ``out_tvalid`` are gated by the
asynchronously asserted reset, so no transfer completes on the edge at which
the reset takes effect. ``rst_n`` must stay low for at least four ``clk`` cycles. A register
request that arrives while the core is in reset waits and is served after the
reset ends.

``reg_rst_n`` alone resets the register port's request and acknowledge flops.
It changes no setting and no counter, and the core keeps running. It acts at
``reg_clk`` edges and holds the port through the second ``reg_clk`` edge after
it rises, so ``reg_ack`` is low once ``reg_clk`` has run in reset. The engine
does not need ``reg_clk``, which may stop between accesses.

Clock gating
~~~~~~~~~~~~

Every gate is a kit clock-gating cell (``ICGx1``) written in the RTL behind
the wrapper ``ocs_clock_gate``, with its test enable on ``scan_en``. The
wrapper ORs the synchronized reset into the enable, so every gated flop sees
clock edges while reset is held, and ``scan_en`` opens every gate for shift.
Synthesis keeps the gates as written and infers none.

Unit gates switch off the distance and sort units of a strip outside its part
of stage A, the lanes and the decode outside stage B, the output stage when
idle, and each macro port when its enable is low.

Inside the units the storage is gated by word, one gate for each group of
flops that is written together. A gated word loads on every edge that its gate
passes, so it needs no hold multiplexer where the enable is the write
condition itself. Release 1.1 clocked these banks on every cycle while they
held, and they took most of the block's sequential and clock power (see
*Power* below). Release 1.2 adds the 456 gates in the table.

.. list-table::
   :header-rows: 1
   :widths: 22 12 14 52

   * - bank
     - gates
     - flops a gate
     - enable
   * - strip arrays (intake), one record slot
     - 128
     - 54
     - the slot is written: a stored candidate word whose strip and index
       decode to the slot. The cell word of the other half keeps its value
       through its multiplexer.
   * - sort, one key (bin and class) of a strip
     - 4 × 32
     - 72
     - the event starts, a scored lane of the count pass or a pending pair of
       the place pass carries the key, the setup step covers it, or its
       staging word is full. The staging fields and key counters keep their
       multiplexers.
   * - residual buffer, one particle index of four strips
     - 32
     - 64
     - a readout word of that index arrives
   * - output queue, one entry
     - 8
     - 65
     - a word is pushed into the entry
   * - decode word queue, one word of a strip
     - 4 × 4
     - 64
     - a word is written into that place, shifted into it, or (head word) a
       field is taken from it
   * - ghost valid bits, one row of a bank
     - 4 × 32
     - 8
     - the update clears the bits, or an issued pair sets a bit in the row
   * - ghost start values, one band of one half
     - 16
     - 16
     - the half is cleared or the band's value is computed

Each enable is formed in the cycle of the write from registered signals
through a decoder or a short compare, so that it reaches the gate within the
period at SS although the gate's clock arrives earlier than its flops' clock.
The write conditions that they replace had at least 70 ps of setup slack at SS
in release 1.1, and the enables avoid the deep part of the sort's placement
logic by taking a superset of its writes: every key with a pending pair, not
only the fields that take one. The reset term and ``scan_en`` fan out to
every gate through buffer trees. Gate enables are timed like any other
endpoint, with no exception.

The per-word gates of the sort, the residual buffer, the output queue, the
decode and the ghost banks sit behind their unit gate, so their flops see
edges only when both are open. Only control and valid flops, the pipelines
between the units, the lanes' result stages and the register port stay on
ungated branches.
Power
~~~~~

Release 1.1 read 91.9 mW in sign-off's power check, on the ``workload`` run at
TT with the limits' fixed macro estimates (24.0 mW) included. Its groups were
54.4 mW in the macros, 22.7 mW in sequential cells, 10.9 mW in the clock tree
and 3.9 mW in combinational cells. Each of the 25,600 flops costs about
0.9 µW on every edge it sees, whether it loads or not, and the clock tree
drives every one of them. The banks gated above took 18.0 mW of the
sequential group (``runs/release-1.2.rst`` has the table by unit and by bank).

We expect the gated banks to keep about 1.5 mW for the edges they still see,
and the new gates to add about 0.3 mW. The clock tree then drives about 5,100
sinks in place of 25,600, and we expect it to fall to about 4 mW. That gives
about 10.5 mW for the sequential and clock groups together, against 33.6 mW,
and about 69 mW in all. The macros are unchanged, because their ports were
gated already.

Scan
~~~~

Full scan, in eight chains stitched by location after placement and balanced
within a few flops, with a lockup latch wherever a chain changes clock. The
reset and crossing synchronizers stay off the chains. ``scan_en`` gets a buffer
tree. In the RTL the scan ports exist and ``scan_out`` is driven low; the
chains are added after the floorplan.

Size and floorplan
------------------

The plan counted about 50,000 cells, 20,000 of them flip-flops. The first
synthesis gave 149,000 logic cells and 27,000 flip-flops at ``DIST_POSITIONS``
= 9, and 120,000 cells and 25,600 flip-flops at 3. Every value from 3 to 9
leaves the count well above the plan, so ``DIST_POSITIONS`` is set to 3, the
value nearest it, and the planned size is corrected to about 120,000 cells.
The plan underestimated the storage. ASAP7 has no flip-flop with an enable or
a Q output among its scan cells, so every stored bit costs a flop, an inverter
and a hold multiplexer. The strip arrays, the sort staging words and the
residual buffer account for most of the flops. Inferring clock gates on the
enables of four bits or more brings the count to 88,000 cells with 3,900 gates
(run record ``runs/synthesis-size.rst``). Release 1.2 gates the banks by word
in the RTL instead (see Clock gating), which gives 110,700 cells with 488
gates. The outline stays as frozen with the RTL, and utilization in it falls
to 51.2%.

The macros take 4,401 µm². The outline is a 1.5:1 rectangle at 53% utilization
of standard cells and macros over the core less the 15 by 15 µm keep-out at the
south-east corner, computed by the floorplan script from the synthesized area.

- Lane channel: a vertical channel at the centre holds the issue stage and the
  four lanes. The ghost and particle memories of strips 0 and 1 stand in a
  column on its west side with pins facing east, those of strips 2 and 3 on its
  east side with pins facing west, 0 and 1 going north on the west, 2 and 3
  going south on the east, so every crossbar neighbour is adjacent.
- Outer columns: each strip's pair memory faces outward to its distance and sort
  logic, strips 0 and 1 in the west band and 2 and 3 in the east band.
- Record store: in the west band beside the input stage.
- Register port and synchronizers at the north centre, by the register pins.
- Inputs on the west edge, outputs on the east edge, the register port on the
  north edge, in the written order below. The keep-out at the die's south-east
  corner stays empty on every layer.
- Macros are placed by script in R0 or MY, on the placement grid, with channels
  sized from their pin count.
- Power: M1 rails, M5 and M6 straps, M7 straps as the block's supply pins,
  nothing above M7. M5 straps cross the macros to reach their M4 pins.
- Clock tree: ``clk`` enters at mid-height on the west edge and its tree
  drives the ungated flops, the unit gates, the word gates of the intake and
  the density intake, and the macro branches. Each word gate is placed by the
  placer among its own flops, because its output net is their only clock.
  The tree builder buffers the gated nets like the root's and balances the
  tree through the gates, so that a gated flop and an ungated one see the
  edge within the skew of the tree (``make clock-report`` gives both).

Keep-out
~~~~~~~~

The chip places one process and voltage monitor beside each engine, in the
15 × 15 µm square at the block's south-east corner: x 236.1 to 251.1 µm and
y 0 to 15 µm of the die. The square lies on the die's corner, not the core's,
so that the chip reaches the monitor across the south and east die edges on
any layer; the block holds nothing in it, no cell, tap, rail, strap, via, pin
or wire, on M1 to M7. The floorplan script (``flow/floorplan.tcl``, section
KEEP-OUT) makes it so:

- A guard band of 0.09 µm runs along the square's west and north sides. It is
  wider than the largest spacing rule of M1 to M7 (0.072 µm), so any shape the
  chip draws inside the square, up to its edge, keeps its spacing to the
  block. The band stops at y = 15.09 µm, 0.03 µm below the row boundary at
  15.12 µm, so the M1 and M2 rails on that boundary keep their spacing and run
  on to the core's east edge.
- A routing obstruction on each of M1 to M7 covers the square and its band,
  x 236.01 to 251.1 µm, y 0 to 15.09 µm. The router and the power grid keep
  their spacing to it: rails end at x = 235.98 µm, the M7 supply strap at
  x = 242.46 µm starts at y = 15.16 µm, and the M5 and M6 straps end short of
  it on their own pitch.
- A placement blockage covers the core's part of it, and the rows that reach
  into it are cut at x = 236.01 µm, so that no tap or endcap lands there.

The outline was computed at RTL freeze with the whole square deducted from the
core and is kept. The square and its band take 167.2 µm² of the core
(``build/flow/reports/outline.rpt``). ``make keepout-check`` reads the routed
DEF of each revision with the LEFs and fails on any shape of M1 to M7 or of
the cuts between them inside the square; ``make keepout-check-bad`` shows it
failing on a copy with an M4 wire across the square.

Pins
~~~~

The pin order is written by hand in ``flow/pins.csv``, an input of the
floorplan. The floorplan script places each pin from it with ``place_pin`` and
fixes it; no pin placer runs. Every interface is one contiguous group in bit
order along its edge, west and east counted from the south and north from the
west. ``views/onega_cs.pins.csv`` gives the result, and the hand-off fails if
its order differs from the file.

- Layers. West and east pins are on M4, north pins on M5: the lowest layers
  above the cells' own wiring (M1 to M3) whose tracks run across those edges,
  horizontal on M4 and vertical on M5, so a pin's wire leaves the block along
  its track. M6 and M7 carry the block's supply straps.
- Pitch. The M4 and M5 tracks lie at 0.012 + 0.048 k µm. Pins stand on every
  fourth track, 0.192 µm apart, which leaves three free tracks between
  neighbours for the router inside and the chip outside. The longest group, 67
  candidate pins, is 12.7 µm long.
- Shape. Each pin is the layer's least width, 0.024 µm, and 0.084 µm deep from
  the die edge, the least depth that meets the layer's least area of
  0.002 µm².
- Clock and reset. ``clk`` stands at y = 83.724 µm, the M4 track nearest the
  die's mid-height (83.7 µm), so its tree's trunk runs straight in toward the
  core's centre and reaches the north and south halves alike. The slot south
  of it is left empty and the next group starts five slots north, so no signal
  pin is its neighbour. ``rst_n`` stands two slots south, since its
  synchronizer is clocked by ``clk`` and the reset tree starts there too.
  ``reg_clk`` stands at x = 125.580 µm, the M5 track nearest the die's centre
  line (125.55 µm), above the register port and its synchronizers at the north
  centre, with an empty slot each side; ``reg_rst_n`` follows east of it.
- West edge, from the south: the scan inputs, ``scan_en`` and ``scan_mode``
  (y 80.65 to 82.38 µm); ``rst_n`` and ``clk``; the density group
  ``rho_valid``, ``rho_ready``, ``rho_data[0:31]`` (y 84.68 to 91.02 µm),
  facing the ghost memories of strips 0 and 1, which take the densities'
  start values, and the density intake between them and the edge; the
  candidate group ``cand_tvalid``, ``cand_tready``, ``cand_tlast``,
  ``cand_tdata[0:63]`` (y 108.06 to 120.73 µm), just south of the record store,
  which stands flush with the west edge from y 123.12 µm and takes every
  candidate, beside strip 1's particle memory.
- East edge, from the south: ``scan_out[0:7]`` at the height of the scan
  inputs (y 83.05 to 84.40 µm), and the output group ``out_tvalid``,
  ``out_tready``, ``out_tlast``, ``out_tdata[0:63]`` (y 137.77 to 150.44 µm),
  centred at 144.1 µm, the mid-height of the record store's band, where the
  output stage reads the records and stands (y 115 to 165 µm).
- North edge, from the west: ``reg_wdata[0:31]``, ``reg_addr[0:7]``,
  ``reg_we``, ``reg_req``, ``reg_clk``, ``reg_rst_n``, ``reg_ack``,
  ``reg_rdata[0:31]`` (x 116.75 to 133.07 µm). A slot over one of the core's
  M5 supply straps, found by the script from the grid it has just built, moves
  one pitch on, so that each pin's own track runs down into the core; three
  straps cross the group and move it by seven slots in all.
- South edge: no pins. It carries the keep-out at its east end, and the chip
  reaches the monitor across it.

Reserved bits keep their places: every data bus is placed whole, bits unused
by the function included. The script stops on a port that the file leaves out
or names twice, on a pin off its layer's tracks, in the keep-out, or beside a
macro that is flush with that edge of the core.
