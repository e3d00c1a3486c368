Design review
=============

The plan was reviewed before design work by readers who had no part in it and were given only
the requirements and the plan. Each finding below comes with the case that fails. The first
table holds the findings of the first review, the second those of a later reading of the same
plan. Runs are named by the testbench's ``+test`` argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A core reset restarts one end's sequence at 0 while the other expects 100: flits 0 to 99
       are dropped as duplicates and acked, about 100 flits are lost silently, and a NAK from
       the reset end rolls the other back outside its window
     - serious
     - Link start handshake (INIT), both ends clear their state; acks and NAKs outside the window
       are ignored
     - Protocol model of the messages; runs ``link_start`` and ``resets`` (core reset of the
       block and of the far end in mid-traffic)
   * - DR2
     - One lane loses lock, its FIFO never shows a marker, all deskew FIFOs fill and the receive
       path deadlocks or pairs markers of different periods
     - serious
     - Hunting and aligned states in the deskew release; loss of lock, rx reset or a full FIFO
       before release flushes all lanes and hunts; the framer discards until the next release
     - Runs ``lanes`` (loss of lock and relock) and ``resets`` (each rx reset alone)
   * - DR3
     - A tx reset alone resets the read pointer while the write side runs; mixed Gray codes and
       stale slots are read; ``tx_flit_ready`` stays high during the reset
     - serious
     - Both sides of each asynchronous FIFO reset when either domain does; the tx start is armed
       again after either reset; ``tx_flit_ready`` low while core or tx is in reset
     - Run ``resets``: each reset alone in mid-traffic, a transfer offered in the first cycle
       after it, and assertions that no port accepts a transfer in reset
   * - DR4
     - ``tx_flit_valid`` drops between the halves of a flit; the tx FIFOs empty and stale words
       are sent on all lanes
     - serious
     - The framer sends a data flit only when both halves are held, else a null flit; an empty
       tx FIFO read is flagged
     - Run ``line_errors`` (gaps inside and between flits), underflow flags checked in every run
   * - DR5
     - cfg_clk at 1.8823 ns against core_clk at 0.9411 ns: edges 0.1 ps apart never realign and
       every core to cfg path fails
     - serious
     - The constraints set cfg_clk to exactly twice core_clk's period from one variable
     - Sign-off timing and the early check in func mode at both levels
   * - DR6
     - A deskew depth of 24 tolerates about 21 words of skew, not 29 ns
     - moderate
     - The specification derives the tolerated skew (section Deskew depth and tolerated skew)
     - Run ``lanes`` at the largest tolerated skew and one word beyond
   * - DR7
     - Disabling a running lane is an unsynchronized write into rx logic; a cfg reset changes
       the marker period under traffic
     - moderate
     - Lane enable through a synchronizer; other fields copied only while the lane is disabled;
       a cfg reset takes the link down
     - Runs ``lanes`` (disable and enable under traffic) and ``resets`` (cfg reset alone)
   * - DR8
     - A one-cycle core event is missed by cfg; a cfg write strobe lasts two core cycles and acts
       twice
     - minor
     - Events and counters in the core domain, read by cfg as levels; cfg writes reach the core
       as levels only
     - Run ``registers``: each counter against the errors injected
   * - DR9
     - Each lane sees its synchronized read pointer at its own time, so one lane drops a word that
       another takes, and every later flit fails its CRC
     - moderate
     - One write enable for all lanes from the registered OR of their almost-full flags
     - Run ``workload`` and ``peak`` with the PHY clock phases varied; no re-hunt in error-free
       traffic
   * - DR10
     - The tx FIFO credit loop (about 7.4 ns) exceeds the slot reuse of an 8-entry FIFO in the peak
       run, so it underflows
     - moderate
     - Depth 16, derived in the specification (section Transmit FIFO depth)
     - Run ``peak``, with the underflow flag never set
   * - DR11
     - With a short marker period and a late lane, markers of two periods are released together
       and every flit fails its CRC
     - moderate
     - 8-bit marker count checked at release; minimum period derived; release only with all lanes
       locked
     - Run ``lanes`` at the minimum period with the largest skew
   * - DR12
     - The top holds more flops than 8 chains of 1,000
     - moderate
     - The top's chain count is set from its first synthesis
     - Scan stitching report and the scan shift simulation
   * - DR13
     - At the switch to replay a row-0 macro is written and read in consecutive cycles with
       different addresses; the SRAM read data lasts one cycle while the transmit path can stall
     - minor
     - One address register per row; read data captured on every read into a stallable register
     - Run ``line_errors``: a NAK on a new flit's first half with the tx FIFOs full
   * - DR14
     - A lane number given as a parameter makes eight modules, so one hardened lane can't stand
       for all
     - minor
     - The lane number is an input, ``cfg_lane_id``, tied at the top
     - Top synthesis and layout with eight instances of one lane
   * - DR15
     - Over an inner SRAM only M6 runs horizontally (about 980 tracks), and the pass-through, the
       slice data and the CRC partials leave nothing for the rest
     - moderate
     - Replay data registers in each SRAM pair's channel; pass-through on M6 over the SRAMs and M4
       above them; track counts per vertical cut
     - Top global route: overflow map and layer usage
   * - DR16
     - With one source point per bump the top drops about 2.7% against a 2.0% share
     - moderate
     - IR limit shared as 0.5% in a lane and 2.5% at the top; sources along the M9 straps under
       each pad
     - Sign-off IR at both levels
   * - DR17
     - Counted from the NAK flit's arrival, verdict, rollback and read take 8 cycles against 4,
       and acting on an unchecked header replays from a corrupted ack
     - moderate
     - The 4 cycles count from the sequencer's receipt of the CRC-qualified NAK
     - Latency assertions in the design; run ``line_errors`` (corrupted NAK never acted on)
   * - DR18
     - The pass-through's stages are 400 um apart on one tree, against a 30 ps bound on port
       register arrival
     - minor
     - Both stages balanced to the 30 ps bound
     - Sign-off clocks check at the top

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR19
     - An initial ACK of 0 acknowledges flit 0 before it arrives, so a corrupted first flit is
       lost and the link NAKs forever
     - serious
     - ACK starts at 1023 (expected - 1); the valid window is [oldest - 1, next - 1]
     - Protocol model of the messages; run ``link_start`` (first flit corrupted)
   * - DR20
     - The INIT exchange has no confirmation, so a port whose receiver aligns later never leaves
       INIT, and answers in flight can clear a running port again
     - serious
     - INIT until INIT or INIT_ACK arrives, then INIT_ACK until INIT_ACK or an ordinary flit
       arrives; only INIT restarts a running port
     - Protocol model of the messages (unequal alignment, repeated resets); run ``link_start``
   * - DR21
     - A core reset of this port drops the neighbour's pass-through traffic, and the bus has no
       ready to refuse it
     - moderate
     - Neither pass-through stage is reset
     - Run ``resets`` (core reset with the neighbour streaming, latency exactly 2 throughout)
   * - DR22
     - A core reset between the halves of a flit makes the framer pair the second half of one flit
       with the first half of the next under a good CRC
     - serious
     - The framer discards a second half with no first half; a first half always starts a new
       flit; the switch core discards an incomplete received flit
     - Run ``resets`` (core reset between the halves at ``tx_flit``)
   * - DR23
     - Resets that assert asynchronously reach synchronous-reset registers at different edges,
       so some registers reset a cycle later or go metastable
     - moderate
     - Each reset synchronizer is followed by two ordinary flops in its domain, so assertion and
       release are both synchronous; these cycles are in the minimum reset length
     - Sign-off crossings (reset scheme) and timing; run ``resets`` at the minimum length
   * - DR24
     - A core or cfg reset alone turns a toggle crossing into a command that nobody wrote
     - moderate
     - No toggle crossings: every cfg write reaches the core as a level
     - Run ``resets`` (core and cfg resets alone after register writes)

Changes after the first synthesis and the protocol models
---------------------------------------------------------

Each change below alters the plan, so it was read against the requirements in the same way,
with the case that made it necessary.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR25
     - The first lane synthesis holds about 4,150 flops at a depth of 24 and 4,550 at 30, more
       than four chains of 1,000
     - moderate
     - Five chains in each lane; the top's first synthesis holds 11,470 flops of its own, so it
       has 12 chains, and 40 + 12 = 52 scan ports
     - Scan stitching report and the scan shift simulation
   * - DR26
     - At the planned depth of 24 the receiver tolerates about 21 words (25 ns) of skew, short of
       the 29 ns planned
     - moderate
     - Deskew depth 30 (the largest allowed), 26 words (31.3 ns) tolerated in every case; the
       minimum marker period rises from 57 to 69
     - Run ``lanes`` at 26, 27 and 30 words of skew, all runs at M = 69
   * - DR27
     - With INIT and INIT_ACK alone, a port reset while the far end still answers its previous
       INIT takes an old answer as the reply, and a data flit sent before the reset is delivered
       as the new sequence 0 (protocol model of the messages)
     - serious
     - A 2-bit link epoch in INIT, INIT_ACK and ordinary flits, kept through a core reset; a port
       in INIT or INIT_ACK trusts only flits that echo its epoch
     - Protocol model of the messages (3 restarts per port); run ``link_start`` (crafted stale
       answers)
   * - DR28
     - Four restarts in a row whose INIT flits are all lost bring the 2-bit epoch back to a value
       that the far end still echoes
     - minor
     - None: each restart sends INIT for as long as the port stays in INIT, so every one of them
       must be lost; stated in the specification
     - Protocol model fails at 4 restarts per port and holds at 3
