// Self-synchronous descrambler for x^58 + x^39 + 1, one aligned word per clock.
module descrambler (
  input  wire        clk,
  input  wire [63:0] aligned_word,
  output wire [63:0] raw_word,
  output reg  [63:0] descrambled_word
);

  integer bit_index;

  reg [63:0] previous_word;

  // Bit i of the word is serial bit 64n + i, so taps 39 and 58 land at stream bits i + 25 and i + 6.
  wire [127:0] stream = {aligned_word, previous_word};

  always @(posedge clk) begin
    previous_word <= aligned_word;
    for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1) begin
      descrambled_word[bit_index] <= stream[64 + bit_index] ^ stream[25 + bit_index] ^ stream[6 + bit_index];
    end
  end

  assign raw_word = previous_word;

endmodule
