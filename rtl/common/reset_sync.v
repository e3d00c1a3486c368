// Reset synchronizer that asserts at once and releases on the second clock edge.
module reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_mode,
  output wire rst_n_out
);

  // Scan mode holds the reset released, so the chains shift undisturbed.
  wire clear_n = rst_n | scan_mode;

  reg first_stage;
  reg second_stage;

  always @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_n_out = second_stage;

endmodule
