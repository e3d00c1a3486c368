--- a/rtl/lane/elastic_buffer.v
+++ b/rtl/lane/elastic_buffer.v
@@ -75,6 +75,11 @@
   );
 
   wire       buffer_full = write_pointer_gray == {~read_pointer_synced[3:2], read_pointer_synced[1:0]};
+
+  // A read reset clears the read pointer about four cycles before the write side's own reset,
+  // and the cleared pointer then reads as full. Overflow is not raised once the read reset is
+  // seen here, so a core reset alone leaves the lane locked.
+  wire       overflow_now = write_valid && buffer_full && read_reset_synced;
   wire       write_now = write_side_rst_n && write_valid && !buffer_full;
   wire [3:0] write_pointer_next = write_pointer + 4'd1;
 
@@ -84,7 +89,7 @@
       write_pointer_gray <= 4'd0;
       overflow <= 1'b0;
     end else begin
-      overflow <= write_valid && buffer_full;
+      overflow <= overflow_now;
       if (write_now) begin
         write_pointer <= write_pointer_next;
         write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
