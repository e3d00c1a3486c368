// Two plain flops that retime a synchronized reset within its own domain.
module reset_pipe (
  input  wire clk,
  input  wire rst_n,
  output wire rst_n_out
);

  reg first_stage;
  reg second_stage;

  always @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign rst_n_out = second_stage;

endmodule
