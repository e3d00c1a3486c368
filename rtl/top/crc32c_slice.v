// CRC-32C contribution of one 64-bit lane word followed by zero bytes.
module crc32c_slice #(
  parameter integer BYTES_AFTER = 0
) (
  input  [63:0] data,
  output [31:0] partial
);

  localparam [31:0] POLY = 32'h82F63B78;

  // Column j of the matrix is the register left by data bit j alone. Bit 63 is
  // stepped through the zero bytes first, then each lower bit is one step further.
  function [2047:0] build_matrix;
    input integer zero_bytes;
    reg [31:0] column;
    integer step;
    integer bit_index;
    begin
      column = POLY;
      for (step = 0; step < 8 * zero_bytes; step = step + 1)
        column = {1'b0, column[31:1]} ^ (column[0] ? POLY : 32'd0);
      build_matrix = 2048'd0;
      for (bit_index = 63; bit_index >= 0; bit_index = bit_index - 1) begin
        build_matrix[32 * bit_index +: 32] = column;
        column = {1'b0, column[31:1]} ^ (column[0] ? POLY : 32'd0);
      end
    end
  endfunction

  localparam [2047:0] MATRIX = build_matrix(BYTES_AFTER);

  genvar out_bit;
  genvar in_bit;
  generate
    for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1) begin : g_out
      wire [63:0] row;
      for (in_bit = 0; in_bit < 64; in_bit = in_bit + 1) begin : g_in
        assign row[in_bit] = MATRIX[32 * in_bit + out_bit];
      end
      assign partial[out_bit] = ^(data & row);
    end
  endgenerate

endmodule
