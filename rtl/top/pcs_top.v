// Top partition of the x8 flit PCS: eight lanes, receive and retry logic, registers and pass-through.
module pcs_top (
  // CLOCKS AND RESETS
  input  wire         core_clk,
  input  wire         cfg_clk,
  input  wire         scan_clk,
  input  wire [7:0]   rx_clk,
  input  wire         tx_clk,
  input  wire         core_rst_n,
  input  wire         cfg_rst_n,
  input  wire [7:0]   rx_rst_n,
  input  wire         tx_rst_n,

  // PHY
  input  wire [511:0] phy_rx_data,
  output wire [511:0] phy_tx_data,

  // FLIT STREAMS
  output wire [511:0] rx_flit_data,
  output wire         rx_flit_valid,
  output wire         rx_flit_last,
  input  wire         rx_flit_ready,
  input  wire [511:0] tx_flit_data,
  input  wire         tx_flit_valid,
  input  wire         tx_flit_last,
  output wire         tx_flit_ready,

  // PASS-THROUGH
  input  wire [511:0] pt_in_data,
  input  wire         pt_in_valid,
  output wire [511:0] pt_out_data,
  output wire         pt_out_valid,

  // AXI4-LITE
  input  wire [11:0]  s_axi_awaddr,
  input  wire         s_axi_awvalid,
  output wire         s_axi_awready,
  input  wire [31:0]  s_axi_wdata,
  input  wire [3:0]   s_axi_wstrb,
  input  wire         s_axi_wvalid,
  output wire         s_axi_wready,
  output wire [1:0]   s_axi_bresp,
  output wire         s_axi_bvalid,
  input  wire         s_axi_bready,
  input  wire [11:0]  s_axi_araddr,
  input  wire         s_axi_arvalid,
  output wire         s_axi_arready,
  output wire [31:0]  s_axi_rdata,
  output wire [1:0]   s_axi_rresp,
  output wire         s_axi_rvalid,
  input  wire         s_axi_rready,

  // TEST
  input  wire         scan_mode,
  input  wire         scan_en,
  input  wire [51:0]  scan_in,
  output wire [51:0]  scan_out
);

  // CLOCKS
  wire core_clock;
  wire cfg_clock;
  wire tx_clock;

  clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (core_clock)
  );

  clock_mux u_cfg_clock_mux (
    .functional_clk (cfg_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (cfg_clock)
  );

  clock_mux u_tx_clock_mux (
    .functional_clk (tx_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (tx_clock)
  );

  // RESETS
  wire core_reset_synced;
  wire core_reset_n;
  wire cfg_reset_synced;
  wire cfg_reset_n;
  wire tx_reset_synced;
  wire tx_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_synced)
  );

  reset_pipe u_core_reset_pipe (
    .clk       (core_clock),
    .rst_n     (core_reset_synced),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_cfg_reset_sync (
    .clk       (cfg_clock),
    .rst_n     (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cfg_reset_synced)
  );

  reset_pipe u_cfg_reset_pipe (
    .clk       (cfg_clock),
    .rst_n     (cfg_reset_synced),
    .rst_n_out (cfg_reset_n)
  );

  reset_sync u_tx_reset_sync (
    .clk       (tx_clock),
    .rst_n     (tx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tx_reset_synced)
  );

  reset_pipe u_tx_reset_pipe (
    .clk       (tx_clock),
    .rst_n     (tx_reset_synced),
    .rst_n_out (tx_reset_n)
  );

  // LINE RESET
  // The transmit path in core_clk runs only while both core and tx are out of reset.
  wire tx_reset_in_core_synced;
  wire tx_running;
  reg  line_reset_n;

  reset_sync u_tx_in_core_sync (
    .clk       (core_clock),
    .rst_n     (tx_reset_n),
    .scan_mode (scan_mode),
    .rst_n_out (tx_reset_in_core_synced)
  );

  reset_pipe u_tx_in_core_pipe (
    .clk       (core_clock),
    .rst_n     (tx_reset_in_core_synced),
    .rst_n_out (tx_running)
  );

  always @(posedge core_clock) begin
    line_reset_n <= core_reset_n && tx_running;
  end

  // PORT GATES
  // The reset synchronizers' outputs fall as soon as a reset pin is asserted, so these gates
  // close the flit and register ports at once, while the logic behind them is still two cycles
  // from its own synchronous reset. Valid and ready are masked together so that both sides see
  // the same handshake.
  wire tx_pin_reset_synced;

  reset_sync u_tx_pin_core_sync (
    .clk       (core_clock),
    .rst_n     (tx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tx_pin_reset_synced)
  );

  wire tx_port_open = core_reset_synced && tx_pin_reset_synced;
  wire rx_port_open = core_reset_synced;
  wire cfg_port_open = cfg_reset_synced;

  wire framer_flit_ready;
  wire checker_flit_valid;
  wire register_awready;
  wire register_wready;
  wire register_arready;
  wire register_bvalid;
  wire register_rvalid;

  assign tx_flit_ready = framer_flit_ready && tx_port_open;
  assign rx_flit_valid = checker_flit_valid && rx_port_open;
  assign s_axi_awready = register_awready && cfg_port_open;
  assign s_axi_wready = register_wready && cfg_port_open;
  assign s_axi_arready = register_arready && cfg_port_open;
  assign s_axi_bvalid = register_bvalid && cfg_port_open;
  assign s_axi_rvalid = register_rvalid && cfg_port_open;

  // TRANSMIT START
  wire tx_lane_start;

  tx_start u_tx_start (
    .clk        (tx_clock),
    .rst_n      (tx_reset_n),
    .core_rst_n (core_reset_n),
    .scan_mode  (scan_mode),
    .lane_start (tx_lane_start)
  );

  // LANE SIGNALS
  wire [511:0] rx_lane_data;
  wire [7:0]   rx_lane_marker;
  wire [7:0]   rx_lane_valid;
  wire [7:0]   rx_lane_overflow;
  wire [7:0]   rx_lane_full;
  wire         rx_lane_read;
  wire         rx_lane_hunt;
  wire         rx_lane_flush;
  wire [511:0] tx_lane_data;
  wire         tx_lane_marker;
  wire [7:0]   tx_lane_count;
  wire         tx_lane_write;
  wire [7:0]   tx_lane_full;
  wire [7:0]   stat_locked;
  wire [7:0]   stat_rx_reset;
  wire [7:0]   stat_lane_id_error;
  wire [7:0]   stat_tx_underflow;

  // CONFIGURATION
  wire [7:0]  lane_enable;
  wire        link_restart;
  wire [15:0] marker_period;
  wire [15:0] replay_timeout;
  wire [15:0] nak_timeout;

  // LANES
  pcs_lane u_lane0 (
    .rx_clk             (rx_clk[0]),
    .rx_rst_n           (rx_rst_n[0]),
    .phy_rx_data        (phy_rx_data[63:0]),
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_reset_n),
    .tx_lane_start      (tx_lane_start),
    .phy_tx_data        (phy_tx_data[63:0]),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .rx_lane_data       (rx_lane_data[63:0]),
    .rx_lane_marker     (rx_lane_marker[0]),
    .rx_lane_valid      (rx_lane_valid[0]),
    .rx_lane_read       (rx_lane_read),
    .rx_lane_hunt       (rx_lane_hunt),
    .rx_lane_flush      (rx_lane_flush),
    .rx_lane_overflow   (rx_lane_overflow[0]),
    .rx_lane_full       (rx_lane_full[0]),
    .tx_lane_data       (tx_lane_data[63:0]),
    .tx_lane_marker     (tx_lane_marker),
    .tx_lane_count      (tx_lane_count),
    .tx_lane_write      (tx_lane_write),
    .tx_lane_full       (tx_lane_full[0]),
    .cfg_lane_id        (3'd0),
    .cfg_lane_enable    (lane_enable[0]),
    .cfg_marker_period  (marker_period),
    .stat_locked        (stat_locked[0]),
    .stat_rx_reset      (stat_rx_reset[0]),
    .stat_lane_id_error (stat_lane_id_error[0]),
    .stat_tx_underflow  (stat_tx_underflow[0]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[4:0]),
    .scan_out           (scan_out[4:0])
  );

  pcs_lane u_lane1 (
    .rx_clk             (rx_clk[1]),
    .rx_rst_n           (rx_rst_n[1]),
    .phy_rx_data        (phy_rx_data[127:64]),
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_reset_n),
    .tx_lane_start      (tx_lane_start),
    .phy_tx_data        (phy_tx_data[127:64]),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .rx_lane_data       (rx_lane_data[127:64]),
    .rx_lane_marker     (rx_lane_marker[1]),
    .rx_lane_valid      (rx_lane_valid[1]),
    .rx_lane_read       (rx_lane_read),
    .rx_lane_hunt       (rx_lane_hunt),
    .rx_lane_flush      (rx_lane_flush),
    .rx_lane_overflow   (rx_lane_overflow[1]),
    .rx_lane_full       (rx_lane_full[1]),
    .tx_lane_data       (tx_lane_data[127:64]),
    .tx_lane_marker     (tx_lane_marker),
    .tx_lane_count      (tx_lane_count),
    .tx_lane_write      (tx_lane_write),
    .tx_lane_full       (tx_lane_full[1]),
    .cfg_lane_id        (3'd1),
    .cfg_lane_enable    (lane_enable[1]),
    .cfg_marker_period  (marker_period),
    .stat_locked        (stat_locked[1]),
    .stat_rx_reset      (stat_rx_reset[1]),
    .stat_lane_id_error (stat_lane_id_error[1]),
    .stat_tx_underflow  (stat_tx_underflow[1]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[9:5]),
    .scan_out           (scan_out[9:5])
  );

  pcs_lane u_lane2 (
    .rx_clk             (rx_clk[2]),
    .rx_rst_n           (rx_rst_n[2]),
    .phy_rx_data        (phy_rx_data[191:128]),
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_reset_n),
    .tx_lane_start      (tx_lane_start),
    .phy_tx_data        (phy_tx_data[191:128]),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .rx_lane_data       (rx_lane_data[191:128]),
    .rx_lane_marker     (rx_lane_marker[2]),
    .rx_lane_valid      (rx_lane_valid[2]),
    .rx_lane_read       (rx_lane_read),
    .rx_lane_hunt       (rx_lane_hunt),
    .rx_lane_flush      (rx_lane_flush),
    .rx_lane_overflow   (rx_lane_overflow[2]),
    .rx_lane_full       (rx_lane_full[2]),
    .tx_lane_data       (tx_lane_data[191:128]),
    .tx_lane_marker     (tx_lane_marker),
    .tx_lane_count      (tx_lane_count),
    .tx_lane_write      (tx_lane_write),
    .tx_lane_full       (tx_lane_full[2]),
    .cfg_lane_id        (3'd2),
    .cfg_lane_enable    (lane_enable[2]),
    .cfg_marker_period  (marker_period),
    .stat_locked        (stat_locked[2]),
    .stat_rx_reset      (stat_rx_reset[2]),
    .stat_lane_id_error (stat_lane_id_error[2]),
    .stat_tx_underflow  (stat_tx_underflow[2]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[14:10]),
    .scan_out           (scan_out[14:10])
  );

  pcs_lane u_lane3 (
    .rx_clk             (rx_clk[3]),
    .rx_rst_n           (rx_rst_n[3]),
    .phy_rx_data        (phy_rx_data[255:192]),
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_reset_n),
    .tx_lane_start      (tx_lane_start),
    .phy_tx_data        (phy_tx_data[255:192]),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .rx_lane_data       (rx_lane_data[255:192]),
    .rx_lane_marker     (rx_lane_marker[3]),
    .rx_lane_valid      (rx_lane_valid[3]),
    .rx_lane_read       (rx_lane_read),
    .rx_lane_hunt       (rx_lane_hunt),
    .rx_lane_flush      (rx_lane_flush),
    .rx_lane_overflow   (rx_lane_overflow[3]),
    .rx_lane_full       (rx_lane_full[3]),
    .tx_lane_data       (tx_lane_data[255:192]),
    .tx_lane_marker     (tx_lane_marker),
    .tx_lane_count      (tx_lane_count),
    .tx_lane_write      (tx_lane_write),
    .tx_lane_full       (tx_lane_full[3]),
    .cfg_lane_id        (3'd3),
    .cfg_lane_enable    (lane_enable[3]),
    .cfg_marker_period  (marker_period),
    .stat_locked        (stat_locked[3]),
    .stat_rx_reset      (stat_rx_reset[3]),
    .stat_lane_id_error (stat_lane_id_error[3]),
    .stat_tx_underflow  (stat_tx_underflow[3]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[19:15]),
    .scan_out           (scan_out[19:15])
  );

  pcs_lane u_lane4 (
    .rx_clk             (rx_clk[4]),
    .rx_rst_n           (rx_rst_n[4]),
    .phy_rx_data        (phy_rx_data[319:256]),
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_reset_n),
    .tx_lane_start      (tx_lane_start),
    .phy_tx_data        (phy_tx_data[319:256]),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .rx_lane_data       (rx_lane_data[319:256]),
    .rx_lane_marker     (rx_lane_marker[4]),
    .rx_lane_valid      (rx_lane_valid[4]),
    .rx_lane_read       (rx_lane_read),
    .rx_lane_hunt       (rx_lane_hunt),
    .rx_lane_flush      (rx_lane_flush),
    .rx_lane_overflow   (rx_lane_overflow[4]),
    .rx_lane_full       (rx_lane_full[4]),
    .tx_lane_data       (tx_lane_data[319:256]),
    .tx_lane_marker     (tx_lane_marker),
    .tx_lane_count      (tx_lane_count),
    .tx_lane_write      (tx_lane_write),
    .tx_lane_full       (tx_lane_full[4]),
    .cfg_lane_id        (3'd4),
    .cfg_lane_enable    (lane_enable[4]),
    .cfg_marker_period  (marker_period),
    .stat_locked        (stat_locked[4]),
    .stat_rx_reset      (stat_rx_reset[4]),
    .stat_lane_id_error (stat_lane_id_error[4]),
    .stat_tx_underflow  (stat_tx_underflow[4]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[24:20]),
    .scan_out           (scan_out[24:20])
  );

  pcs_lane u_lane5 (
    .rx_clk             (rx_clk[5]),
    .rx_rst_n           (rx_rst_n[5]),
    .phy_rx_data        (phy_rx_data[383:320]),
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_reset_n),
    .tx_lane_start      (tx_lane_start),
    .phy_tx_data        (phy_tx_data[383:320]),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .rx_lane_data       (rx_lane_data[383:320]),
    .rx_lane_marker     (rx_lane_marker[5]),
    .rx_lane_valid      (rx_lane_valid[5]),
    .rx_lane_read       (rx_lane_read),
    .rx_lane_hunt       (rx_lane_hunt),
    .rx_lane_flush      (rx_lane_flush),
    .rx_lane_overflow   (rx_lane_overflow[5]),
    .rx_lane_full       (rx_lane_full[5]),
    .tx_lane_data       (tx_lane_data[383:320]),
    .tx_lane_marker     (tx_lane_marker),
    .tx_lane_count      (tx_lane_count),
    .tx_lane_write      (tx_lane_write),
    .tx_lane_full       (tx_lane_full[5]),
    .cfg_lane_id        (3'd5),
    .cfg_lane_enable    (lane_enable[5]),
    .cfg_marker_period  (marker_period),
    .stat_locked        (stat_locked[5]),
    .stat_rx_reset      (stat_rx_reset[5]),
    .stat_lane_id_error (stat_lane_id_error[5]),
    .stat_tx_underflow  (stat_tx_underflow[5]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[29:25]),
    .scan_out           (scan_out[29:25])
  );

  pcs_lane u_lane6 (
    .rx_clk             (rx_clk[6]),
    .rx_rst_n           (rx_rst_n[6]),
    .phy_rx_data        (phy_rx_data[447:384]),
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_reset_n),
    .tx_lane_start      (tx_lane_start),
    .phy_tx_data        (phy_tx_data[447:384]),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .rx_lane_data       (rx_lane_data[447:384]),
    .rx_lane_marker     (rx_lane_marker[6]),
    .rx_lane_valid      (rx_lane_valid[6]),
    .rx_lane_read       (rx_lane_read),
    .rx_lane_hunt       (rx_lane_hunt),
    .rx_lane_flush      (rx_lane_flush),
    .rx_lane_overflow   (rx_lane_overflow[6]),
    .rx_lane_full       (rx_lane_full[6]),
    .tx_lane_data       (tx_lane_data[447:384]),
    .tx_lane_marker     (tx_lane_marker),
    .tx_lane_count      (tx_lane_count),
    .tx_lane_write      (tx_lane_write),
    .tx_lane_full       (tx_lane_full[6]),
    .cfg_lane_id        (3'd6),
    .cfg_lane_enable    (lane_enable[6]),
    .cfg_marker_period  (marker_period),
    .stat_locked        (stat_locked[6]),
    .stat_rx_reset      (stat_rx_reset[6]),
    .stat_lane_id_error (stat_lane_id_error[6]),
    .stat_tx_underflow  (stat_tx_underflow[6]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[34:30]),
    .scan_out           (scan_out[34:30])
  );

  pcs_lane u_lane7 (
    .rx_clk             (rx_clk[7]),
    .rx_rst_n           (rx_rst_n[7]),
    .phy_rx_data        (phy_rx_data[511:448]),
    .tx_clk             (tx_clk),
    .tx_rst_n           (tx_reset_n),
    .tx_lane_start      (tx_lane_start),
    .phy_tx_data        (phy_tx_data[511:448]),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .rx_lane_data       (rx_lane_data[511:448]),
    .rx_lane_marker     (rx_lane_marker[7]),
    .rx_lane_valid      (rx_lane_valid[7]),
    .rx_lane_read       (rx_lane_read),
    .rx_lane_hunt       (rx_lane_hunt),
    .rx_lane_flush      (rx_lane_flush),
    .rx_lane_overflow   (rx_lane_overflow[7]),
    .rx_lane_full       (rx_lane_full[7]),
    .tx_lane_data       (tx_lane_data[511:448]),
    .tx_lane_marker     (tx_lane_marker),
    .tx_lane_count      (tx_lane_count),
    .tx_lane_write      (tx_lane_write),
    .tx_lane_full       (tx_lane_full[7]),
    .cfg_lane_id        (3'd7),
    .cfg_lane_enable    (lane_enable[7]),
    .cfg_marker_period  (marker_period),
    .stat_locked        (stat_locked[7]),
    .stat_rx_reset      (stat_rx_reset[7]),
    .stat_lane_id_error (stat_lane_id_error[7]),
    .stat_tx_underflow  (stat_tx_underflow[7]),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[39:35]),
    .scan_out           (scan_out[39:35])
  );
  // The top's own chains are stitched after placement.
  assign scan_out[51:40] = 12'd0;

  // DESKEW
  wire [63:0] head_marker_count;
  wire        release_read;
  wire        realign;
  wire        framing_error;
  wire        aligned;
  wire        ev_deskew_hunt;

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_marker_count
      assign head_marker_count[8*lane +: 8] = rx_lane_data[64*lane+56 +: 8];
    end
  endgenerate

  deskew_release u_deskew_release (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .lane_valid        (rx_lane_valid),
    .lane_marker       (rx_lane_marker),
    .lane_marker_count (head_marker_count),
    .lane_full         (rx_lane_full),
    .lane_overflow     (rx_lane_overflow),
    .lane_locked       (stat_locked),
    .lane_rx_reset     (stat_rx_reset),
    .framing_error     (framing_error),
    .lane_read         (rx_lane_read),
    .lane_hunt         (rx_lane_hunt),
    .lane_flush        (rx_lane_flush),
    .release_read      (release_read),
    .realign           (realign),
    .aligned           (aligned),
    .ev_deskew_hunt    (ev_deskew_hunt)
  );

  // RECEIVE FRAMING
  wire [511:0] read_data;
  wire [511:0] half_data;
  wire         half_valid;
  wire         half_index;

  rx_framer u_rx_framer (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .lane_data     (rx_lane_data),
    .lane_marker   (rx_lane_marker),
    .lane_read     (rx_lane_read),
    .release_read  (release_read),
    .realign       (realign),
    .framing_error (framing_error),
    .read_data     (read_data),
    .half_data     (half_data),
    .half_valid    (half_valid),
    .half_index    (half_index)
  );

  // RECEIVE CRC
  wire check_valid;
  wire check_good;

  rx_crc u_rx_crc (
    .clk         (core_clock),
    .rst_n       (core_reset_n),
    .read_data   (read_data),
    .half_valid  (half_valid),
    .half_index  (half_index),
    .check_valid (check_valid),
    .check_good  (check_good)
  );

  // RECEIVE CHECK
  wire [9:0] ack_value;
  wire       nak_request;
  wire       nak_sent;
  wire       rx_ctrl_valid;
  wire [9:0] rx_ctrl_ack;
  wire       rx_ctrl_nak;
  wire       rx_ctrl_data;
  wire       rx_ctrl_init;
  wire       rx_ctrl_init_ack;
  wire [1:0] rx_ctrl_epoch;
  wire [1:0] rx_ctrl_echo;
  wire [1:0] link_state;
  wire [1:0] link_epoch;
  wire       link_clear;
  wire [9:0] expected_seq;
  wire       ev_flit_received;
  wire       ev_crc_error;
  wire       ev_seq_gap;
  wire       ev_rx_dropped;

  rx_checker u_rx_checker (
    .clk              (core_clock),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .half_data        (half_data),
    .half_valid       (half_valid),
    .half_index       (half_index),
    .check_valid      (check_valid),
    .check_good       (check_good),
    .link_state       (link_state),
    .link_epoch       (link_epoch),
    .link_clear       (link_clear),
    .nak_sent         (nak_sent),
    .nak_timeout      (nak_timeout),
    .ack_value        (ack_value),
    .nak_request      (nak_request),
    .rx_ctrl_valid    (rx_ctrl_valid),
    .rx_ctrl_ack      (rx_ctrl_ack),
    .rx_ctrl_nak      (rx_ctrl_nak),
    .rx_ctrl_data     (rx_ctrl_data),
    .rx_ctrl_init     (rx_ctrl_init),
    .rx_ctrl_init_ack (rx_ctrl_init_ack),
    .rx_ctrl_epoch    (rx_ctrl_epoch),
    .rx_ctrl_echo     (rx_ctrl_echo),
    .rx_flit_data     (rx_flit_data),
    .rx_flit_valid    (checker_flit_valid),
    .rx_flit_last     (rx_flit_last),
    .rx_flit_ready    (rx_flit_ready && rx_port_open),
    .expected_seq     (expected_seq),
    .ev_flit_received (ev_flit_received),
    .ev_crc_error     (ev_crc_error),
    .ev_seq_gap       (ev_seq_gap),
    .ev_rx_dropped    (ev_rx_dropped)
  );

  // RETRY SEQUENCER
  // The link epoch survives a core reset and is cleared by a cfg reset only. cfg_clk and
  // core_clk are timed together, so the cfg-domain reset is used here without a synchronizer.
  wire [1:0] far_epoch;
  wire       new_allowed;
  wire [9:0] next_seq;
  wire       replay_active;
  wire       replay_ready0;
  wire       replay_ready1;
  wire [9:0] replay_seq;
  wire       issue_hold;
  wire       issue_new0;
  wire       issue_new1;
  wire       issue_replay0;
  wire       issue_replay1;
  wire       row0_enable;
  wire       row0_write;
  wire [7:0] row0_address;
  wire       row1_enable;
  wire       row1_write;
  wire [7:0] row1_address;
  wire [9:0] oldest_seq;
  wire       replaying;
  wire       window_full;
  wire       ev_nak_received;
  wire       ev_replay;
  wire       ev_replay_timeout;
  wire       ev_init_dropped;
  wire [8:0] init_dropped_count;
  wire       ev_link_restart;

  retry_sequencer u_retry_sequencer (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .epoch_rst_n        (cfg_reset_n),
    .link_restart       (link_restart),
    .replay_timeout     (replay_timeout),
    .rx_ctrl_valid      (rx_ctrl_valid),
    .rx_ctrl_ack        (rx_ctrl_ack),
    .rx_ctrl_nak        (rx_ctrl_nak),
    .rx_ctrl_data       (rx_ctrl_data),
    .rx_ctrl_init       (rx_ctrl_init),
    .rx_ctrl_init_ack   (rx_ctrl_init_ack),
    .rx_ctrl_epoch      (rx_ctrl_epoch),
    .rx_ctrl_echo       (rx_ctrl_echo),
    .link_state         (link_state),
    .link_clear         (link_clear),
    .link_epoch         (link_epoch),
    .far_epoch          (far_epoch),
    .new_allowed        (new_allowed),
    .next_seq           (next_seq),
    .replay_active      (replay_active),
    .replay_ready0      (replay_ready0),
    .replay_ready1      (replay_ready1),
    .replay_seq         (replay_seq),
    .issue_hold         (issue_hold),
    .issue_new0         (issue_new0),
    .issue_new1         (issue_new1),
    .issue_replay0      (issue_replay0),
    .issue_replay1      (issue_replay1),
    .row0_enable        (row0_enable),
    .row0_write         (row0_write),
    .row0_address       (row0_address),
    .row1_enable        (row1_enable),
    .row1_write         (row1_write),
    .row1_address       (row1_address),
    .oldest_seq         (oldest_seq),
    .replaying          (replaying),
    .window_full        (window_full),
    .ev_nak_received    (ev_nak_received),
    .ev_replay          (ev_replay),
    .ev_replay_timeout  (ev_replay_timeout),
    .ev_init_dropped    (ev_init_dropped),
    .init_dropped_count (init_dropped_count),
    .ev_link_restart    (ev_link_restart)
  );

  // REPLAY BUFFER
  wire [511:0] store_data;
  wire [511:0] replay_data0;
  wire [511:0] replay_data1;

  replay_buffer u_replay_buffer (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .row0_enable  (row0_enable),
    .row0_write   (row0_write),
    .row0_address (row0_address),
    .row1_enable  (row1_enable),
    .row1_write   (row1_write),
    .row1_address (row1_address),
    .write_data   (store_data),
    .read_data0   (replay_data0),
    .read_data1   (replay_data1)
  );

  // TRANSMIT FRAMING
  wire ev_flit_sent;

  tx_framer u_tx_framer (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .line_rst_n     (line_reset_n),
    .tx_flit_data   (tx_flit_data),
    .tx_flit_valid  (tx_flit_valid && tx_port_open),
    .tx_flit_last   (tx_flit_last),
    .tx_flit_ready  (framer_flit_ready),
    .lane_enable    (lane_enable),
    .marker_period  (marker_period),
    .tx_lane_data   (tx_lane_data),
    .tx_lane_marker (tx_lane_marker),
    .tx_lane_count  (tx_lane_count),
    .tx_lane_write  (tx_lane_write),
    .tx_lane_full   (tx_lane_full),
    .ack_value      (ack_value),
    .nak_request    (nak_request),
    .nak_sent       (nak_sent),
    .link_state     (link_state),
    .link_epoch     (link_epoch),
    .far_epoch      (far_epoch),
    .new_allowed    (new_allowed),
    .new_seq        (next_seq),
    .replay_active  (replay_active),
    .replay_ready0  (replay_ready0),
    .replay_ready1  (replay_ready1),
    .replay_seq     (replay_seq),
    .issue_hold     (issue_hold),
    .issue_new0     (issue_new0),
    .issue_new1     (issue_new1),
    .issue_replay0  (issue_replay0),
    .issue_replay1  (issue_replay1),
    .store_data     (store_data),
    .replay_data0   (replay_data0),
    .replay_data1   (replay_data1),
    .ev_flit_sent   (ev_flit_sent)
  );

  // REGISTERS
  axil_regs u_axil_regs (
    .cfg_clk            (cfg_clock),
    .cfg_rst_n          (cfg_reset_n),
    .core_clk           (core_clock),
    .core_rst_n         (core_reset_n),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid && cfg_port_open),
    .s_axi_awready      (register_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid && cfg_port_open),
    .s_axi_wready       (register_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (register_bvalid),
    .s_axi_bready       (s_axi_bready && cfg_port_open),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid && cfg_port_open),
    .s_axi_arready      (register_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (register_rvalid),
    .s_axi_rready       (s_axi_rready && cfg_port_open),
    .lane_enable        (lane_enable),
    .link_restart       (link_restart),
    .marker_period      (marker_period),
    .replay_timeout     (replay_timeout),
    .nak_timeout        (nak_timeout),
    .ev_flit_sent       (ev_flit_sent),
    .ev_flit_received   (ev_flit_received),
    .ev_crc_error       (ev_crc_error),
    .ev_seq_gap         (ev_seq_gap),
    .ev_nak_sent        (nak_sent),
    .ev_nak_received    (ev_nak_received),
    .ev_replay          (ev_replay),
    .ev_replay_timeout  (ev_replay_timeout),
    .ev_rx_dropped      (ev_rx_dropped),
    .ev_init_dropped    (ev_init_dropped),
    .init_dropped_count (init_dropped_count),
    .ev_deskew_hunt     (ev_deskew_hunt),
    .ev_link_restart    (ev_link_restart),
    .lane_locked        (stat_locked),
    .aligned            (aligned),
    .link_state         (link_state),
    .replaying          (replaying),
    .window_full        (window_full),
    .tx_underflow       (stat_tx_underflow),
    .lane_id_error      (stat_lane_id_error),
    .next_seq           (next_seq),
    .expected_seq       (expected_seq),
    .oldest_seq         (oldest_seq)
  );

  // PASS-THROUGH
  pass_through u_pass_through (
    .clk       (core_clock),
    .in_data   (pt_in_data),
    .in_valid  (pt_in_valid),
    .out_data  (pt_out_data),
    .out_valid (pt_out_valid)
  );

  // LATENCY CHECKS
  latency_checks u_latency_checks (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .lane_valid        (rx_lane_valid),
    .lane_marker       (rx_lane_marker),
    .lane_marker_count (head_marker_count),
    .lane_read         (rx_lane_read),
    .lane_hunt         (rx_lane_hunt),
    .lane_flush        (rx_lane_flush),
    .release_read      (release_read),
    .check_valid       (check_valid),
    .rx_ctrl_ack       (rx_ctrl_ack),
    .pt_in_data        (pt_in_data),
    .pt_in_valid       (pt_in_valid),
    .pt_out_data       (pt_out_data),
    .pt_out_valid      (pt_out_valid)
  );

endmodule
