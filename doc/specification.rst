Cicada-PCS specification
========================

Cicada-PCS is the physical coding sublayer of one scale-up switch port. It moves 128-byte
flits between the switch core and eight PHY lanes of 53.125 Gb/s each, with a CRC-32C and
link-level retry in place of forward error correction. The line carries 425 Gb/s, and the
core side moves one 512-bit half-flit per ``core_clk`` cycle each way (544 Gb/s), so the
core is never the limit. The block also carries the neighbouring port group's 512-bit egress
bus through two pipeline stages.

The block is built on ASAP7 and closed at the slow corner (SS, 0.63 V, 100 C) with
``core_clk`` at 1.0625 GHz. It has two levels: ``pcs_lane``, hardened once and placed eight
times, and ``pcs_top``, which holds the eight lanes, the eight replay SRAMs and the protocol
logic. The ports and registers are described in the Cicada-PCS interface note.

Line format
-----------

Lane words
~~~~~~~~~~

Each lane moves one 64-bit word per cycle of its PHY clock. Bit 0 of a word is first on the
line. The receive PHY gives words at an arbitrary bit alignment. Two consecutive words
w(n-1) and w(n) form c = {w(n), w(n-1)}, and the word at offset k (0 to 63) is c[k+63:k].

Scrambler
~~~~~~~~~

Data words are scrambled by a self-synchronous scrambler with the polynomial
x^58 + x^39 + 1, over the serial stream of each lane:

* transmit: t[j] = d[j] ^ t[j-39] ^ t[j-58]
* receive: d[j] = r[j] ^ r[j-39] ^ r[j-58]

where t is the transmitted stream and r the received one. Lane markers are sent raw, but
their bits are part of t and r, so they enter the history on both sides. The history resets
to zero. Because the first word after every transmit start is a marker, the receiver's history
is correct from the first data word on.

Lane markers
~~~~~~~~~~~~

Every M words each lane sends one marker word in place of data. All lanes send their markers
in the same transmit cycle.

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [47:0]
     - pattern 0x3F1C94B2E6A7
   * - [50:48]
     - lane number
   * - [55:51]
     - 0b10110
   * - [63:56]
     - marker count, the same on all lanes, incremented by one each marker period

M is the register MARKER_PERIOD (default 16385). M - 1 is even, so a period holds (M - 1) / 2
flits, a flit never straddles a marker, and the first word after a marker is the first half
of a flit.

The marker count lets the receiver refuse to release markers of different periods together.
For the hunt to converge, a lane that holds a marker of the older period must overflow its
deskew FIFO, and so start a new hunt, before the other lanes reach their next marker. Counting
the deskew depth D, the largest tolerated skew S (below), the 8 words that the elastic buffer
can still deliver after a flush and 4 words of release and crossing latency, the smallest
period is

    M_min = D + S + 8 + 4 = 30 + 26 + 12 = 68, so 69 as M must be odd

Smaller periods are not supported. The testbench runs at M = 69 and larger.

Flits
~~~~~

A flit is 128 bytes sent as two 512-bit halves. In half h, lane i carries bytes 64h + 8i to
64h + 8i + 7, with byte 64h + 8i in bits [7:0] of the lane word. On the 512-bit flit streams
byte b of half h is in bits [8(b-64h)+7 : 8(b-64h)].

.. list-table:: Header, bytes 0 to 3 (bits [31:0] of the first half)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [9:0]
     - SEQ
     - sequence number of a data flit, 0 in a null flit
   * - [19:10]
     - ACK
     - last data flit received in order (expected - 1), in ordinary flits
   * - [20]
     - NAK
     - the receiver asks for a replay from ACK + 1, in ordinary flits
   * - [21]
     - DATA
     - 1 for a data flit, 0 for a null flit
   * - [22]
     - INIT
     - link start request
   * - [23]
     - INIT_ACK
     - link start answer
   * - [25:24]
     - EPOCH
     - the sender's link epoch in INIT and INIT_ACK flits, 0 in other flits
   * - [27:26]
     - ECHO
     - the far end's epoch as last learned, in INIT_ACK and ordinary flits, 0 in INIT flits
   * - [31:28]
     -
     - reserved, sent as 0 and ignored

Bytes 4 to 123 are payload and bytes 124 to 127 hold the CRC-32C of bytes 0 to 123, least
significant byte first. The CRC is the usual Castagnoli CRC (reflected polynomial 0x82F63B78,
initial value and final XOR 0xFFFFFFFF). It is computed as eight 64-bit slice partials per
half, which are folded into one value, so each lane's slice of the tree sits above its own
lane. When the switch core has nothing to send, null flits fill the line. Their SEQ and payload are
zero. They carry ACK, NAK, INIT and INIT_ACK, are protected by the CRC like data flits, and are never stored for replay.

Link protocol
-------------

Link start
~~~~~~~~~~

A port starts in INIT after a core reset and stays there while CTRL.LINK_RESTART is 1.

.. list-table::
   :header-rows: 1

   * - State
     - Sends
     - Leaves on
   * - INIT
     - null flits with INIT = 1
     - INIT, or INIT_ACK that echoes the port's epoch: to INIT_ACK
   * - INIT_ACK
     - null flits with INIT_ACK = 1
     - INIT_ACK of the learned epoch, or an ordinary flit, that echoes the port's epoch: to RUN
   * - RUN
     - data and null flits
     - INIT, or INIT_ACK of an epoch other than the learned one: clear, to INIT_ACK

An ordinary flit has INIT = INIT_ACK = 0. Clearing sets the next sequence number, the oldest
unacknowledged number and the expected number to 0 and the ACK to send to 1023 (expected - 1),
re-arms the NAK and stops both timers. Unacknowledged flits that are discarded by a clear in
RUN are counted in INIT_DROPPED. An ordinary data flit that moves the port from INIT_ACK to RUN
is handled as in RUN. Data flits received in INIT are dropped silently, and so are ordinary
flits received in INIT_ACK whose echo is not the port's epoch. INIT_ACK of the learned epoch
received in RUN is ignored, so answers still in flight after a restart never clear a running
port.

Sending ACK = 1023 at the start matters. With ACK = 0 the far end would free flit 0 before it
arrived, and a corrupted first flit would be lost.

Each port keeps a 2-bit link epoch of its own and the far end's epoch, which it learns from
every INIT and from every INIT_ACK that it acts on. A port in INIT or INIT_ACK trusts only flits
that echo its own epoch. An INIT or INIT_ACK with an epoch other than the learned one means that
the far end has restarted again, so a port in INIT_ACK clears again and stays there, and a port
in RUN clears and moves to INIT_ACK.

In release 1.1 the own epoch changes only as the table below gives. A cold start is a core
reset and a cfg reset asserted together, as at power-on, and overrides the other rows. At the
pins, both resets low across one whole ``core_clk`` cycle is a cold start. A cfg reset released
at least 6 ``core_clk`` cycles before the core reset is asserted, or a core reset released at
least one cycle before the cfg reset is asserted, are two separate resets. Anything between may
be taken either way, and either is safe. Power-on must be a cold start, and so must the return
to functional mode after scan shift, because the epoch and the quiet counter are not set before.

.. list-table::
   :header-rows: 1

   * - Event
     - Own epoch
   * - Core reset or LINK_RESTART begins while the port is in INIT_ACK or RUN
     - advances by one
   * - Core reset or LINK_RESTART begins while the port is in INIT
     - kept
   * - cfg reset alone
     - kept
   * - Cold start
     - 0

A port leaves INIT only through INIT_ACK and returns to it only at a core reset or a restart, so
a port that is in INIT when a restart begins has sent nothing but INIT flits of its epoch since
the last one. Keeping the epoch then looks to the far end like a longer INIT, and restarts whose
INIT flits are all lost never bring the epoch back to a value that the far end still echoes.

A cold start loses the port's history, so the epoch starts again from 0 and the port cannot tell
which of its epochs the far end still echoes. The port therefore ignores every received flit for
a quiet time of 1,023 core cycles (963 ns), which starts when the synchronized core reset of a
cold start is released, three to four cycles after ``core_rst_n`` rises. A core reset alone
during the quiet time holds the count, so the quiet time ends later. A cfg reset alone does not
affect the quiet time. The port sends INIT flits meanwhile. The quiet time must be longer than the line's round trip, from this port's transmit
framer through both PHYs and the far end's receive and transmit paths back to this port's
receiver. A port of this design takes about 25 ns from the transmit framer to ``phy_tx_data``
(up to 16 words in the tx FIFO) and about 45 ns from ``phy_rx_data`` to the sequencer (the
elastic buffer and up to 30 words of deskew), estimated from the FIFO depths. Two such ports take
about 140 ns of the round trip, so about 800 ns remain for both PHYs and the channel in both
directions. The far end has then taken or lost every flit that the port sent before
the cold start, and every flit that the port takes was sent by the far end after that. A stale
answer or data flit can then never cross a cold start, while the cold start keeps the minimum
reset length of 50 ns.

The epoch closes holes that the protocol model found. Without the echo in INIT_ACK, a port that
is reset while the far end still answers its previous INIT takes one of those old answers as a
reply, and a data flit sent before the reset is delivered as the new sequence 0. Without the
echo in ordinary flits, a port that leaves INIT on a stale INIT takes a data flit that the far
end sent before it cleared. Without the epoch test on INIT_ACK in RUN, such a port and a running
far end wait for each other forever.

Release 1.0 advanced the own epoch at every core reset and every LINK_RESTART, cleared it at any
cfg reset, and had no quiet time. Four restarts in a row whose INIT flits were all lost then
brought the epoch back to the value that the far end still echoed, and so could one restart
after a cfg reset alone. After a cold start, an answer or data flit sent before it could still
arrive. In each case a stale INIT_ACK was taken as a reply, and a data flit sent before the
restart could be delivered as the new sequence 0 (cases 6 and 7 of the protocol model notes).

The flit format is the same in both releases, and the release 1.1 rules change only how a port
sets its own epoch and what it takes after a cold start, so a release 1.1 port and a release 1.0
port can share one link. Each port's rules guard its own starts, so the 1.0 port keeps the 1.0
weaknesses in its own starts. The protocol model checks two ports of one release at a time. A
mixed link was not model-checked.

Receiver
~~~~~~~~

Only flits with a good CRC are looked at. Nothing in a flit with a bad CRC is acted on.

* A data flit with SEQ equal to the expected number is accepted if the receive output has room.
  It is delivered and the expected number advances.
* With d = (SEQ - expected) mod 1024, a flit with d from 1 to 511 is a gap, and one with d from
  512 to 1023 is a duplicate. A duplicate is dropped silently.
* A bad CRC, a gap or an accepted flit that finds no room drops the flit and schedules one NAK,
  if the NAK is armed. Scheduling disarms it. The NAK is re-armed when the expected flit is
  accepted, or NAK_TIMEOUT core cycles after the NAK was sent.
* Every ordinary flit sent carries ACK = expected - 1. ACK and NAK are read only from ordinary
  flits, and are free in INIT and INIT_ACK flits. A scheduled NAK is sent as NAK = 1 on the next
  flit of any kind. Accepting the expected flit also cancels a scheduled NAK that has not been
  sent.
* In INIT no NAK is scheduled, since nothing is expected yet. A clear cancels a scheduled NAK.
* Flits already accepted are delivered after a clear. In RUN the ECHO of received flits is not
  checked.

Sender
~~~~~~

* A received ACK value a is valid only in the window [oldest - 1, next - 1] (mod 1024). A value
  outside it is ignored, and so is the NAK that it comes with.
* A valid ACK frees flits up to a (oldest = a + 1).
* A valid NAK also rolls back to a + 1 and replays up to next - 1. The replay waits for the flit
  in flight and then takes precedence over new flits. A NAK during a replay rolls back again. A
  valid NAK with a = next - 1 has nothing to replay and only acts as an ACK.
* The replay timer counts core cycles while flits are unacknowledged and restarts when oldest
  advances. From a rollback, by NAK or by the timer, it is held at zero and cannot expire until
  the first replayed flit starts, or until no flit is left unacknowledged, and counts from
  there. One cycle after it reaches REPLAY_TIMEOUT it starts a
  replay from the oldest flit, which covers a lost NAK and a lost tail of flits. Every timer
  replay therefore sends at least the oldest flit, at any value of REPLAY_TIMEOUT.
* New flits stall while 256 flits are unacknowledged, which is the size of the replay buffer.
* Replayed flits carry the current ACK and NAK, so their CRC is computed afresh.

Protocol models
~~~~~~~~~~~~~~~

The retry protocol was model-checked in Murphi before the sequencer RTL was written, in two
models that the notes on the retry protocol models describe with their sizes and what they
leave out. The message model runs two ports over a line that corrupts and loses flits both
ways, with restarts and cold starts of either end. It found the stale-answer faults that the
link epoch closes (cases 2 to 4 of those notes). With the release 1.0 rules it fails at four
restarts per port (case 6) and at a cold start (case 7). With the release 1.1 rules it holds with
any number of restarts and cold starts at both ports, and at four and five restarts per port.
Without the quiet time the release 1.1 rules fail at a cold start (case
8). The pipeline model runs one port's transmit side cycle by cycle with all its tables. It found
that row 1 could be read before a new flit's second half was written, and that a replay could
start before both rows held its flit. Both are fixed in the RTL, and each case is a testbench
scenario.

Units
-----

Lane partition
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``block_lock``
     - rx
     - finds the marker pattern at any of the 64 bit offsets and tracks lock
   * - ``gearbox``
     - rx
     - pipelined log shifter that selects the word at the locked offset
   * - ``descrambler``
     - rx
     - self-synchronous descrambler, 64 bits a cycle
   * - ``marker_detect``
     - rx
     - flags the marker word at each expected position and checks its lane number
   * - ``elastic_buffer``
     - rx to core
     - asynchronous FIFO of 8 words of 65 bits (word and marker flag), Gray pointers
   * - ``deskew_fifo``
     - core
     - 30 words; discards until a marker heads it while the top hunts, then holds it
   * - ``tx_scrambler``
     - core
     - scrambles data words, sends marker words raw into the history
   * - ``tx_fifo``
     - core to tx
     - asynchronous FIFO of 16 words, Gray pointers, read every tx cycle after the start

Block lock
~~~~~~~~~~

The block lock compares the 48-bit marker pattern at all 64 offsets of each pair of PHY words.

* Hunting: the lowest offset that matches becomes the candidate, with one hit.
* Candidate: exactly M words later the same offset must match again, or the lane returns to
  hunting. Matches elsewhere in between are ignored.
* The third consecutive hit locks the lane. That marker is the first word written to the
  elastic buffer.
* Locked: every M-th word is a marker slot and is flagged as a marker even if its pattern
  missed, so that a bit error in a marker doesn't break the framing. A hit clears the miss
  count, and the fourth consecutive miss unlocks the lane and hunting starts again.
* A disabled lane, or one whose elastic buffer overflowed, is held in hunting and writes
  nothing.

The marker's lane number is compared with ``cfg_lane_id`` on every marker whose pattern
matched. A mismatch is reported as LANE_ID_ERROR and does not unlock the lane. While the top
hunts, only a marker whose pattern matched may stay at the head of a deskew FIFO, so that two
corrupted marker slots can never be paired.

Asynchronous FIFOs
~~~~~~~~~~~~~~~~~~

Each side of the elastic buffer and of the tx FIFO is reset by its own domain's reset and by
the other domain's, which is brought in through a ``reset_sync`` and two flops. The read side
uses that combined reset directly, so it stops within two read-clock edges of either reset. The
write side's combined reset passes two more flops, so the write pointer is cleared at least
three write-clock cycles after the reset and needs two more read edges to be seen. The read
side has therefore stopped before the pointer returns to zero, as long as the read period is
at most three write periods (here at most 1.2047 ns against 3 x 0.9411 ns).

A reset of the read side alone works the other way round. The read pointer is cleared first,
and the write side sees the cleared pointer through its synchronizer about four write cycles
before its own reset arrives. In the elastic buffer a write pointer of 8 then reads as full. The
write side therefore raises no overflow once its ``reset_sync`` of the read side's reset has
asserted, which happens at once, so a core reset alone leaves every lane locked. Release 1.0
lanes raised the overflow in that window, and such a lane hunted and relocked after the reset.

Deskew depth and tolerated skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The deskew FIFO holds D = 30 words, the largest depth that the specification allows (16 to
30). The planned 24 words would tolerate only about 21 words (25 ns) of skew, short of the
29 ns planned, and 30 words also bring the lane nearest its estimated size. While hunting, the
earliest lane holds its marker at the head and keeps filling until the latest lane's marker
arrives. At release the earliest lane holds the marker, the S words of skew, about 1.6 words
that arrive during the release (two core cycles) and about 0.8 words of jitter from the
pointer synchronizers. So

    S = D - 1 - 1.6 - 0.8 = 26.6, taken as 26 words (31.3 ns) in every case

A skew of 29 words or more always fills the earliest lane before release, which starts a new
hunt, and so may a skew of 27 or 28 words. No flit is ever delivered from a misaligned
release, because the marker counts are compared.

Transmit FIFO depth
~~~~~~~~~~~~~~~~~~~

The top writes all eight lanes with one write enable, from the registered OR of their
almost-full flags, so that no lane can take a word that another drops. The credit loop runs
from a read in tx_clk through the Gray bus, two synchronizer stages, the room flag, the
registered OR and the framer back to the lane register, about 7.4 ns. In the peak run of the
testbench, with the PHY clock at core_clk's frequency, a slot is reused every 16 x 0.94 =
15 ns at a depth of 16, against 7.5 ns at a depth of 8. We therefore use 16 words, and the
almost-full flag leaves two free entries for the registered OR.

Top partition
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``deskew_release``
     - hunting or aligned; releases the eight lanes together and checks their marker counts
   * - ``rx_framer``
     - drops markers, tracks the half index, discards until the next release after a hunt
   * - ``rx_crc``
     - CRC-32C of each half from eight slice partials, then the fold and compare
   * - ``rx_checker``
     - sequence check, ACK and NAK extraction, holds a flit until its verdict, receive output
   * - ``retry_sequencer``
     - link state, link epoch, sequence numbers, ACK window, NAK rollback, replay timer, and in
       release 1.1 the quiet time after a cold start
   * - ``replay_buffer``
     - eight SRAM wrappers with their address and data registers
   * - ``tx_framer``
     - input buffer, header and ACK insertion, TX CRC, marker slots, common write enable
   * - ``axil_regs``
     - AXI4-Lite registers, configuration and status
   * - ``pass_through``
     - two register stages without reset, latency exactly 2 core cycles

Deskew release
~~~~~~~~~~~~~~

While hunting, each lane discards words until a marker heads its deskew FIFO. When all eight
lanes show a marker, the release compares the eight counts. If they are equal it reads all
eight FIFOs in that cycle and the receiver is aligned. The path from the eight registered
lane flags to the eight read enables, with the broadcast across the lane row, is one core
cycle. If the counts differ, all FIFOs are flushed and the hunt starts again.

Once aligned, the eight FIFOs are read together whenever all of them hold a word. A new hunt
starts on a lane's loss of lock or rx reset, a full FIFO before release, a dropped word, or a
read in which markers are not on all eight lanes or carry different counts. The receive framer
then discards the flit in progress. While hunting, a full FIFO or markers of unequal counts also
flush all lanes and start again, but only while every lane is locked and out of reset. While a
lane is unlocked or in reset, all lanes are held flushed until it is ready.

DESKEW_HUNTS counts each fault that starts a hunt: one for a fault while aligned, and one for
each failed release while all lanes are ready (a full FIFO or unequal counts). Waiting for a lane
to lock is not counted again, and the first alignment after a core reset is not counted.

A core reset alone adds 0, or 1 when a lane's marker reaches its pins at the third or fourth
rising edge of its ``rx_clk`` after ``core_rst_n`` rises. The release takes two to four of those
edges to pass the top's reset synchronizer and pipe, and each lane's elastic buffer starts writing
six of its own edges later, so a marker in that window is written by some lanes and missed by
others. The lanes that took it then wait for the others' next marker, their deskew FIFOs fill,
and that failed release is counted like any other. The alignment then comes one marker period
later. A cold start adds 0 or 1.

A single lane's loss of lock or rx reset adds exactly 1 when no other lane's markers arrive more
than one word ahead of that lane's, and exactly 2 when another lane's markers arrive two words
or more ahead. In between either count is correct. While the lane is out of lock every lane is
held flushed, so a lane whose marker comes two or more words earlier has discarded it by the time
the relocked lane is ready. The relocked lane, and every lane level with it or behind it, then
holds its marker and waits M - S words for the leading lane's next marker, at least 69 - 26 = 43
words, which overfills its 30 words. That failed release is counted. The flush starts the hunt
again with every lane ready, the leading lane's next marker comes only S words ahead, and the
second release succeeds. No flit is delivered from the failed release, and alignment takes one
marker period longer. Release 1.0 behaves the same, and its specification said 1 in every case.

Replay buffer
~~~~~~~~~~~~~

The replay buffer holds the last 256 data flits in eight single-port 256 x 128 SRAMs
(``fakeram_256x128``), four wide by two deep. Column j holds bits [128j+127:128j] of a half,
which are the words of lanes 2j and 2j+1. Row 0 holds first halves and row 1 second halves,
and the address is SEQ[7:0]. A new flit's second half is written in row 1 while a replay's
first half is read from row 0, so a read never meets a write on one macro. Each row has its own
address register, because the two rows need different addresses in that cycle. The SRAM's read
data is valid for one cycle only, so it is captured on every read into a register that the
transmit path can stall on.

Transmit framer
~~~~~~~~~~~~~~~

The framer writes one half to all eight lanes in every cycle in which the registered OR of
their almost-full flags allows it. A data flit starts only when both of its halves are held,
and a null flit fills every slot that has nothing else, so the tx FIFOs never run dry. Marker
slots come every M words, counted in writes. While all eight lane enables are 0, and during a
core or tx reset, the framer holds its marker grid at the start and writes nothing to the lanes.
The words in its line stages are dropped. Outside a core reset the flit in flight is finished,
so that its second half still reaches the replay buffer. While all eight lane enables are 0 the
transmit path is also held as in a tx reset, so the tx FIFOs are emptied and the common start is armed again. The
first slot after the hold is a marker with count 0, and it is the first word on every lane after
the next start, so the far end can lock at once on the new period.

The framer takes MARKER_PERIOD while all eight lane enables are 0 or the core is in reset, and
every lane's receiver takes the framer's value at those times too (section Crossings).

A replayed flit starts only when both replay rows hold it, and its second half then always goes
in the next slot. A long replay therefore runs at one flit every 4 core cycles, with a null flit
between replayed flits. That is slower than the line, but replays are rare and new flits run at
one half per cycle.

Latencies
---------

.. list-table::
   :header-rows: 1

   * - Path
     - Limit (core cycles)
     - Design (core cycles)
   * - Common read of a flit's last half to the CRC verdict at the sequencer
     - 6
     - 3
   * - CRC-qualified NAK at the sequencer to the first replayed half in the SRAM read register
     - 4
     - 3
   * - Rollback of the replay pointer to the SRAM address register
     - 1
     - 1
   * - Eight lane flags to the eight deskew read enables
     - 1
     - 1
   * - ``pt_in`` to ``pt_out``
     - exactly 2
     - 2

The verdict takes one cycle to register the eight lane words in the receive framer, one for the
slice partials, and one for the fold and compare, whose result is the sequencer's input. The
NAK is taken in its cycle of arrival, the address register is loaded at its end, the macro reads
in the next cycle and its output is captured in the one after. The deskew release compares the
marker counts one cycle early, so the loop from the lane flags to the read enables holds only
the AND of eight flags and the broadcast across the lane row.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Setup uncertainty (ns)
     - Notes
   * - ``rx_clk[7:0]``
     - 1.2044
     - 0.0362
     - 830.08 MHz + 200 ppm, each asynchronous
   * - ``tx_clk``
     - 1.2047
     - 0.0362
     - asynchronous to ``core_clk``
   * - ``core_clk``
     - 0.9411
     - 0.0283
     -
   * - ``cfg_clk``
     - 1.8822
     - 0.0565
     - exactly twice ``core_clk``, rising edges aligned
   * - ``scan_clk``
     - 5.0
     - 0.150
     - shift mode only

Hold uncertainty is 0.010 ns on every clock. ``cfg_clk`` is set in the constraints as twice
the ``core_clk`` period from one variable. The limit of 1.8823 ns would leave edges 0.1 ps apart
that never realign, so that every path from core to cfg would be timed against 0.1 ps.

There are two modes. In ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In ``shift`` mode
both are 1, and a ``clock_mux`` at each level puts ``scan_clk`` on every functional clock of
that level: the lane muxes ``rx_clk``, ``tx_clk`` and ``core_clk``, and the top muxes
``core_clk``, ``cfg_clk`` and ``tx_clk`` for its own registers. Clock gates take ``scan_en`` on
their test pin.

Crossings
~~~~~~~~~

* rx to core goes through the elastic buffer and core to tx through the tx FIFO, both with Gray
  pointers and two synchronizer stages. Each of the 32 pointer buses is bounded to a path delay
  of 0.8 ns, and its bit-to-bit skew must stay under 250 ps at both corners.
* Lane status (lock, lane number error, tx underflow) reaches the core domain through
  synchronizers, as levels.
* The lane enable reaches the rx and tx domains through a synchronizer. The framer's copy of
  MARKER_PERIOD goes to every lane, which copies it into an rx register only while the lane is
  not running, that is while its synchronized enable is low or the rx side of its elastic buffer
  is held by an rx or core reset. The framer's copy changes only while every lane is disabled or
  the core is in reset, when every receiver copies it too. It is therefore static whenever a lane
  runs, and the transmitter and the receivers never run on different periods.
* The registered flag that all eight lane enables are 0 reaches the tx domain through a
  synchronizer, where it holds the tx reset pipe.
* ``cfg_clk`` and ``core_clk`` are timed together as related clocks, with no synchronizers.
  Counters and events live in the core domain and are read by cfg as levels. A cfg write
  reaches the core as a level and never as a strobe or toggle.

Resets
------

There are four reset domains, each active low: ``core_rst_n``, ``cfg_rst_n``, ``tx_rst_n`` and
``rx_rst_n[7:0]``. Each reset asserts asynchronously at a ``reset_sync`` in its own domain and
is then passed through two ordinary flops, so that every functional register sees a synchronous
reset whose assertion and release are both timed. The reset synchronizers are the only
registers with an asynchronous clear, and they stay off the scan chains. The core and tx resets
are synchronized once at the top and sent to the lanes as registered signals, so that all eight
lanes leave reset in the same cycle. Each rx reset is synchronized in its own lane.

Each asynchronous FIFO is reset on both sides when either of its domains is. The other domain's
reset is brought in through its own ``reset_sync`` and two flops, and the read side stops
reading before the write pointer can return to zero.

.. list-table:: Each reset alone
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - The protocol state, counters, core sides of all FIFOs, the tx sides of the tx FIFOs and
       the rx sides of the elastic buffers are reset. The tx start drops, so the line sends
       zeros and the far end loses lock. After release the port starts the link from INIT.
       ``tx_flit_ready`` and ``rx_flit_valid`` are low. The registers and the pass-through
       are not affected, and every lane keeps its block lock unless the reset makes it take a
       new MARKER_PERIOD. In release 1.0 a lane could
       relock (section Asynchronous FIFOs).
   * - ``cfg_rst_n``
     - The registers return to their defaults. The lanes see themselves disabled during the
       reset, so the link goes down and comes back. The protocol state is kept, so data flits
       lost meanwhile are replayed. The AXI channels are not ready. In release 1.1 the link
       epoch is kept too. Release 1.0 cleared it.
   * - ``tx_rst_n``
     - The tx FIFOs (both sides) and the line side of the transmit framer are reset, and the
       flit in flight is not sent, though its second half still reaches the replay buffer.
       ``tx_flit_ready`` is low. After release the transmitter
       restarts with a marker, the far end relocks and the lost flits are replayed.
   * - ``rx_rst_n[i]``
     - Lane i's receive side and the core side of its elastic buffer are reset. The receiver
       hunts, the flit in progress is discarded, and after the lane relocks the lost flits are
       replayed.

Every reset must be held for at least 50 ns. That is enough for two synchronizer stages and
two flops in the slowest clock of any domain that it reaches (4 x 1.2047 ns), for the other
side of each FIFO to see it through its own synchronizer, and for both FIFO pointers to be
zero together before either side is released. The resets may be asserted alone or together,
in any order. A core and a cfg reset that overlap in at least one core cycle are a cold start,
which clears the link epoch and, in release 1.1, starts the quiet time (section Link start). In
release 1.0 a cfg reset alone cleared the epoch.

Port budgets
------------

Every top-level budget is a func-mode budget against the mean clock arrival at the port
registers, with a minimum delay of 0, a BUFx2_ASAP7_75t_R driver and a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Top ports
     - Clock
     - Budget (ps)
   * - ``phy_rx_data``
     - ``rx_clk[i]``
     - 540 in
   * - ``phy_tx_data``
     - ``tx_clk``
     - 540 out
   * - ``rx_flit_*``, ``tx_flit_*``
     - ``core_clk``
     - 470 in and out
   * - ``pt_in_*``, ``pt_out_*``
     - ``core_clk``
     - 520 in and out
   * - ``s_axi_*``
     - ``cfg_clk``
     - 750 in and out

The lane's budgets are derived from the top's. The PHY ports get the top's 540 ps plus 30 ps for
the top's port buffer and the short wire down to the lane. The lane's core outputs come straight
from flops and keep 160 ps from the clock to the pin, so 941 - 28 - 160 = 753 ps lie outside.
Core inputs other than the common read are registered at the top and broadcast along the lane
row, so the top and the lane take half the period each (470 ps, and 602 ps for
``tx_lane_start`` on ``tx_clk``). The synchronized ``core_rst_n`` and ``tx_rst_n`` also clear
reset synchronizers in the lane, whose 800 ps bound counts the lane's clock arrival as well
(about 270 ps on ``core_clk`` and 190 ps on ``tx_clk`` at SS). The top therefore gets 250 ps from
its reset pipe flop's clock pin to every lane pin (clock to output and about 160 um of buffered
broadcast) and 100 ps of skew between that flop and the lanes' registers, so their input delay is
350 ps, which leaves the lane 180 ps on ``core_clk`` for its input buffer, gate and recovery
time. The common read closes the release loop: 160 ps from the lane flags to the lane pins,
450 ps at the top for the AND tree and the broadcast across half the row, and 303 ps left in the
lane to its registers, so its input delay is 610 ps. The cfg inputs are static while they are
used and are bounded as crossings at 800 ps from the top's register to the lane's register. The
top's registers are about 200 um of buffered wire from the outer lanes, which the top reaches in
about 400 ps at SS, so the top takes 420 ps of the bound, and that is the lane's input delay on
these pins. The input delay counts from the mean core clock arrival, so after the lane's own core
clock latency (about 290 ps at SS) the lane keeps about 90 ps of the 800 ps bound. The lane
number is tied at the top and keeps the earlier 300 ps.

Floorplan
---------

The lane's first synthesis gives 9,879 cells, of which 4,557 are flops, in 1,930 um^2. With the
scan flops and taps that is about 2,300 um^2, which at 58% needs 3,966 um^2 of core.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Aspect
     - Utilization
   * - ``pcs_lane``
     - 30.78 x 134.73
     - 29.70 x 133.65
     - 1:4.4
     - 58.0%
   * - ``pcs_top``
     - 419.63 x 250.29
     - 410.99 x 241.65
     - 1.68:1
     - 52.3%

This outline is fixed since the RTL freeze, which followed the first routed pass of both levels.
The RTL has not changed since then, and a later change needs a reason from a report, a review or
a failing test. The README names the freeze commit.

In the lane the PHY pins are on the south edge and the core pins on the north edge, on M5. The
receive logic is placed in the south part and the core logic in the north, with the FIFOs
between them, so every Gray bus is short. Signals use M2 to M6, and the supply pins are M6
straps.

At the top the eight lanes form a row 4.32 um above the bottom of the core, in PHY lane order
with ``u_lane0`` at the west. The lane origins lie on a 1.728 um grid, which holds whole sites
and whole M4 to M7 tracks, and a pitch of 39.74 um leaves channels of 8.96 um. The top's own
38,077 synthesized cells take 6,905 um^2 with scan flops. With the lanes (33,176 um^2) and the
SRAMs (11,236 um^2) that is 51,317 um^2, which at 52% needs 98,700 um^2 of core. Each SRAM column pair stands 7.83 um above its two lanes, the row 0 macro mirrored over the
west lane and the row 1 macro over the east lane, so that their pins face a shared channel of
37.08 um that holds the replay data registers. The pass-through's first stage is placed near the
west edge (x of about 40 um) and its second near the east edge (x of about 377 um), and
``deskew_release`` sits at the middle of the lane row's north edge. Flit pins sit above their
lane slices, and the AXI, clock and test pins at the middle of the north edge.

The horizontal tracks were counted at each vertical cut:

.. list-table::
   :header-rows: 1

   * - Cut
     - M2
     - M4
     - M6
   * - Margins and lane channels
     - 5,592
     - 5,214
     - about 3,750
   * - Through an SRAM column
     - 760
     - 657
     - 1,706, of which about 1,230 cross the SRAM band
   * - Through an SRAM pair's pin channel
     - 2,612
     - 2,407
     - 1,706

Over the SRAM band the pass-through (513 wires) and the CRC partials (192) fit in the 1,230 M6
tracks with room for the rest. The lanes block M1 to M6, so horizontal wires cross a lane column
only below the lane row or above it. The top routes on M2 to M7 and carries power on M8 and M9.

Clock trees
-----------

Each domain gets its own tree: ``rx_clk`` inside each lane, ``tx_clk`` and ``core_clk`` in the
lanes and at the top, and ``cfg_clk`` at the top. Each passes the level's scan clock mux first.
The limits are 80 ps of skew per domain within a partition, 100 ps on ``core_clk`` across all
partitions and the top, an insertion delay of at most 350 ps on ``rx_clk`` and 600 ps on
``tx_clk`` and ``core_clk`` from the block pin, and port registers within 30 ps of their mean
arrival. The SRAM clock pins hang on the register tree, and the top's tree is balanced to the
insertion delay in the lane views. ``scan_clk`` has a tree of its own at the top, from the port
to the lanes' ``scan_clk`` pins, balanced on the lanes' insertion delay, so that in shift mode
the lanes' flops and the top's, which take ``scan_clk`` through the top's clock muxes, see it at
about the same time.

Power
-----

The static IR limit of 3% per rail is shared as 0.5% inside a lane and 2.5% at the top, since
the drops add. In the lane the grid runs on M1 and M2 rails with M5 and M6 straps at a 5.4 um
pitch, and the M6 straps are also its supply pins. At the top the M5 and M6 straps run at a
5.4 um pitch and the M7 straps at 10.8 um, the M7 straps land on the lanes' M6 pins, the SRAMs
are joined from M4 to M5, and a mesh of 2 um straps on M8 and M9, one of each rail every 10 um,
carries the supply across the block. Supply enters at source points along the M9 straps under each bump
pad, at a 50 um bump pitch with 16 um pads (an assumption stated in the integration notes). Each
SRAM is counted at 6 mW. SLVT cells are kept under 35% of the cells; the first builds use LVT and
RVT only.

Scan
----

A chain holds at most 1,000 flops. Each lane has 4,547 flops in five chains of 909 to 910, and
the top's 11,975 flops of its own make twelve chains of 997 to 998, so the top has
40 + 12 = 52 scan ports. Flops become scan flops after the floorplan and are stitched by location
after the first global placement, in bands per clock domain. Once its clock tree is built, the
top stitches its chains again, leaf by leaf of the tree, so that almost every link joins two
flops of one leaf and needs no hold repair. The reset synchronizers stay off the chains, and no
chain ends on a synchronizer's first stage.

Release 1.1 adds the ten flops of the sequencer's quiet counter (``quiet_q``) as plain flops off
the chains. The ECO keeps the released chains, their order, lengths and ports as handed off, and
ten more flops would take a chain past 1,000 or change ten chains. The counter is loaded at every
cold start, which must follow scan shift, so its value in test is never used.
