// Models of the cells that the Liberty-derived cell models leave out.

// The clock gate's function is a clock-gating group, which the Liberty reader skips. The latch
// is open while the clock is low, and scan_en on SE forces the gate open during the shift.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

module TAPCELL_ASAP7_75t_L;
endmodule

// The replay SRAMs hold no scan flops, so a box with open outputs is enough for the shift.
module fakeram_256x128 (
  output wire [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

endmodule
