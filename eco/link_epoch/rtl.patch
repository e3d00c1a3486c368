--- a/rtl/top/pcs_top.v
+++ b/rtl/top/pcs_top.v
@@ -650,8 +650,9 @@
   );
 
   // RETRY SEQUENCER
-  // The link epoch survives a core reset and is cleared by a cfg reset only. cfg_clk and
-  // core_clk are timed together, so the cfg-domain reset is used here without a synchronizer.
+  // The link epoch survives a core reset and a cfg reset alone, and is cleared by the two
+  // together. cfg_clk and core_clk are timed together, so the cfg-domain reset is used here
+  // without a synchronizer.
   wire [1:0] far_epoch;
   wire       new_allowed;
   wire [9:0] next_seq;
--- a/rtl/top/retry_sequencer.v
+++ b/rtl/top/retry_sequencer.v
@@ -2,7 +2,7 @@
 module retry_sequencer (
   input             clk,
   input             rst_n,
-  input             epoch_rst_n,   // cfg reset in the core domain
+  input             epoch_rst_n,   // cfg reset in the core domain, for the cold start
   input             link_restart,
   input      [15:0] replay_timeout,
 
@@ -61,6 +61,7 @@
   reg [1:0]  state_q;
   reg [1:0]  epoch_q;
   reg        starting_q;  // core reset or restart seen last cycle
+  reg [9:0]  quiet_q;     // core cycles left of the quiet time
   reg [1:0]  far_q;
   reg [9:0]  next_q;
   reg [9:0]  next_plus_q; // next + 1
@@ -102,7 +103,11 @@
   wire far_restart = (init_seen | answer_seen) & new_epoch & (state_q != LINK_INIT);
   wire clear_in_run = (init_seen | far_restart) & (state_q == LINK_RUN);
   wire clear = link_restart | clear_in_run | far_restart;
-  wire learn = init_seen | (answer_seen & ((state_q != LINK_INIT) | echo_match));
+  // For the quiet time after a cold start the port stays in INIT and learns
+  // nothing, so that no flit sent before the cold start is taken after it. In
+  // INIT nothing else is taken from a received flit.
+  wire quiet = (quiet_q != 10'd0);
+  wire learn = ~quiet & (init_seen | (answer_seen & ((state_q != LINK_INIT) | echo_match)));
 
   // ACK AND NAK DECODE
   // An ack a is valid when it lies in [oldest - 1, next - 1]. Both distances
@@ -261,7 +266,7 @@
       end else begin
         case (state_q)
           LINK_INIT:
-            if (init_seen | (answer_seen & echo_match))
+            if (~quiet & (init_seen | (answer_seen & echo_match)))
               state_q <= LINK_INIT_ACK;
           LINK_INIT_ACK:
             if ((answer_seen | ordinary_seen) & echo_match)
@@ -303,18 +308,26 @@
   end
 
   // LINK EPOCH
-  // The own epoch is cleared by the cfg reset only, so that it still moves
-  // on across a core reset. It advances once as a reset or restart begins.
+  // The own epoch advances as a reset or restart begins, and only if the port
+  // has left INIT since the last one. A port still in INIT has sent nothing
+  // but INIT flits of this epoch, so restarts whose INIT flits are all lost
+  // never bring back a value that the far end still echoes. A cfg reset alone
+  // keeps the epoch. Only a cold start, core and cfg reset together, clears it,
+  // and starts the quiet time, which counts from the core reset's release.
   wire starting = ~rst_n | link_restart;
+  wire cold_start = ~rst_n & ~epoch_rst_n;
 
   always @(posedge clk) begin
-    if (!epoch_rst_n) begin
+    if (cold_start) begin
       epoch_q <= 2'd0;
       starting_q <= 1'b1;
+      quiet_q <= 10'h3FF;
     end else begin
       starting_q <= starting;
-      if (starting & ~starting_q)
+      if (starting & ~starting_q & (state_q != LINK_INIT))
         epoch_q <= epoch_q + 2'd1;
+      if (rst_n & quiet)
+        quiet_q <= quiet_q - 10'd1;
     end
   end
 
