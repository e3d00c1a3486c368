// One PCS lane: receive alignment and deskew buffering, transmit scrambling and FIFO.
module pcs_lane #(
  parameter integer DESKEW_DEPTH = 30
) (
  // PHY SIDE
  input  wire        rx_clk,
  input  wire        rx_rst_n,
  input  wire [63:0] phy_rx_data,
  input  wire        tx_clk,
  input  wire        tx_rst_n,
  input  wire        tx_lane_start,
  output wire [63:0] phy_tx_data,

  // CORE SIDE
  input  wire        core_clk,
  input  wire        core_rst_n,
  output wire [63:0] rx_lane_data,
  output wire        rx_lane_marker,
  output wire        rx_lane_valid,
  input  wire        rx_lane_read,
  input  wire        rx_lane_hunt,
  input  wire        rx_lane_flush,
  output wire        rx_lane_overflow,
  output wire        rx_lane_full,
  input  wire [63:0] tx_lane_data,
  input  wire        tx_lane_marker,
  input  wire [7:0]  tx_lane_count,
  input  wire        tx_lane_write,
  output wire        tx_lane_full,

  // CONFIGURATION AND STATUS
  input  wire [2:0]  cfg_lane_id,
  input  wire        cfg_lane_enable,
  input  wire [15:0] cfg_marker_period,
  output wire        stat_locked,
  output reg         stat_rx_reset,
  output wire        stat_lane_id_error,
  output wire        stat_tx_underflow,

  // TEST
  input  wire        scan_clk,
  input  wire        scan_mode,
  input  wire        scan_en,
  input  wire [4:0]  scan_in,
  output wire [4:0]  scan_out
);

  // CLOCKS
  wire rx_clock;
  wire tx_clock;
  wire core_clock;

  clock_mux u_rx_clock_mux (
    .functional_clk (rx_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (rx_clock)
  );

  clock_mux u_tx_clock_mux (
    .functional_clk (tx_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (tx_clock)
  );

  clock_mux u_core_clock_mux (
    .functional_clk (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (core_clock)
  );

  // RX RESET
  wire rx_reset_synced;
  wire rx_reset_n;

  reset_sync u_rx_reset_sync (
    .clk       (rx_clock),
    .rst_n     (rx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rx_reset_synced)
  );

  reset_pipe u_rx_reset_pipe (
    .clk       (rx_clock),
    .rst_n     (rx_reset_synced),
    .rst_n_out (rx_reset_n)
  );

  // LANE ENABLE
  wire rx_enable;
  wire tx_enable;

  sync_cell u_sync_enable_rx (
    .clk (rx_clock),
    .d   (cfg_lane_enable),
    .q   (rx_enable)
  );

  sync_cell u_sync_enable_tx (
    .clk (tx_clock),
    .d   (cfg_lane_enable),
    .q   (tx_enable)
  );

  // RECEIVE ALIGNMENT
  wire [63:0] aligned_word;
  wire        word_valid;
  wire        word_marker;
  wire        marker_found;
  wire        rx_locked;
  wire        buffer_overflow;
  wire [63:0] raw_word;
  wire [63:0] descrambled_word;
  wire [64:0] buffer_word;
  wire        buffer_valid;
  wire        rx_lane_id_error;

  block_lock u_block_lock (
    .clk               (rx_clock),
    .rst_n             (rx_reset_n),
    .enable            (rx_enable),
    .force_hunt        (buffer_overflow),
    .cfg_marker_period (cfg_marker_period),
    .phy_word          (phy_rx_data),
    .aligned_word      (aligned_word),
    .word_valid        (word_valid),
    .word_marker       (word_marker),
    .marker_found      (marker_found),
    .locked            (rx_locked)
  );

  descrambler u_descrambler (
    .clk              (rx_clock),
    .aligned_word     (aligned_word),
    .raw_word         (raw_word),
    .descrambled_word (descrambled_word)
  );

  marker_detect u_marker_detect (
    .clk              (rx_clock),
    .rst_n            (rx_reset_n),
    .cfg_lane_id      (cfg_lane_id),
    .word_valid       (word_valid),
    .word_marker      (word_marker),
    .marker_found     (marker_found),
    .raw_word         (raw_word),
    .descrambled_word (descrambled_word),
    .buffer_word      (buffer_word),
    .buffer_valid     (buffer_valid),
    .lane_id_error    (rx_lane_id_error)
  );

  // RECEIVE CROSSING
  wire [64:0] core_word;
  wire        core_word_valid;
  wire        core_rx_rst_n;

  elastic_buffer u_elastic_buffer (
    .write_clk       (rx_clock),
    .write_rst_n     (rx_reset_n),
    .read_clk        (core_clock),
    .read_rst_n      (core_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .write_word      (buffer_word),
    .write_valid     (buffer_valid),
    .overflow        (buffer_overflow),
    .read_word       (core_word),
    .read_valid      (core_word_valid),
    .read_side_rst_n (core_rx_rst_n)
  );

  // DESKEW
  deskew_fifo #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_deskew_fifo (
    .clk         (core_clock),
    .rst_n       (core_rx_rst_n),
    .scan_en     (scan_en),
    .in_word     (core_word),
    .in_valid    (core_word_valid),
    .read        (rx_lane_read),
    .hunt        (rx_lane_hunt),
    .flush       (rx_lane_flush),
    .head_data   (rx_lane_data),
    .head_marker (rx_lane_marker),
    .head_valid  (rx_lane_valid),
    .full        (rx_lane_full),
    .overflow    (rx_lane_overflow)
  );

  // TRANSMIT
  wire        scrambled_write;
  wire [63:0] scrambled_word;
  wire        tx_write_rst_n;
  wire        tx_underflow;

  tx_scrambler u_tx_scrambler (
    .clk         (core_clock),
    .rst_n       (tx_write_rst_n),
    .cfg_lane_id (cfg_lane_id),
    .lane_write  (tx_lane_write),
    .lane_data   (tx_lane_data),
    .lane_marker (tx_lane_marker),
    .lane_count  (tx_lane_count),
    .word_write  (scrambled_write),
    .word        (scrambled_word)
  );

  tx_fifo u_tx_fifo (
    .write_clk        (core_clock),
    .write_rst_n      (core_rst_n),
    .read_clk         (tx_clock),
    .read_rst_n       (tx_rst_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .write_request    (tx_lane_write),
    .write_enable     (scrambled_write),
    .write_word       (scrambled_word),
    .almost_full      (tx_lane_full),
    .write_side_rst_n (tx_write_rst_n),
    .read_start       (tx_lane_start),
    .send_enable      (tx_enable),
    .read_word        (phy_tx_data),
    .underflow        (tx_underflow)
  );

  // STATUS
  sync_cell u_sync_locked (
    .clk (core_clock),
    .d   (rx_locked),
    .q   (stat_locked)
  );

  sync_cell u_sync_lane_id_error (
    .clk (core_clock),
    .d   (rx_lane_id_error),
    .q   (stat_lane_id_error)
  );

  sync_cell u_sync_tx_underflow (
    .clk (core_clock),
    .d   (tx_underflow),
    .q   (stat_tx_underflow)
  );

  always @(posedge core_clock) begin
    stat_rx_reset <= !core_rx_rst_n;
  end

  // Chains are stitched after placement.
  assign scan_out = 5'd0;

endmodule
