// CRC-32C register advanced over a run of zero bytes.
module crc32c_advance #(
  parameter integer ZERO_BYTES = 0
) (
  input  [31:0] state,
  output [31:0] advanced
);

  localparam [31:0] POLY = 32'h82F63B78;

  // Column j of the matrix is register bit j alone stepped through the zero bytes.
  function [1023:0] build_matrix;
    input integer zero_bytes;
    reg [31:0] column;
    integer step;
    integer bit_index;
    begin
      build_matrix = 1024'd0;
      for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1) begin
        column = 32'd1 << bit_index;
        for (step = 0; step < 8 * zero_bytes; step = step + 1)
          column = {1'b0, column[31:1]} ^ (column[0] ? POLY : 32'd0);
        build_matrix[32 * bit_index +: 32] = column;
      end
    end
  endfunction

  localparam [1023:0] MATRIX = build_matrix(ZERO_BYTES);

  genvar out_bit;
  genvar in_bit;
  generate
    for (out_bit = 0; out_bit < 32; out_bit = out_bit + 1) begin : g_out
      wire [31:0] row;
      for (in_bit = 0; in_bit < 32; in_bit = in_bit + 1) begin : g_in
        assign row[in_bit] = MATRIX[32 * in_bit + out_bit];
      end
      assign advanced[out_bit] = ^(state & row);
    end
  endgenerate

endmodule
