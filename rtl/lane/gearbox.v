// Gearbox that selects the 64 bits at the lock offset from two PHY words.
module gearbox (
  input  wire         clk,
  input  wire [126:0] window,
  input  wire [5:0]   offset,
  output reg  [63:0]  aligned_word
);

  // COARSE SHIFT BY 32, 16 AND 8
  wire [94:0] shift_32 = offset[5] ? window[126:32] : window[94:0];
  wire [78:0] shift_16 = offset[4] ? shift_32[94:16] : shift_32[78:0];
  wire [70:0] shift_8 = offset[3] ? shift_16[78:8] : shift_16[70:0];

  reg [70:0] coarse_word;
  reg [2:0]  fine_offset;

  always @(posedge clk) begin
    coarse_word <= shift_8;
    fine_offset <= offset[2:0];
  end

  // FINE SHIFT BY 4, 2 AND 1
  wire [66:0] shift_4 = fine_offset[2] ? coarse_word[70:4] : coarse_word[66:0];
  wire [64:0] shift_2 = fine_offset[1] ? shift_4[66:2] : shift_4[64:0];
  wire [63:0] shift_1 = fine_offset[0] ? shift_2[64:1] : shift_2[63:0];

  always @(posedge clk) begin
    aligned_word <= shift_1;
  end

endmodule
