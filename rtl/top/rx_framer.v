// Receive framer that drops marker words and numbers the flit halves between them.
module rx_framer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [511:0] lane_data,
  input  wire [7:0]   lane_marker,
  input  wire         lane_read,
  input  wire         release_read,
  input  wire         realign,
  output wire         framing_error,
  output wire [511:0] read_data,
  output reg  [511:0] half_data,
  output reg          half_valid,
  output reg          half_index
);

  // READ STAGE
  reg [511:0] read_word;  // captured every cycle, qualified by read_valid
  reg [7:0]   read_marker;
  reg         read_valid;
  reg         read_release;
  reg         read_realign;

  always @(posedge clk) begin
    read_word <= lane_data;
    read_marker <= lane_marker;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_release <= 1'b0;
      read_realign <= 1'b0;
    end else begin
      read_valid <= lane_read;
      read_release <= release_read;
      read_realign <= realign;
    end
  end

  assign read_data = read_word;

  // MARKER CHECK
  reg counts_equal;
  integer lane;

  always @* begin
    counts_equal = 1'b1;
    for (lane = 1; lane < 8; lane = lane + 1) begin
      if (read_word[64*lane+56 +: 8] != read_word[63:56]) begin
        counts_equal = 1'b0;
      end
    end
  end

  wire all_marker = &read_marker;
  wire no_marker = !(|read_marker);

  assign framing_error = read_valid && !no_marker && !(all_marker && counts_equal);

  // HALF INDEX
  // Halves are passed on only between a release and the next fault. A marker read while
  // half 1 is due cuts that flit, and its held first half is later overwritten.
  reg  synced;
  reg  next_half;
  wire data_read = read_valid && no_marker && synced && !read_realign;

  always @(posedge clk) begin
    if (!rst_n) begin
      synced <= 1'b0;
      next_half <= 1'b0;
    end else if (read_release) begin
      synced <= 1'b1;
      next_half <= 1'b0;
    end else if (read_realign || framing_error) begin
      synced <= 1'b0;
      next_half <= 1'b0;
    end else if (read_valid && all_marker) begin
      next_half <= 1'b0;
    end else if (data_read) begin
      next_half <= !next_half;
    end
  end

  // HALF STAGE
  always @(posedge clk) begin
    half_data <= read_word;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      half_index <= 1'b0;
    end else begin
      half_valid <= data_read;
      half_index <= next_half;
    end
  end

endmodule
