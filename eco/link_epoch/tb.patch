--- a/tb/README.rst
+++ b/tb/README.rst
@@ -67,7 +67,8 @@
 ``+period_ns`` and ``cfg_clk`` is made exactly twice as long, with aligned rising edges. Every
 run but ``reset_start`` starts from all resets asserted together for the minimum length of
 50 ns, with an AXI write offered during the reset. Each run has a watchdog of 30 us
-(``+watchdog_ns``), and the two sweeps one of 120 us.
+(``+watchdog_ns``), ``resets``, ``link_start`` and ``lanes`` one of 50 us, and the two sweeps
+one of 120 us.
 
 .. list-table::
    :header-rows: 1
@@ -115,13 +116,14 @@
        nonzero line cycle must carry every lane's marker with count 0. After each rx reset
        the lane reads locked within 3M + 16 of its words and 40 core cycles, and
        DESKEW_HUNTS rises by exactly 1 and CRC_ERRORS not at all. Lane 0 held in rx reset
-       for 400 ns: LANE_LOCKED[0] and ALIGNED read 0 and nothing is delivered until it ends
+       for 400 ns: LANE_LOCKED[0] and ALIGNED read 0 and nothing is delivered until it ends.
+       Then the cold starts and the cfg reset alone of the release 1.1 epoch rules (below)
    * - ``link_start``
      - M = 69
      - link start with either side's receiver aligning 1.5 us late; a corrupted first flit
        after link start, both ways; far-end reset alone in mid-traffic; repeated far-end
-       resets and ``LINK_RESTART`` toggles; the link epoch cases 2, 3 and 4 of the protocol
-       models (below)
+       resets and ``LINK_RESTART`` toggles; the link epoch cases 2, 3, 4 and 6 of the protocol
+       models and the restart rows of the release 1.1 epoch rules (below)
    * - ``lanes``
      - M = 69, rx at -200 ppm
      - four holds of 32 ``core_clk`` cycles in shift mode with ``scan_clk`` still (below),
@@ -139,7 +141,8 @@
        0's ``rx_clk`` at 0.8 ns for 400 ns, which overflows its elastic buffer, so that
        LANE_LOCKED[0] and ALIGNED must each read 0 at least once, DESKEW_HUNTS must rise,
        and the link must recover with every flit delivered once lane 0 is back at its own
-       rate
+       rate. Relocks of one lane under skew, each of which adds exactly 1 or 2 to
+       DESKEW_HUNTS (below)
    * - ``registers``
      - M = 69
      - ID, read-only and unmapped addresses, byte strobes, AW before W and W before AW,
@@ -251,6 +254,151 @@
      - with 256 flits unacknowledged and REPLAY_TIMEOUT at 1000 cycles, longer than one resend
        of the window, REPLAYING reads 1, at least 256 replays are compared with their first
        copies, and LANE_ERRORS reads 0 (no TX_UNDERFLOW)
+   * - 6
+     - ``link_start``
+     - with the far end deaf to the block and sending ordinary flits that echo the block's
+       epoch E, four restarts in a row (LINK_RESTART, core reset, LINK_RESTART, core reset).
+       After each, LINK_STATE reads 0 and the INIT flits carry E + 1. Then an INIT_ACK and a
+       data flit 0 that echo E, and INIT_ACK flits that echo E from then on: LINK_STATE
+       stays 0, no INIT_ACK leaves the block, FLITS_RECEIVED and ``rx_flit`` are unchanged,
+       and the INIT flits still carry E + 1. The far end then restarts, the link starts and
+       every flit is delivered once
+
+Release 1.1 epoch rules
+~~~~~~~~~~~~~~~~~~~~~~~
+
+These steps check the epoch table of release 1.1. In each, the far end is held on a filler
+flit and deaf to the block's line, so that every INIT of the block is lost, and the step ends
+with a restart of the far end, an ordinary link start and traffic. E is the block's epoch
+before the step, as its last INIT or INIT_ACK carried it.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Rule
+     - Run
+     - What the bench checks
+   * - Restart after leaving INIT, restart in INIT
+     - ``link_start``
+     - the far end's INIT moves the block to INIT_ACK (LINK_STATE 1), whose flits carry E. A
+       core reset then gives INIT flits of E + 1, and a LINK_RESTART pulse after it keeps
+       E + 1. The same again from E + 1, with LINK_RESTART first and the core reset second
+   * - Cold start against an INIT_ACK echoing 0
+     - ``resets``
+     - the far end sends INIT_ACK flits with ECHO = 0, the core and cfg resets are asserted
+       together for 50 ns, and once ALIGNED reads 1 a data flit 0 that echoes 0 follows. In
+       the quiet time of 1,023 core cycles from the core reset's release, LINK_STATE reads 0
+       at once and again 120 ns before its end, the INIT flits carry epoch 0 and no INIT_ACK
+       leaves the block. 400 ns after its end LINK_STATE reads 2, and the data flit was never
+       delivered
+   * - Cold start with overlapping resets
+     - ``resets``
+     - the far end sends INIT flits. A core reset with the cfg reset asserted across its last
+       core cycle, which ends at an edge of both clocks, and then a cfg reset with the core
+       reset asserted across its last core cycle, which ends where ``cfg_clk`` falls. In each
+       quiet time LINK_STATE reads 0, the INIT flits carry epoch 0 and no INIT_ACK leaves the
+       block, and 400 ns after its end LINK_STATE reads 1
+   * - Core and cfg resets apart
+     - ``resets``
+     - the far end sends ordinary flits with ECHO = E + 2, E is made other than 3, and the cfg
+       reset comes 50 ns after the line has restarted from the core reset. The INIT flits
+       carry E + 1, not the 0 of a cold start
+   * - cfg reset alone
+     - ``resets``
+     - with E not 0, a cfg reset alone in mid-traffic does not restart the link, and after a
+       reset of the far end the block's INIT_ACK flits carry E
+
+Every reset in these steps lasts 50 ns, except in the two overlapping cases. There both resets
+are low from 0.2 ns before a core cycle to 0.2 ns after it, the first reset lasts 50.8 ns, or
+51.8 ns for the cfg reset that ends where ``cfg_clk`` falls, and the second 51.2 ns.
+
+These expectations, and those of case 6, apply to release 1.1. Release 1.0's RTL fails them,
+as the specification says it must. With the bench of release 1.1, the runs end as follows:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - RTL
+     - Result
+     - First failures in the new steps
+   * - ``link_start``
+     - release 1.0
+     - 13 failures
+     - LINK_RESTART in INIT: INIT flits carry epoch 1, expected 0. After the four lost
+       restarts: a data flit sent before four restarts was delivered as the new sequence 0,
+       with LINK_STATE 2 and FLITS_RECEIVED at 1
+   * - ``resets``
+     - release 1.0
+     - 7 failures
+     - after the cold start: a data flit received within the quiet time after a cold start
+       was delivered, with LINK_STATE 2. After the overlapping resets LINK_STATE is 1 within
+       the quiet time, and after a cfg reset alone the INIT_ACK flits carry epoch 0 where E
+       was 1
+   * - ``link_start``
+     - release 1.1
+     - pass
+     -
+   * - ``resets``
+     - release 1.1
+     - 1 failure
+     - none. The failure is the check of LANE_LOCKED after a core reset alone (section Open
+       points)
+
+The ten other runs pass on both releases. A copy of the release 1.1 RTL whose quiet time was
+800 core cycles long failed the cold starts: LINK_STATE read 2 and 1 where 0 was expected 120 ns
+before the end of the quiet time, and INIT_ACK flits had left the block. At 880 cycles only
+the LINK_STATE checks failed.
+
+Deskew hunts under skew
+~~~~~~~~~~~~~~~~~~~~~~~
+
+While one lane is out of lock or in rx reset, every lane is held flushed. A lane whose markers
+arrive two words or more ahead of the relocked lane's has therefore discarded its marker by
+the time the relocked lane is ready. The relocked lane and the lanes level with it or behind
+it hold their markers and wait for that lane's next marker, M - S words later (at least 43
+words at M = 69 and S = 26). Their 30-word FIFOs fill first, and that failed release is
+counted. The flush starts a new hunt with every lane ready, the leading lane holds its next
+marker for S words only, and the second release succeeds. A relock of the earliest lane, or of
+a lane within a word of it, adds 1.
+
+``lanes`` checks these counts, after an rx reset and after four missed markers:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Skew
+     - Relocked lane
+     - DESKEW_HUNTS
+   * - lane 7, 26 words behind the others
+     - 0 (earliest)
+     - +1
+   * - lane 7, 26 words behind the others
+     - 7
+     - +2
+   * - lanes 1 to 7, 4, 13 and 26 words behind lane 0
+     - 0 (earliest)
+     - +1
+   * - lanes 1 to 7, 4, 13 and 26 words behind lane 0
+     - 5
+     - +2
+   * - lanes 1 to 7, 26 words behind lane 0, four missed markers
+     - 0 and 5
+     - +1 and +2
+   * - lanes within one word (``resets``, ``registers``, ``sweep_rx_cfg``)
+     - any
+     - +1
+
+Before these steps were written, lanes 1 to 7 were delayed behind lane 0 by 0 to 26 words at
+M = 69 with four seeds, and lanes 1 to 7 or lane 7 alone by 0 to 3 words with 20 more seeds,
+with an early and a late lane relocked by rx resets and by missed markers. The earliest lane
+always added 1. A lane whose markers trailed the earliest lane's by 1.7 words or more always
+added 2, and one within 1.1 words always 1. In between, where the clock phases and the bit
+offsets of the lanes decide, both counts were seen. The bench's skews keep at least two words
+clear of that band. Its steps give the same counts at M = 257, and on both releases.
+
+With failed releases left out of DESKEW_HUNTS in a faulty copy of the RTL, ``lanes`` failed
+first with "rx reset of lane 7, 26 words late: DESKEW_HUNTS rose by 1, expected 2".
 
 Reset tests
 ~~~~~~~~~~~
@@ -298,7 +446,9 @@
      - every reset together for 50 ns in mid-traffic; core and tx, core and cfg, cfg and rx,
        tx and rx, core and rx, and all four, each asserted 0 to 30 ns into the case and held
        50 to 90 ns, so that the order of assertion and release varies. Every check above
-       applies, and the link must not restart unless the core reset was among them
+       applies, and the link must not restart unless the core reset was among them. In
+       ``resets``, core and cfg resets that share exactly one core cycle, in either order,
+       are judged as cold starts (section Release 1.1 epoch rules)
    * - From a random start state
      - ``reset_start`` with seeds 9 (all together) and 10 (each alone)
      - the random start is checked at time 0; the register defaults, and with all resets
@@ -393,16 +543,16 @@
      - 0.7 s
      - pass
    * - ``resets``
-     - 20 us
-     - 2.2 s
-     - pass
+     - 32 us
+     - 9.8 s
+     - fails the check of LANE_LOCKED after a core reset alone (Open points)
    * - ``link_start``
-     - 13 us
-     - 1.5 s
+     - 19 us
+     - 5.3 s
      - pass
    * - ``lanes``
-     - 22 us
-     - 2.3 s
+     - 41 us
+     - 10.0 s
      - pass
    * - ``registers``
      - 10 us
@@ -413,6 +563,11 @@
 workload run delivers that rate in both directions. The whole bench check, with its build,
 took 39 s at the top and 45 s for the lane. Misses that are still open are listed in ``signoff/pending``.
 
+The rows of ``resets``, ``link_start`` and ``lanes`` are from the bench of release 1.1 on the
+patched RTL. Its sign-off bench check ran the twelve runs in 52 s together on a shared machine,
+and the sign-off notes that more than 40 s slows its gate-level and mutant checks. With
+``resets`` failing, the sign-off's coverage and mutant checks do not run.
+
 The sign-off's bench check does not run the four reset runs. Their figures below are from a
 Verilator build of the bench with the same options, each run alone:
 
@@ -460,12 +615,19 @@
 * The lane enable's crossing from ``cfg_clk`` to ``rx_clk`` and ``tx_clk`` and the reads of
   status and counters from ``core_clk`` are not swept. The counters are read just after a
   core reset only.
-* The specification says that a single lane's loss of lock and relock adds exactly 1 to
-  DESKEW_HUNTS. A probe run with lanes 1 to 7 delayed by 26 words found 2 for each rx reset of
-  a late lane. The hunt then starts with the late lanes' marker at the head, the earliest lane
-  waits a marker period for its next one, and the late lanes' FIFOs fill once. The
-  specification relies on that failed release for the hunt to converge, so the rule holds only
-  for small skews, and the bench checks it only there.
+* The specification's section on deskew release gives 1 for every relock of a single lane. The
+  bench expects 2 where another lane's markers lead by two words or more (section Deskew hunts
+  under skew), and does not judge a lead between one and two words.
+* A core reset alone can overflow a lane's elastic buffer and so unlock the lane. The check in
+  ``resets`` that LANE_LOCKED reads 0xFF 30 core cycles after a core reset alone passed at the
+  phases where its resets fell in release 1.0. The quiet time makes the start-up 740 ns longer,
+  and the run's core resets then meet other phases: LANE_LOCKED read 0x60, and the elastic
+  buffers of six lanes were seen to overflow in that reset. An RTL without the quiet time failed
+  the check in the same way once the run was delayed by 740 ns, and the lane is the same in both
+  releases. The check stays in, and ``resets`` fails on it.
+* The sign-off bench holds at most twelve runs, so the release 1.1 steps run inside
+  ``link_start``, ``resets`` and ``lanes``. ``+test=epoch_wrap``, ``+test=cold_start`` and
+  ``+test=deskew_hunts`` run the same steps alone after the start-up, for a quick check.
 
 Four-state simulation
 ---------------------
@@ -475,6 +637,13 @@
 unknown control outputs and unknown ``phy_tx_data`` see real X values. The four reset runs were
 not run in it.
 
+With release 1.1, of the three runs of the four-state target, ``line_errors`` (seed 3) passes
+on the patched RTL. Both ``resets`` runs, seed 5 and seed 9 from a random start of the design,
+fail only the check of LANE_LOCKED after a core reset alone (0x60 and 0x81), and every other
+step passes, the cold starts included. No control output is unknown after reset, and no latency
+assertion fails. A copy whose pass-through assertion asked for one cycle instead of two failed
+in that simulator with the assertion's message, so the assertions are evaluated.
+
 Model check
 -----------
 
--- a/tb/pcs_tb.sv
+++ b/tb/pcs_tb.sv
@@ -179,9 +179,14 @@
       "lanes": begin
         rx_period = NOMINAL_LINE_PERIOD * (1.0 + 200e-6);
         marker_period = 69;
+        watchdog_ns = 50000.0;
       end
-      "resets", "link_start", "line_errors", "replay_window", "registers", "reset_start":
+      "line_errors", "replay_window", "registers", "reset_start", "epoch_wrap", "cold_start", "deskew_hunts":
         marker_period = 69;
+      "resets", "link_start": begin
+        marker_period = 69;
+        watchdog_ns = 50000.0;
+      end
       "sweep_tx", "sweep_rx_cfg": begin
         marker_period = 69;
         watchdog_ns = 120000.0;
@@ -194,7 +199,7 @@
     for (int lane = 0; lane < LANES; lane++)
       lane_phase[lane] = real'(rng.below(1000)) * rx_period / 1000.0;
     // the skew steps delay lane 7, so it gets the earliest clock phase
-    if (test == "lanes")
+    if (test == "lanes" || test == "deskew_hunts")
       for (int lane = 0; lane < LANES; lane++)
         lane_phase[lane] = lane == 7 ? 0.0 : rx_period * (0.1 + 0.1 * lane);
     tx_phase = real'(rng.below(1000)) * tx_period / 1000.0;
@@ -600,6 +605,7 @@
 
   // link start and header fields seen on the block's line
   bit [1:0] dut_epoch = '0;          // EPOCH of the last INIT or INIT_ACK
+  bit [1:0] dut_init_epoch = '0;     // EPOCH of the last INIT
   bit [1:0] dut_echo = '0;           // ECHO of the last INIT_ACK or ordinary flit
   bit [9:0] dut_last_ack = '0;
   int unsigned dut_inits_seen = 0;
@@ -750,6 +756,7 @@
       end
       if (header.init) begin
         dut_epoch = header.epoch;
+        dut_init_epoch = header.epoch;
         dut_inits_seen++;
       end else if (header.init_ack) begin
         dut_epoch = header.epoch;
@@ -1868,6 +1875,7 @@
     reg_write(REG_REPLAY_TIMEOUT, 32'd1000);
     wait_link("all resets");
     wait_progress("all resets");
+    cold_starts();
   endtask
 
   // RESETS FROM A RANDOM START
@@ -2621,6 +2629,391 @@
       fail($sformatf("LINK_RESTARTS rose by %0d after the far end restarted from INIT_ACK", later[11] - earlier[11]));
   endtask
 
+  // EPOCH RULES OF RELEASE 1.1
+  // The far end is held on a filler flit and ignores the block's line, so that every INIT of
+  // the block is lost, and it restarts afterwards for an ordinary link start.
+  task automatic hold_far_end(header_t filler);
+    crafting = 1'b1;
+    far_deaf = 1'b1;
+    far.filler = filler;
+    far.hold = 1'b1;
+  endtask
+
+  task automatic release_far_end(string what);
+    far.hold = 1'b0;
+    far_deaf = 1'b0;
+    far.restart();
+    far_rx.restart();
+    wait_link(what);
+    crafting = 1'b0;
+  endtask
+
+  task automatic wait_aligned(string what);
+    bit [31:0] value;
+    real start;
+    start = $realtime;
+    value = '0;
+    while (!value[8] && $realtime - start < 2000.0)
+      reg_read(REG_STATUS, value);
+    if (!value[8])
+      fail($sformatf("%s: the receiver is not aligned after 2000 ns", what));
+  endtask
+
+  // The INIT flits in flight when the epoch changes are let pass before the last one is judged.
+  task automatic expect_init_epoch(bit [1:0] epoch, string what);
+    int unsigned inits;
+    real start;
+    wait_ns(200.0);
+    inits = dut_inits_seen;
+    start = $realtime;
+    while (dut_inits_seen < inits + 3 && $realtime - start < 1500.0)
+      wait_ns(20.0);
+    if (dut_inits_seen < inits + 3)
+      fail($sformatf("%s: the block sent %0d INIT flits in 1500 ns", what, dut_inits_seen - inits));
+    else if (dut_init_epoch != epoch)
+      fail($sformatf("%s: INIT flits carry epoch %0d, expected %0d", what, dut_init_epoch, epoch));
+  endtask
+
+  task automatic restart_port(bit by_core_reset, bit [1:0] epoch, string what);
+    if (by_core_reset)
+      pulse_core_reset(0.3);
+    else begin
+      reg_write(REG_CTRL, 32'h0000_01FF);
+      wait_ns(100.0);
+      reg_write(REG_CTRL, 32'h0000_00FF);
+    end
+    expect_init_epoch(epoch, what);
+    expect_link_state(2'd0, what);
+  endtask
+
+  task automatic epoch_restart_rows();
+    header_t init;
+    header_t idle;
+    bit [1:0] own;
+    step("restarts after the block left INIT advance its epoch by one, and restarts in INIT keep it");
+    quiet_link();
+    set_line_strict(1'b0);
+    dut_line_clean = 1'b0;
+    own = dut_epoch;
+    init = '0;
+    init.init = 1'b1;
+    init.epoch = far.own_epoch + 2'd1;
+    init.ack = 10'h3FF;
+    // never the block's epoch in this sequence, so the block ignores it in INIT and INIT_ACK
+    idle = '0;
+    idle.ack = far.expected - 10'd1;
+    idle.echo = own + 2'd3;
+    for (int pass = 0; pass < 2; pass++) begin
+      hold_far_end(init);
+      wait_ns(300.0);
+      expect_link_state(2'd1, "INIT from the far end");
+      if (dut_epoch != own)
+        fail($sformatf("INIT_ACK flits carry epoch %0d, expected %0d", dut_epoch, own));
+      far.filler = idle;
+      wait_ns(100.0);
+      restart_port(pass == 0, own + 2'd1, pass == 0 ? "core reset in INIT_ACK" : "LINK_RESTART in INIT_ACK");
+      restart_port(pass != 0, own + 2'd1, pass == 0 ? "LINK_RESTART in INIT" : "core reset in INIT");
+      own = own + 2'd1;
+    end
+    release_far_end("link start after restarts in INIT and INIT_ACK");
+    dut_traffic = 1'b1;
+    far_traffic = 1'b1;
+    wait_ns(300.0);
+    wait_progress("traffic after restarts in INIT and INIT_ACK");
+  endtask
+
+  // Model case 6: LINK_RESTART pulses and core resets in turn, with every INIT lost, while the
+  // far end still echoes the epoch from before them.
+  task automatic epoch_wrap();
+    header_t header;
+    header_t answer;
+    bit [1:0] stale;
+    bit [31:0] received;
+    int unsigned delivered;
+    int unsigned init_acks;
+    step("four restarts in a row with every INIT lost, then answers to the epoch from before them");
+    quiet_link();
+    set_line_strict(1'b0);
+    dut_line_clean = 1'b0;
+    stale = dut_epoch;
+    if (far.state != LINK_RUN || far.far_epoch != stale)
+      fail($sformatf("bench: the far end (state %0d) echoes epoch %0d, the block's is %0d", far.state,
+                     far.far_epoch, stale));
+    header = '0;
+    header.ack = far.expected - 10'd1;
+    header.echo = stale;
+    hold_far_end(header);
+    for (int k = 0; k < 4; k++)
+      restart_port(k % 2 == 1, stale + 2'd1, $sformatf("restart %0d of 4 with every INIT lost", k + 1));
+    wait_aligned("after four restarts");
+    reg_read(REG_FLITS_RECEIVED, received);
+    delivered = rx_delivered;
+    init_acks = dut_init_acks_seen;
+    answer = '0;
+    answer.init_ack = 1'b1;
+    answer.epoch = far.own_epoch;
+    answer.echo = stale;
+    answer.ack = 10'h3FF;
+    far.craft(answer);
+    header = '0;
+    header.data = 1'b1;
+    header.ack = 10'h3FF;
+    header.echo = stale;
+    far.craft(header, rng.payload(8'hEE, 32'hDEAD_0006));
+    far.filler = answer;
+    wait_ns(400.0);
+    expect_link_state(2'd0, "INIT_ACK and data flit 0 echoing the epoch from before four restarts");
+    reg_expect(REG_FLITS_RECEIVED, received, '1, "FLITS_RECEIVED after a stale data flit");
+    if (rx_delivered != delivered)
+      fail("a data flit sent before four restarts was delivered as the new sequence 0");
+    if (dut_init_acks_seen != init_acks)
+      fail("the block answered an INIT_ACK that echoes its epoch from before four restarts");
+    expect_init_epoch(stale + 2'd1, "INIT flits after the stale answers");
+    release_far_end("link start after four restarts with every INIT lost");
+    dut_traffic = 1'b1;
+    far_traffic = 1'b1;
+    wait_ns(300.0);
+    wait_progress("traffic after four restarts with every INIT lost");
+  endtask
+
+  // COLD STARTS
+  // Order 0 asserts both resets together. In orders 1 and 2 they share one whole core cycle and
+  // 0.2 ns on either side of it. Order 1 asserts the cfg reset before the last core cycle of the
+  // core reset, which ends at an edge of both clocks, and order 2 the core reset before the last
+  // core cycle of the cfg reset, which ends where cfg_clk falls. Order 3 asserts the cfg reset
+  // 50 ns after the line has restarted from the core reset, which is no cold start. released is
+  // the time at which the core reset ends.
+  task automatic core_and_cfg_reset(int order, output real released);
+    @(posedge cfg_clk);
+    #(0.2);
+    dut_running = 1'b0;
+    case (order)
+      0: begin
+        core_rst_n = 1'b0;
+        cfg_rst_n = 1'b0;
+        #(RESET_MIN_NS);
+        core_rst_n = 1'b1;
+        cfg_rst_n = 1'b1;
+        released = $realtime;
+      end
+      1: begin
+        core_rst_n = 1'b0;
+        core_cycles(52);
+        #(core_period - 0.2);
+        cfg_rst_n = 1'b0;
+        core_cycles(2);
+        #(0.2);
+        core_rst_n = 1'b1;
+        released = $realtime;
+        core_cycles(53);
+        #(0.2);
+        cfg_rst_n = 1'b1;
+      end
+      2: begin
+        cfg_rst_n = 1'b0;
+        core_cycles(53);
+        #(core_period - 0.2);
+        core_rst_n = 1'b0;
+        core_cycles(2);
+        #(0.2);
+        cfg_rst_n = 1'b1;
+        core_cycles(53);
+        #(0.2);
+        core_rst_n = 1'b1;
+        released = $realtime;
+      end
+      default: begin
+        core_rst_n = 1'b0;
+        #(RESET_MIN_NS);
+        core_rst_n = 1'b1;
+        released = $realtime;
+        // A cfg reset before the first word after the core reset would hide the marker that
+        // the line must start with.
+        while (tx_marker_due != '0)
+          @(posedge tx_clk);
+        #(RESET_MIN_NS);
+        cfg_rst_n = 1'b0;
+        #(RESET_MIN_NS);
+        cfg_rst_n = 1'b1;
+      end
+    endcase
+    tx_board.lose_all();
+    restore_registers();
+  endtask
+
+  // Waits for a point offset_ns from the end of the quiet time of 1,023 core cycles that follows
+  // the release of a cold start's core reset.
+  task automatic wait_quiet_point(real released, real offset_ns, string what);
+    real target;
+    target = released + 1023.0 * core_period + offset_ns;
+    if ($realtime > target)
+      fail($sformatf("bench: %s came %0.0f ns too late for its point in the quiet time", what, $realtime - target));
+    else
+      wait_ns(target - $realtime);
+  endtask
+
+  // The far end holds in INIT_ACK and still echoes 0 from before the cold start, and a data
+  // flit 0 that echoes 0 follows. Nothing is taken in the quiet time, and the INIT_ACK flits are
+  // taken once it has passed.
+  task automatic cold_start_stale_answer();
+    header_t answer;
+    header_t header;
+    bit [31:0] value;
+    real released;
+    int unsigned delivered;
+    int unsigned init_acks;
+    string what;
+    what = "INIT_ACK echoing 0 and a data flit 0 within the quiet time after a cold start";
+    step("cold start against a far end that answers epoch 0 from INIT_ACK, then a stale data flit 0");
+    quiet_link();
+    set_line_strict(1'b0);
+    dut_line_clean = 1'b0;
+    answer = '0;
+    answer.init_ack = 1'b1;
+    answer.epoch = far.own_epoch;
+    answer.ack = 10'h3FF;
+    hold_far_end(answer);
+    core_and_cfg_reset(0, released);
+    wait_aligned("cold start");
+    delivered = rx_delivered;
+    init_acks = dut_init_acks_seen;
+    header = '0;
+    header.data = 1'b1;
+    header.ack = 10'h3FF;
+    far.craft(header, rng.payload(8'hEE, 32'hDEAD_0007));
+    wait_ns(100.0);
+    reg_read(REG_STATUS, value);
+    if (value[10:9] != 2'd0)
+      fail($sformatf("%s: LINK_STATE is %0d, expected 0", what, value[10:9]));
+    else begin
+      expect_init_epoch(2'd0, "INIT flits in the quiet time after a cold start");
+      wait_quiet_point(released, -120.0, what);
+      expect_link_state(2'd0, {what, ", near its end"});
+      if (dut_init_acks_seen != init_acks)
+        fail("the block answered an INIT_ACK received within the quiet time after a cold start");
+      wait_quiet_point(released, 400.0, "the end of the quiet time");
+      expect_link_state(2'd2, "INIT_ACK flits echoing 0 after the quiet time");
+    end
+    if (rx_delivered != delivered)
+      fail("a data flit received within the quiet time after a cold start was delivered");
+    release_far_end("link start after a cold start");
+    dut_traffic = 1'b1;
+    far_traffic = 1'b1;
+    wait_ns(300.0);
+    wait_progress("traffic after a cold start");
+  endtask
+
+  // The far end sends INIT flits, which the block must ignore until the quiet time has passed.
+  task automatic cold_start_overlap(int order, string what);
+    header_t init;
+    bit [31:0] value;
+    real released;
+    int unsigned init_acks;
+    step(what);
+    quiet_link();
+    set_line_strict(1'b0);
+    dut_line_clean = 1'b0;
+    init = '0;
+    init.init = 1'b1;
+    init.epoch = far.own_epoch + 2'd1;
+    init.ack = 10'h3FF;
+    hold_far_end(init);
+    core_and_cfg_reset(order, released);
+    init_acks = dut_init_acks_seen;
+    wait_aligned(what);
+    wait_ns(100.0);
+    reg_read(REG_STATUS, value);
+    if (value[10:9] != 2'd0)
+      fail($sformatf("%s: INIT from the far end in the quiet time: LINK_STATE is %0d, expected 0", what, value[10:9]));
+    else begin
+      expect_init_epoch(2'd0, what);
+      wait_quiet_point(released, -120.0, what);
+      expect_link_state(2'd0, {what, ": INIT from the far end near the end of the quiet time"});
+      if (dut_init_acks_seen != init_acks)
+        fail($sformatf("%s: the block sent INIT_ACK flits within the quiet time", what));
+      wait_quiet_point(released, 400.0, "the end of the quiet time");
+      expect_link_state(2'd1, {what, ": INIT from the far end after the quiet time"});
+    end
+    release_far_end(what);
+    dut_traffic = 1'b1;
+    far_traffic = 1'b1;
+    wait_ns(300.0);
+    wait_progress(what);
+  endtask
+
+  // Two resets apart are a core reset and a cfg reset alone: the epoch advances by one. The far
+  // end's ordinary flits echo another epoch, so the block stays in INIT and keeps sending it.
+  task automatic resets_apart();
+    header_t idle;
+    bit [1:0] own;
+    real released;
+    string what;
+    what = "core reset, then a cfg reset once the line has restarted: no cold start";
+    step(what);
+    quiet_link();
+    // the advanced epoch must differ from the 0 of a cold start
+    if (dut_epoch == 2'd3) begin
+      reg_write(REG_CTRL, 32'h0000_01FF);
+      wait_ns(200.0);
+      reg_write(REG_CTRL, 32'h0000_00FF);
+      wait_link("LINK_RESTART before the core and cfg resets");
+    end
+    set_line_strict(1'b0);
+    dut_line_clean = 1'b0;
+    own = dut_epoch;
+    idle = '0;
+    idle.ack = far.expected - 10'd1;
+    idle.echo = own + 2'd2;
+    hold_far_end(idle);
+    core_and_cfg_reset(3, released);
+    wait_aligned(what);
+    expect_init_epoch(own + 2'd1, what);
+    expect_link_state(2'd0, what);
+    release_far_end(what);
+    dut_traffic = 1'b1;
+    far_traffic = 1'b1;
+    wait_ns(300.0);
+    wait_progress(what);
+  endtask
+
+  // The block's epoch shows in its INIT_ACK flits when the far end restarts.
+  task automatic cfg_reset_keeps_epoch();
+    bit [1:0] own;
+    int unsigned restarts;
+    step("cfg reset alone keeps the epoch");
+    if (dut_epoch == 2'd0) begin
+      reg_write(REG_CTRL, 32'h0000_01FF);
+      wait_ns(200.0);
+      reg_write(REG_CTRL, 32'h0000_00FF);
+      wait_link("LINK_RESTART before the cfg reset");
+      wait_progress("LINK_RESTART before the cfg reset");
+    end
+    own = dut_epoch;
+    restarts = dut_restarts_seen;
+    @(posedge cfg_clk);
+    #(0.2);
+    cfg_rst_n = 1'b0;
+    #(RESET_MIN_NS);
+    cfg_rst_n = 1'b1;
+    restore_registers();
+    wait_progress("cfg reset alone");
+    if (dut_restarts_seen != restarts)
+      fail("a cfg reset alone restarted the link");
+    far_reset(100.0);
+    wait_link("far-end reset after a cfg reset");
+    if (dut_epoch != own)
+      fail($sformatf("INIT_ACK flits after a cfg reset alone carry epoch %0d, before it %0d", dut_epoch, own));
+    wait_progress("far-end reset after a cfg reset");
+  endtask
+
+  task automatic cold_starts();
+    cold_start_stale_answer();
+    cold_start_overlap(1, "core reset with the cfg reset across its last cycle, which ends at an edge of both clocks");
+    cold_start_overlap(2, "cfg reset with the core reset across its last core cycle, which ends where cfg_clk falls");
+    resets_apart();
+    cfg_reset_keeps_epoch();
+  endtask
+
   task automatic test_link_start();
     bit [31:0] earlier [COUNTERS];
     bit [31:0] later [COUNTERS];
@@ -2700,6 +3093,8 @@
     epoch_stale_answer();
     epoch_stale_echo();
     epoch_new_answer();
+    epoch_restart_rows();
+    epoch_wrap();
     dut_traffic = 1'b1;
     far_traffic = 1'b1;
     wait_ns(300.0);
@@ -2873,6 +3268,57 @@
       fail($sformatf("%s: DESKEW_HUNTS did not rise", what));
   endtask
 
+  // DESKEW HUNTS UNDER SKEW
+  // While a lane relocks every lane is held flushed, so a lane whose marker came two words or
+  // more ahead of the relocked lane's has lost it. The lanes that kept theirs then fill their
+  // deskew FIFOs waiting a marker period for it, and that failed release is counted as well.
+  task automatic relock_hunts(int lane, bit by_reset, int hunts, string what);
+    bit [31:0] earlier [COUNTERS];
+    bit [31:0] later [COUNTERS];
+    read_counters(earlier);
+    if (by_reset) begin
+      @(posedge rx_clk[lane]);
+      #(0.05);
+      rx_rst_n[lane] = 1'b0;
+      #(RESET_MIN_NS);
+      rx_rst_n[lane] = 1'b1;
+      expect_relock(lane, what);
+    end else begin
+      plan_markers(LANES'(1) << lane, "1111");
+      while (!plans_done())
+        wait_ns(20.0);
+    end
+    wait_progress(what);
+    wait_ns(200.0);
+    read_counters(later);
+    if (later[10] - earlier[10] != hunts)
+      fail($sformatf("%s: DESKEW_HUNTS rose by %0d, expected %0d", what, later[10] - earlier[10], hunts));
+    if (later[2] != earlier[2])
+      fail($sformatf("%s: CRC_ERRORS rose by %0d", what, later[2] - earlier[2]));
+  endtask
+
+  task automatic hunts_against_skew();
+    int skews [3] = '{4, 13, 26};
+    int current;
+    current = 0;
+    foreach (skews[k]) begin
+      string what;
+      what = $sformatf("lanes 1 to 7 %0d words behind lane 0", skews[k]);
+      step({what, ": a relock of lane 0 adds 1 to DESKEW_HUNTS, one of lane 5 adds 2"});
+      for (int lane = 1; lane < LANES; lane++)
+        far_line.add_skew(lane, skews[k] - current, $realtime);
+      current = skews[k];
+      wait_steady(what);
+      relock_hunts(0, 1'b1, 1, {"rx reset of lane 0, ", what});
+      relock_hunts(5, 1'b1, 2, {"rx reset of lane 5, ", what});
+    end
+    relock_hunts(0, 1'b0, 1, "four missed markers on lane 0, lanes 1 to 7 26 words behind it");
+    relock_hunts(5, 1'b0, 2, "four missed markers on lane 5, 26 words behind lane 0");
+    for (int lane = 1; lane < LANES; lane++)
+      far_line.add_skew(lane, -current, $realtime);
+    wait_steady("skew removed");
+  endtask
+
   task automatic test_lanes();
     bit [31:0] value;
     bit [31:0] hunts_before;
@@ -2909,6 +3355,9 @@
     far_line.add_skew(7, 26, $realtime);
     wait_ns(1000.0);
     wait_progress("skew of 26 words");
+    wait_steady("skew of 26 words");
+    relock_hunts(0, 1'b1, 1, "rx reset of lane 0, lane 7 26 words late");
+    relock_hunts(7, 1'b1, 2, "rx reset of lane 7, 26 words late");
 
     // one word beyond: alignment may or may not be found, but no flit may be misdelivered
     step("one word beyond: alignment may or may not be found, but no flit may be misdelivered");
@@ -2976,6 +3425,8 @@
       fail($sformatf("DESKEW_HUNTS rose by %0d over a lane disable and enable, expected 1", value - hunts_before));
 
     overflow_elastic_buffer("lane 0's rx_clk at 0.8 ns for 400 ns overflows its elastic buffer");
+    wait_steady("after the overflow");
+    hunts_against_skew();
   endtask
 
   // A copy of the block's receiver, fed with every flit the far end puts on the line, gives the
@@ -3256,6 +3707,17 @@
       "reset_start": test_reset_start();
       "sweep_tx": test_sweep_tx();
       "sweep_rx_cfg": test_sweep_rx_cfg();
+      "epoch_wrap": begin
+        epoch_restart_rows();
+        epoch_wrap();
+      end
+      "cold_start": cold_starts();
+      "deskew_hunts": begin
+        dut_traffic = 1'b1;
+        far_traffic = 1'b1;
+        wait_ns(300.0);
+        hunts_against_skew();
+      end
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
