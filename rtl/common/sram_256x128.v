// Replay buffer macro: one 256 x 128 single-port SRAM.
module sram_256x128 (
  input          clk,
  input          chip_enable,
  input          write_enable,
  input  [7:0]   address,
  input  [127:0] write_data,
  output [127:0] read_data
);

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
