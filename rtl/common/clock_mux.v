// Clock multiplexer that puts the scan clock on a functional clock in scan mode.
module clock_mux (
  input  wire functional_clk,
  input  wire scan_clk,
  input  wire scan_mode,
  output wire clk_out
);

  assign clk_out = scan_mode ? scan_clk : functional_clk;

endmodule
