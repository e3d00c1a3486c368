--- a/tb/README.rst
+++ b/tb/README.rst
@@ -46,7 +46,8 @@
   and payload in null flits, and every ordinary flit sent to a running far end echoes the far
   end's epoch
 * every replayed flit on the block's line carries the payload of its first copy
-* the marker count on the block's line advances by one from each marker to the next
+* the marker count on the block's line advances by one from each marker to the next, and may
+  start again at 0 only at the first marker after a core, tx or cfg reset
 * ``s_axi_bresp`` and ``s_axi_rresp`` are OKAY in every cycle, a response comes only after its
   address (and data) were taken, and is held with its data until taken. The bench's master is
   reset with the block, so a transaction under way when ``cfg_rst_n`` falls is abandoned, and
@@ -110,8 +111,11 @@
        again, with the far end holding the block in INIT_ACK and a bad flit that must be
        NAKed within 150 ns. Four core resets alone whose releases are stepped across lane
        0's marker, after each of which LANE_LOCKED reads 0xFF within 30 core cycles, and
-       DESKEW_HUNTS and CRC_ERRORS read 0 once the link is up. Four tx resets that fall 0.05
-       to 0.71 ns after a ``core_clk`` edge with ``tx_flit_ready`` high and nothing offered:
+       CRC_ERRORS reads 0 and DESKEW_HUNTS 0 or 1 by the core reset rule (Reset tests) once
+       the link is up. 32 core resets alone at each of the elastic buffers' 16 write
+       positions and two phases (Reset tests), with the same checks and LANE_ERRORS at 0.
+       Four tx resets that fall 0.05 to 0.71 ns after a ``core_clk`` edge with
+       ``tx_flit_ready`` high and nothing offered:
        ``tx_flit_ready`` must be low in the first core cycle of the reset, and the first
        nonzero line cycle must carry every lane's marker with count 0. After each rx reset
        the lane reads locked within 3M + 16 of its words and 40 core cycles, and
@@ -423,10 +427,11 @@
      - the port rules of the reset and the line zero during it, in every cycle; the
        pass-through in every cycle; both scoreboards; no link restart after a cfg, tx or rx
        reset alone; the line restarting with every lane's marker at count 0 after a tx
-       reset; LANE_LOCKED at 0xFF 30 core cycles after a core reset, and DESKEW_HUNTS and
-       CRC_ERRORS at 0 once the link is up; after an rx reset, relock within 3M + 16 words
-       and 40 core cycles, DESKEW_HUNTS up by exactly 1 and CRC_ERRORS unchanged; registers
-       kept over a core reset and at their defaults after a cfg reset
+       reset; LANE_LOCKED at 0xFF 30 core cycles after a core reset, and CRC_ERRORS at 0 and
+       DESKEW_HUNTS by the core reset rule (below) once the link is up; after an rx reset,
+       relock within 3M + 16 words and 40 core cycles, DESKEW_HUNTS up by exactly 1 and
+       CRC_ERRORS unchanged; registers kept over a core reset and at their defaults after a
+       cfg reset
    * - An access in the first cycle after each reset ends
      - ``reset_start``; the start-up of every run for cfg
      - cfg: a write and a read whose valid is first seen in the first ``cfg_clk`` cycle after
@@ -470,16 +475,64 @@
        left. After each tx reset the line restarts with the markers, the link does not
        restart and the flit reaches the far end once
    * - In each cycle of a transfer from ``rx_clk`` to ``core_clk``
-     - ``sweep_rx_cfg``
+     - ``sweep_rx_cfg``, ``resets``
      - an rx reset of lane 5 at each of 20 consecutive ``rx_clk`` cycles from the first word of
        a flit at its pins (relock, DESKEW_HUNTS up by exactly 1, CRC_ERRORS unchanged), and a
        core reset at each of 16 on lane 0 (LANE_LOCKED at 0xFF after 30 core cycles,
-       DESKEW_HUNTS and CRC_ERRORS at 0 once the link is up)
+       CRC_ERRORS at 0 and DESKEW_HUNTS by the core reset rule once the link is up). In
+       ``resets``, a core reset 0 to 15 of lane 0's ``rx_clk`` cycles, modulo 16, after the
+       previous one's release, since the elastic buffers' write pointers restart there. All
+       lanes share that period, so each buffer meets its 16 write positions, within one cycle
+       of the reset synchronizers. The sweep is made at 0.05 ns after lane 0's edge and half
+       a core period later. After each
+       reset LANE_LOCKED reads 0xFF after 30 core cycles, and CRC_ERRORS and LANE_ERRORS read
+       0 and DESKEW_HUNTS meets the core reset rule once traffic has recovered
 
 The sweeps step whole cycles at a fixed offset after the edge. The phase against the other
 clock of the crossing comes from the ratio of the two clocks, since tx and rx are asynchronous
 to ``core_clk``.
 
+The core reset rule follows the specification's count for a core reset alone. For each lane
+the bench counts the rising edges of its ``rx_clk`` from the release of ``core_rst_n`` up to
+the edge that puts the first word of the lane's next marker on its pins. Where that count is
+3 or 4 on any lane, DESKEW_HUNTS must read 0 or 1 after the reset, and otherwise exactly 0.
+The window comes from the reset path:
+
+* the release reaches the lanes through four ``core_clk`` flops, during which a lane's
+  ``rx_clk`` has 2 to 4 rising edges. The elastic buffer's write side is released six edges
+  later and writes from the next edge, the 9th, 10th or 11th after the release
+* a marker reaches the elastic buffer 6 edges after its first word is at the pins, so a
+  marker at edge 2 or earlier is lost on every lane and one at edge 5 or later is written on
+  every lane
+
+The lanes are within a word of each other in every step that applies the rule. The window was
+measured in a copy of the bench that probed the elastic buffers' writes, with 728 core resets
+alone stepped across lane 0's marker at seeds 1 to 5, 13 and 21. In 320 of them the release
+fell less than 0.15 ns after a ``core_clk`` edge, where the write side comes back latest.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Marker edge after the release
+     - Lanes that wrote it
+     - Lanes that missed it
+   * - 2 or earlier
+     - 0
+     - 664
+   * - 3
+     - 50
+     - 640
+   * - 4
+     - 681
+     - 32
+   * - 5 or later
+     - 3757
+     - 0
+
+A marker at edge 3 was written only with the write side back at edge 9, and one at edge 4
+was missed only with it back at edge 11. The lanes split in 65 of the resets, each of which
+counted exactly 1, and no other reset counted a hunt.
+
 Each new check was seen to fail on a faulty copy of the RTL, outside the repository:
 
 .. list-table::
@@ -503,6 +556,19 @@
    * - sticky LANE_ERRORS bits not cleared by the core reset
      - ``reset_start``, seed 9
      - LANE_ERRORS reads 0x97b after every reset together from a random start
+   * - elastic buffer of release 1.0, whose overflow is raised by the read pointer cleared at
+       a core reset
+     - ``resets``
+     - "core reset 12 rx_clk cycles (modulo 16) after the last release, 0.05 ns after lane 0's
+       edge: LANE_LOCKED reads 0x7f 30 core cycles after it", and four failures of the sweep in
+       all (seed 5)
+   * - DESKEW_HUNTS, CRC_ERRORS or lane 0's TX_UNDERFLOW raised at the first alignment after a
+       core reset
+     - ``+test=core_reset_phases``
+     - "core reset 0 rx_clk cycles (modulo 16) after the last release, 0.05 ns after lane 0's
+       edge: DESKEW_HUNTS reads 1, expected 0", and the same for CRC_ERRORS and LANE_ERRORS
+       (0x0001). ``resets`` at seed 13 also failed where its marker fell in the window, with
+       "DESKEW_HUNTS reads 2, expected 0 or 1"
 
 Of the eight other runs, only ``resets`` fails on any of these faults: on the first through
 the new check of the line during a cfg reset, and on the second by its watchdog.
@@ -543,9 +609,9 @@
      - 0.7 s
      - pass
    * - ``resets``
-     - 32 us
-     - 9.8 s
-     - fails the check of LANE_LOCKED after a core reset alone (Open points)
+     - 42 us
+     - 7.3 s
+     - pass
    * - ``link_start``
      - 19 us
      - 5.3 s
@@ -565,8 +631,9 @@
 
 The rows of ``resets``, ``link_start`` and ``lanes`` are from the bench of release 1.1 on the
 patched RTL. Its sign-off bench check ran the twelve runs in 52 s together on a shared machine,
-and the sign-off notes that more than 40 s slows its gate-level and mutant checks. With
-``resets`` failing, the sign-off's coverage and mutant checks do not run.
+and the sign-off notes that more than 40 s slows its gate-level and mutant checks. The row of
+``resets`` is from a Verilator build with the same options, run alone on a shared machine. The
+sweep of core resets over the write positions takes 10.4 us of it, against a watchdog of 50 us.
 
 The sign-off's bench check does not run the four reset runs. Their figures below are from a
 Verilator build of the bench with the same options, each run alone:
@@ -618,16 +685,25 @@
 * The specification's section on deskew release gives 1 for every relock of a single lane. The
   bench expects 2 where another lane's markers lead by two words or more (section Deskew hunts
   under skew), and does not judge a lead between one and two words.
-* A core reset alone can overflow a lane's elastic buffer and so unlock the lane. The check in
-  ``resets`` that LANE_LOCKED reads 0xFF 30 core cycles after a core reset alone passed at the
-  phases where its resets fell in release 1.0. The quiet time makes the start-up 740 ns longer,
-  and the run's core resets then meet other phases: LANE_LOCKED read 0x60, and the elastic
-  buffers of six lanes were seen to overflow in that reset. An RTL without the quiet time failed
-  the check in the same way once the run was delayed by 740 ns, and the lane is the same in both
-  releases. The check stays in, and ``resets`` fails on it.
+* In release 1.0 a core reset alone could overflow a lane's elastic buffer and so unlock the
+  lane. The check in ``resets`` that LANE_LOCKED reads 0xFF 30 core cycles after a core reset
+  alone passed at the phases where its resets fell in release 1.0. The quiet time makes the
+  start-up 740 ns longer, and the run's core resets then meet other phases: LANE_LOCKED read
+  0x60, and the elastic buffers of six lanes were seen to overflow in that reset. The elastic
+  buffer of release 1.1 raises no overflow once its write side has seen the read reset. The
+  sweep over the 16 write positions failed on the earlier buffer in both of its passes at
+  seeds 1, 5 and 13, in ``resets`` and run alone.
+* A core reset alone whose release falls on a marker word can restart some lanes one word
+  after the others. At seed 13 (not one of the bench's seeds), one reset of the sweep left
+  lanes 0 and 2 holding marker 0x7a while the other lanes had missed it, their deskew FIFOs
+  filled, and the failed release was counted, so DESKEW_HUNTS read 1. Every lane's marker
+  came 3 or 4 edges after that release. The specification now allows that count, and the
+  bench checks the core reset rule (Reset tests) where it expected 0. ``resets`` passes at
+  seeds 5, 13, 21, 34 and 55.
 * The sign-off bench holds at most twelve runs, so the release 1.1 steps run inside
-  ``link_start``, ``resets`` and ``lanes``. ``+test=epoch_wrap``, ``+test=cold_start`` and
-  ``+test=deskew_hunts`` run the same steps alone after the start-up, for a quick check.
+  ``link_start``, ``resets`` and ``lanes``. ``+test=epoch_wrap``, ``+test=cold_start``,
+  ``+test=deskew_hunts`` and ``+test=core_reset_phases`` run the same steps alone after the
+  start-up, for a quick check.
 
 Four-state simulation
 ---------------------
--- a/tb/pcs_model_pkg.sv
+++ b/tb/pcs_model_pkg.sv
@@ -893,6 +893,7 @@
     int drop_requests = 0;             // drop the next good data flits
     int unsigned hunts = 0, flits = 0, bad_flits = 0, dropped = 0, markers = 0;
     int unsigned count_skips = 0;      // aligned markers whose count is not the last one plus 1
+    bit count_restart = 0;             // the transmitter restarted, so the next count may be 0
     bit [7:0] last_count = '0;
     flit_t out_flit[$];
     bit out_good[$];
@@ -978,6 +979,7 @@
           end
           if (equal) begin
             last_count = head[0][71:64];
+            count_restart = 1'b0;
             for (int lane = 0; lane < LANES; lane++)
               void'(fifo[lane].entry.pop_front());
             aligned = 1'b1;
@@ -1001,9 +1003,10 @@
             hunt();
             continue;
           end
-          if (head[0][71:64] != last_count + 8'd1)
+          if (head[0][71:64] != last_count + 8'd1 && !(count_restart && head[0][71:64] == 8'd0))
             count_skips++;
           last_count = head[0][71:64];
+          count_restart = 1'b0;
           for (int lane = 0; lane < LANES; lane++)
             void'(fifo[lane].entry.pop_front());
           markers++;
--- a/tb/pcs_tb.sv
+++ b/tb/pcs_tb.sv
@@ -183,7 +183,7 @@
       end
       "line_errors", "replay_window", "registers", "reset_start", "epoch_wrap", "cold_start", "deskew_hunts":
         marker_period = 69;
-      "resets", "link_start": begin
+      "resets", "link_start", "core_reset_phases": begin
         marker_period = 69;
         watchdog_ns = 50000.0;
       end
@@ -288,6 +288,8 @@
   logic [63:0] lane_word [LANES] = '{default: '0};
   real lane_period [LANES];
   longint unsigned lane_edges [LANES] = '{default: 0};
+  longint unsigned release_edges [LANES] = '{default: 0};  // lane_edges at the last release of core_rst_n
+  int release_marker [LANES] = '{default: -1};             // rx_clk cycles from that release to the next marker
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     logic clock = 1'b0;
@@ -311,6 +313,8 @@
     always @(posedge clock) begin
       lane_word[lane] <= far_line.next_word(lane, $realtime);
       lane_edges[lane]++;
+      if (far_line.last_position[lane] == 0 && release_marker[lane] < 0)
+        release_marker[lane] = int'(lane_edges[lane] - release_edges[lane]);
     end
   end
 
@@ -665,6 +669,10 @@
     // TRANSMIT START
     // The line is zero once a core or tx reset has reached the tx domain, and the first
     // word after it on every lane is that lane's marker.
+    // The restart's marker can land on a slot of the old grid, so the monitor may stay locked
+    // through the reset and see the count start again at 0.
+    if (tx_down_cycles > 16 || cfg_down_cycles > 16)
+      monitor.count_restart = 1'b1;
     if ((checks_on || reset_rules_on) && tx_down_cycles > 16) begin
       if (phy_tx_data !== '0 && !tx_zero_reported) begin
         fail("phy_tx_data is not zero during a core or tx reset");
@@ -1626,6 +1634,82 @@
       fail($sformatf("%s: lane %0d not locked %0.0f ns after the reset ended", what, lane, limit));
   endtask
 
+  // A core reset alone clears every elastic buffer's read pointer a few rx_clk cycles before the
+  // write side takes its own reset, and a write pointer at the wrong value then meets a pointer
+  // that reads as full. The write pointers restart at the write side's release, so each
+  // assertion is placed 0 to 15 of lane 0's rx_clk cycles, modulo 16, after the previous
+  // release. Every lane runs at lane 0's period, so each buffer steps through its 16 write
+  // positions, give or take a cycle of the release's synchronizers.
+  longint unsigned core_release_edge = 0;  // lane 0's rx_clk edges at the last core reset release
+
+  always @(posedge core_rst_n) begin
+    core_release_edge = lane_edges[0];
+    for (int lane = 0; lane < LANES; lane++) begin
+      release_edges[lane] = lane_edges[lane];
+      release_marker[lane] = -1;
+    end
+  end
+
+  // Each elastic buffer writes again 9 to 11 of its lane's rx_clk cycles after core_rst_n is
+  // released (four core_clk flops, then six of its own), and writes a marker 6 cycles after the
+  // marker's first word is at the pins. A marker whose first word comes 3 or 4 cycles after the
+  // release can be written by some lanes and missed by others, and the failed release that
+  // follows is counted. Earlier markers are lost in every lane and later ones written in every
+  // lane. The lanes are not skewed where this is checked.
+  task automatic expect_core_reset_hunts(string what, bit [31:0] hunts);
+    string lanes;
+    lanes = "";
+    for (int lane = 0; lane < LANES; lane++)
+      if (release_marker[lane] == 3 || release_marker[lane] == 4)
+        lanes = {lanes, $sformatf(" %0d", lane)};
+    if (lanes != "")
+      $display("%s: marker 3 or 4 rx_clk cycles after the release on lanes%s, DESKEW_HUNTS reads %0d", what, lanes,
+               hunts);
+    if (lanes == "" && hunts != 0)
+      fail($sformatf("%s: DESKEW_HUNTS reads %0d, expected 0", what, hunts));
+    if (lanes != "" && hunts > 1)
+      fail($sformatf("%s: DESKEW_HUNTS reads %0d, expected 0 or 1", what, hunts));
+  endtask
+
+  task automatic core_reset_phases();
+    step("core reset alone at each elastic buffer write position, at two offsets half a core period apart: lanes stay locked");
+    for (int pass = 0; pass < 2; pass++) begin
+      real offset;
+      offset = 0.05 + core_period / 2.0 * pass;
+      for (int position = 0; position < 16; position++) begin
+        bit [31:0] value;
+        string what;
+        what = $sformatf("core reset %0d rx_clk cycles (modulo 16) after the last release, %0.2f ns after lane 0's edge",
+                         position, offset);
+        do begin
+          @(posedge rx_clk[0]);
+          #(offset);
+        end while ((lane_edges[0] - core_release_edge) % 16 != position);
+        dut_running = 1'b0;
+        core_rst_n = 1'b0;
+        #(RESET_MIN_NS);
+        core_rst_n = 1'b1;
+        tx_board.lose_all();
+
+        core_cycles(30);
+        reg_read(REG_STATUS, value);
+        if (value[7:0] != 8'hFF)
+          fail($sformatf("%s: LANE_LOCKED reads 0x%02h 30 core cycles after it", what, value[7:0]));
+        wait_link(what);
+        wait_progress(what);
+
+        reg_read(REG_DESKEW_HUNTS, value);
+        expect_core_reset_hunts(what, value);
+        reg_read(REG_CRC_ERRORS, value);
+        if (value != 0)
+          fail($sformatf("%s: CRC_ERRORS reads %0d", what, value));
+        reg_read(REG_LANE_ERRORS, value);
+        if (value != 0)
+          fail($sformatf("%s: LANE_ERRORS reads 0x%04h", what, value));
+      end
+    end
+  endtask
+
   task automatic test_resets();
     bit [31:0] value;
     bit [31:0] earlier [COUNTERS];
@@ -1667,11 +1751,11 @@
       wait_link("core reset, lanes locked");
       wait_progress("core reset, lanes locked");
       read_counters(later);
-      if (later[10] != 0)
-        fail($sformatf("DESKEW_HUNTS reads %0d after a core reset alone", later[10]));
+      expect_core_reset_hunts($sformatf("core reset alone near lane 0's marker, step %0d", shift), later[10]);
       if (later[2] != 0)
         fail($sformatf("CRC_ERRORS reads %0d after a core reset alone", later[2]));
     end
+    core_reset_phases();
     reg_expect(REG_NAK_TIMEOUT, 32'd600, '1, "NAK_TIMEOUT after core resets");
     reg_expect(REG_REPLAY_TIMEOUT, 32'd1100, '1, "REPLAY_TIMEOUT after core resets");
 
@@ -2313,8 +2397,7 @@
         wait_link(what);
         wait_progress(what);
         read_counters(later);
-        if (later[10] != 0)
-          fail($sformatf("%s: DESKEW_HUNTS reads %0d", what, later[10]));
+        expect_core_reset_hunts(what, later[10]);
         if (later[2] != 0)
           fail($sformatf("%s: CRC_ERRORS reads %0d", what, later[2]));
       end else begin
@@ -3712,6 +3795,14 @@
         epoch_wrap();
       end
       "cold_start": cold_starts();
+      "core_reset_phases": begin
+        set_line_strict(1'b0);
+        dut_line_clean = 1'b0;
+        dut_traffic = 1'b1;
+        far_traffic = 1'b1;
+        wait_ns(400.0);
+        core_reset_phases();
+      end
       "deskew_hunts": begin
         dut_traffic = 1'b1;
         far_traffic = 1'b1;
