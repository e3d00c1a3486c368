// Two-stage pipeline that carries the neighboring port group's egress bus across the block.
module pass_through (
  input  wire         clk,
  input  wire [511:0] in_data,
  input  wire         in_valid,
  output wire [511:0] out_data,
  output wire         out_valid
);

  // Neither stage has a reset, because the bus belongs to another port group and must keep
  // moving while this port's core is held in reset.
  reg [511:0] west_data;
  reg         west_valid;
  reg [511:0] east_data;
  reg         east_valid;

  always @(posedge clk) begin
    west_data <= in_data;
    west_valid <= in_valid;
    east_data <= west_data;
    east_valid <= west_valid;
  end

  assign out_data = east_data;
  assign out_valid = east_valid;

endmodule
