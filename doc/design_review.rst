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

Link epoch change (release 1.1)
-------------------------------

The change to the link epoch was reviewed twice by readers who had no part in it and were given
the specification and the RTL patch. They worked ordinary operation, limits, resets and mode
changes, and the budgets through it, and ran the patched sequencer, the bench and the message
model where a case needed it. The first reading took an earlier form of the fix, in which a port
chose its epoch after a cold start from the far end's first echo. Its serious finding replaced
that rule by the quiet time, and the second reading took the final form. Rows marked sound record
cases that were checked and hold.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER1
     - Earlier form. Port F restarts and sends INIT(1) twice, P answers and F runs. P gets a
       cold start while the second INIT(1) is on the line, takes it, keeps epoch 0 and moves to
       INIT_ACK. F's data flit 0 echoes 0, so P delivers it as the new sequence 0, and F's next
       flit 0 is dropped as a duplicate
     - serious
     - The earlier rule is dropped. After a cold start the port ignores every received flit for
       a quiet time of 1,023 cycles, longer than the line's round trip
     - Message model ``link_cold``, ``link_cold_any`` (pass) and ``link_no_quiet`` (fails,
       model case 8); run ``resets`` (stale flits within the quiet time)
   * - ER2
     - Earlier form. An INIT received while LINK_RESTART holds the port in INIT chose the epoch
       although the port never left INIT
     - moderate
     - Gone with the earlier rule; the quiet counter has no such input
     - Message model ``link_cold_any``
   * - ER3
     - Earlier form's layout. The new gates hang on the core reset pipe flop and on the received
       INIT flag; slack to the lanes' ``core_rst_n`` pins fell by 57 ps and into ``state_q`` by
       100 ps, all still met
     - moderate
     - The ECO repairs only what the change breaks, with the release's margins, and times both
       modes at SS and FF before and after routing
     - ECO log and sign-off of the ECO top (slack, electrical, clocks)
   * - ER4
     - The model did not run cold starts, its notes were out of date, and no bench run tested a
       rule of release 1.1
     - moderate
     - Cold starts are in the model and its notes; the bench tests the restart rows, the cfg
       reset alone, the cold start and the epoch wrap
     - ``make model``; runs ``link_start`` and ``resets``
   * - ER5
     - "Overlap in one common core cycle" is not a rule at the pins: the reset paths differ by a
       few cycles, so pins that overlap by 0.8 ns can miss the cold start and resets 4 ns apart
       can make one
     - minor
     - The specification defines the cold start at the pins (a whole ``core_clk`` cycle of
       overlap) and the two separate cases, with a band between in which either is safe
     - Run ``resets`` (overlapping and separate resets)
   * - ER6
     - Power-on with resets that never overlap leaves the epoch and the quiet counter unknown,
       and a four-state run never starts the link
     - minor
     - Power-on must be a cold start, as the specification and the integration notes now say
     - Four-state runs, which start with both resets together
   * - ER7
     - Scan shift leaves shifted data in ``epoch_q``, ``starting_q`` and ``state_q``, and the
       reset pipes can load the quiet counter at random
     - minor
     - The return to functional mode after shift must be a cold start; the quiet counter stays
       off the chains, as the specification's section Scan says
     - Scan shift simulation; chain lengths unchanged
   * - ER8
     - After the change the bench still checked the earlier form (epoch ECHO + 1 after a cold
       start)
     - serious
     - The cold-start checks follow the final form: epoch 0, stale flits inside the quiet time
       dropped, the first INIT_ACK no earlier than the quiet time's end
     - Runs ``resets`` and ``link_start`` on the patched RTL
   * - ER9
     - The longer start after power-on moves every later core reset of the ``resets`` run to
       another clock phase. A core reset alone then clears an elastic buffer's read pointer, whose
       reset the write side sees before its own, so a write at pointer 8 reads as full, raises
       overflow and unlocks the lane (LANE_LOCKED 0x60 30 cycles after the reset). Release 1.0's
       lane has the fault and passes only at the bench's old phases
     - serious
     - Fixed in the lane's ECO of release 1.1 (rows ER16 to ER21)
     - Run ``resets`` and its step ``core_reset_phases`` on the patched RTL; sign-off of the ECO
       lane
   * - ER10
     - The quiet time's requirement on the line's round trip had no number
     - moderate
     - The specification estimates the port's own latency (about 25 ns out, 45 ns in) and leaves
       about 800 ns of the 963 ns for both PHYs and the channel; the integration notes state it
     - None at the ports; the line's round trip is the integrator's
   * - ER11
     - The table's rows and the quiet time's start and end were loosely worded
     - minor
     - A cold start overrides the other rows; the quiet time starts at the synchronized release
       and a core reset alone during it holds the count
     - Specification, section Link start
   * - ER12
     - Power-on start, both ends starting together, LINK_RESTART from INIT_ACK and RUN
     - sound
     - None needed
     - Runs ``link_start`` and every run's start-up
   * - ER13
     - Four and five restarts in a row with every INIT lost; restarts while in INIT keep the
       epoch; stale INIT, INIT_ACK and data flits inside the quiet time are dropped
     - sound
     - None needed
     - Message model ``link_resets4``, ``link_resets5``, ``link_any``; run ``link_start``
   * - ER14
     - A release 1.0 port against a release 1.1 port, either way round, without cold starts
     - sound
     - None needed
     - Message model with the rules set per port, 2 and 3 restarts per port (reviewer's runs, not
       in ``make model``)
   * - ER15
     - Budgets: the change adds no stage to the CRC verdict, NAK to replay, rollback or deskew
       release paths; new logic sits on flop-driven terms with 126 ps or more to spare at SS
     - sound
     - None needed
     - Latency assertions in every bench run; sign-off timing of the ECO top

The lane's change, which gates the elastic buffer's overflow flag with the write side's copy of
the read side's reset, was reviewed once by a reader who had no part in it and was given the
specification and the patch. The reader ran the released and the patched buffer and tx FIFO in
a unit testbench of their own over every write pointer value, rx phase and ppm offset, and ran
the bench on both.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER16
     - A core reset alone asserted while the write pointer is at 3 to 6: the cleared read
       pointer reaches the write side as the pointer reaches 8, the buffer reads as full and the
       released lane raises overflow and relocks (396 of 5,400 unit cases)
     - serious
     - The patch; no overflow in any case
     - Step ``core_reset_phases`` of run ``resets`` (fails on the released lane); sign-off of the
       ECO lane
   * - ER17
     - A core reset alone whose release falls as a marker word reaches the lanes: the lanes'
       write sides restart at their own rx phases, some take the marker and others miss it, the
       deskew FIFOs fill and DESKEW_HUNTS reads 1, and the alignment comes one marker period
       later (``resets`` seed 13)
     - minor
     - The count is a failed release while every lane is ready, as the counter is defined. The
       specification now states the outcome of 0 or 1, and the bench accepts 1 only when a
       lane's marker reached its pins at the third or fourth rx_clk edge after the release. A one-time mask of the first failed release was
       considered and not taken, since it needs a second change of the top
     - Step ``core_reset_phases``; run ``resets`` at seed 13
   * - ER18
     - The reset clears the read pointer in one step from any value to 0, so the write side's
       synchronizer can capture a mix of old and new bits
     - sound
     - None needed. The flag is gated from the fall of the read reset's ``reset_sync``, before
       any bit of the cleared pointer can arrive, and the write side's own reset follows within
       four rx cycles
     - Unit cases with the pointer clear captured half-way
   * - ER19
     - A real overflow during a core reset is hidden for at most four rx cycles, while the read
       side is in reset and every word is discarded anyway; outside a read reset it is reported
       as before
     - sound
     - None needed
     - Run ``lanes`` (elastic buffer overflow at an rx_clk of 0.8 ns)
   * - ER20
     - rx reset alone, core and rx resets overlapping in either order, cfg reset alone, scan
       mode (the gate is held open), the 50 ns minimum length
     - sound
     - None needed
     - Runs ``resets``, ``lanes``, ``reset_start``; scan shift simulation
   * - ER21
     - tx FIFO at a tx reset alone: the core side sees the cleared read pointer one or two cycles
       before its own reset, which affects only the near-full flag and entries never read
     - sound
     - None needed
     - Run ``resets`` (tx reset alone in mid-traffic)

Layout of release 1.2
---------------------

The plan of release 1.2 (a new layout of both levels that removes repair cells at their causes)
was read by one reader who had no part in it and was given the requirements and the plan. The
reader worked the lock-up latches in both modes and the change between them, hold at FF, the
skew and insertion budgets, the Gray buses and IR, and the repeater plan's numbers. Each finding
below comes with its failing case. Runs are named as in the run table.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV1
     - The top's planned savings add up to about 63,300 cells, not the 60,500 of the plan, so the
       cell goal of 62,500 could not be met on the plan's own figures, and the area goal was
       within 40 um2 of the ledger's sum; the pass-through held 13 placement buffers a bit, not
       seven
     - serious
     - The plan's ledger counts every change, latches and swapped cells included, and the goals
       are set from it and from the measured layouts
     - Goals in both release 1.2 sign-off runs; the by-class table in the run record
   * - RV2
     - The first segment of each pass-through bit, 116 to 131 um from the first stage's flop to
       the first channel, is driven by an SDFHx1 (24 fF): up to 353 ps of slew at SS against
       the kit's 320 ps, so the repair buffers it again
     - moderate
     - A third repeater for each bit in the first stage's own region, at its east side
     - Run R50: electrical and slack of the top's sign-off
   * - RV3
     - Lock-up latches chosen by distance (over 40 um) miss the links between neighbouring leaves
       of the pass-through's stages, whose arrivals differ by up to 40 ps (the worst link of R18
       joins leaves 18.6 um apart)
     - moderate
     - A link also gets a latch where the capturing leaf's clock arrives more than 10 ps later at
       SS than the launching leaf's
     - Run R50: hold cells at the pass-through's scan inputs
   * - RV4
     - The lane's scan clock feed buffer sits at the far end of the 125 um wire, so the rx tree
       still runs about 50 ps behind the core tree in shift mode at FF, and the shift-mode checks
       on the rx port registers' D pins keep their hold cells
     - moderate
     - None in this release: the links between domains get lock-up latches, and the D-pin cells
       stay (about 130 a lane at ``word_now``). Listed as open in the run record
     - Run R50: lane hold cells by end pin
   * - RV5
     - One delay cell for every qualifying port spends 70 to 120 ps at SS where only FF needs it,
       and a port buffer whose wire spans 100 um would reach 395 ps of slew as a delay cell; the
       plan claimed over 300 ps of setup slack for these inputs
     - minor
     - Only a buffer whose wire to its register or block pin spans at most 40 um becomes a delay
       cell; the plan's and the script's setup figure corrected
     - Run R50: electrical of both sign-offs; setup at SS of the flit, pass-through and PHY inputs
   * - RV6
     - The lock-up latches' clock power (about 0.7 uW each) and area (0.22 um2 each) were left
       out of the lane's planned figures
     - minor
     - Counted in the measured figures; the lane's power goal is judged on the sign-off workload
       run, which holds them
     - Lane sign-off power and goals (R49, R50)
   * - RV7
     - Lock-up latch in shift mode (2.5 ns of hold margin less the skew, about 2.2 ns of setup),
       in func mode (the latch's D pin is a same-leaf path with about 25 ps of hold at FF; an
       off clock gate leaves it transparent into an SI that scan_en = 0 ignores), the chain
       order and length, no latch next to a synchronizer stage, hold at FF with delay-cell port
       buffers, skew and insertion (a latch adds about 1 ps to its leaf), the Gray buses, IR and
       the M7 claim
     - sound
     - None needed
     - Scan shift simulation, crossings and equiv of both sign-offs, the block's Gray bus and
       clock reports (R50)

Port fixes (release 1.3)
------------------------

The four port rules of release 1.3 (the transmit path held while every lane is disabled, one
rule for taking MARKER_PERIOD, the replay timer held until a replay's first flit starts, and
ports closed by registers in their own clocks) were read by one reader who had no part in them
and was given the requirements and the changed plan only. The reader worked resets alone and
together against transfers and holds, lane enable writes around resets and the transmit start,
MARKER_PERIOD writes at every moment, rollbacks at every REPLAY_TIMEOUT, a far end of an earlier
release, and the new crossings. Each finding was then checked against the design.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PF1
     - The framer leaves its hold about one core cycle before the tx FIFOs' write sides leave
       their reset, so the marker of count 0 would be written into a FIFO still in reset
     - sound
     - None needed: each lane's almost-full flag reads 1 while its write side is in reset, so
       the framer writes nothing until then
     - Step in ``link_start`` (lanes disabled before the transmit start) and the check of every
       transmit start
   * - PF2
     - A MARKER_PERIOD written while the link runs is taken at the next core reset alone, and
       the lanes then unlock while the far end keeps the old period, against the note that
       every lane stays locked through a core reset
     - moderate
     - Intended by the one rule, which leaves no sequence of writes and resets with two periods
       in use. The interface and the specification's Resets table state the exception
     - Step in ``registers`` (MARKER_PERIOD 101 written with the lanes enabled, then each reset)
   * - PF3
     - A cfg reset alone disables every lane, so both sides take the default period and a link
       at M = 69 does not come back until both ends are programmed again
     - minor
     - None: the interface already gives this (the link comes back with the default values),
       and the bench programs the period again after each cfg reset
     - Runs ``resets`` and ``sweep_rx_cfg``
   * - PF4
     - The timer hold ends only when a replayed flit starts. An ack that frees every flit first,
       or a link clear in the hold, would leave the timer held, so a later lost tail is never
       resent
     - serious
     - The hold also ends when no flit is left unacknowledged, and a clear or core reset clears
       it
     - Step in ``replay_window`` (REPLAY_TIMEOUT 0, 1 and 2)
   * - PF5
     - The timer text left open whether a held timer at REPLAY_TIMEOUT 0 expires, which of a
       NAK's ack (restart) and rollback (hold) wins, and what "issued" means
     - moderate
     - The Sender rules say that a held timer is at zero and cannot expire, and that the hold
       lasts until the first replayed flit starts (the framer's term)
     - Step in ``replay_window`` (REPLAY_TIMEOUT 0, 1 and 2)
   * - PF6
     - A reset pin that falls within the port register's setup time can leave it metastable
     - moderate
     - None in the design: the register then has a whole cycle to settle before the switch
       core and the logic behind the port sample it, which the interface states
     - Steps in ``reset_start`` (each reset at a random point of its clock cycle) and the edge
       check in every run
   * - PF7
     - A transaction accepted at the cfg port's closing edge never gets its response, so a
       master that is not reset with the port waits for ever
     - moderate
     - The interface requires the master to be reset with the port or to have no transaction
       outstanding
     - The bench's AXI response check (its master is reset with the port)
   * - PF8
     - The framer text finished the flit in flight at a hold while the Resets table abandoned it
       at a tx reset, and a core reset cannot finish it
     - moderate
     - Both say the same: outside a core reset the flit is not sent, and its second half still
       reaches the replay buffer
     - Run ``resets`` (tx reset alone in mid-traffic, replay of the lost flits)
   * - PF9
     - "and while" for "or" in the period rule, ``tx_flit_ready`` during the hold, the start's
       reference point, the hold's shortest length and the new crossings' bounds were not given
     - minor
     - The text gives each. A LANE_ENABLE of 0 lasts from one AXI write to the next, at least
       two ``cfg_clk`` cycles (3.8 ns, three ``tx_clk`` periods), which the tx synchronizer
       always sees. The new crossings are bounded at 800 ps in the constraints
     - Crossings, exceptions and slack of the top's sign-off
