// Replay SRAM model for simulation that overwrites on a write and reads the old word.
module fakeram_256x128 (
  output reg [127:0] rd_out,
  input      [7:0]   addr_in,
  input              we_in,
  input      [127:0] wd_in,
  input              clk,
  input              ce_in
);

  reg [127:0] words [0:255];
  integer row;

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      // An unknown command may have written any word, so every word becomes unknown.
      if (ce_in !== 1'b1 || ^{we_in, addr_in} === 1'bx) begin
        for (row = 0; row < 256; row = row + 1)
          words[row] <= 128'bx;
        rd_out <= 128'bx;
      end else begin
        if (we_in)
          words[addr_in] <= wd_in;
        rd_out <= words[addr_in];
      end
    end else begin
      rd_out <= 128'bx;
    end
  end

endmodule
