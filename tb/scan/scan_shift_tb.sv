// Scan shift testbench that pushes a known pattern through every chain of a placed netlist.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int PORTS = 52;
`else
  localparam int PORTS = 5;
`endif
  localparam real PERIOD = 5.0;    // scan_clk, 200 MHz
  localparam int ID_BITS = 8;
  localparam int WALK_BITS = 64;
  localparam int ALTERNATE_BITS = 32;
  localparam int PATTERN_BITS = ID_BITS + WALK_BITS + ALTERNATE_BITS;
  localparam int REPORTED_PER_CHAIN = 4;

  logic             scan_clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire  [PORTS-1:0] scan_out;

  // DESIGN
  // Every functional input is held low. The clock muxes pass scan_clk in scan mode, and with
  // scan_en high every scan flop takes SI, so the functional logic cannot disturb the shift.
`ifdef SCAN_TOP
  pcs_top dut (
    .core_clk      (1'b0),
    .cfg_clk       (1'b0),
    .scan_clk      (scan_clk),
    .rx_clk        (8'h00),
    .tx_clk        (1'b0),
    .core_rst_n    (1'b1),
    .cfg_rst_n     (1'b1),
    .rx_rst_n      (8'hff),
    .tx_rst_n      (1'b1),
    .phy_rx_data   (512'h0),
    .phy_tx_data   (),
    .rx_flit_data  (),
    .rx_flit_valid (),
    .rx_flit_last  (),
    .rx_flit_ready (1'b0),
    .tx_flit_data  (512'h0),
    .tx_flit_valid (1'b0),
    .tx_flit_last  (1'b0),
    .tx_flit_ready (),
    .pt_in_data    (512'h0),
    .pt_in_valid   (1'b0),
    .pt_out_data   (),
    .pt_out_valid  (),
    .s_axi_awaddr  (12'h0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'h0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`else
  pcs_lane dut (
    .rx_clk             (1'b0),
    .rx_rst_n           (1'b1),
    .phy_rx_data        (64'h0),
    .tx_clk             (1'b0),
    .tx_rst_n           (1'b1),
    .tx_lane_start      (1'b0),
    .phy_tx_data        (),
    .core_clk           (1'b0),
    .core_rst_n         (1'b1),
    .rx_lane_data       (),
    .rx_lane_marker     (),
    .rx_lane_valid      (),
    .rx_lane_read       (1'b0),
    .rx_lane_hunt       (1'b0),
    .rx_lane_flush      (1'b0),
    .rx_lane_overflow   (),
    .rx_lane_full       (),
    .tx_lane_data       (64'h0),
    .tx_lane_marker     (1'b0),
    .tx_lane_count      (8'h00),
    .tx_lane_write      (1'b0),
    .tx_lane_full       (),
    .cfg_lane_id        (3'd0),
    .cfg_lane_enable    (1'b0),
    .cfg_marker_period  (16'd0),
    .stat_locked        (),
    .stat_rx_reset      (),
    .stat_lane_id_error (),
    .stat_tx_underflow  (),
    .scan_clk           (scan_clk),
    .scan_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );
`endif

  // PATTERN
  // Each chain first carries its own port number, so that two chains crossed at equal
  // positions are told apart, then a walking 1 in eight bytes, then 1100 repeated.
  function automatic bit pattern_bit(int port, int index);
    if (index < ID_BITS)
      return port[index];
    index -= ID_BITS;
    if (index < WALK_BITS)
      return index % 8 == index / 8;
    index -= WALK_BITS;
    return index % 4 < 2;
  endfunction

  // CHAIN LISTING
  // Lines of port, length, inversion and the number of lane chains passed. With +own_chains,
  // chains that pass through a lane are left out.
  int chain_count = 0;
  int chain_port [PORTS];
  int chain_length [PORTS];
  bit chain_inverts [PORTS];
  int chain_errors [PORTS];

  task automatic read_chains();
    string path;
    int file;
    int port, length, inverts, lanes;
    bit own_only = $test$plusargs("own_chains");

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN SHIFT FAIL: cannot open %s", path);
    while ($fscanf(file, "%d %d %d %d", port, length, inverts, lanes) == 4) begin
      if (own_only && lanes != 0)
        continue;
      if (port < 0 || port >= PORTS || length < 1)
        $fatal(1, "SCAN SHIFT FAIL: bad listing line for port %0d", port);
      chain_port[chain_count] = port;
      chain_length[chain_count] = length;
      chain_inverts[chain_count] = inverts[0];
      chain_errors[chain_count] = 0;
      chain_count++;
    end
    $fclose(file);
    if (chain_count == 0)
      $fatal(1, "SCAN SHIFT FAIL: no chains in %s", path);
  endtask

  // SHIFT AND COMPARE
  // After n rising edges, a chain of length L shows at scan_out the pattern bit that entered
  // at edge n - L + 1, inverted when the chain inverts. Edges before the first pattern bit
  // arrives show the unknown start state and are not compared.
  initial begin
    automatic int longest = 0;
    automatic int compared = 0;
    automatic int failed = 0;
    automatic int wrong = 0;
    int edges;
    int index;
    bit expected;

    read_chains();
    for (int chain = 0; chain < chain_count; chain++)
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    edges = longest + PATTERN_BITS - 1;

    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int chain = 0; chain < chain_count; chain++)
        scan_in[chain_port[chain]] = edge_index < PATTERN_BITS ? pattern_bit(chain_port[chain], edge_index) : 1'b0;
      #(PERIOD / 4) scan_clk = 1'b1;
      #(PERIOD / 4);

      for (int chain = 0; chain < chain_count; chain++) begin
        index = edge_index + 1 - chain_length[chain];
        if (index < 0 || index >= PATTERN_BITS)
          continue;
        expected = pattern_bit(chain_port[chain], index) ^ chain_inverts[chain];
        compared++;
        if (scan_out[chain_port[chain]] !== expected) begin
          wrong++;
          if (chain_errors[chain] < REPORTED_PER_CHAIN)
            $error("scan chain %0d (length %0d) bit %0d: scan_out %b, expected %b",
                   chain_port[chain], chain_length[chain], index, scan_out[chain_port[chain]], expected);
          if (chain_errors[chain] == 0)
            failed++;
          chain_errors[chain]++;
        end
      end

      #(PERIOD / 4) scan_clk = 1'b0;
      #(PERIOD / 4);
    end

    for (int chain = 0; chain < chain_count; chain++)
      if (chain_errors[chain] > 0)
        $display("scan chain %0d: %0d of %0d bits wrong", chain_port[chain], chain_errors[chain], PATTERN_BITS);
    if (failed == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d bits compared, %0d edges, longest chain %0d",
               chain_count, compared, edges, longest);
    else
      $display("SCAN SHIFT FAIL: %0d of %0d chains, %0d of %0d bits wrong",
               failed, chain_count, wrong, compared);
    $finish;
  end

endmodule
