// CRC-32C check of received flits, eight lane slices per half folded into one verdict.
module rx_crc (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [511:0] read_data,
  input  wire         half_valid,
  input  wire         half_index,
  output reg          check_valid,
  output reg          check_good
);

  localparam [31:0] POLY = 32'h82F63B78;

  function [31:0] advance;
    input [31:0] value;
    input integer bytes;
    integer step;
    begin
      advance = value;
      for (step = 0; step < 8 * bytes; step = step + 1)
        advance = {1'b0, advance[31:1]} ^ (advance[0] ? POLY : 32'd0);
    end
  endfunction

  // The whole 128 bytes, received CRC included, run through the register. With the initial
  // value counted in, a good flit always leaves the register at this residue.
  localparam [31:0] RESIDUE = advance(advance(32'hFFFFFFFF, 64), 64) ^ advance(32'hFFFFFFFF, 4);

  // LANE SLICES
  reg [255:0] partial;  // one 32-bit partial per lane, captured every cycle

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_slice
      wire [31:0] slice_out;

      crc32c_slice #(
        .BYTES_AFTER (56 - 8 * lane)
      ) u_slice (
        .data    (read_data[64*lane +: 64]),
        .partial (slice_out)
      );

      always @(posedge clk) begin
        partial[32*lane +: 32] <= slice_out;
      end
    end
  endgenerate

  // HALF SUM
  wire [31:0] half_sum = partial[31:0] ^ partial[63:32] ^ partial[95:64] ^ partial[127:96]
                       ^ partial[159:128] ^ partial[191:160] ^ partial[223:192] ^ partial[255:224];

  // FOLD
  // The first half's sum is carried over the 64 bytes of the second half.
  wire [31:0] folded_sum;
  reg  [31:0] first_sum;

  crc32c_slice #(
    .BYTES_AFTER (56)
  ) u_fold (
    .data    ({32'd0, half_sum}),
    .partial (folded_sum)
  );

  always @(posedge clk) begin
    if (half_valid && !half_index) begin
      first_sum <= folded_sum;
    end
  end

  // VERDICT
  always @(posedge clk) begin
    check_good <= (half_sum ^ first_sum) == RESIDUE;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= half_valid && half_index;
    end
  end

endmodule
