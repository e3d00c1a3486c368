// Deskew control that releases all eight lanes in one cycle and re-hunts on any fault.
module deskew_release (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [7:0]  lane_valid,
  input  wire [7:0]  lane_marker,
  input  wire [63:0] lane_marker_count,  // bits [63:56] of each lane's head word
  input  wire [7:0]  lane_full,
  input  wire [7:0]  lane_overflow,
  input  wire [7:0]  lane_locked,
  input  wire [7:0]  lane_rx_reset,
  input  wire        framing_error,
  output wire        lane_read,
  output wire        lane_hunt,
  output wire        lane_flush,
  output wire        release_read,
  output wire        realign,
  output wire        aligned,
  output reg         ev_deskew_hunt
);

  reg hunting;
  reg flushing;
  reg counts_ready;

  // HEAD FLAGS
  wire all_valid = &lane_valid;
  wire all_marked = &(lane_valid & lane_marker);
  wire lanes_ready = (&lane_locked) && !(|lane_rx_reset);

  reg counts_equal;
  integer lane;

  always @* begin
    counts_equal = 1'b1;
    for (lane = 1; lane < 8; lane = lane + 1) begin
      if (lane_marker_count[8*lane +: 8] != lane_marker_count[7:0]) begin
        counts_equal = 1'b0;
      end
    end
  end

  // COMMON READ
  // The count check is taken from the previous cycle, so the read enable is only an AND of
  // the lane flags. It is safe because a hunting lane keeps a marker at its head until it
  // is read or flushed, and a flush clears counts_ready.
  assign release_read = hunting && counts_ready && all_marked;
  assign lane_read = release_read || (!hunting && all_valid);

  // FAULTS
  // While a flush is under way the lanes still show their old heads and full flags, so
  // hunting faults wait for it to finish.
  wire aligned_fault = !hunting && ((|lane_overflow) || !lanes_ready || framing_error);
  wire hunting_fault = hunting && !flushing && !release_read && lanes_ready && ((|lane_full) || (all_marked && !counts_equal));

  assign realign = aligned_fault || hunting_fault;

  // STATE
  wire hunting_next = realign || (hunting && !release_read);
  wire flush_next = realign || (hunting_next && !lanes_ready);

  always @(posedge clk) begin
    if (!rst_n) begin
      hunting <= 1'b1;
      flushing <= 1'b0;
      counts_ready <= 1'b0;
      ev_deskew_hunt <= 1'b0;
    end else begin
      hunting <= hunting_next;
      flushing <= flush_next;
      counts_ready <= hunting_next && !flush_next && !flushing && all_marked && counts_equal;
      ev_deskew_hunt <= realign;
    end
  end

  assign lane_hunt = hunting;
  assign lane_flush = flushing;
  assign aligned = !hunting;

endmodule
