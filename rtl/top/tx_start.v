// Common transmit start for all lanes, raised a fixed time after core and tx both leave reset.
module tx_start (
  input  wire clk,
  input  wire rst_n,
  input  wire core_rst_n,
  input  wire scan_mode,
  output reg  lane_start
);

  // The core-side release, the framer's first nine writes and the lanes' pointer
  // synchronizers take about 21 tx cycles. Waiting 64 leaves every tx_fifo well past half
  // full before its first read.
  localparam [6:0] START_DELAY = 7'd64;

  // CORE STATE IN TX DOMAIN
  wire core_sync_n;
  wire core_running;

  reset_sync u_core_sync (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_sync_n)
  );

  reset_pipe u_core_pipe (
    .clk       (clk),
    .rst_n     (core_sync_n),
    .rst_n_out (core_running)
  );

  // START DELAY
  reg [6:0] delay;

  always @(posedge clk) begin
    if (!rst_n || !core_running) begin
      delay <= 7'd0;
      lane_start <= 1'b0;
    end else if (delay == START_DELAY) begin
      lane_start <= 1'b1;
    end else begin
      delay <= delay + 7'd1;
    end
  end

endmodule
