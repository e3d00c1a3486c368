--- a/rtl/lane/block_lock.v
+++ b/rtl/lane/block_lock.v
@@ -3,6 +3,7 @@
   input  wire        clk,
   input  wire        rst_n,
   input  wire        enable,
+  input  wire        period_load,
   input  wire        force_hunt,
   input  wire [15:0] cfg_marker_period,
   input  wire [63:0] phy_word,
@@ -23,11 +24,15 @@
   integer bit_index;
 
   // MARKER PERIOD COPY
-  // The period is copied only while the lane is disabled, so it is static whenever it is used.
+  // The period is copied only while the lane is not running, so it is static whenever it is used.
+  // The load is registered, so that the copy's enable comes straight from a flop and the
+  // configuration crossing keeps its margin.
+  reg        period_load_q;
   reg [15:0] marker_period;
 
   always @(posedge clk) begin
-    if (!enable) begin
+    period_load_q <= period_load;
+    if (period_load_q) begin
       marker_period <= cfg_marker_period;
     end
   end
--- a/rtl/lane/elastic_buffer.v
+++ b/rtl/lane/elastic_buffer.v
@@ -11,7 +11,8 @@
   output reg         overflow,
   output reg  [64:0] read_word,
   output reg         read_valid,
-  output wire        read_side_rst_n
+  output wire        read_side_rst_n,
+  output wire        write_side_rst_n
 );
 
   localparam integer DEPTH = 8;
@@ -22,7 +23,6 @@
   wire read_reset_in_write;
   wire write_reset_synced;
   wire write_reset_in_read;
-  wire write_side_rst_n;
 
   reset_sync u_read_reset_sync (
     .clk       (write_clk),
--- a/rtl/lane/pcs_lane.v
+++ b/rtl/lane/pcs_lane.v
@@ -117,10 +117,16 @@
   wire        buffer_valid;
   wire        rx_lane_id_error;
 
+  // The line's period is taken while the lane is disabled and while the rx side of the
+  // elastic buffer is held by an rx or core reset. The top changes it only while every lane
+  // is disabled or the core is in reset, so every receiver takes each new value.
+  wire rx_buffer_running;
+
   block_lock u_block_lock (
     .clk               (rx_clock),
     .rst_n             (rx_reset_n),
     .enable            (rx_enable),
+    .period_load       (!rx_enable || !rx_buffer_running),
     .force_hunt        (buffer_overflow),
     .cfg_marker_period (cfg_marker_period),
     .phy_word          (phy_rx_data),
@@ -158,18 +164,19 @@
   wire        core_rx_rst_n;
 
   elastic_buffer u_elastic_buffer (
-    .write_clk       (rx_clock),
-    .write_rst_n     (rx_reset_n),
-    .read_clk        (core_clock),
-    .read_rst_n      (core_rst_n),
-    .scan_mode       (scan_mode),
-    .scan_en         (scan_en),
-    .write_word      (buffer_word),
-    .write_valid     (buffer_valid),
-    .overflow        (buffer_overflow),
-    .read_word       (core_word),
-    .read_valid      (core_word_valid),
-    .read_side_rst_n (core_rx_rst_n)
+    .write_clk        (rx_clock),
+    .write_rst_n      (rx_reset_n),
+    .read_clk         (core_clock),
+    .read_rst_n       (core_rst_n),
+    .scan_mode        (scan_mode),
+    .scan_en          (scan_en),
+    .write_word       (buffer_word),
+    .write_valid      (buffer_valid),
+    .overflow         (buffer_overflow),
+    .read_word        (core_word),
+    .read_valid       (core_word_valid),
+    .read_side_rst_n  (core_rx_rst_n),
+    .write_side_rst_n (rx_buffer_running)
   );
 
   // DESKEW
--- a/rtl/top/pcs_top.v
+++ b/rtl/top/pcs_top.v
@@ -90,6 +90,7 @@
   wire cfg_reset_n;
   wire tx_reset_synced;
   wire tx_reset_n;
+  wire lanes_off_in_tx;
 
   reset_sync u_core_reset_sync (
     .clk       (core_clock),
@@ -126,7 +127,7 @@
 
   reset_pipe u_tx_reset_pipe (
     .clk       (tx_clock),
-    .rst_n     (tx_reset_synced),
+    .rst_n     (tx_reset_synced && !lanes_off_in_tx),
     .rst_n_out (tx_reset_n)
   );
 
@@ -154,10 +155,9 @@
   end
 
   // PORT GATES
-  // The reset synchronizers' outputs fall as soon as a reset pin is asserted, so these gates
-  // close the flit and register ports at once, while the logic behind them is still two cycles
-  // from its own synchronous reset. Valid and ready are masked together so that both sides see
-  // the same handshake.
+  // Each port is closed by a register in its own clock, cleared at the first edge after its
+  // reset pin falls. The pins and the logic behind them sample that one register, so both
+  // sides see the same handshake, and the logic's own synchronous reset comes two cycles later.
   wire tx_pin_reset_synced;
 
   reset_sync u_tx_pin_core_sync (
@@ -167,9 +167,18 @@
     .rst_n_out (tx_pin_reset_synced)
   );
 
-  wire tx_port_open = core_reset_synced && tx_pin_reset_synced;
-  wire rx_port_open = core_reset_synced;
-  wire cfg_port_open = cfg_reset_synced;
+  reg tx_port_open;
+  reg rx_port_open;
+  reg cfg_port_open;
+
+  always @(posedge core_clock) begin
+    tx_port_open <= core_reset_synced && tx_pin_reset_synced;
+    rx_port_open <= core_reset_synced;
+  end
+
+  always @(posedge cfg_clock) begin
+    cfg_port_open <= cfg_reset_synced;
+  end
 
   wire framer_flit_ready;
   wire checker_flit_valid;
@@ -223,6 +232,23 @@
   wire [15:0] marker_period;
   wire [15:0] replay_timeout;
   wire [15:0] nak_timeout;
+  wire [15:0] line_marker_period;
+
+  // LANE HOLD
+  // While every lane is disabled the transmit path is held as in a tx reset, so that the tx
+  // FIFOs are emptied and the common start is armed again. No word written before or during
+  // the hold can then reach the line ahead of the marker that starts the next grid.
+  reg lanes_off_q;
+
+  always @(posedge core_clock) begin
+    lanes_off_q <= (lane_enable == 8'd0);
+  end
+
+  sync_cell u_sync_lanes_off (
+    .clk (tx_clock),
+    .d   (lanes_off_q),
+    .q   (lanes_off_in_tx)
+  );
 
   // LANES
   pcs_lane u_lane0 (
@@ -250,7 +276,7 @@
     .tx_lane_full       (tx_lane_full[0]),
     .cfg_lane_id        (3'd0),
     .cfg_lane_enable    (lane_enable[0]),
-    .cfg_marker_period  (marker_period),
+    .cfg_marker_period  (line_marker_period),
     .stat_locked        (stat_locked[0]),
     .stat_rx_reset      (stat_rx_reset[0]),
     .stat_lane_id_error (stat_lane_id_error[0]),
@@ -287,7 +313,7 @@
     .tx_lane_full       (tx_lane_full[1]),
     .cfg_lane_id        (3'd1),
     .cfg_lane_enable    (lane_enable[1]),
-    .cfg_marker_period  (marker_period),
+    .cfg_marker_period  (line_marker_period),
     .stat_locked        (stat_locked[1]),
     .stat_rx_reset      (stat_rx_reset[1]),
     .stat_lane_id_error (stat_lane_id_error[1]),
@@ -324,7 +350,7 @@
     .tx_lane_full       (tx_lane_full[2]),
     .cfg_lane_id        (3'd2),
     .cfg_lane_enable    (lane_enable[2]),
-    .cfg_marker_period  (marker_period),
+    .cfg_marker_period  (line_marker_period),
     .stat_locked        (stat_locked[2]),
     .stat_rx_reset      (stat_rx_reset[2]),
     .stat_lane_id_error (stat_lane_id_error[2]),
@@ -361,7 +387,7 @@
     .tx_lane_full       (tx_lane_full[3]),
     .cfg_lane_id        (3'd3),
     .cfg_lane_enable    (lane_enable[3]),
-    .cfg_marker_period  (marker_period),
+    .cfg_marker_period  (line_marker_period),
     .stat_locked        (stat_locked[3]),
     .stat_rx_reset      (stat_rx_reset[3]),
     .stat_lane_id_error (stat_lane_id_error[3]),
@@ -398,7 +424,7 @@
     .tx_lane_full       (tx_lane_full[4]),
     .cfg_lane_id        (3'd4),
     .cfg_lane_enable    (lane_enable[4]),
-    .cfg_marker_period  (marker_period),
+    .cfg_marker_period  (line_marker_period),
     .stat_locked        (stat_locked[4]),
     .stat_rx_reset      (stat_rx_reset[4]),
     .stat_lane_id_error (stat_lane_id_error[4]),
@@ -435,7 +461,7 @@
     .tx_lane_full       (tx_lane_full[5]),
     .cfg_lane_id        (3'd5),
     .cfg_lane_enable    (lane_enable[5]),
-    .cfg_marker_period  (marker_period),
+    .cfg_marker_period  (line_marker_period),
     .stat_locked        (stat_locked[5]),
     .stat_rx_reset      (stat_rx_reset[5]),
     .stat_lane_id_error (stat_lane_id_error[5]),
@@ -472,7 +498,7 @@
     .tx_lane_full       (tx_lane_full[6]),
     .cfg_lane_id        (3'd6),
     .cfg_lane_enable    (lane_enable[6]),
-    .cfg_marker_period  (marker_period),
+    .cfg_marker_period  (line_marker_period),
     .stat_locked        (stat_locked[6]),
     .stat_rx_reset      (stat_rx_reset[6]),
     .stat_lane_id_error (stat_lane_id_error[6]),
@@ -509,7 +535,7 @@
     .tx_lane_full       (tx_lane_full[7]),
     .cfg_lane_id        (3'd7),
     .cfg_lane_enable    (lane_enable[7]),
-    .cfg_marker_period  (marker_period),
+    .cfg_marker_period  (line_marker_period),
     .stat_locked        (stat_locked[7]),
     .stat_rx_reset      (stat_rx_reset[7]),
     .stat_lane_id_error (stat_lane_id_error[7]),
@@ -757,8 +783,9 @@
     .tx_flit_valid  (tx_flit_valid && tx_port_open),
     .tx_flit_last   (tx_flit_last),
     .tx_flit_ready  (framer_flit_ready),
-    .lane_enable    (lane_enable),
+    .lanes_off      (lanes_off_q),
     .marker_period  (marker_period),
+    .line_period    (line_marker_period),
     .tx_lane_data   (tx_lane_data),
     .tx_lane_marker (tx_lane_marker),
     .tx_lane_count  (tx_lane_count),
--- a/rtl/top/retry_sequencer.v
+++ b/rtl/top/retry_sequencer.v
@@ -192,7 +192,20 @@
   // SEQUENCER TABLES
   wire [9:0] issue_plus = issue_q + 10'd1;
   wire       progress = ack_valid & (rx_ctrl_ack != acked_q);
-  wire       timer_restart = clear | rollback | ~outstanding | progress;
+  // The timer is held from a rollback until the replay's first flit starts, so
+  // that a short REPLAY_TIMEOUT cannot roll back again before the oldest flit is
+  // sent. An ack that frees every flit ends the hold as well.
+  reg        replay_waiting_q;
+  wire       timer_restart = clear | rollback | replay_waiting_q | ~outstanding | progress;
+
+  always @(posedge clk) begin
+    if (!rst_n | clear)
+      replay_waiting_q <= 1'b0;
+    else if (rollback)
+      replay_waiting_q <= rollback_replays;
+    else if (issue_replay0 | ~outstanding)
+      replay_waiting_q <= 1'b0;
+  end
 
   always @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/top/tx_framer.v
+++ b/rtl/top/tx_framer.v
@@ -9,8 +9,9 @@
   input          tx_flit_last,
   output         tx_flit_ready,
 
-  input  [7:0]   lane_enable,
+  input          lanes_off,
   input  [15:0]  marker_period,
+  output [15:0]  line_period,
 
   output [511:0] tx_lane_data,
   output         tx_lane_marker,
@@ -153,9 +154,10 @@
 
   // MARKER SLOTS
   // The reload is the even part of the period, so a flit never straddles a marker.
-  // While every lane is disabled, and during a line reset, the period is copied and
-  // the grid is held at its start, so the first slot after the hold is a marker.
-  reg        lanes_off_q;
+  // While every lane is disabled, and during a line reset, the grid is held at its
+  // start, so the first slot after the hold is a marker. The period is taken only
+  // while every lane is disabled or the core is in reset, when every lane's receiver
+  // also takes it from line_period, so the two sides never run on different periods.
   reg [15:0] period_q;
   reg [7:0]  halves_low_q;
   reg [7:0]  halves_high_q;
@@ -163,21 +165,16 @@
   reg        marker_due_q;
   reg [7:0]  marker_count_q;
 
-  always @(posedge clk) begin
-    if (!line_rst_n)
-      lanes_off_q <= 1'b1;
-    else
-      lanes_off_q <= (lane_enable == 8'd0);
-  end
-
-  wire grid_hold = ~line_rst_n | lanes_off_q;
+  wire grid_hold = ~line_rst_n | lanes_off;
   wire [15:0] reload = {period_q[15:1], 1'b0};
 
   always @(posedge clk) begin
-    if (grid_hold)
+    if (~rst_n | lanes_off)
       period_q <= marker_period;
   end
 
+  assign line_period = period_q;
+
   // FLIT SOURCE
   reg       half_one_q;
   reg [1:0] kind_q;
@@ -266,7 +263,9 @@
   end
 
   // H STAGE
-  // A held grid writes filler words (zero data, no marker) to keep the lanes fed.
+  // A hold drops the words in the line stages and writes nothing, since the lanes'
+  // FIFOs are emptied for it. A half issued during the hold still passes h_data_q
+  // on its way to the replay buffer.
   reg         h_valid_q;
   reg         h_marker_q;
   reg         h_second_q;
@@ -274,14 +273,14 @@
   reg [511:0] h_data_q;
 
   always @(posedge clk) begin
-    if (!line_rst_n) begin
+    if (grid_hold) begin
       h_valid_q <= 1'b0;
       h_marker_q <= 1'b0;
       h_second_q <= 1'b0;
       h_count_q <= 8'd0;
     end else if (advance) begin
       h_valid_q <= marker_due_q | issue_half;
-      h_marker_q <= marker_due_q & ~grid_hold;
+      h_marker_q <= marker_due_q;
       h_second_q <= issue_new1 | issue_replay1 | issue_null1;
       h_count_q <= marker_count_q;
     end
@@ -348,7 +347,7 @@
   reg [31:0]  p_last_q;
 
   always @(posedge clk) begin
-    if (!line_rst_n) begin
+    if (grid_hold) begin
       p_valid_q <= 1'b0;
       p_marker_q <= 1'b0;
       p_second_q <= 1'b0;
@@ -401,7 +400,7 @@
   reg [511:0] o_data_q;
 
   always @(posedge clk) begin
-    if (!line_rst_n) begin
+    if (grid_hold) begin
       o_valid_q <= 1'b0;
       o_marker_q <= 1'b0;
       o_count_q <= 8'd0;
