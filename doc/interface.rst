Cicada-PCS interface
====================

This note gives what the switch core, the PHY and software see at the ports and registers of
``pcs_top``. The line format, the retry protocol and the latencies that these rules refer to
are in the Cicada-PCS specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Notes
   * - ``core_clk``
     - in
     - 1.0625 GHz (period 0.9411 ns); clocks the flit streams, the pass-through and the protocol
   * - ``cfg_clk``
     - in
     - half of ``core_clk`` (period 1.8822 ns), rising edges aligned with ``core_clk``
   * - ``rx_clk[7:0]``
     - in
     - recovered clock of lane i, 830.08 MHz +/-200 ppm, asynchronous to everything else
   * - ``tx_clk``
     - in
     - PHY transmit clock, 830.08 MHz, asynchronous to ``core_clk``
   * - ``scan_clk``
     - in
     - 200 MHz, scan shift only
   * - ``core_rst_n``, ``cfg_rst_n``, ``tx_rst_n``, ``rx_rst_n[7:0]``
     - in
     - active low, asynchronous assertion; minimum length 50 ns each

The effect of each reset alone is given in the specification (section Resets). Each port is
closed by a register in its own clock, which is cleared at the first rising edge of that clock
after the port's reset pin falls. A transfer at that edge completes as usual: a core reset then
discards it with the rest of the port's state, a tx reset keeps a held first half, and a
register write still takes effect before a cfg reset returns the registers to their defaults.
From the next edge on, no port behind a domain in reset accepts a transfer:

* ``tx_flit_ready`` is low until ``core_rst_n`` and ``tx_rst_n`` are both released and both
  synchronized releases have reached the core domain.
* ``rx_flit_valid`` is low until the release of ``core_rst_n`` is synchronized.
* ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and ``s_axi_rvalid``
  are low until the release of ``cfg_rst_n`` is synchronized.
* ``pt_out_valid`` and ``pt_out_data`` are not reset. The pass-through keeps its latency of
  exactly 2 cycles through a core reset, because it carries another port group's traffic.

A reset pin that falls within the setup time of a port's register can leave it metastable, and
the register then has a whole cycle to settle before the switch core and the logic behind the
port sample it. At power-up a port's register holds no defined value until the first rising
edge of its clock in the reset, so the switch core must take nothing at the ports before that
edge.

A core reset alone leaves the receive side of every lane running. In release 1.1 every lane
stays locked through it, unless the reset makes it take a new MARKER_PERIOD (see the field
rules), so STATUS reads LANE_LOCKED = 0xFF once the release has reached the
register port. In release 1.0 a lane could report an overflow at the reset, hunt and relock, so
LANE_LOCKED could read less than 0xFF for some microseconds after it.

Flit streams
------------

Both streams move one 512-bit half per transfer, with the usual valid/ready rule: a transfer
happens in a ``core_clk`` cycle in which valid and ready are both high, and the source holds
data, valid and last until then.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Notes
   * - ``tx_flit_data``
     - in
     - 512
     - half of a flit to send; byte b of half h in bits [8(b-64h)+7 : 8(b-64h)]
   * - ``tx_flit_valid``
     - in
     - 1
     -
   * - ``tx_flit_last``
     - in
     - 1
     - 0 for the first half, 1 for the second
   * - ``tx_flit_ready``
     - out
     - 1
     -
   * - ``rx_flit_data``
     - out
     - 512
     - half of a received flit, header and CRC included, as on the line
   * - ``rx_flit_valid``
     - out
     - 1
     -
   * - ``rx_flit_last``
     - out
     - 1
     - 0 for the first half, 1 for the second
   * - ``rx_flit_ready``
     - in
     - 1
     -

Transmit rules:

* The switch core supplies bytes 4 to 123 (payload). Bytes 0 to 3 and 124 to 127 of its halves
  are ignored and replaced by the header and the CRC.
* A half with ``tx_flit_last`` = 0 always starts a new flit. A first half that is still waiting
  for its second half is then discarded.
* A half with ``tx_flit_last`` = 1 that has no first half before it is accepted and discarded.
  This happens after a core reset that fell between the halves of a flit. A tx reset keeps a
  held first half.
* A flit is sent only once both of its halves are held. Gaps between or inside flits at
  ``tx_flit`` are therefore never seen on the line, where null flits fill the time.
* New flits stall, with ``tx_flit_ready`` low once the input buffer is full, while 256 flits are
  unacknowledged or while the link is not in the RUN state. While every lane is disabled, a cfg
  reset included, ``tx_flit_ready`` is low, as in a tx reset.
* Flits accepted and not yet sent at a link clear are kept and sent first after it. A core reset
  discards them.

Receive rules:

* Only data flits that passed the CRC and sequence checks are delivered, each exactly once and
  in sequence order. Null flits, duplicates and flits with a bad CRC are never delivered.
* The two halves of a flit are delivered in order, first half with ``rx_flit_last`` = 0.
* The output holds two flits besides the last half of a flit that waits at ``rx_flit``. A good,
  in-order flit that finds no room because ``rx_flit_ready``
  has been low is dropped and NAKed like a bad one, and arrives again by replay.
* After a core reset that fell between the two halves of a delivered flit, the switch core
  discards the incomplete flit when the next first half arrives.

PHY interface
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Notes
   * - ``phy_rx_data``
     - in
     - 512
     - ``rx_clk[i]``
     - lane i in bits [64i+63:64i], bit 0 first on the line, any bit alignment
   * - ``phy_tx_data``
     - out
     - 512
     - ``tx_clk``
     - lane i in bits [64i+63:64i], word aligned, bit 0 first on the line

One 64-bit word moves on each lane in every cycle of its clock. ``phy_tx_data`` is all zero
on a disabled lane and before the common start, which comes 64 ``tx_clk`` cycles after the
transmit path's synchronized release from a core or tx reset or from the hold while every lane
is disabled, about 70 cycles after the pin or the enabling write. The first word
on every lane after the start is a marker with count 0.

Pass-through
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Notes
   * - ``pt_in_data``, ``pt_in_valid``
     - in
     - 512, 1
     - west edge
   * - ``pt_out_data``, ``pt_out_valid``
     - out
     - 512, 1
     - east edge; the values of ``pt_in`` two ``core_clk`` cycles earlier

There is no ready and no reset. Values seen on ``pt_out`` in the first two cycles after
``core_clk`` starts are undefined.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Notes
   * - ``scan_mode``
     - in
     - 1
     - 0 in functional mode, 1 in shift mode (all clocks taken from ``scan_clk``)
   * - ``scan_en``
     - in
     - 1
     - 1 while shifting
   * - ``scan_in``, ``scan_out``
     - in, out
     - 52
     - chains [5i+4:5i] belong to lane i, chains [51:40] to the top

AXI4-Lite
---------

The register port is AXI4-Lite on ``cfg_clk`` with a 12-bit byte address and 32-bit data
(``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_wdata``, ``s_axi_wstrb``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata``, ``s_axi_rresp``,
``s_axi_rvalid``, ``s_axi_rready``). There are no protection inputs.

* A write is taken once both its address and its data have arrived, in either order. The
  response follows. Byte strobes are honoured.
* Every response is OKAY. Writes to read-only registers and to unmapped addresses are
  ignored, and unmapped addresses read as 0. Bits that no field names read as 0 and ignore
  writes. Address bits [1:0] are ignored.
* A read and a write of the same register accepted in the same ``cfg_clk`` cycle: the read
  returns the value from before the write.
* A cfg reset abandons a transaction under way, so the master must be reset with the port or
  have no transaction outstanding.
* Configuration reaches the core domain only as levels. No register issues a one-cycle
  command, so neither a cfg reset nor a core reset alone can cause an unwritten action.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x50435331
     -
   * - 0x004
     - CTRL
     - RW
     - 0x000000FF
     - [7:0] LANE_ENABLE, [8] LINK_RESTART, [9] COUNTER_CLEAR
   * - 0x008
     - MARKER_PERIOD
     - RW
     - 16385
     - [15:0] words from one lane marker to the next, odd, at least 69
   * - 0x00C
     - REPLAY_TIMEOUT
     - RW
     - 2048
     - [15:0] core cycles without ack progress before a replay from the oldest flit
   * - 0x010
     - NAK_TIMEOUT
     - RW
     - 1024
     - [15:0] core cycles after a NAK before another may be sent
   * - 0x014
     - STATUS
     - RO
     -
     - [7:0] LANE_LOCKED, [8] ALIGNED, [10:9] LINK_STATE (0 INIT, 1 INIT_ACK, 2 RUN),
       [11] REPLAYING, [12] WINDOW_FULL
   * - 0x018
     - LANE_ERRORS
     - RO
     - 0
     - [7:0] TX_UNDERFLOW, [15:8] LANE_ID_ERROR, sticky
   * - 0x01C
     - SEQUENCE
     - RO
     - 0
     - [9:0] NEXT_SEQ, [19:10] EXPECTED_SEQ, [29:20] OLDEST_SEQ
   * - 0x020
     - FLITS_SENT
     - RO
     - 0
     - new data flits sent, replays not counted
   * - 0x024
     - FLITS_RECEIVED
     - RO
     - 0
     - data flits delivered at ``rx_flit``
   * - 0x028
     - CRC_ERRORS
     - RO
     - 0
     - flits received with a bad CRC, in every link state and during the quiet time
   * - 0x02C
     - SEQ_GAPS
     - RO
     - 0
     - good data flits received ahead of the expected number
   * - 0x030
     - NAKS_SENT
     - RO
     - 0
     -
   * - 0x034
     - NAKS_RECEIVED
     - RO
     - 0
     - valid NAKs, also those with nothing to replay
   * - 0x038
     - REPLAYS
     - RO
     - 0
     - replays started, by NAK or by the timer
   * - 0x03C
     - REPLAY_TIMEOUTS
     - RO
     - 0
     -
   * - 0x040
     - RX_DROPPED
     - RO
     - 0
     - good in-order flits dropped because the output had no room
   * - 0x044
     - INIT_DROPPED
     - RO
     - 0
     - unacknowledged flits discarded at link restarts
   * - 0x048
     - DESKEW_HUNTS
     - RO
     - 0
     - times the receiver started to hunt for lane alignment
   * - 0x04C
     - LINK_RESTARTS
     - RO
     - 0
     - clears in RUN (INIT, or INIT_ACK of another epoch), and each rise of LINK_RESTART in any
       state

Field rules:

* LANE_ENABLE bit i enables lane i in both directions. A disabled lane drives zero on its
  ``phy_tx_data`` bits and is held unlocked on receive, so the link goes down until the lane is
  enabled again. Data flits lost meanwhile are replayed. During a cfg reset every lane is seen as
  disabled, so a cfg reset alone takes the link down and brings it back with the default values.
  A change takes effect in each lane within 16 cycles of its ``rx_clk`` and ``tx_clk`` after the
  write's response, or after ``cfg_rst_n`` falls.
* Writing 1 to LINK_RESTART clears the port as a clear in RUN does, counting the discarded
  flits in INIT_DROPPED, and holds it in INIT while it is 1. The release starts a normal link start. The link epoch that the INIT flits carry follows the specification (section Link
  start). In release 1.1 a restart advances it only if the port was in INIT_ACK or RUN, a cfg
  reset alone keeps it, and a cold start (``core_rst_n`` and ``cfg_rst_n`` asserted together)
  sets it to 0 and makes the port ignore every received flit for 1,023 ``core_clk`` cycles after
  the core reset's release. In release 1.0 every restart advanced it, every cfg reset cleared it,
  and there was no quiet time.
* COUNTER_CLEAR holds every counter and sticky bit at zero while it is 1. An event in the same
  cycle is lost.
* MARKER_PERIOD is taken by the transmitter and by every lane's receiver together, while all
  eight lane enables are 0 or the core is in reset. A value written at any other time
  waits in the register until then, and a tx or rx reset alone does not take it. The registers
  of the typical start-up are therefore taken at the core reset's release. To change the period
  of a running link, clear LANE_ENABLE, write the period, and set LANE_ENABLE again. Values below 69, and even values, are not supported.
* Counters are 32 bits and wrap. They count in the core domain. Counters and LANE_ERRORS are
  cleared only by a core reset and by COUNTER_CLEAR. A cfg reset keeps them. A read returns the count at the ``cfg_clk`` edge that samples it. An event in the
  same core cycle as that edge is not included.
* LANE_ERRORS bits are set by the lane's status and stay set until COUNTER_CLEAR or a core
  reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - NAK received while a flit is being sent
     - The flit in flight is completed, then the replay starts from the NAK's ack + 1
   * - NAK received during a replay
     - The replay in flight finishes its current flit and starts again from the new ack + 1
   * - NAK or ack outside the window [oldest - 1, next - 1]
     - Ignored entirely
   * - NAK in a flit with a bad CRC
     - Never acted on
   * - Replay timer expiry in the same cycle as a valid NAK
     - The NAK wins, and the timer is held until the first replayed flit starts
   * - New flit ready while a replay is pending
     - The replay goes first
   * - INIT received in RUN
     - The port clears its state, counts the discarded flits in INIT_DROPPED and answers with
       INIT_ACK
   * - Any flit received within 1,023 ``core_clk`` cycles of the release of a cold start
     - Release 1.1: the port stays in INIT and takes nothing from it. Release 1.0: acted on as
       in INIT
   * - LINK_RESTART or a core reset while the port is still in INIT
     - Release 1.1: the epoch is kept, and the INIT flits go on unchanged. Release 1.0: the epoch
       advances
   * - AXI read and write of one register in one cycle
     - The read returns the old value
   * - Counter read while it counts
     - The value at the sampling edge, as above
   * - COUNTER_CLEAR and an event in one cycle
     - The counter reads 0
   * - Lane disabled under traffic
     - The link goes down on both directions of that lane, the receiver hunts, and lost data
       flits are replayed once the lane is enabled again. No flit is delivered twice or out of
       order
   * - ``rx_flit_ready`` low for long
     - Good flits beyond the two held are dropped and NAKed, then delivered by replay
