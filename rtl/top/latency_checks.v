// Latency assertions of the top, for simulation only.
module latency_checks (
  input wire         clk,
  input wire         rst_n,
  input wire [7:0]   lane_valid,
  input wire [7:0]   lane_marker,
  input wire [63:0]  lane_marker_count,
  input wire         lane_read,
  input wire         lane_hunt,
  input wire         lane_flush,
  input wire         release_read,
  input wire         check_valid,
  input wire [9:0]   rx_ctrl_ack,
  input wire [511:0] pt_in_data,
  input wire         pt_in_valid,
  input wire [511:0] pt_out_data,
  input wire         pt_out_valid
);

// The local variables below are rejected by Verilator, which builds the bench without
// assertions anyway, so it skips them. The dotted names reach the sibling instances in pcs_top.
`ifdef SYNTHESIS
`elsif VERILATOR
`else

  // VERDICT
  // In back-to-back flits the previous verdict can hide a late one, which then shows at the next gap.
  property verdict_in_time;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (lane_read ##1 (u_rx_framer.data_read && u_rx_framer.next_half)) |-> ##[1:5] check_valid;
  endproperty

  verdict_check: assert property (verdict_in_time)
    else $error("latency: CRC verdict later than 6 cycles after the common read of a last half");

  // NAK TO REPLAY
  sequence nak_acted;
    u_retry_sequencer.rollback && u_retry_sequencer.nak_valid && u_retry_sequencer.rollback_replays;
  endsequence

  // The register must hold what row 0's macros returned for a read of address ack + 1.
  property replay_in_time;
    logic [7:0] row;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (nak_acted, row = rx_ctrl_ack[7:0] + 8'd1)
      |-> ##[1:4] ($past(u_replay_buffer.row0_read_q) && $past(u_replay_buffer.row0_address_q, 2) == row
                   && u_replay_buffer.read_data0_q == $past(u_replay_buffer.row0_out));
  endproperty

  replay_check: assert property (replay_in_time)
    else $error("latency: first replayed half not in the read-data register 4 cycles after the NAK");

  property rollback_in_one;
    logic [7:0] row;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (nak_acted, row = rx_ctrl_ack[7:0] + 8'd1) |=> (u_replay_buffer.row0_address_q == row);
  endproperty

  rollback_check: assert property (rollback_in_one)
    else $error("latency: row 0 address register not at ack + 1 one cycle after the NAK");

  // DESKEW RELEASE
  // Heads matching in two cycles in a row, since the counts are compared one cycle early.
  sequence heads_matched;
    lane_hunt && !lane_flush && (&(lane_valid & lane_marker))
      && (lane_marker_count == {8{lane_marker_count[7:0]}});
  endsequence

  property release_in_cycle;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (heads_matched ##1 heads_matched)
      |-> (release_read && lane_read
           && u_lane0.rx_lane_read && u_lane1.rx_lane_read && u_lane2.rx_lane_read && u_lane3.rx_lane_read
           && u_lane4.rx_lane_read && u_lane5.rx_lane_read && u_lane6.rx_lane_read && u_lane7.rx_lane_read);
  endproperty

  release_check: assert property (release_in_cycle)
    else $error("latency: matched markers at every head but no common read in that cycle");

  // PASS-THROUGH
  property pass_through_in_two;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      (pt_out_data === $past(pt_in_data, 2)) && (pt_out_valid === $past(pt_in_valid, 2));
  endproperty

  pass_through_check: assert property (pass_through_in_two)
    else $error("latency: pt_out differs from pt_in of two cycles before");
`endif

endmodule
