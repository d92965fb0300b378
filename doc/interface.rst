Onega-CS interface
==================

The block has three streams on ``clk``, a register port on ``reg_clk`` and the
scan ports. All data formats are in :doc:`spec`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - west
     -
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - west
     - async
     - core reset, active low, at least 4 ``clk`` cycles
   * - ``cand_tvalid``
     - in
     - 1
     - west
     - ``clk``
     - candidate word offered
   * - ``cand_tready``
     - out
     - 1
     - west
     - ``clk``
     - candidate word taken when both are high
   * - ``cand_tdata``
     - in
     - 64
     - west
     - ``clk``
     - candidate word
   * - ``cand_tlast``
     - in
     - 1
     - west
     - ``clk``
     - last word of the event
   * - ``rho_valid``
     - in
     - 1
     - west
     - ``clk``
     - density word offered
   * - ``rho_ready``
     - out
     - 1
     - west
     - ``clk``
     - density word taken when both are high
   * - ``rho_data``
     - in
     - 32
     - west
     - ``clk``
     - ρ ``[15:0]``, band ``[18:16]``
   * - ``out_tvalid``
     - out
     - 1
     - east
     - ``clk``
     - survivor word offered
   * - ``out_tready``
     - in
     - 1
     - east
     - ``clk``
     - survivor word taken when both are high
   * - ``out_tdata``
     - out
     - 64
     - east
     - ``clk``
     - survivor word
   * - ``out_tlast``
     - out
     - 1
     - east
     - ``clk``
     - last word of the event
   * - ``reg_clk``
     - in
     - 1
     - north
     -
     - register port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - north
     - async
     - register port reset, active low, any length
   * - ``reg_req``
     - in
     - 1
     - north
     - ``reg_clk``
     - request
   * - ``reg_we``
     - in
     - 1
     - north
     - ``reg_clk``
     - write when high, read when low
   * - ``reg_addr``
     - in
     - 8
     - north
     - ``reg_clk``
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - north
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - north
     - ``reg_clk``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - north
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high after a read
   * - ``scan_en``
     - in
     - 1
     - west
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - west
     -
     - test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - west
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - east
     -
     - chain outputs

Port budgets in functional mode, from the clock's mean arrival at the
registers: candidates 450 ps in and 500 ps out, densities 550 ps in and 500 ps
out, survivors 500 ps both ways, register port 4.5 ns both ways. In shift mode
every port has 40% of the 10 ns period. Every port is driven by
``BUFx4_ASAP7_75t_L`` and every output carries 5 fF. Every ready and valid
output comes straight from a flop, gated only by the asynchronously asserted
``rst_n``, and no output depends on another input in the same cycle.

Streams
-------

Both candidate and survivor streams follow AXI4-Stream: a word moves on a rising
edge of ``clk`` with valid and ready high, and a sender holds its word and
valid until then. The density stream follows the same rule. After ``rst_n`` rises,
``rho_ready`` is first high at the fourth rising edge of ``clk`` and
``cand_tready`` at the fifth, as the reset leaves through its two-flop
synchronizer. ``cand_tready`` is
high from the first word of an event through its ``cand_tlast`` while stage A
takes words, and low between events until stage A can start again. The block
never drops ``out_tvalid`` or changes ``out_tdata`` before the word is taken.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``.

1. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block raises ``reg_ack``, with ``reg_rdata`` valid after a read.
3. The requester drops ``reg_req``, and may change the other inputs.
4. The block drops ``reg_ack``. A new request may follow at once.

Every ``reg_*`` input is registered on ``reg_clk`` at the north edge. The
registered request crosses to ``clk`` through a two-flop synchronizer, and the
core samples the registered address and data when the synchronized request
rises. Read data returns into a ``reg_clk`` register that loads when the
synchronized acknowledge arrives, and ``reg_ack`` rises one ``reg_clk`` cycle
later. An access takes about five ``reg_clk`` cycles from ``reg_req`` to
``reg_ack``.

Registers
~~~~~~~~~

Word addresses. Counters are 32 bits and wrap. A counter changes within four
``clk`` cycles of the transfer, set or loop end that it counts. Reads of other
addresses, of ``COUNTER_CLEAR``, and of the bits that a register does not
define (``GHOST_AREA`` [31:16], ``STATUS`` [31:4]) return 0, and writes to them or to read-only registers change nothing.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x4F435301
     - block identifier
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - bit 0 density intake synchronized, bit 1 stage A busy, from the event's
       first candidate word until stage B takes the event, bit 2 stage B
       busy, bit 3 stage C busy
   * - 0x02
     - ``GHOST_AREA``
     - RW
     - 0x4000
     - ghost area in ``[15:0]``, sampled when a density set's first word is
       taken
   * - 0x03
     - ``EVENTS_IN``
     - RO
     - 0
     - events whose ``cand_tlast`` was taken
   * - 0x04
     - ``EVENTS_OUT``
     - RO
     - 0
     - events whose last output word was taken
   * - 0x05
     - ``CAND_DROPPED``
     - RO
     - 0
     - candidates dropped over the strip or event limit
   * - 0x06
     - ``RHO_DROPPED``
     - RO
     - 0
     - density words dropped
   * - 0x07
     - ``RHO_DAMAGED``
     - RO
     - 0
     - density sets closed with a missing band
   * - 0x08
     - ``UNREACHED_LAST``
     - RO
     - 0
     - unreached pairs of the last event whose loop ended
   * - 0x09
     - ``UNREACHED_TOTAL``
     - RO
     - 0
     - unreached pairs summed over events
   * - 0x0F
     - ``COUNTER_CLEAR``
     - WO
     -
     - any write clears the counters 0x03 to 0x09

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two lanes' heads need one ghost bank, or one ghost, in a cycle
     - the lower lane issues, the other holds its pair to the next cycle (the
       ECO revision rotates the order as :doc:`spec` states)
   * - a pair uses a particle or ghost that a lane updated one or two cycles
       before
     - it sees the updated value, through forwarding
   * - a ghost read meets the write of another ghost in the same word on the
       same edge
     - the read word is replaced by the word carried with the write, and the
       memory's read data is not used
   * - a record read meets a record write on the same macro
     - the write goes first and the read waits a cycle; output order and data
       are unchanged
   * - a register read meets a counter update in the same cycle
     - the read returns the value from before the update
   * - a counter clear meets a counter increment in the same cycle
     - the clear wins and that increment is lost
   * - a ``GHOST_AREA`` write during traffic
     - a set whose first word was taken before the core made the write keeps
       the old value for all eight bands, and later sets take the new one
   * - ``rst_n`` asserted during a transfer
     - ``cand_tready`` and ``rho_ready`` fall with the reset, so no word moves
       on that edge; an event in flight is lost without ``out_tlast``
   * - a register access while ``rst_n`` holds the core
     - the request waits, and is served 64 ``clk`` cycles after the reset
       ends, so that the request synchronizer has settled
   * - ``rst_n`` asserted while an access is in flight in the core
     - the access may be made again after the reset, always with its complete
       address and data, and ``reg_ack`` rises once
   * - ``reg_rst_n`` asserted during an access
     - ``reg_ack`` falls and the request is forgotten. A write that had already
       reached the core stays, with its complete address and data; one that had
       not is never made. Settings and counters are not reset
   * - ``reg_rst_n`` asserted while ``reg_req`` is already high
     - the request flop is held clear, so no access reaches the core until the
       reset ends and ``reg_req`` is seen again
