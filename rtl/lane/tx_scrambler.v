// Transmit scrambler for lane words, with the lane's own marker sent raw.
module tx_scrambler (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [2:0]  cfg_lane_id,
  input  wire        lane_write,
  input  wire [63:0] lane_data,
  input  wire        lane_marker,
  input  wire [7:0]  lane_count,
  output reg         word_write,
  output wire [63:0] word
);

  localparam [47:0] MARKER_PATTERN = 48'h3F1C_94B2_E6A7;
  localparam [4:0] MARKER_TAG = 5'b10110;

  integer bit_index;

  // INPUT REGISTERS
  reg [63:0] data_in;
  reg        marker_in;
  reg [7:0]  count_in;

  always @(posedge clk) begin
    if (!rst_n) begin
      word_write <= 1'b0;
    end else begin
      word_write <= lane_write;
    end
  end

  always @(posedge clk) begin
    data_in <= lane_data;
    marker_in <= lane_marker;
    count_in <= lane_count;
  end

  // SCRAMBLE
  // Stream bits [57:0] are the last 58 transmitted bits, and bit 58 + i is the new bit i.
  reg  [57:0]  history;
  reg  [121:0] stream;

  always @* begin
    stream = {64'd0, history};
    for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
      stream[58 + bit_index] = data_in[bit_index] ^ stream[19 + bit_index] ^ stream[bit_index];
    end
  end

  wire [63:0] marker_word = {count_in, MARKER_TAG, cfg_lane_id, MARKER_PATTERN};

  assign word = marker_in ? marker_word : stream[121:58];

  // Marker bits enter the history like any other transmitted bits.
  always @(posedge clk) begin
    if (!rst_n) begin
      history <= 58'd0;
    end else if (word_write) begin
      history <= word[63:6];
    end
  end

endmodule
