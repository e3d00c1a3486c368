// Marker flagging and lane number check ahead of the elastic buffer.
module marker_detect (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  cfg_lane_id,
  input  wire        word_valid,
  input  wire        word_marker,
  input  wire        marker_found,
  input  wire [63:0] raw_word,
  input  wire [63:0] descrambled_word,
  output wire [64:0] buffer_word,
  output wire        buffer_valid,
  output reg         lane_id_error
);

  // Marker slots pass unscrambled, flagged in bit 64.
  assign buffer_word = {word_marker, word_marker ? raw_word : descrambled_word};
  assign buffer_valid = word_valid;

  // LANE NUMBER CHECK
  // Only a marker whose pattern matched is checked, so a corrupted marker slot leaves the flag alone.
  always @(posedge clk) begin
    if (!rst_n) begin
      lane_id_error <= 1'b0;
    end else if (word_valid && marker_found) begin
      lane_id_error <= raw_word[50:48] != cfg_lane_id;
    end
  end

endmodule
