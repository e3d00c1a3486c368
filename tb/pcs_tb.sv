`timescale 1ns/10fs
// Self-checking top-level testbench of pcs_top against a reference-model far end.
module pcs_tb;
  import pcs_model_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] REG_ID              = 12'h000;
  localparam bit [11:0] REG_CTRL            = 12'h004;
  localparam bit [11:0] REG_MARKER_PERIOD   = 12'h008;
  localparam bit [11:0] REG_REPLAY_TIMEOUT  = 12'h00C;
  localparam bit [11:0] REG_NAK_TIMEOUT     = 12'h010;
  localparam bit [11:0] REG_STATUS          = 12'h014;
  localparam bit [11:0] REG_LANE_ERRORS     = 12'h018;
  localparam bit [11:0] REG_SEQUENCE        = 12'h01C;
  localparam bit [11:0] REG_FLITS_SENT      = 12'h020;
  localparam bit [11:0] REG_FLITS_RECEIVED  = 12'h024;
  localparam bit [11:0] REG_CRC_ERRORS      = 12'h028;
  localparam bit [11:0] REG_SEQ_GAPS        = 12'h02C;
  localparam bit [11:0] REG_NAKS_SENT       = 12'h030;
  localparam bit [11:0] REG_NAKS_RECEIVED   = 12'h034;
  localparam bit [11:0] REG_REPLAYS         = 12'h038;
  localparam bit [11:0] REG_REPLAY_TIMEOUTS = 12'h03C;
  localparam bit [11:0] REG_RX_DROPPED      = 12'h040;
  localparam bit [11:0] REG_INIT_DROPPED    = 12'h044;
  localparam bit [11:0] REG_DESKEW_HUNTS    = 12'h048;
  localparam bit [11:0] REG_LINK_RESTARTS   = 12'h04C;
  localparam int COUNTERS = 12;

  localparam real RESET_MIN_NS = 50.0;
  localparam real NOMINAL_LINE_PERIOD = 1.2047;

  // SETTINGS
  string test;
  string start_order;                // reset_start: resets "together" or one at a time, "alone"
  int seed = 0;
  real core_period = 0.0;
  real rx_period = 0.0;
  real tx_period = 0.0;
  int marker_period = 0;
  real lane_phase[LANES] = '{default: 0.0};
  real tx_phase = 0.0;
  real watchdog_ns = 0.0;
  bit settings_ready = 0;
  prng rng;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic tx_clk = 1'b0;
  logic scan_clk = 1'b0;
  wire [LANES-1:0] rx_clk;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;
  logic tx_rst_n = 1'b1;
  logic [LANES-1:0] rx_rst_n = '1;

  // DUT PORTS
  wire [511:0] phy_rx_data;
  wire [511:0] phy_tx_data;
  wire [511:0] rx_flit_data;
  wire rx_flit_valid;
  wire rx_flit_last;
  logic rx_flit_ready = 1'b0;
  logic [511:0] tx_flit_data = '0;
  logic tx_flit_valid = 1'b0;
  logic tx_flit_last = 1'b0;
  wire tx_flit_ready;
  logic [511:0] pt_in_data = '0;
  logic pt_in_valid = 1'b0;
  wire [511:0] pt_out_data;
  wire pt_out_valid;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [51:0] scan_in = '0;
  wire [51:0] scan_out;

  pcs_top dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .scan_clk      (scan_clk),
    .rx_clk        (rx_clk),
    .tx_clk        (tx_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .rx_rst_n      (rx_rst_n),
    .tx_rst_n      (tx_rst_n),
    .phy_rx_data   (phy_rx_data),
    .phy_tx_data   (phy_tx_data),
    .rx_flit_data  (rx_flit_data),
    .rx_flit_valid (rx_flit_valid),
    .rx_flit_last  (rx_flit_last),
    .rx_flit_ready (rx_flit_ready),
    .tx_flit_data  (tx_flit_data),
    .tx_flit_valid (tx_flit_valid),
    .tx_flit_last  (tx_flit_last),
    .tx_flit_ready (tx_flit_ready),
    .pt_in_data    (pt_in_data),
    .pt_in_valid   (pt_in_valid),
    .pt_out_data   (pt_out_data),
    .pt_out_valid  (pt_out_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // FAR END
  link_endpoint far;
  line_transmitter far_tx;
  line_channel far_line;
  line_receiver far_rx;
  line_receiver monitor;
  scoreboard tx_board;
  scoreboard rx_board;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.9411;
    if (!$value$plusargs("start=%s", start_order))
      start_order = "together";

    // Every run but reset_start asserts all resets before the first clock edge. That run starts
    // with every reset released, so the block begins from whatever state the simulator gave it.
    if (test != "reset_start") begin
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      tx_rst_n = 1'b0;
      rx_rst_n = '0;
    end
    rng = new(64'(seed) * 64'd1000003 + 64'(test.len()));
    rx_period = 1.2044;
    tx_period = 1.2047;
    marker_period = 257;
    watchdog_ns = 30000.0;
    case (test)
      "peak": begin
        rx_period = core_period;
        tx_period = core_period;
        marker_period = 255;
      end
      "lanes": begin
        rx_period = NOMINAL_LINE_PERIOD * (1.0 + 200e-6);
        marker_period = 69;
      end
      "resets", "link_start", "line_errors", "replay_window", "registers", "reset_start":
        marker_period = 69;
      "sweep_tx", "sweep_rx_cfg": begin
        marker_period = 69;
        watchdog_ns = 120000.0;
      end
      default: ;
    endcase
    void'($value$plusargs("marker_period=%d", marker_period));
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));

    for (int lane = 0; lane < LANES; lane++)
      lane_phase[lane] = real'(rng.below(1000)) * rx_period / 1000.0;
    // the skew steps delay lane 7, so it gets the earliest clock phase
    if (test == "lanes")
      for (int lane = 0; lane < LANES; lane++)
        lane_phase[lane] = lane == 7 ? 0.0 : rx_period * (0.1 + 0.1 * lane);
    tx_phase = real'(rng.below(1000)) * tx_period / 1000.0;

    far = new("far end", 64'(seed) * 3 + 1);
    far.replay_timeout_ns = 1000.0;
    far.nak_timeout_ns = 500.0;
    tx_board = new("tx_flit to far end");
    rx_board = new("far end to rx_flit");
    far.send_board = rx_board;
    far.receive_board = tx_board;
    far_tx = new(far, 64'(seed) * 5 + 2, marker_period);
    far_line = new(far_tx);
    far_rx = new(marker_period, 64'(seed) * 7 + 3);
    monitor = new(marker_period, 64'(seed) * 11 + 4);
    for (int lane = 0; lane < LANES; lane++)
      far_line.offset[lane] = int'(rng.below(64));
    begin
      flit_t digits;
      digits = '0;
      digits[71:0] = "987654321";
      if (crc32c(digits, 9) != 32'hE306_9283)
        fail("the model's CRC-32C misses its check value");
    end
    $display("test %s seed %0d: core %0.4f ns, rx %0.5f ns, tx %0.5f ns, marker period %0d",
             test, seed, core_period, rx_period, tx_period, marker_period);
    settings_ready = 1'b1;
  end

  // CLOCK GENERATION
  // cfg_clk is made in the same process as core_clk, so its rising edges meet core_clk's
  // in the same time step and no race separates the two domains.
  // While the block is held in shift mode with scan_clk still, core_clk and cfg_clk keep
  // running but the bench's own processes on them skip their cycles, and rx_clk and tx_clk
  // stop low, so the bench and the far end pause with the block. scan_mode changes only at
  // a falling edge of core_clk with cfg_clk low, to avoid a spurious edge at a clock mux.
  bit freeze_request = 0;
  bit clocks_frozen = 0;
  real freeze_time = 0.0;

  initial begin
    wait (settings_ready);
    forever begin
      core_clk = 1'b1;
      cfg_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      #(core_period / 2.0);
      core_clk = 1'b1;
      cfg_clk = 1'b0;
      #(core_period / 2.0);
      core_clk = 1'b0;
      if (freeze_request != clocks_frozen) begin
        freeze_time = $realtime;
        clocks_frozen = freeze_request;
        scan_mode = freeze_request;
        scan_en = freeze_request;
      end
      #(core_period / 2.0);
    end
  end

  // A PHY clock edge that falls in a hold is moved by the length of the hold, so every lane
  // keeps its phase and its skew in words.
  task automatic hold_line_clock();
    real offset;
    if (clocks_frozen) begin
      offset = $realtime - freeze_time;
      wait (!clocks_frozen);
      #(offset);
    end
  endtask

  initial begin
    wait (settings_ready);
    #(tx_phase + 0.013);
    forever begin
      hold_line_clock();
      tx_clk = 1'b1;
      #(tx_period / 2.0);
      tx_clk = 1'b0;
      #(tx_period / 2.0);
    end
  end

  logic [63:0] lane_word [LANES] = '{default: '0};
  real lane_period [LANES];
  longint unsigned lane_edges [LANES] = '{default: 0};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic clock = 1'b0;
    assign rx_clk[lane] = clock;
    assign phy_rx_data[64*lane +: 64] = lane_word[lane];

    initial begin
      lane_word[lane] = '0;
      wait (settings_ready);
      lane_period[lane] = rx_period;
      #(lane_phase[lane] + 0.007 * (lane + 1));
      forever begin
        hold_line_clock();
        clock = 1'b1;
        #(lane_period[lane] / 2.0);
        clock = 1'b0;
        #(lane_period[lane] / 2.0);
      end
    end

    always @(posedge clock) begin
      lane_word[lane] <= far_line.next_word(lane, $realtime);
      lane_edges[lane]++;
    end
  end

  // WATCHDOG
  initial begin
    wait (settings_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test, watchdog_ns));
    $finish;
  end

  // STATE USED BY THE SEQUENCES
  longint unsigned core_cycle = 0;
  longint unsigned cfg_cycle = 0;
  bit checks_on = 0;                 // outputs are judged only after the first reset has acted
  bit reset_rules_on = 0;            // port rules of a reset, judged from a random start on
  bit random_start = 0;              // reset_start: some domain has not yet been reset
  bit sink_on = 1;                   // rx_flit_ready may be raised
  int unsigned single_flits = 0;     // flits to offer one at a time while dut_traffic is 0
  int unsigned tx_taken_serial = 0;  // the last flit taken whole at tx_flit
  bit dut_traffic = 0;               // bench offers flits at tx_flit
  bit far_traffic = 0;               // far end has flits to send
  int unsigned gap_between_pm = 0;   // per-million chance of an idle cycle between flits
  int unsigned gap_inside_pm = 0;    // per-million chance of an idle cycle between halves
  int unsigned abandon_pm = 0;       // per-million chance of dropping a flit after its first half
  int unsigned ready_low_pm = 0;     // per-million chance that rx_flit_ready is low
  bit rx_ready_hold_low = 0;
  bit dut_line_clean = 1;            // no transmit restart is expected, so a bad flit is a fault
  bit core_reset_seen = 0;
  bit far_deaf = 0;                  // far end ignores the block's line, to delay its alignment
  longint unsigned tx_ready_cycles = 0;
  int unsigned tx_stalls = 0;        // offered halves that met tx_flit_ready falling
  bit tx_ready_before = 0;
  bit tx_reset_sampled = 0;
  longint unsigned tx_reset_cycle = 0;
  longint unsigned tx_ready_low_cycle = 0;

  // transmit side at tx_flit
  flit_t tx_current = '0;
  bit tx_have_flit = 0;
  bit tx_half_taken = 0;
  bit tx_reset_between = 0;
  int unsigned tx_serial = 0;
  int unsigned tx_accepted = 0;
  int unsigned tx_abandoned = 0;
  real tx_accept_time [int unsigned];

  // receive side at rx_flit
  bit [511:0] rx_first = '0;
  bit rx_half_held = 0;
  bit rx_reset_since_half = 0;
  int unsigned rx_delivered = 0;
  int unsigned rx_incomplete = 0;
  bit rx_prev_stall = 0;
  bit [512:0] rx_prev_value = '0;

  // far end
  int unsigned far_serial = 0;
  bit dut_running = 0;
  int unsigned dut_restarts_seen = 0;
  int unsigned dut_data_seen = 0;
  int unsigned dut_naks_seen = 0;
  int unsigned dut_bad_flits = 0;
  real dut_bad_time = -1000.0;
  int unsigned monitor_markers [int unsigned];

  // latency observed at the ports
  real latency_tx_min = 1.0e9;
  real latency_tx_max = 0.0;
  real nak_turnaround_max = 0.0;
  real far_nak_time = 0.0;
  bit far_nak_open = 0;
  bit [9:0] far_nak_from = '0;
  bit [9:0] dut_highest_seq = '0;

  // flit intervals at the ports, for the peak run
  bit measure_intervals = 0;
  longint unsigned tx_last_cycle = 0;
  longint unsigned rx_last_cycle = 0;
  int unsigned tx_interval [$];
  int unsigned rx_interval [$];
  int unsigned tx_first_serial = 0;
  int unsigned tx_last_serial = 0;
  int unsigned rx_first_markers = 0;
  int unsigned rx_last_markers = 0;

  // CORE DOMAIN
  bit core_reset_active = 0;
  int unsigned ready_in_reset = 0;
  int unsigned valid_in_reset = 0;
  bit [512:0] pt_driven [4] = '{default: 0};

  function automatic bit [511:0] random_half();
    bit [511:0] value;
    for (int k = 0; k < 8; k++)
      value[64*k +: 64] = rng.next();
    return value;
  endfunction

  always @(posedge core_clk iff !clocks_frozen) begin
    core_cycle++;

    // RESET RULES AT THE PORTS
    // Cycles that break a rule are counted and reported once per reset, when it ends.
    if (checks_on || reset_rules_on) begin
      if (!core_rst_n || !tx_rst_n) begin
        core_reset_active = 1'b1;
        if (tx_flit_ready !== 1'b0)
          ready_in_reset++;
        if (!core_rst_n && rx_flit_valid !== 1'b0)
          valid_in_reset++;
      end else if (core_reset_active) begin
        core_reset_active = 1'b0;
        if (ready_in_reset != 0)
          fail($sformatf("tx_flit_ready was high in %0d cycles while core_rst_n or tx_rst_n was asserted",
                         ready_in_reset));
        if (valid_in_reset != 0)
          fail($sformatf("rx_flit_valid was high in %0d cycles while core_rst_n was asserted", valid_in_reset));
        ready_in_reset = 0;
        valid_in_reset = 0;
      end
    end
    if (checks_on) begin
      if (core_rst_n && tx_rst_n && $isunknown(tx_flit_ready))
        fail("tx_flit_ready is unknown");
      if (core_rst_n && $isunknown(rx_flit_valid))
        fail("rx_flit_valid is unknown");
      if (core_rst_n && rx_flit_valid === 1'b1 && $isunknown(rx_flit_last))
        fail("rx_flit_last is unknown while valid");
    end
    if (tx_flit_ready === 1'b1)
      tx_ready_cycles++;
    if (tx_flit_valid && tx_flit_ready === 1'b0 && tx_ready_before)
      tx_stalls++;
    tx_ready_before = tx_flit_ready === 1'b1;

    // FIRST CYCLE OF A TX RESET
    if (!tx_rst_n && !tx_reset_sampled) begin
      tx_reset_sampled = 1'b1;
      tx_reset_cycle = core_cycle;
      tx_ready_low_cycle = 0;
    end
    if (tx_reset_sampled && tx_ready_low_cycle == 0 && tx_flit_ready === 1'b0)
      tx_ready_low_cycle = core_cycle;
    if (tx_rst_n)
      tx_reset_sampled = 1'b0;
    if (!core_rst_n)
      core_reset_seen = 1'b1;

    // PASS-THROUGH
    // The value driven at edge n is captured at n+1 and n+2 and is sampled here at n+3.
    if (core_cycle > 4) begin
      if ({pt_out_valid, pt_out_data} !== pt_driven[2])
        fail($sformatf("pass-through: pt_out differs from pt_in two cycles earlier (valid %b, expected %b)",
                       pt_out_valid, pt_driven[2][512]));
    end
    pt_driven[2] = pt_driven[1];
    pt_driven[1] = pt_driven[0];
    pt_driven[0] = {rng.chance(700000), random_half()};
    pt_in_valid <= pt_driven[0][512];
    pt_in_data <= pt_driven[0][511:0];

    // TRANSMIT FLITS
    if (tx_flit_valid && tx_flit_ready === 1'b1) begin
      if (!tx_flit_last) begin
        tx_half_taken = 1'b1;
        tx_reset_between = 1'b0;
      end else begin
        payload_t payload;
        payload = payload_of(tx_current);
        tx_board.offer(payload);
        // a reset between the halves leaves a second half that the block discards
        if (tx_reset_between)
          tx_board.lost[tx_board.lost.size() - 1] = 1'b1;
        tx_accept_time[serial_of(payload)] = $realtime;
        tx_taken_serial = serial_of(payload);
        tx_accepted++;
        if (measure_intervals) begin
          if (tx_last_cycle != 0)
            tx_interval.push_back(int'(core_cycle - tx_last_cycle));
          else
            tx_first_serial = serial_of(payload);
          tx_last_serial = serial_of(payload);
        end
        tx_last_cycle = core_cycle;
        tx_have_flit = 1'b0;
        tx_half_taken = 1'b0;
        tx_reset_between = 1'b0;
      end
    end else if (tx_flit_valid) begin
      // held until taken, as the valid/ready rule asks
    end else if (tx_half_taken && abandon_pm != 0 && rng.chance(abandon_pm)) begin
      tx_have_flit = 1'b0;
      tx_half_taken = 1'b0;
      tx_abandoned++;
    end
    if ((!core_rst_n || !tx_rst_n) && tx_half_taken)
      tx_reset_between = 1'b1;

    if (!tx_have_flit && (dut_traffic || single_flits != 0)) begin
      tx_current = {random_half(), random_half()};
      tx_current[991:32] = rng.payload(8'hA5, tx_serial++);
      tx_have_flit = 1'b1;
      tx_half_taken = 1'b0;
      if (single_flits != 0)
        single_flits--;
    end

    if (tx_flit_valid && tx_flit_ready !== 1'b1) begin
      tx_flit_valid <= 1'b1;
    end else if (tx_have_flit) begin
      int unsigned gap;
      gap = tx_half_taken ? gap_inside_pm : gap_between_pm;
      tx_flit_valid <= !(gap != 0 && rng.chance(gap));
      tx_flit_data <= tx_half_taken ? tx_current[1023:512] : tx_current[511:0];
      tx_flit_last <= tx_half_taken;
    end else begin
      tx_flit_valid <= 1'b0;
    end

    // RECEIVE FLITS
    if (checks_on && core_rst_n) begin
      if (rx_prev_stall && !core_reset_seen && {rx_flit_last, rx_flit_data} !== rx_prev_value)
        fail("rx_flit changed while valid and not ready");
      if (rx_prev_stall && !core_reset_seen && rx_flit_valid !== 1'b1)
        fail("rx_flit_valid dropped before the transfer");
    end
    if (rx_flit_valid === 1'b1 && rx_flit_ready && core_rst_n) begin
      if ($isunknown(rx_flit_data))
        fail("rx_flit_data carries unknown bits in a transfer");
      if (!rx_flit_last) begin
        if (rx_half_held) begin
          if (rx_reset_since_half)
            rx_incomplete++;
          else
            fail("rx_flit: a first half arrived while the previous flit's second half was due");
        end
        rx_first = rx_flit_data;
        rx_half_held = 1'b1;
        rx_reset_since_half = 1'b0;
      end else if (!rx_half_held) begin
        fail("rx_flit: a second half arrived with no first half");
      end else begin
        flit_t flit;
        header_t header;
        flit = {rx_flit_data, rx_first};
        header = header_of(flit);
        rx_half_held = 1'b0;
        if (!crc_good(flit))
          fail($sformatf("rx_flit: flit serial %0d delivered with a bad CRC", serial_of(payload_of(flit))));
        if (!header.data)
          fail("rx_flit: a null flit was delivered");
        rx_board.deliver(payload_of(flit));
        rx_delivered++;
        if (measure_intervals) begin
          if (rx_last_cycle != 0)
            rx_interval.push_back(int'(core_cycle - rx_last_cycle));
          else
            rx_first_markers = far_tx.markers;
          rx_last_markers = far_tx.markers;
        end
        rx_last_cycle = core_cycle;
      end
    end
    if (!core_rst_n && rx_half_held)
      rx_reset_since_half = 1'b1;
    rx_prev_stall = core_rst_n && rx_flit_valid === 1'b1 && !rx_flit_ready;
    rx_prev_value = {rx_flit_last, rx_flit_data};
    core_reset_seen = 1'b0;
    rx_flit_ready <= sink_on && !rx_ready_hold_low && !(ready_low_pm != 0 && rng.chance(ready_low_pm));
  end

  // FAR END TRAFFIC
  always @(posedge rx_clk[0]) begin
    if (far_traffic)
      while (far.outbox.size() < 4) begin
        payload_t payload;
        payload = rng.payload(8'h5A, far_serial++);
        far.outbox.push_back(payload);
        rx_board.offer(payload);
      end
  end

  // DUT TRANSMIT LINE
  int unsigned tx_up_cycles = 0;
  int unsigned tx_down_cycles = 0;
  int unsigned cfg_down_cycles = 0;
  bit cfg_zero_reported = 0;
  bit tx_unknown_reported = 0;
  bit tx_zero_reported = 0;
  bit [LANES-1:0] tx_marker_due = '0;

  // link start and header fields seen on the block's line
  bit [1:0] dut_epoch = '0;          // EPOCH of the last INIT or INIT_ACK
  bit [1:0] dut_echo = '0;           // ECHO of the last INIT_ACK or ordinary flit
  bit [9:0] dut_last_ack = '0;
  int unsigned dut_inits_seen = 0;
  int unsigned dut_init_acks_seen = 0;
  int unsigned dut_header_faults = 0;
  bit crafting = 0;                  // the far end sends crafted flits, so echoes are not checked

  // first copy of every data flit, to check replays
  payload_t dut_sent [1024];
  bit dut_sent_valid [1024] = '{default: 1'b0};
  int unsigned replays_checked = 0;
  int unsigned newest_replays = 0;

  bit dut_highest_known = 0;
  int unsigned monitor_hunts_seen = 0;

  // In error-free stretches any loss of marker spacing or alignment on the block's line fails.
  bit line_strict = 0;
  int unsigned strict_faults = 0;

  // after a tx reset the first nonzero cycle must hold every lane's marker with count 0
  bit tx_restart_expected = 0;
  bit tx_restart_seen = 0;

  function automatic int unsigned monitor_faults();
    int unsigned total;
    total = monitor.hunts;
    for (int lane = 0; lane < LANES; lane++)
      total += monitor.lane_rx[lane].lock_losses;
    return total;
  endfunction

  function automatic void set_line_strict(bit on);
    line_strict = on;
    strict_faults = monitor_faults();
  endfunction

  // Forgets the first copies at a restart of the block and whenever the monitor lost the line.
  function automatic void forget_sent();
    foreach (dut_sent_valid[k])
      dut_sent_valid[k] = 1'b0;
    dut_highest_known = 1'b0;
  endfunction

  always @(posedge tx_clk) begin
    tx_up_cycles = (tx_rst_n && core_rst_n) ? tx_up_cycles + 1 : 0;
    tx_down_cycles = (tx_rst_n && core_rst_n) ? 0 : tx_down_cycles + 1;
    cfg_down_cycles = cfg_rst_n ? 0 : cfg_down_cycles + 1;
    if (checks_on && tx_up_cycles > 16 && !tx_unknown_reported && $isunknown(phy_tx_data)) begin
      bit [LANES-1:0] unknown_lanes;
      for (int lane = 0; lane < LANES; lane++)
        unknown_lanes[lane] = $isunknown(phy_tx_data[64*lane +: 64]);
      fail($sformatf("phy_tx_data carries unknown bits on lanes 0x%02h", unknown_lanes));
      tx_unknown_reported = 1'b1;
    end

    // TRANSMIT START
    // The line is zero once a core or tx reset has reached the tx domain, and the first
    // word after it on every lane is that lane's marker.
    if ((checks_on || reset_rules_on) && tx_down_cycles > 16) begin
      if (phy_tx_data !== '0 && !tx_zero_reported) begin
        fail("phy_tx_data is not zero during a core or tx reset");
        tx_zero_reported = 1'b1;
      end
      if (checks_on)
        tx_marker_due = '1;
    end

    // A cfg reset disables every lane, so the line is zero once it has reached the tx domain.
    if ((checks_on || reset_rules_on) && cfg_down_cycles > 16 && phy_tx_data !== '0 && !cfg_zero_reported) begin
      bit [LANES-1:0] sending;
      for (int lane = 0; lane < LANES; lane++)
        sending[lane] = phy_tx_data[64*lane +: 64] !== '0;
      fail($sformatf("lanes 0x%02h send on phy_tx_data during a cfg reset", sending));
      cfg_zero_reported = 1'b1;
    end
    if (cfg_rst_n)
      cfg_zero_reported = 1'b0;
    if (tx_up_cycles == 1)
      tx_zero_reported = 1'b0;
    if (tx_up_cycles > 0)
      for (int lane = 0; lane < LANES; lane++) begin
        bit [63:0] word;
        bit [63:0] marker;
        word = phy_tx_data[64*lane +: 64];
        marker = marker_word(lane, 8'd0);
        if (tx_marker_due[lane] && word !== '0) begin
          tx_marker_due[lane] = 1'b0;
          if (word[55:0] !== marker[55:0])
            fail($sformatf("lane %0d: first word after the transmit start is 0x%016h, not its marker", lane, word));
        end
      end

    if (tx_restart_expected && tx_up_cycles > 0 && phy_tx_data !== '0) begin
      tx_restart_expected = 1'b0;
      tx_restart_seen = 1'b1;
      for (int lane = 0; lane < LANES; lane++)
        if (phy_tx_data[64*lane +: 64] !== marker_word(lane, 8'd0))
          fail($sformatf("lane %0d sends 0x%016h in the first cycle after a tx reset, not its marker with count 0",
                         lane, phy_tx_data[64*lane +: 64]));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      bit [63:0] word;
      word = phy_tx_data[64*lane +: 64];
      monitor.push(lane, word, $realtime);
      if (!far_deaf)
        far_rx.push(lane, word, $realtime);
    end
    if (line_strict && monitor_faults() != strict_faults) begin
      bit [LANES-1:0] locked;
      for (int lane = 0; lane < LANES; lane++)
        locked[lane] = monitor.lane_rx[lane].locked;
      fail($sformatf("the block's line broke its marker spacing or lane alignment in error-free traffic (lanes locked %b)",
                     locked));
      strict_faults = monitor_faults();
    end

    if (monitor.hunts != monitor_hunts_seen || !monitor.aligned) begin
      monitor_hunts_seen = monitor.hunts;
      forget_sent();
    end
    while (monitor.out_flit.size() > 0) begin
      flit_t flit;
      header_t header;
      bit good;
      flit = monitor.out_flit.pop_front();
      good = monitor.out_good.pop_front();
      void'(monitor.out_dropped.pop_front());
      void'(monitor.out_time.pop_front());
      header = header_of(flit);
      if (!good) begin
        // one failure for each burst of bad flits
        if (dut_line_clean && $realtime - dut_bad_time > 200.0)
          fail($sformatf("the block sent a flit with a bad CRC (%0d bad flits so far)", dut_bad_flits + 1));
        dut_bad_flits++;
        dut_bad_time = $realtime;
        continue;
      end

      // HEADER FIELDS
      if (header.reserved != 0 || (header.init && header.init_ack) || (header.init && header.echo != 0) ||
          (ordinary(header) && header.epoch != 0) || (!header.data && (header.seq != 0 || payload_of(flit) != 0)) ||
          (!ordinary(header) && header.data)) begin
        if (dut_header_faults == 0)
          fail($sformatf("the block sent a flit with header 0x%08h", header));
        dut_header_faults++;
      end
      if (header.init) begin
        dut_epoch = header.epoch;
        dut_inits_seen++;
      end else if (header.init_ack) begin
        dut_epoch = header.epoch;
        dut_echo = header.echo;
        dut_init_acks_seen++;
      end else begin
        dut_echo = header.echo;
        dut_last_ack = header.ack;
      end

      if (header.init || header.init_ack) begin
        if (dut_running) begin
          dut_restarts_seen++;
          tx_board.lose_transmitted();
        end
        dut_running = 1'b0;
        forget_sent();
      end else
        dut_running = 1'b1;
      if (header.nak)
        dut_naks_seen++;
      if (header.data) begin
        int unsigned serial;
        serial = serial_of(payload_of(flit));
        dut_data_seen++;

        // REPLAY CONTENTS
        if (!dut_highest_known) begin
          dut_highest_seq = header.seq - 10'd1;
          dut_highest_known = 1'b1;
        end
        if (dut_sent_valid[header.seq] && 10'(dut_highest_seq - header.seq) < 10'(WINDOW)) begin
          replays_checked++;
          if (header.seq == dut_highest_seq)
            newest_replays++;
          if (dut_sent[header.seq] != payload_of(flit))
            fail($sformatf("replayed flit %0d differs from its first copy (serial %0d, first sent as %0d)",
                           header.seq, serial, serial_of(dut_sent[header.seq])));
        end else begin
          dut_sent[header.seq] = payload_of(flit);
          dut_sent_valid[header.seq] = 1'b1;
        end

        tx_board.transmitted(serial);
        if (tx_accept_time.exists(serial)) begin
          real latency;
          latency = $realtime - tx_accept_time[serial];
          tx_accept_time.delete(serial);
          if (latency < latency_tx_min)
            latency_tx_min = latency;
          if (latency > latency_tx_max)
            latency_tx_max = latency;
        end
        if (far_nak_open && header.seq == far_nak_from && (dut_highest_seq - header.seq) < 10'd512) begin
          real turnaround;
          turnaround = $realtime - far_nak_time;
          far_nak_open = 1'b0;
          if (turnaround > nak_turnaround_max)
            nak_turnaround_max = turnaround;
        end
        if ((header.seq - dut_highest_seq) < 10'd512)
          dut_highest_seq = header.seq;
        if (!monitor_markers.exists(serial))
          monitor_markers[serial] = monitor.markers;
      end
    end

    while (far_rx.out_flit.size() > 0) begin
      flit_t flit;
      bit good;
      bit dropped;
      header_t header;
      flit = far_rx.out_flit.pop_front();
      good = far_rx.out_good.pop_front();
      dropped = far_rx.out_dropped.pop_front();
      void'(far_rx.out_time.pop_front());
      header = header_of(flit);
      // a running far end has taught the block its epoch, which every ordinary flit echoes
      if (good && !crafting && far.state == LINK_RUN && ordinary(header) && header.echo != far.own_epoch)
        fail($sformatf("the block's ordinary flit echoes epoch %0d, the far end's is %0d", header.echo, far.own_epoch));
      far.receive(flit, good, dropped, $realtime);
    end
  end

  // NAK TIMING AT THE FAR END
  // The far end's NAK leaves with the flit that carries it; the turnaround is taken to the first
  // replayed flit seen on the block's transmit line.
  int unsigned far_naks_noted = 0;
  always @(posedge rx_clk[0]) begin
    if (far.naks_sent != far_naks_noted) begin
      far_naks_noted = far.naks_sent;
      if (!far_nak_open) begin
        far_nak_open = 1'b1;
        far_nak_time = $realtime;
        far_nak_from = far.expected;
      end
    end
  end

  // AXI4-LITE MASTER
  typedef struct {
    bit write;
    bit read;
    bit [11:0] write_address;
    bit [31:0] write_data;
    bit [3:0] strobe;
    bit [11:0] read_address;
  } axi_request_t;

  axi_request_t axi_queue [$];
  int unsigned axi_issued = 0;
  int unsigned axi_completed = 0;
  bit axi_busy = 0;
  bit aw_wait = 0, w_wait = 0, b_wait = 0, ar_wait = 0, r_wait = 0;
  bit [31:0] axi_read_data = '0;
  longint unsigned aw_cycle = 0, w_cycle = 0, ar_cycle = 0;
  int unsigned rx_delivered_at_ar = 0;
  bit cfg_reset_active = 0;
  bit cfg_reset_seen = 0;
  bit axi_abandoned = 0;                 // the last transaction was cut off by a cfg reset
  int unsigned axi_ready_in_reset = 0;
  int axi_w_delay = 0;                   // cfg cycles from AW to W, negative for W first
  int unsigned aw_delay_left = 0;
  int unsigned w_delay_left = 0;
  int unsigned axi_ready_low_pm = 0;     // per-million chance that bready or rready is low
  bit b_stalled = 0, r_stalled = 0;
  bit aw_pending = 0, w_pending = 0, ar_pending = 0;
  bit [1:0] b_stalled_resp = '0;
  bit [33:0] r_stalled_value = '0;

  always @(posedge cfg_clk iff !clocks_frozen) begin
    cfg_cycle++;
    if (checks_on || reset_rules_on) begin
      if (!cfg_rst_n) begin
        cfg_reset_active = 1'b1;
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
            s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
          axi_ready_in_reset++;
      end else if (cfg_reset_active) begin
        cfg_reset_active = 1'b0;
        if (axi_ready_in_reset != 0)
          fail($sformatf("an AXI channel was ready or valid in %0d cfg_clk cycles while cfg_rst_n was asserted",
                         axi_ready_in_reset));
        axi_ready_in_reset = 0;
      end
    end
    if (checks_on) begin
      if (cfg_rst_n && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("an AXI handshake output is unknown");
      if (cfg_rst_n && (s_axi_bresp !== 2'b00 || s_axi_rresp !== 2'b00))
        fail($sformatf("AXI response outputs read bresp %b, rresp %b", s_axi_bresp, s_axi_rresp));

      // responses are held until taken
      if (cfg_rst_n && b_stalled && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_stalled_resp))
        fail("AXI write response dropped or changed before bready");
      if (cfg_rst_n && r_stalled && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_stalled_value))
        fail("AXI read data dropped or changed before rready");
    end
    b_stalled = cfg_rst_n && s_axi_bvalid === 1'b1 && !s_axi_bready;
    b_stalled_resp = s_axi_bresp;
    r_stalled = cfg_rst_n && s_axi_rvalid === 1'b1 && !s_axi_rready;
    r_stalled_value = {s_axi_rresp, s_axi_rdata};
    if (!cfg_rst_n) begin
      b_stalled = 1'b0;
      r_stalled = 1'b0;
    end

    // The master is reset with the block: a transaction under way when cfg_rst_n falls is
    // abandoned, and no response may come for it afterwards.
    if (!cfg_rst_n && !cfg_reset_seen && axi_busy) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      aw_wait = 1'b0;
      w_wait = 1'b0;
      b_wait = 1'b0;
      ar_wait = 1'b0;
      r_wait = 1'b0;
      aw_delay_left = 0;
      w_delay_left = 0;
      axi_abandoned = 1'b1;
    end
    cfg_reset_seen = !cfg_rst_n;

    aw_pending = aw_wait;
    w_pending = w_wait;
    ar_pending = ar_wait;
    if (aw_delay_left != 0) begin
      aw_delay_left--;
      if (aw_delay_left == 0)
        s_axi_awvalid <= 1'b1;
    end
    if (w_delay_left != 0) begin
      w_delay_left--;
      if (w_delay_left == 0)
        s_axi_wvalid <= 1'b1;
    end

    if (axi_busy) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        aw_wait = 1'b0;
        aw_cycle = cfg_cycle;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        w_wait = 1'b0;
        w_cycle = cfg_cycle;
        s_axi_wvalid <= 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        ar_wait = 1'b0;
        ar_cycle = cfg_cycle;
        rx_delivered_at_ar = rx_delivered;
        s_axi_arvalid <= 1'b0;
      end
    end
    if (!random_start && cfg_rst_n && s_axi_bvalid === 1'b1 && (!b_wait || aw_pending || w_pending))
      fail("AXI write response before both address and data were taken");
    if (!random_start && cfg_rst_n && s_axi_rvalid === 1'b1 && (!r_wait || ar_pending))
      fail("AXI read data before the address was taken");
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      if (s_axi_bresp !== 2'b00)
        fail($sformatf("AXI write response %b", s_axi_bresp));
      b_wait = 1'b0;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      if (s_axi_rresp !== 2'b00)
        fail($sformatf("AXI read response %b", s_axi_rresp));
      else if ($isunknown(s_axi_rdata))
        fail("AXI read data unknown");
      axi_read_data = s_axi_rdata;
      r_wait = 1'b0;
    end
    s_axi_bready <= !(axi_ready_low_pm != 0 && rng.chance(axi_ready_low_pm));
    s_axi_rready <= !(axi_ready_low_pm != 0 && rng.chance(axi_ready_low_pm));
    if (axi_busy && !aw_wait && !w_wait && !b_wait && !ar_wait && !r_wait) begin
      axi_busy = 1'b0;
      axi_completed++;
    end

    if (!axi_busy && axi_queue.size() > 0) begin
      axi_request_t request;
      request = axi_queue.pop_front();
      axi_busy = 1'b1;
      axi_abandoned = 1'b0;
      aw_wait = request.write;
      w_wait = request.write;
      b_wait = request.write;
      ar_wait = request.read;
      r_wait = request.read;
      if (request.write) begin
        s_axi_awaddr <= request.write_address;
        s_axi_wdata <= request.write_data;
        s_axi_wstrb <= request.strobe;
        if (axi_w_delay > 0)
          w_delay_left = axi_w_delay;
        else
          s_axi_wvalid <= 1'b1;
        if (axi_w_delay < 0)
          aw_delay_left = -axi_w_delay;
        else
          s_axi_awvalid <= 1'b1;
      end
      if (request.read) begin
        s_axi_araddr <= request.read_address;
        s_axi_arvalid <= 1'b1;
      end
    end
  end

  task automatic axi_run(axi_request_t request);
    int unsigned target;
    axi_queue.push_back(request);
    axi_issued++;
    target = axi_issued;
    for (int k = 0; k < 5000; k++) begin
      if (axi_completed >= target)
        return;
      @(posedge cfg_clk);
    end
    fail($sformatf("AXI access (write %b 0x%03h, read %b 0x%03h) not answered in 5000 cycles",
                   request.write, request.write_address, request.read, request.read_address));
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axi_request_t request;
    request = '{write: 1'b1, read: 1'b0, write_address: address, write_data: data, strobe: strobe,
                read_address: 12'h0};
    axi_run(request);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    axi_request_t request;
    request = '{write: 1'b0, read: 1'b1, write_address: 12'h0, write_data: 32'h0, strobe: 4'h0,
                read_address: address};
    axi_run(request);
    data = axi_read_data;
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, value, expected, mask));
  endtask

  bit error_free = 0;                // every counter is known exactly at the end
  bit [31:0] start_hunts = '0;

  // COUNTER SNAPSHOTS
  function automatic string counter_name(int index);
    case (index)
      0: return "FLITS_SENT";
      1: return "FLITS_RECEIVED";
      2: return "CRC_ERRORS";
      3: return "SEQ_GAPS";
      4: return "NAKS_SENT";
      5: return "NAKS_RECEIVED";
      6: return "REPLAYS";
      7: return "REPLAY_TIMEOUTS";
      8: return "RX_DROPPED";
      9: return "INIT_DROPPED";
      10: return "DESKEW_HUNTS";
      default: return "LINK_RESTARTS";
    endcase
  endfunction

  task automatic read_counters(output bit [31:0] values [COUNTERS]);
    for (int k = 0; k < COUNTERS; k++)
      reg_read(REG_FLITS_SENT + 12'(4 * k), values[k]);
  endtask

  // SEQUENCE HELPERS
  task automatic step(string what);
    $display("STEP %0.1f ns: %s", $realtime, what);
  endtask

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic program_lanes(bit [7:0] enable);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_MARKER_PERIOD, 32'(marker_period));
    reg_write(REG_CTRL, {24'h0, enable});
  endtask

  task automatic wait_link(string what, real limit_ns = 6000.0);
    real start;
    start = $realtime;
    while (!(far.state == LINK_RUN && dut_running)) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: link not up after %0.0f ns (far end state %0d, block running %b, far lanes locked %b)",
                       what, limit_ns, far.state, dut_running, far_rx.all_locked()));
        return;
      end
      #(20.0);
    end
  endtask

  task automatic wait_delivered(string what, real limit_ns = 6000.0);
    real start;
    start = $realtime;
    while (tx_board.required() != 0 || rx_board.required() != 0) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: %0d flits from tx_flit and %0d from the far end not delivered after %0.0f ns",
                       what, tx_board.required(), rx_board.required(), limit_ns));
        return;
      end
      #(20.0);
    end
  endtask

  // Waits until everything offered so far has been delivered, while traffic continues.
  task automatic wait_progress(string what, real limit_ns = 6000.0);
    int unsigned tx_mark;
    int unsigned rx_mark;
    real start;
    tx_mark = tx_board.last_serial();
    rx_mark = rx_board.last_serial();
    start = $realtime;
    while (!(tx_mark == 32'hFFFF_FFFF || tx_board.passed(tx_mark)) ||
           !(rx_mark == 32'hFFFF_FFFF || rx_board.passed(rx_mark))) begin
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: traffic did not recover within %0.0f ns (tx_flit side %0d, far end side %0d outstanding)",
                       what, limit_ns, tx_board.required(), rx_board.required()));
        far_state(what);
        return;
      end
      #(20.0);
    end
  endtask

  // Brings the port up from the first reset. The registers are programmed while the data
  // path is still held in reset, so the transmitter starts with the bench's marker period.
  task automatic start_up();
    axi_request_t request;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = '0;
    // a write offered during the reset is taken in the first cycle after it
    request = '{write: 1'b1, read: 1'b0, write_address: REG_CTRL, write_data: 32'h0, strobe: 4'hF,
                read_address: 12'h0};
    axi_queue.push_back(request);
    axi_issued++;
    #(RESET_MIN_NS);
    checks_on = 1'b1;
    cfg_rst_n = 1'b1;
    while (axi_completed < axi_issued)
      @(posedge cfg_clk);
    reg_expect(REG_ID, 32'h5043_5331, '1, "ID");
    reg_expect(REG_CTRL, 32'h0, '1, "CTRL written in the first cycle after the cfg reset");
    reg_expect(REG_MARKER_PERIOD, 32'd16385, '1, "MARKER_PERIOD default");
    reg_expect(REG_REPLAY_TIMEOUT, 32'd2048, '1, "REPLAY_TIMEOUT default");
    reg_expect(REG_NAK_TIMEOUT, 32'd1024, '1, "NAK_TIMEOUT default");
    reg_expect(REG_STATUS, 32'h0, '1, "STATUS during the core reset");
    reg_expect(REG_LANE_ERRORS, 32'h0, '1, "LANE_ERRORS during the core reset");
    reg_expect(REG_SEQUENCE, 32'h0, '1, "SEQUENCE during the core reset");
    for (int k = 0; k < COUNTERS; k++)
      reg_expect(REG_FLITS_SENT + 12'(4 * k), 32'h0, '1, {counter_name(k), " during the core reset"});
    reg_write(REG_MARKER_PERIOD, 32'(marker_period));
    reg_write(REG_REPLAY_TIMEOUT, 32'd1000);
    reg_write(REG_NAK_TIMEOUT, 32'd500);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = '1;
    reg_write(REG_CTRL, 32'h0000_00FF);
    wait_link("start-up");
  endtask

  task automatic far_state(string what);
    $display("%s: far end state %0d, next %0d, oldest %0d, expected %0d, replaying %b; receiver aligned %b, locked %b; block running %b, sent %0d data flits",
             what, far.state, far.next_seq, far.oldest, far.expected, far.replaying, far_rx.aligned, far_rx.all_locked(),
             dut_running, dut_data_seen);
  endtask

  task automatic far_reset(real silent_ns);
    far_tx.lane_silent = '1;
    far.restart();
    far_rx.restart();
    #(silent_ns);
    far_tx.restart();
    far_tx.lane_silent = '0;
  endtask

  task automatic check_lane_errors(string what);
    bit [31:0] value;
    reg_read(REG_LANE_ERRORS, value);
    if (value[7:0] != 0)
      fail($sformatf("%s: TX_UNDERFLOW set for lanes 0x%02h", what, value[7:0]));
    if (value[15:8] != 0)
      fail($sformatf("%s: LANE_ID_ERROR set for lanes 0x%02h", what, value[15:8]));
    for (int lane = 0; lane < LANES; lane++)
      if (far_rx.lane_rx[lane].lane_id_errors != 0 || monitor.lane_rx[lane].lane_id_errors != 0)
        fail($sformatf("%s: the block sent lane %0d's markers with another lane number", what, lane));
  endtask

  task automatic report_latency();
    if (latency_tx_max > 0.0)
      $display("LATENCY tx_flit to line: %0.1f to %0.1f ns", latency_tx_min, latency_tx_max);
    if (nak_turnaround_max > 0.0)
      $display("LATENCY far-end NAK sent to first replayed flit on the line: up to %0.1f ns", nak_turnaround_max);
  endtask

  // With the link running and every flit delivered and acknowledged, the status and sequence
  // registers are fixed by the far end's own numbers.
  task automatic check_quiet(string what);
    bit [31:0] expected;
    wait_ns(300.0);
    reg_expect(REG_STATUS, 32'h0000_05FF, '1, {what, ": STATUS"});
    expected = {2'b00, 10'(far.expected), 10'(far.next_seq), 10'(far.expected)};
    reg_expect(REG_SEQUENCE, expected, '1, {what, ": SEQUENCE"});
    if (far.oldest != far.next_seq)
      fail($sformatf("%s: the block acknowledges %0d, the far end sent up to %0d", what, far.oldest - 10'd1,
                     far.next_seq - 10'd1));
    if (monitor.count_skips != 0)
      fail($sformatf("%s: %0d marker counts on the block's line did not follow the previous one", what,
                     monitor.count_skips));
  endtask

  task automatic expect_counters(bit [31:0] earlier [COUNTERS], bit [31:0] expected [COUNTERS], string what);
    bit [31:0] later [COUNTERS];
    read_counters(later);
    for (int k = 0; k < COUNTERS; k++)
      if (later[k] - earlier[k] != expected[k])
        fail($sformatf("%s: %s rose by %0d, expected %0d", what, counter_name(k), later[k] - earlier[k], expected[k]));
  endtask

  task automatic finish_run();
    dut_traffic = 1'b0;
    far_traffic = 1'b0;
    wait_delivered("end of run");
    check_quiet("end of run");
    check_lane_errors("end of run");
    if (error_free) begin
      bit [31:0] zero [COUNTERS];
      bit [31:0] expected [COUNTERS];
      foreach (zero[k]) begin
        zero[k] = 0;
        expected[k] = 0;
      end
      expected[0] = tx_board.delivered;
      expected[1] = rx_board.delivered;
      expected[10] = start_hunts;
      expect_counters(zero, expected, "error-free run");
    end
    report_latency();
    $display("SUMMARY tx_flit: %0d offered, %0d delivered, %0d lost at restarts; far end: %0d offered, %0d delivered, %0d lost at restarts",
             tx_board.offered, tx_board.delivered, tx_board.skipped, rx_board.offered, rx_board.delivered, rx_board.skipped);
    $display("SUMMARY far end: %0d new, %0d replayed, %0d null sent, %0d NAKs sent, %0d received; block: %0d NAKs sent, %0d bad flits seen",
             far.sent_new, far.sent_replay, far.sent_null, far.naks_sent, far.naks_received, dut_naks_seen, dut_bad_flits);
    $display("SUMMARY tx_flit: %0d flits taken, %0d abandoned after the first half; rx_flit: %0d incomplete flits discarded after a core reset",
             tx_accepted, tx_abandoned, rx_incomplete);
    $display("SUMMARY replays on the block's line: %0d compared with their first copy, %0d of the newest flit",
             replays_checked, newest_replays);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", fail_count);
    $finish;
  endtask

  // TESTS

  // Figures of a run, printed as FIGURE lines by the runs that measure them.
  function automatic real longest_interval(int unsigned intervals [$], int unsigned marker_slots);
    int unsigned sorted [$];
    sorted = intervals;
    sorted.sort();
    for (int k = 0; k < marker_slots && sorted.size() > 0; k++)
      void'(sorted.pop_back());
    return sorted.size() == 0 ? 0.0 : real'(sorted[sorted.size() - 1]);
  endfunction

  task automatic test_workload();
    real start;
    real span;
    int unsigned tx_start;
    int unsigned rx_start;
    real tx_gbps;
    real rx_gbps;
    bit [31:0] hunts_before;
    bit [31:0] hunts_after;
    int unsigned far_hunts;
    dut_traffic = 1'b1;
    far_traffic = 1'b1;
    reg_read(REG_DESKEW_HUNTS, hunts_before);
    error_free = 1'b1;
    start_hunts = hunts_before;
    far_hunts = far_rx.hunts;
    wait_ns(600.0);
    start = $realtime;
    tx_start = tx_board.delivered;
    rx_start = rx_board.delivered;
    wait_ns(2500.0);
    span = $realtime - start;
    tx_gbps = real'(tx_board.delivered - tx_start) * 960.0 / span;
    rx_gbps = real'(rx_board.delivered - rx_start) * 960.0 / span;
    $display("payload rate: tx_flit to line %0.1f Gb/s, line to rx_flit %0.1f Gb/s over %0.0f ns",
             tx_gbps, rx_gbps, span);
    $display("FIGURE line_gbps %0.1f", tx_gbps < rx_gbps ? tx_gbps : rx_gbps);
    reg_read(REG_DESKEW_HUNTS, hunts_after);
    if (hunts_after != hunts_before)
      fail($sformatf("the block re-hunted %0d times in error-free traffic", hunts_after - hunts_before));
    if (far_rx.hunts != far_hunts)
      fail("the far end lost alignment to the block's line in error-free traffic");

    // tx_clk 200 ppm slow, and a burst of back-to-back flits after an idle stretch
    step("tx_clk 200 ppm slow, a burst of back-to-back flits after an idle stretch");
    tx_period = NOMINAL_LINE_PERIOD * (1.0 + 200e-6);
    dut_traffic = 1'b0;
    wait_ns(300.0);
    begin
      int unsigned stalls;
      stalls = tx_stalls;
      dut_traffic = 1'b1;
      wait_ns(1000.0);
      $display("burst: tx_flit_ready paused the burst %0d times", tx_stalls - stalls);
      if (tx_stalls == stalls)
        fail("tx_flit_ready never paused a burst of back-to-back flits with tx_clk slower than core_clk");
    end
  endtask

  task automatic test_peak();
    real tx_figure;
    real rx_figure;
    int unsigned tx_markers;
    int unsigned rx_markers;
    bit [31:0] hunts_before;
    bit [31:0] hunts_after;
    dut_traffic = 1'b1;
    far_traffic = 1'b1;
    reg_read(REG_DESKEW_HUNTS, hunts_before);
    error_free = 1'b1;
    start_hunts = hunts_before;
    wait_ns(800.0);
    measure_intervals = 1'b1;
    tx_last_cycle = 0;
    rx_last_cycle = 0;
    wait_ns(2500.0);
    measure_intervals = 1'b0;
    dut_traffic = 1'b0;
    far_traffic = 1'b0;
    wait_delivered("peak");
    tx_markers = 0;
    if (monitor_markers.exists(tx_first_serial) && monitor_markers.exists(tx_last_serial))
      tx_markers = monitor_markers[tx_last_serial] - monitor_markers[tx_first_serial];
    else
      fail("peak: the measured flits were not seen on the line");
    rx_markers = rx_last_markers - rx_first_markers;
    tx_figure = longest_interval(tx_interval, tx_markers);
    rx_figure = longest_interval(rx_interval, rx_markers);
    $display("flit intervals: tx_flit %0d flits, %0d marker slots, longest %0.0f cycles; rx_flit %0d flits, %0d marker slots, longest %0.0f cycles",
             tx_interval.size() + 1, tx_markers, tx_figure, rx_interval.size() + 1, rx_markers, rx_figure);
    if (tx_interval.size() < 100 || rx_interval.size() < 100)
      fail("peak: too few flits measured");
    $display("FIGURE flit_cycles %0.1f", tx_figure > rx_figure ? tx_figure : rx_figure);
    reg_read(REG_DESKEW_HUNTS, hunts_after);
    if (hunts_after != hunts_before)
      fail($sformatf("the block re-hunted %0d times in error-free traffic", hunts_after - hunts_before));
  endtask

  task automatic test_line_errors();
    bit [31:0] earlier [COUNTERS];
    bit [31:0] later [COUNTERS];
    int unsigned far_naks;
    int unsigned far_corrupted;
    dut_traffic = 1'b1;
    far_traffic = 1'b1;

    // random line errors both ways, gaps at tx_flit, back-pressure at rx_flit
    step("random line errors both ways, gaps at tx_flit, back-pressure at rx_flit");
    gap_between_pm = 150000;
    gap_inside_pm = 150000;
    abandon_pm = 30000;
    ready_low_pm = 250000;
    far_tx.error_per_million = 30000;
    far_rx.drop_per_million = 30000;
    wait_ns(3000.0);
    far_tx.error_per_million = 0;
    far_rx.drop_per_million = 0;
    ready_low_pm = 0;
    wait_progress("random line errors");

    // NAKs that reach the block between the halves of its newest flit
    step("NAKs for the newest flit, meeting it between its halves");
    begin
      int unsigned newest;
      int unsigned gap_between;
      int unsigned gap_inside;
      int unsigned abandon;
      newest = newest_replays;
      gap_between = gap_between_pm;
      gap_inside = gap_inside_pm;
      abandon = abandon_pm;
      gap_between_pm = 0;
      gap_inside_pm = 0;
      abandon_pm = 0;
      for (int k = 0; k < 16; k++) begin
        wait_ns(60.0 + real'(rng.below(600)) * 0.1);
        far.nak_ahead = 10 + int'(rng.below(14));
        far.nak_ahead_requests = 1;
      end
      wait_progress("NAKs for the newest flit");
      $display("NAKs for the newest flit: %0d replays of the newest flit compared", newest_replays - newest);
      if (newest_replays == newest)
        fail("no NAK met the newest flit");
      gap_between_pm = gap_between;
      gap_inside_pm = gap_inside;
      abandon_pm = abandon;
    end

    // from here on every error is placed, so the counters can be checked exactly
    step("from here on every error is placed, so the counters can be checked exactly");
    read_counters(earlier);
    far_naks = far.naks_sent;
    far_corrupted = far_tx.corrupted;

    // a false ack ahead of a lost flit, and false NAKs, all with bad CRCs
    step("a false ack ahead of a lost flit, and false NAKs, all with bad CRCs");
    for (int k = 0; k < 3; k++) begin
      far_rx.drop_requests = 1;
      far.bogus_ack_requests = 1;
      wait_progress("corrupted ack");
      far.bogus_nak_requests = 1;
      wait_ns(150.0);
      wait_progress("corrupted NAK");
    end

    // rx_flit_ready held low: flits beyond the two held are dropped, NAKed and replayed
    step("rx_flit_ready held low: flits beyond the two held are dropped, NAKed and replayed");
    rx_ready_hold_low = 1'b1;
    wait_ns(400.0);
    rx_ready_hold_low = 1'b0;
    wait_progress("rx_flit_ready low");

    // NAKs against a saturated transmit path, at scattered points in the flit stream
    gap_between_pm = 0;
    gap_inside_pm = 0;
    abandon_pm = 0;
    wait_ns(300.0);
    for (int k = 0; k < 8; k++) begin
      wait_ns(120.0 + real'(rng.below(1000)) * 0.0937);
      far_rx.drop_requests = 1;
    end
    wait_progress("NAKs with the transmit FIFOs full");

    dut_traffic = 1'b0;
    far_traffic = 1'b0;
    wait_delivered("line errors");
    wait_ns(300.0);
    read_counters(later);
    if (later[5] - earlier[5] != far.naks_sent - far_naks)
      fail($sformatf("NAKS_RECEIVED rose by %0d, the far end sent %0d good NAKs",
                     later[5] - earlier[5], far.naks_sent - far_naks));
    if (later[2] - earlier[2] != far_tx.corrupted - far_corrupted)
      fail($sformatf("CRC_ERRORS rose by %0d, %0d flits were damaged on the line",
                     later[2] - earlier[2], far_tx.corrupted - far_corrupted));
    if (later[6] - earlier[6] != (later[5] - earlier[5]) + (later[7] - earlier[7]))
      fail($sformatf("REPLAYS rose by %0d against %0d NAKs and %0d timeouts",
                     later[6] - earlier[6], later[5] - earlier[5], later[7] - earlier[7]));
    if (later[8] == earlier[8])
      fail("RX_DROPPED did not count while rx_flit_ready was low");
    $display("line errors: %0d NAKs received, %0d replays, %0d dropped for room, %0d flits abandoned at tx_flit",
             later[5] - earlier[5], later[6] - earlier[6], later[8] - earlier[8], tx_abandoned);
  endtask

  task automatic test_replay_window();
    bit [31:0] earlier [COUNTERS];
    bit [31:0] later [COUNTERS];
    bit [31:0] status;
    bit [31:0] sequence_value;
    bit [9:0] frozen;
    longint unsigned ready_mark;
    int unsigned far_naks;
    dut_traffic = 1'b1;
    far_traffic = 1'b1;
    wait_ns(500.0);

    // acks withheld: exactly 256 flits go out unacknowledged, then new flits stall
    step("acks withheld: exactly 256 flits go out unacknowledged, then new flits stall");
    reg_write(REG_REPLAY_TIMEOUT, 32'd65535);
    frozen = far.expected - 10'd1;
    far.frozen_ack = frozen;
    far.ack_frozen = 1'b1;
    wait_ns(1500.0);
    reg_expect(REG_STATUS, 32'h0000_15FF, '1, "STATUS with 256 flits unacknowledged");
    reg_read(REG_SEQUENCE, sequence_value);
    if (10'(sequence_value[9:0] - sequence_value[29:20]) != 10'd256)
      fail($sformatf("SEQUENCE 0x%08h: NEXT_SEQ and OLDEST_SEQ are not 256 apart", sequence_value));
    if (sequence_value[29:20] != 10'(frozen + 10'd1))
      fail($sformatf("OLDEST_SEQ %0d, expected %0d", sequence_value[29:20], frozen + 10'd1));
    if (10'(far.highest_seen - frozen) != 10'd256)
      fail($sformatf("the block sent %0d flits beyond the last ack, expected 256", 10'(far.highest_seen - frozen)));
    ready_mark = tx_ready_cycles;
    wait_ns(300.0);
    if (tx_ready_cycles != ready_mark)
      fail("tx_flit_ready rose while the window was full and the input buffer held flits");

    // the replay timer resends the whole window against the lanes' back-pressure (model case 5)
    step("the replay timer resends the full window");
    reg_write(REG_REPLAY_TIMEOUT, 32'd1000);
    begin
      bit seen;
      real start;
      int unsigned replays_mark;
      replays_mark = replays_checked;
      seen = 1'b0;
      start = $realtime;
      while (!seen && $realtime - start < 1500.0) begin
        reg_read(REG_STATUS, status);
        seen = status[11];
      end
      if (!seen)
        fail("STATUS.REPLAYING never read 1 while the replay timer resent 256 flits");
      while (replays_checked - replays_mark < WINDOW && $realtime - start < 3000.0)
        wait_ns(20.0);
      if (replays_checked - replays_mark < WINDOW)
        fail($sformatf("the replay timer resent %0d flits of a full window", replays_checked - replays_mark));
      reg_expect(REG_LANE_ERRORS, 32'h0, '1, "LANE_ERRORS after the window was resent");
    end
    far.ack_frozen = 1'b0;
    wait_progress("window released");
    reg_read(REG_STATUS, status);
    if (status[12])
      fail("STATUS.WINDOW_FULL still set after the acks resumed");
    reg_write(REG_REPLAY_TIMEOUT, 32'd400);
    far.nak_timeout_ns = 100000.0;

    // lost NAK: only the replay timer can recover the flit
    step("lost NAK: only the replay timer can recover the flit");
    read_counters(earlier);
    far_naks = far.naks_sent;
    far_rx.drop_requests = 1;
    far_tx.corrupt_nak_requests = 1;
    wait_progress("lost NAK");
    wait_ns(200.0);
    read_counters(later);
    if (later[7] - earlier[7] != 1)
      fail($sformatf("REPLAY_TIMEOUTS rose by %0d after one lost NAK", later[7] - earlier[7]));
    if (later[5] - earlier[5] != far.naks_sent - far_naks - 1)
      fail($sformatf("NAKS_RECEIVED rose by %0d, the far end sent %0d NAKs of which one was lost",
                     later[5] - earlier[5], far.naks_sent - far_naks));
    far.nak_timeout_ns = 500.0;
  endtask

  task automatic pulse_core_reset(real offset_ns);
    @(posedge core_clk);
    #(offset_ns);
    core_rst_n = 1'b0;
    dut_running = 1'b0;
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    tx_board.lose_all();
  endtask

  // tx_rst_n falls in a cycle in which tx_flit_ready is high with nothing offered, so the
  // first core cycle of the reset is known to be the one that must drop it.
  task automatic tx_reset_from_ready(real offset_ns);
    int unsigned high_cycles;
    real fall;
    dut_traffic = 1'b0;
    high_cycles = 0;
    for (int k = 0; k < 2000 && high_cycles < 4; k++) begin
      @(posedge core_clk);
      high_cycles = tx_flit_ready === 1'b1 && !tx_flit_valid ? high_cycles + 1 : 0;
    end
    if (high_cycles < 4)
      fail("tx_flit_ready stayed low with nothing offered before a tx reset");
    #(offset_ns);
    tx_restart_expected = 1'b1;
    tx_restart_seen = 1'b0;
    tx_rst_n = 1'b0;
    fall = $realtime;
    core_cycles(3);
    if (tx_ready_low_cycle != tx_reset_cycle)
      fail($sformatf("tx_flit_ready not low in the first core cycle of a tx reset that fell %0.2f ns after a core_clk edge (low from cycle %0d of the reset)",
                     offset_ns, tx_ready_low_cycle == 0 ? -1 : int'(tx_ready_low_cycle - tx_reset_cycle)));
    dut_traffic = 1'b1;
    #(RESET_MIN_NS - ($realtime - fall));
    tx_rst_n = 1'b1;
    wait_ns(300.0);
    if (!tx_restart_seen)
      fail("the line did not restart within 300 ns of a tx reset");
    tx_restart_expected = 1'b0;
    wait_progress("tx reset from an idle tx_flit");
  endtask

  // A released lane finds its first marker within M words and locks on the third, so it
  // must read locked within 3M words, with a margin for its reset and status synchronizers.
  task automatic expect_relock(int lane, string what);
    bit [31:0] value;
    real release_time;
    real limit;
    release_time = $realtime;
    limit = real'(3 * marker_period + 16) * rx_period + 40.0 * core_period;
    value = '0;
    while (!value[lane] && $realtime - release_time < limit)
      reg_read(REG_STATUS, value);
    if (!value[lane])
      fail($sformatf("%s: lane %0d not locked %0.0f ns after the reset ended", what, lane, limit));
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] earlier [COUNTERS];
    bit [31:0] later [COUNTERS];
    axi_request_t request;
    int unsigned restarts;
    set_line_strict(1'b0);
    dut_line_clean = 1'b0;
    dut_traffic = 1'b1;
    far_traffic = 1'b1;
    gap_between_pm = 50000;
    ready_low_pm = 100000;
    wait_ns(400.0);

    // core reset alone, stepped across core cycles; registers written before it must hold
    step("core reset alone, stepped across core cycles; registers written before it must hold");
    reg_write(REG_NAK_TIMEOUT, 32'd600);
    reg_write(REG_REPLAY_TIMEOUT, 32'd1100);
    for (int step = 0; step < 2; step++) begin
      pulse_core_reset(0.05 + 0.47 * step);
      wait_link("core reset");
      wait_progress("core reset");
    end
    // The lanes keep receiving through a core reset, so their lock is reported at once. The
    // release is stepped across the position of lane 0's marker.
    step("core reset alone, released near a marker: lanes stay locked, and the alignment after it is not counted");
    for (int shift = 0; shift < 4; shift++) begin
      int target;
      target = (2 * marker_period - 54 + 6 * shift) % marker_period;
      do begin
        @(posedge rx_clk[0]);
        #(0.05);
      end while (far_tx.position != target);
      pulse_core_reset(0.4);
      core_cycles(30);
      reg_read(REG_STATUS, value);
      if (value[7:0] != 8'hFF)
        fail($sformatf("LANE_LOCKED reads 0x%02h 30 core cycles after a core reset alone", value[7:0]));
      wait_link("core reset, lanes locked");
      wait_progress("core reset, lanes locked");
      read_counters(later);
      if (later[10] != 0)
        fail($sformatf("DESKEW_HUNTS reads %0d after a core reset alone", later[10]));
      if (later[2] != 0)
        fail($sformatf("CRC_ERRORS reads %0d after a core reset alone", later[2]));
    end
    reg_expect(REG_NAK_TIMEOUT, 32'd600, '1, "NAK_TIMEOUT after core resets");
    reg_expect(REG_REPLAY_TIMEOUT, 32'd1100, '1, "REPLAY_TIMEOUT after core resets");

    // core reset between the halves of a flit
    step("core reset between the halves of a flit");
    gap_inside_pm = 1000000;
    while (!tx_half_taken)
      @(posedge core_clk);
    pulse_core_reset(0.2);
    gap_inside_pm = 0;
    wait_link("core reset between halves");
    wait_progress("core reset between halves");

    // core reset while a NAK is outstanding; the far end ignores the NAK so that it stays open
    step("core reset while a NAK is outstanding, then a bad first flit after the link start");
    begin
      int unsigned ready_low;
      int unsigned naks;
      int unsigned inits;
      int unsigned init_acks;
      int unsigned corrupted;
      header_t header;
      real start;
      ready_low = ready_low_pm;
      ready_low_pm = 0;
      reg_write(REG_NAK_TIMEOUT, 32'd65535);
      wait_ns(100.0);
      far.ignore_naks = 1'b1;
      naks = dut_naks_seen;
      far_tx.corrupt_requests = 1;
      start = $realtime;
      while (dut_naks_seen == naks && $realtime - start < 500.0)
        @(posedge core_clk);
      if (dut_naks_seen == naks)
        fail("the block sent no NAK for a damaged flit");
      inits = dut_inits_seen;
      pulse_core_reset(0.3);
      far.ignore_naks = 1'b0;
      start = $realtime;
      while (dut_inits_seen == inits && $realtime - start < 1000.0)
        @(posedge core_clk);
      wait_link("core reset with a NAK outstanding");
      naks = dut_naks_seen;
      corrupted = far_tx.corrupted;
      far_tx.corrupt_requests = 1;
      start = $realtime;
      while (far_tx.corrupted == corrupted && $realtime - start < 1000.0)
        @(posedge core_clk);
      start = $realtime;
      while (dut_naks_seen == naks && $realtime - start < 300.0)
        @(posedge core_clk);
      if (dut_naks_seen == naks)
        fail("the first bad flit after a core reset was not NAKed within 300 ns, with NAK_TIMEOUT at 65535 cycles");
      wait_progress("bad first flit after a core reset");

      // again, with the bad flit arriving while the far end holds the block in INIT_ACK
      step("core reset while a NAK is outstanding, then a bad flit in INIT_ACK");
      far.ignore_naks = 1'b1;
      naks = dut_naks_seen;
      far_tx.corrupt_requests = 1;
      start = $realtime;
      while (dut_naks_seen == naks && $realtime - start < 500.0)
        @(posedge core_clk);
      if (dut_naks_seen == naks)
        fail("the block sent no NAK for a damaged flit");
      crafting = 1'b1;
      header = '0;
      header.init = 1'b1;
      header.epoch = far.own_epoch;
      header.ack = 10'h3FF;
      far.filler = header;
      far.hold = 1'b1;
      init_acks = dut_init_acks_seen;
      pulse_core_reset(0.3);
      far.ignore_naks = 1'b0;
      start = $realtime;
      while (dut_init_acks_seen == init_acks && $realtime - start < 1000.0)
        @(posedge core_clk);
      if (dut_init_acks_seen == init_acks)
        fail("the block did not answer INIT after a core reset");
      naks = dut_naks_seen;
      header.nak = 1'b1;
      far_tx.corrupt_nak_requests = 1;
      far.craft(header);
      wait_ns(150.0);
      if (dut_naks_seen == naks)
        fail("a bad flit received in INIT_ACK after a core reset was not NAKed within 150 ns");
      far.hold = 1'b0;
      wait_link("INIT_ACK released");
      crafting = 1'b0;
      wait_progress("bad flit in INIT_ACK after a core reset");
      reg_write(REG_NAK_TIMEOUT, 32'd600);
      ready_low_pm = ready_low;
    end

    // tx reset alone: no link restart, lost flits are replayed
    step("tx reset alone: no link restart, lost flits are replayed");
    restarts = dut_restarts_seen;
    for (int step = 0; step < 2; step++) begin
      @(posedge tx_clk);
      #(0.05 + 0.61 * step);
      tx_rst_n = 1'b0;
      #(RESET_MIN_NS);
      tx_rst_n = 1'b1;
      wait_progress("tx reset");
    end

    // tx reset from a known tx_flit_ready, stepped across the core cycle
    step("tx reset with tx_flit_ready high, stepped across the core cycle");
    for (int step = 0; step < 4; step++)
      tx_reset_from_ready(0.05 + 0.22 * step);
    if (dut_restarts_seen != restarts)
      fail("a tx reset alone restarted the link");

    // each rx reset alone, at a different point of its lane's cycle
    step("each rx reset alone, at a different point of its lane's cycle");
    for (int lane = 0; lane < LANES; lane++) begin
      read_counters(earlier);
      @(posedge rx_clk[lane]);
      #(0.05 + 0.15 * lane);
      rx_rst_n[lane] = 1'b0;
      #(RESET_MIN_NS);
      rx_rst_n[lane] = 1'b1;
      expect_relock(lane, $sformatf("rx reset of lane %0d", lane));
      wait_progress($sformatf("rx reset of lane %0d", lane));
      read_counters(later);
      if (later[10] - earlier[10] != 1)
        fail($sformatf("DESKEW_HUNTS rose by %0d after the rx reset of lane %0d, expected 1", later[10] - earlier[10], lane));
      if (later[2] != earlier[2])
        fail($sformatf("CRC_ERRORS rose by %0d after the rx reset of lane %0d", later[2] - earlier[2], lane));
    end
    if (dut_restarts_seen != restarts)
      fail("an rx reset alone restarted the link");

    // lane 0 held in rx reset: the receiver stays unaligned and delivers nothing
    step("lane 0 held in rx reset for 400 ns: nothing is delivered until it relocks");
    begin
      int unsigned delivered;
      read_counters(earlier);
      rx_rst_n[0] = 1'b0;
      wait_ns(100.0);
      reg_read(REG_STATUS, value);
      if (value[0] || value[8])
        fail($sformatf("STATUS 0x%08h: lane 0 locked or receiver aligned during lane 0's rx reset", value));
      delivered = rx_delivered;
      wait_ns(300.0);
      reg_read(REG_STATUS, value);
      if (value[0] || value[8])
        fail($sformatf("STATUS 0x%08h: lane 0 locked or receiver aligned during lane 0's rx reset", value));
      if (rx_delivered != delivered)
        fail($sformatf("%0d flits delivered during lane 0's rx reset", rx_delivered - delivered));
      rx_rst_n[0] = 1'b1;
      wait_progress("long rx reset of lane 0");
      read_counters(later);
      if (later[10] - earlier[10] != 1)
        fail($sformatf("DESKEW_HUNTS rose by %0d over a long rx reset of lane 0, expected 1", later[10] - earlier[10]));
      if (later[2] != earlier[2])
        fail($sformatf("CRC_ERRORS rose by %0d over a long rx reset of lane 0", later[2] - earlier[2]));
    end

    // cfg reset alone, with a read offered during it
    step("cfg reset alone, with a read offered during it");
    @(posedge cfg_clk);
    #(0.3);
    cfg_rst_n = 1'b0;
    request = '{write: 1'b0, read: 1'b1, write_address: 12'h0, write_data: 32'h0, strobe: 4'h0,
                read_address: REG_NAK_TIMEOUT};
    axi_queue.push_back(request);
    axi_issued++;
    #(RESET_MIN_NS);
    cfg_rst_n = 1'b1;
    while (axi_completed < axi_issued)
      @(posedge cfg_clk);
    if (axi_read_data != 32'd1024)
      fail($sformatf("NAK_TIMEOUT reads %0d after a cfg reset, default 1024", axi_read_data));
    reg_expect(REG_CTRL, 32'h0000_00FF, '1, "CTRL after a cfg reset");
    reg_expect(REG_MARKER_PERIOD, 32'd16385, '1, "MARKER_PERIOD after a cfg reset");
    program_lanes(8'hFF);
    reg_write(REG_NAK_TIMEOUT, 32'd500);
    reg_write(REG_REPLAY_TIMEOUT, 32'd1000);
    wait_progress("cfg reset");
    if (dut_restarts_seen != restarts)
      fail("a cfg reset alone restarted the link");

    // every reset together, at the minimum length, in mid-traffic
    step("every reset together, at the minimum length, in mid-traffic");
    #(0.21);
    dut_running = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = '0;
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = '1;
    tx_board.lose_all();
    program_lanes(8'hFF);
    reg_write(REG_NAK_TIMEOUT, 32'd500);
    reg_write(REG_REPLAY_TIMEOUT, 32'd1000);
    wait_link("all resets");
    wait_progress("all resets");
  endtask

  // RESETS FROM A RANDOM START
  // reset_start runs from a random state of the whole design (+verilator+rand+reset+2). The
  // pass-through, which no reset touches, shows at time 0 whether the start was random.
  task automatic assert_domain(int domain, bit [LANES-1:0] lanes);
    case (domain)
      0: core_rst_n = 1'b0;
      1: cfg_rst_n = 1'b0;
      2: tx_rst_n = 1'b0;
      default: rx_rst_n = rx_rst_n & ~lanes;
    endcase
  endtask

  task automatic release_domain(int domain, bit [LANES-1:0] lanes);
    case (domain)
      0: core_rst_n = 1'b1;
      1: cfg_rst_n = 1'b1;
      2: tx_rst_n = 1'b1;
      default: rx_rst_n = rx_rst_n | lanes;
    endcase
  endtask

  function automatic string domain_name(int domain, bit [LANES-1:0] lanes);
    case (domain)
      0: return "core";
      1: return "cfg";
      2: return "tx";
      default: return $sformatf("rx 0x%02h", lanes);
    endcase
  endfunction

  task automatic power_up_from_random();
    int order [$];
    random_start = 1'b1;
    dut_line_clean = 1'b0;
    sink_on = 1'b0;
    #(0.3);
    if ($isunknown(pt_out_data) || pt_out_data == '0)
      fail("the pass-through holds zeros or unknown bits at time 0, so the block did not start from a random state");
    wait_ns(20.0);
    reset_rules_on = 1'b1;
    if (start_order == "alone") begin
      // core, cfg, tx and each rx reset alone, in an order drawn from the seed
      for (int k = 0; k < 3 + LANES; k++)
        order.insert(int'(rng.below(order.size() + 1)), k);
      foreach (order[k]) begin
        int domain;
        bit [LANES-1:0] lanes;
        domain = order[k] < 3 ? order[k] : 3;
        lanes = order[k] < 3 ? '0 : LANES'(1) << (order[k] - 3);
        step($sformatf("from a random start, the %s reset alone at the minimum length", domain_name(domain, lanes)));
        assert_domain(domain, lanes);
        #(RESET_MIN_NS);
        release_domain(domain, lanes);
        wait_ns(20.0);
      end
    end else if (start_order == "together") begin
      step("from a random start, every reset together at the minimum length");
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      tx_rst_n = 1'b0;
      rx_rst_n = '0;
      #(RESET_MIN_NS);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      tx_rst_n = 1'b1;
      rx_rst_n = '1;
    end else
      fail($sformatf("unknown start order %s", start_order));
    random_start = 1'b0;
    checks_on = 1'b1;

    reg_expect(REG_ID, 32'h5043_5331, '1, "ID after a start from a random state");
    reg_expect(REG_CTRL, 32'h0000_00FF, '1, "CTRL default after a start from a random state");
    reg_expect(REG_MARKER_PERIOD, 32'd16385, '1, "MARKER_PERIOD default after a start from a random state");
    reg_expect(REG_REPLAY_TIMEOUT, 32'd2048, '1, "REPLAY_TIMEOUT default after a start from a random state");
    reg_expect(REG_NAK_TIMEOUT, 32'd1024, '1, "NAK_TIMEOUT default after a start from a random state");
    if (start_order == "together") begin
      // nothing can lock at the default marker period, so nothing has counted yet
      reg_expect(REG_STATUS, 32'h0, '1, "STATUS after every reset together from a random start");
      reg_expect(REG_LANE_ERRORS, 32'h0, '1, "LANE_ERRORS after every reset together from a random start");
      reg_expect(REG_SEQUENCE, 32'h0, '1, "SEQUENCE after every reset together from a random start");
      for (int k = 0; k < COUNTERS; k++)
        reg_expect(REG_FLITS_SENT + 12'(4 * k), 32'h0, '1, {counter_name(k), " after every reset together from a random start"});
    end else begin
      // A domain that is still in its random state can raise sticky errors and counts in a
      // domain already reset, so they are cleared once every domain has been reset.
      reg_write(REG_CTRL, 32'h0000_02FF);
      reg_write(REG_CTRL, 32'h0000_00FF);
    end
    program_lanes(8'hFF);
    reg_write(REG_REPLAY_TIMEOUT, 32'd1000);
    reg_write(REG_NAK_TIMEOUT, 32'd500);
    sink_on = 1'b1;
    wait_link("start-up from a random state");
  endtask

  // ACCESSES IN THE FIRST CYCLE AFTER A RESET
  // Each reset below lasts the whole number of its own clock's cycles just above the minimum,
  // from 0.2 ns after one edge to 0.2 ns after another, so that an access can be placed exactly
  // in the first cycle after it.
  task automatic offer_flit_now();
    tx_current = {random_half(), random_half()};
    tx_current[991:32] = rng.payload(8'hA5, tx_serial++);
    tx_have_flit = 1'b1;
    tx_half_taken = 1'b0;
    tx_flit_data = tx_current[511:0];
    tx_flit_last = 1'b0;
    tx_flit_valid = 1'b1;
  endtask

  task automatic restore_registers();
    program_lanes(8'hFF);
    reg_write(REG_REPLAY_TIMEOUT, 32'd1000);
    reg_write(REG_NAK_TIMEOUT, 32'd500);
  endtask

  task automatic first_cycle_cfg(bit write);
    axi_request_t request;
    int cycles;
    int unsigned restarts;
    cycles = int'($ceil(RESET_MIN_NS / (2.0 * core_period)));
    restarts = dut_restarts_seen;
    if (write)
      step("cfg reset alone, a write offered in the first cycle after it");
    else
      step("cfg reset alone, a read offered in the first cycle after it");
    @(posedge cfg_clk);
    #(0.2);
    cfg_rst_n = 1'b0;
    repeat (cycles - 1) @(posedge cfg_clk);
    // queued here, the access is started at the last edge of the reset and first seen after it
    #(0.2);
    if (write)
      request = '{write: 1'b1, read: 1'b0, write_address: REG_NAK_TIMEOUT, write_data: 32'h0000_0777,
                  strobe: 4'hF, read_address: 12'h0};
    else
      request = '{write: 1'b0, read: 1'b1, write_address: 12'h0, write_data: 32'h0, strobe: 4'h0,
                  read_address: REG_MARKER_PERIOD};
    axi_queue.push_back(request);
    axi_issued++;
    @(posedge cfg_clk);
    #(0.2);
    cfg_rst_n = 1'b1;
    @(posedge cfg_clk);
    if ((write && s_axi_awvalid !== 1'b1) || (!write && s_axi_arvalid !== 1'b1))
      fail("bench: the access was not offered in the first cycle after the cfg reset");
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
      fail("an AXI channel was ready in the first cfg_clk cycle after a cfg reset");
    while (axi_completed < axi_issued)
      @(posedge cfg_clk);
    if (axi_abandoned)
      fail("an access offered after a cfg reset was abandoned");
    if (write)
      reg_expect(REG_NAK_TIMEOUT, 32'h0000_0777, '1, "NAK_TIMEOUT written in the first cycle after a cfg reset");
    else if (axi_read_data != 32'd16385)
      fail($sformatf("MARKER_PERIOD read in the first cycle after a cfg reset returned %0d, default 16385", axi_read_data));
    reg_expect(REG_CTRL, 32'h0000_00FF, '1, "CTRL after a cfg reset");
    restore_registers();
    wait_progress("access after a cfg reset");
    if (dut_restarts_seen != restarts)
      fail("a cfg reset alone restarted the link");
  endtask

  task automatic first_cycle_core_or_tx(bit core_domain);
    int cycles;
    int unsigned accepted;
    int unsigned restarts;
    bit [31:0] value;
    string name;
    name = core_domain ? "core" : "tx";
    cycles = int'($ceil(RESET_MIN_NS / core_period));
    restarts = dut_restarts_seen;
    step($sformatf("%s reset alone, a flit offered at tx_flit in the first cycle after it", name));
    dut_traffic = 1'b0;
    while (tx_have_flit)
      @(posedge core_clk);
    @(posedge core_clk);
    #(0.2);
    if (core_domain) begin
      dut_running = 1'b0;
      core_rst_n = 1'b0;
    end else begin
      tx_restart_expected = 1'b1;
      tx_restart_seen = 1'b0;
      tx_rst_n = 1'b0;
    end
    repeat (cycles) @(posedge core_clk);
    #(0.2);
    if (core_domain) begin
      core_rst_n = 1'b1;
      tx_board.lose_all();
    end else
      tx_rst_n = 1'b1;
    accepted = tx_accepted;
    offer_flit_now();
    if (core_domain) begin
      axi_request_t request;
      request = '{write: 1'b0, read: 1'b1, write_address: 12'h0, write_data: 32'h0, strobe: 4'h0,
                  read_address: REG_FLITS_SENT};
      axi_queue.push_back(request);
      axi_issued++;
    end
    @(posedge core_clk);
    if (tx_flit_ready !== 1'b0)
      fail($sformatf("tx_flit_ready was high in the first core_clk cycle after a %s reset", name));
    if (core_domain) begin
      while (axi_completed < axi_issued)
        @(posedge cfg_clk);
      if (axi_read_data != 0)
        fail($sformatf("FLITS_SENT read just after a core reset returned %0d", axi_read_data));
      reg_expect(REG_SEQUENCE, 32'h0, '1, "SEQUENCE just after a core reset");
      reg_expect(REG_STATUS, 32'h0, 32'h0000_0600, "LINK_STATE just after a core reset");
      wait_link("flit offered after a core reset");
    end else begin
      wait_ns(300.0);
      if (!tx_restart_seen)
        fail("the line did not restart within 300 ns of a tx reset");
      tx_restart_expected = 1'b0;
    end
    dut_traffic = 1'b1;
    wait_progress($sformatf("flit offered after a %s reset", name));
    if (tx_accepted == accepted)
      fail($sformatf("the flit offered in the first cycle after a %s reset was never taken", name));
    if (!core_domain && dut_restarts_seen != restarts)
      fail("a tx reset alone restarted the link");
  endtask

  // The lane's next marker reaches its pins in the first rx_clk cycle after the reset.
  task automatic first_cycle_rx(int lane);
    bit [31:0] earlier [COUNTERS];
    bit [31:0] later [COUNTERS];
    int cycles;
    cycles = int'($ceil(RESET_MIN_NS / rx_period));
    step($sformatf("rx reset of lane %0d alone, its marker at the pins in the first cycle after it", lane));
    read_counters(earlier);
    // a little after the edge, so that the word handed to the pins at that edge is known
    do begin
      @(posedge rx_clk[lane]);
      #(0.05);
    end while (far_line.last_position[lane] != 0);
    repeat (marker_period - cycles) @(posedge rx_clk[lane]);
    #(0.05);
    rx_rst_n[lane] = 1'b0;
    repeat (cycles) @(posedge rx_clk[lane]);
    #(0.05);
    rx_rst_n[lane] = 1'b1;
    if (far_line.last_position[lane] != 0)
      fail("bench: the marker was not at the pins in the first cycle after the rx reset");
    expect_relock(lane, $sformatf("rx reset of lane %0d before its marker", lane));
    wait_progress($sformatf("rx reset of lane %0d before its marker", lane));
    read_counters(later);
    if (later[10] - earlier[10] != 1)
      fail($sformatf("DESKEW_HUNTS rose by %0d after the rx reset of lane %0d, expected 1", later[10] - earlier[10], lane));
    if (later[2] != earlier[2])
      fail($sformatf("CRC_ERRORS rose by %0d after the rx reset of lane %0d", later[2] - earlier[2], lane));
  endtask

  // OVERLAPPING RESETS
  // Two or more resets, each at least the minimum length, asserted and released in an order
  // drawn from the seed.
  task automatic pulse_domain(int domain, bit [LANES-1:0] lanes, real delay, real length);
    #(delay);
    assert_domain(domain, lanes);
    #(length);
    release_domain(domain, lanes);
  endtask

  task automatic overlapping_resets(bit [3:0] domains);
    real delay [4];
    real length [4];
    bit [LANES-1:0] lanes;
    string what;
    int unsigned restarts;
    lanes = LANES'(1) << rng.below(LANES);
    if (rng.chance(500000))
      lanes = '1;
    what = "";
    for (int domain = 0; domain < 4; domain++) begin
      delay[domain] = real'(rng.below(300)) * 0.1;
      length[domain] = RESET_MIN_NS + real'(rng.below(400)) * 0.1;
      if (domains[domain])
        what = {what, $sformatf(" %s (%0.1f to %0.1f ns)", domain_name(domain, lanes), delay[domain],
                                delay[domain] + length[domain])};
    end
    step({"overlapping resets:", what});
    restarts = dut_restarts_seen;
    if (domains[0])
      dut_running = 1'b0;
    fork
      if (domains[0]) pulse_domain(0, lanes, delay[0], length[0]);
      if (domains[1]) pulse_domain(1, lanes, delay[1], length[1]);
      if (domains[2]) pulse_domain(2, lanes, delay[2], length[2]);
      if (domains[3]) pulse_domain(3, lanes, delay[3], length[3]);
    join
    if (domains[0])
      tx_board.lose_all();
    if (domains[1])
      restore_registers();
    if (domains[0])
      wait_link("overlapping resets");
    wait_progress("overlapping resets");
    if (!domains[0] && dut_restarts_seen != restarts)
      fail("overlapping resets without the core reset restarted the link");
  endtask

  task automatic test_reset_start();
    set_line_strict(1'b0);
    dut_line_clean = 1'b0;
    dut_traffic = 1'b1;
    far_traffic = 1'b1;
    gap_between_pm = 50000;
    ready_low_pm = 100000;
    wait_ns(400.0);
    first_cycle_cfg(1'b1);
    first_cycle_cfg(1'b0);
    first_cycle_core_or_tx(1'b1);
    first_cycle_core_or_tx(1'b0);
    first_cycle_rx(int'(rng.below(LANES)));
    overlapping_resets(4'b0101);
    overlapping_resets(4'b0011);
    overlapping_resets(4'b1010);
    overlapping_resets(4'b1100);
    overlapping_resets(4'b1001);
    overlapping_resets(4'b1111);
  endtask

  // RESETS ACROSS TRANSFERS BETWEEN CLOCKS
  // Each sweep steps the reset's assertion by one cycle per pass across one transfer, so that it
  // meets the transfer in every stage of its crossing.

  // core_clk to tx_clk: one flit alone at tx_flit, and a tx or core reset that falls a whole
  // number of core cycles after the edge that took its second half. The sweep goes on until the
  // flit had left on the line before the reset in three passes in a row.
  task automatic sweep_flit_handoff(bit core_domain);
    string name;
    int left_before;
    int passes;
    name = core_domain ? "core" : "tx";
    left_before = 0;
    passes = 0;
    step($sformatf("%s reset swept across the passage of one flit from tx_flit to the line", name));
    for (int offset = 0; offset < 64 && left_before < 3; offset++) begin
      int unsigned accepted;
      int unsigned serial;
      int unsigned restarts;
      bit left;
      dut_traffic = 1'b0;
      while (tx_have_flit)
        @(posedge core_clk);
      wait_progress($sformatf("before the %s reset %0d cycles after a flit", name, offset));
      core_cycles(8);
      accepted = tx_accepted;
      single_flits = 1;
      do begin
        @(posedge core_clk);
        #(0.1);
      end while (tx_accepted == accepted);
      serial = tx_taken_serial;
      if (offset != 0) begin
        repeat (offset) @(posedge core_clk);
        #(0.1);
      end
      left = !tx_accept_time.exists(serial);
      restarts = dut_restarts_seen;
      if (core_domain) begin
        dut_running = 1'b0;
        core_rst_n = 1'b0;
      end else begin
        tx_restart_expected = 1'b1;
        tx_restart_seen = 1'b0;
        tx_rst_n = 1'b0;
      end
      #(RESET_MIN_NS);
      if (core_domain)
        core_rst_n = 1'b1;
      else
        tx_rst_n = 1'b1;
      dut_traffic = 1'b1;
      if (core_domain) begin
        tx_board.lose_all();
        wait_link($sformatf("core reset %0d cycles after a flit", offset));
      end else begin
        wait_ns(300.0);
        if (!tx_restart_seen)
          fail($sformatf("the line did not restart within 300 ns of a tx reset %0d cycles after a flit", offset));
        tx_restart_expected = 1'b0;
        if (dut_restarts_seen != restarts)
          fail($sformatf("a tx reset %0d cycles after a flit restarted the link", offset));
      end
      wait_progress($sformatf("%s reset %0d cycles after a flit", name, offset));
      left_before = left ? left_before + 1 : 0;
      passes++;
    end
    $display("%s reset swept over %0d core cycles after a flit was taken", name, passes);
    if (left_before < 3)
      fail($sformatf("the %s reset sweep ended before the flit had left on the line", name));
  endtask

  // rx_clk to core_clk: a reset that falls a whole number of rx_clk cycles after the edge that
  // put the first word of a flit on one lane's pins.
  task automatic sweep_lane_words(bit core_domain, int lane, int offsets);
    string name;
    name = core_domain ? "core" : "rx";
    step($sformatf("%s reset swept across %0d rx_clk cycles from the first word of a flit on lane %0d", name,
                   offsets, lane));
    for (int offset = 0; offset < offsets; offset++) begin
      bit [31:0] earlier [COUNTERS];
      bit [31:0] later [COUNTERS];
      bit [31:0] value;
      int unsigned restarts;
      string what;
      what = $sformatf("%s reset %0d rx_clk cycles after a flit reached lane %0d", name, offset, lane);
      restarts = dut_restarts_seen;
      read_counters(earlier);
      do begin
        @(posedge rx_clk[lane]);
        #(0.05);
      end while (far_line.last_position[lane] != 1);
      if (offset != 0) begin
        repeat (offset) @(posedge rx_clk[lane]);
        #(0.05);
      end
      if (core_domain) begin
        dut_running = 1'b0;
        core_rst_n = 1'b0;
        #(RESET_MIN_NS);
        core_rst_n = 1'b1;
        tx_board.lose_all();
        core_cycles(30);
        reg_read(REG_STATUS, value);
        if (value[7:0] != 8'hFF)
          fail($sformatf("%s: LANE_LOCKED reads 0x%02h 30 core cycles after it", what, value[7:0]));
        wait_link(what);
        wait_progress(what);
        read_counters(later);
        if (later[10] != 0)
          fail($sformatf("%s: DESKEW_HUNTS reads %0d", what, later[10]));
        if (later[2] != 0)
          fail($sformatf("%s: CRC_ERRORS reads %0d", what, later[2]));
      end else begin
        rx_rst_n[lane] = 1'b0;
        #(RESET_MIN_NS);
        rx_rst_n[lane] = 1'b1;
        expect_relock(lane, what);
        wait_progress(what);
        read_counters(later);
        if (later[10] - earlier[10] != 1)
          fail($sformatf("%s: DESKEW_HUNTS rose by %0d, expected 1", what, later[10] - earlier[10]));
        if (later[2] != earlier[2])
          fail($sformatf("%s: CRC_ERRORS rose by %0d", what, later[2] - earlier[2]));
        if (dut_restarts_seen != restarts)
          fail($sformatf("%s: the link restarted", what));
      end
    end
  endtask

  // cfg_clk to core_clk: CTRL.LINK_RESTART is written as a level that holds the port in INIT.
  // A core reset in any cycle of the write's crossing must leave the port held there, and a cfg
  // reset in any cycle of the write must leave CTRL at its default.
  task automatic sweep_restart_write(bit core_domain);
    int offsets;
    string name;
    string clock;
    offsets = core_domain ? 10 : 6;
    name = core_domain ? "core" : "cfg";
    clock = core_domain ? "core_clk" : "cfg_clk";
    step($sformatf("%s reset swept across %0d %s cycles of a write of LINK_RESTART", name, offsets, clock));
    for (int offset = 0; offset < offsets; offset++) begin
      axi_request_t request;
      int unsigned inits;
      int unsigned restarts;
      bit taken;
      string what;
      what = $sformatf("%s reset %0d cycles after a write of LINK_RESTART was offered", name, offset);
      request = '{write: 1'b1, read: 1'b0, write_address: REG_CTRL, write_data: 32'h0000_01FF, strobe: 4'hF,
                  read_address: 12'h0};
      axi_queue.push_back(request);
      axi_issued++;
      if (core_domain) begin
        do begin
          @(posedge core_clk);
          #(0.1);
        end while (!s_axi_awvalid);
        if (offset != 0) begin
          repeat (offset) @(posedge core_clk);
          #(0.1);
        end
        dut_running = 1'b0;
        core_rst_n = 1'b0;
        #(RESET_MIN_NS);
        core_rst_n = 1'b1;
        tx_board.lose_all();
        while (axi_completed < axi_issued)
          @(posedge cfg_clk);
        if (axi_abandoned)
          fail($sformatf("%s: the write was abandoned", what));
        inits = dut_inits_seen;
        wait_ns(600.0);
        reg_expect(REG_CTRL, 32'h0000_01FF, '1, {what, ": CTRL"});
        reg_expect(REG_STATUS, 32'h0, 32'h0000_0600, {what, ": LINK_STATE while LINK_RESTART is 1"});
        if (dut_inits_seen == inits)
          fail($sformatf("%s: the block sent no INIT flit while LINK_RESTART is 1", what));
        reg_write(REG_CTRL, 32'h0000_00FF);
      end else begin
        do begin
          @(posedge cfg_clk);
          #(0.2);
        end while (!s_axi_awvalid);
        if (offset != 0) begin
          repeat (offset) @(posedge cfg_clk);
          #(0.2);
        end
        // Once taken, the write holds the port in INIT until the reset clears CTRL, and that
        // restart discards flits that the disabled lanes never put on the line.
        taken = !aw_wait && !w_wait;
        restarts = dut_restarts_seen;
        cfg_rst_n = 1'b0;
        #(RESET_MIN_NS);
        cfg_rst_n = 1'b1;
        if (taken)
          tx_board.lose_all();
        while (axi_completed < axi_issued)
          @(posedge cfg_clk);
        reg_expect(REG_CTRL, 32'h0000_00FF, '1, {what, ": CTRL"});
        reg_expect(REG_MARKER_PERIOD, 32'd16385, '1, {what, ": MARKER_PERIOD"});
        restore_registers();
      end
      wait_link(what);
      wait_progress(what);
      if (!core_domain && !taken && dut_restarts_seen != restarts)
        fail($sformatf("%s: the link restarted although the write was never taken", what));
    end
  endtask

  task automatic test_sweep_tx();
    set_line_strict(1'b0);
    dut_line_clean = 1'b0;
    far_traffic = 1'b1;
    sweep_flit_handoff(1'b0);
    sweep_flit_handoff(1'b1);
    dut_traffic = 1'b1;
    wait_ns(300.0);
  endtask

  task automatic test_sweep_rx_cfg();
    set_line_strict(1'b0);
    dut_line_clean = 1'b0;
    dut_traffic = 1'b1;
    far_traffic = 1'b1;
    wait_ns(300.0);
    sweep_lane_words(1'b0, 5, 20);
    sweep_lane_words(1'b1, 0, 16);
    sweep_restart_write(1'b1);
    sweep_restart_write(1'b0);
  endtask

  // LINK EPOCH CASES
  // The far end is held on a filler flit while crafted flits with chosen EPOCH and ECHO go out.
  task automatic quiet_link();
    dut_traffic = 1'b0;
    far_traffic = 1'b0;
    wait_delivered("before a crafted start");
    wait_ns(200.0);
  endtask

  task automatic expect_link_state(bit [1:0] state, string what);
    bit [31:0] value;
    reg_read(REG_STATUS, value);
    if (value[10:9] != state)
      fail($sformatf("%s: LINK_STATE is %0d, expected %0d", what, value[10:9], state));
  endtask

  task automatic epoch_stale_answer();
    bit [31:0] received;
    bit [1:0] previous;
    header_t header;
    int unsigned delivered;
    int unsigned init_acks;
    step("LINK_RESTART pulsed, answered by an INIT_ACK of the previous epoch and a data flit 0");
    quiet_link();
    crafting = 1'b1;
    previous = dut_epoch;
    header = '0;
    header.ack = far.expected - 10'd1;
    header.echo = previous;
    far.filler = header;
    far.hold = 1'b1;
    reg_read(REG_FLITS_RECEIVED, received);
    reg_write(REG_CTRL, 32'h0000_01FF);
    reg_write(REG_CTRL, 32'h0000_00FF);
    wait_ns(150.0);
    init_acks = dut_init_acks_seen;
    delivered = rx_delivered;
    header = '0;
    header.init_ack = 1'b1;
    header.epoch = far.own_epoch;
    header.echo = previous;
    header.ack = 10'h3FF;
    far.craft(header);
    header = '0;
    header.data = 1'b1;
    header.ack = 10'h3FF;
    header.echo = previous;
    far.craft(header, rng.payload(8'hEE, 32'hDEAD_0000));
    wait_ns(300.0);
    expect_link_state(2'd0, "stale INIT_ACK");
    reg_expect(REG_FLITS_RECEIVED, received, '1, "FLITS_RECEIVED after a stale data flit");
    if (rx_delivered != delivered)
      fail("a data flit sent in the previous epoch was delivered");
    if (dut_init_acks_seen != init_acks)
      fail("the block answered an INIT_ACK of its previous epoch");
    if (dut_epoch != 2'(previous + 2'd1))
      fail($sformatf("INIT flits after LINK_RESTART carry epoch %0d, expected %0d", dut_epoch, 2'(previous + 2'd1)));
    far.hold = 1'b0;
    wait_link("after the stale INIT_ACK");
    crafting = 1'b0;
  endtask

  task automatic epoch_stale_echo();
    bit [31:0] earlier [COUNTERS];
    bit [31:0] expected [COUNTERS];
    bit [1:0] own;
    bit [1:0] far_new;
    header_t header;
    payload_t payload;
    int unsigned delivered;
    step("INIT, a data flit 0 with a stale echo, then INIT_ACK and the same flit with the right echo");
    quiet_link();
    read_counters(earlier);
    crafting = 1'b1;
    own = dut_epoch;
    far_new = far.own_epoch + 2'd1;
    header = '0;
    header.init = 1'b1;
    header.epoch = far_new;
    header.ack = 10'h3FF;
    far.filler = header;
    far.hold = 1'b1;
    wait_ns(250.0);
    expect_link_state(2'd1, "INIT received in RUN");
    if (dut_echo != far_new)
      fail($sformatf("INIT_ACK flits echo epoch %0d, the INIT carried %0d", dut_echo, far_new));
    delivered = rx_delivered;
    payload = rng.payload(8'h5A, far_serial);
    header = '0;
    header.data = 1'b1;
    header.ack = 10'h3FF;
    header.echo = own + 2'd2;
    far.craft(header, payload);
    wait_ns(250.0);
    expect_link_state(2'd1, "data flit with a stale echo");
    if (rx_delivered != delivered) begin
      fail($sformatf("a data flit with echo %0d was delivered in INIT_ACK, the block's epoch is %0d", header.echo, own));
      far.hold = 1'b0;
      far.restart();
      wait_link("far end restarted after the crafted start");
      crafting = 1'b0;
      return;
    end
    header = '0;
    header.init_ack = 1'b1;
    header.epoch = far_new;
    header.echo = own;
    header.ack = 10'h3FF;
    far.filler = header;
    wait_ns(150.0);
    expect_link_state(2'd2, "INIT_ACK with the right echo");
    rx_board.offer(payload);
    far_serial++;
    header = '0;
    header.data = 1'b1;
    header.ack = 10'h3FF;
    header.echo = own;
    far.craft(header, payload);
    wait_ns(250.0);
    if (rx_delivered != delivered + 1)
      fail("the data flit with the right echo was not delivered");
    if (dut_last_ack != 10'd0)
      fail($sformatf("the block acknowledges %0d after taking sequence 0", dut_last_ack));
    reg_expect(REG_SEQUENCE, 32'h0000_0400, '1, "SEQUENCE after sequence 0 was taken");
    foreach (expected[k])
      expected[k] = 0;
    expected[1] = 1;
    expected[11] = 1;
    expect_counters(earlier, expected, "crafted link start");
    far.hold = 1'b0;
    far.restart();
    wait_link("far end restarted after the crafted start");
    crafting = 1'b0;
  endtask

  task automatic epoch_new_answer();
    bit [31:0] earlier [COUNTERS];
    bit [31:0] later [COUNTERS];
    bit [31:0] sequence_value;
    bit [9:0] frozen;
    bit [9:0] outstanding;
    bit [1:0] own;
    bit [1:0] far_epoch;
    header_t header;
    step("flits outstanding, then INIT_ACK flits of two new epochs");
    quiet_link();
    read_counters(earlier);
    frozen = far.expected - 10'd1;
    far.frozen_ack = frozen;
    far.ack_frozen = 1'b1;
    dut_traffic = 1'b1;
    wait_ns(120.0);
    dut_traffic = 1'b0;
    wait_ns(200.0);
    reg_read(REG_SEQUENCE, sequence_value);
    outstanding = sequence_value[9:0] - sequence_value[29:20];
    if (sequence_value[29:20] != 10'(frozen + 10'd1) || sequence_value[9:0] != far.expected || outstanding == 0)
      fail($sformatf("SEQUENCE 0x%08h with acks held at %0d and %0d flits received", sequence_value, frozen,
                     far.expected));
    crafting = 1'b1;
    own = dut_epoch;
    far_epoch = far.own_epoch;
    header = '0;
    header.ack = frozen;
    header.echo = own + 2'd2;
    far.filler = header;
    far.hold = 1'b1;
    for (int k = 1; k <= 2; k++) begin
      header = '0;
      header.init_ack = 1'b1;
      header.epoch = far_epoch + 2'(k);
      header.echo = own;
      header.ack = 10'h3FF;
      far.craft(header);
      wait_ns(250.0);
      expect_link_state(2'd1, $sformatf("INIT_ACK of a new epoch %0d", k));
      if (dut_echo != 2'(far_epoch + 2'(k)))
        fail($sformatf("INIT_ACK flits echo epoch %0d after an INIT_ACK of epoch %0d", dut_echo, 2'(far_epoch + 2'(k))));
      reg_expect(REG_SEQUENCE, 32'h0, '1, "SEQUENCE after the clear");
    end
    read_counters(later);
    if (later[11] - earlier[11] != 1)
      fail($sformatf("LINK_RESTARTS rose by %0d for one clear in RUN", later[11] - earlier[11]));
    if (later[9] - earlier[9] != 32'(outstanding))
      fail($sformatf("INIT_DROPPED rose by %0d with %0d flits outstanding", later[9] - earlier[9], outstanding));
    far.ack_frozen = 1'b0;
    far.hold = 1'b0;
    far.restart();
    wait_link("far end restarted after INIT_ACK flits of new epochs");
    crafting = 1'b0;
    read_counters(later);
    if (later[11] - earlier[11] != 1)
      fail($sformatf("LINK_RESTARTS rose by %0d after the far end restarted from INIT_ACK", later[11] - earlier[11]));
  endtask

  task automatic test_link_start();
    bit [31:0] earlier [COUNTERS];
    bit [31:0] later [COUNTERS];
    bit [31:0] value;

    // the far end had aligned late in start-up; now the far end's receiver aligns late
    step("the far end had aligned late in start-up; now the far end's receiver aligns late");
    dut_traffic = 1'b0;
    far_traffic = 1'b0;
    read_counters(earlier);
    far_deaf = 1'b1;
    far.restart();
    far_rx.restart();
    wait_ns(1500.0);
    far_deaf = 1'b0;
    wait_link("far receiver aligned late");

    // a corrupted first flit after link start, both ways, must be replayed
    step("a corrupted first flit after link start, both ways, must be replayed");
    far_tx.corrupt_requests = 1;
    far_rx.drop_requests = 1;
    dut_traffic = 1'b1;
    far_traffic = 1'b1;
    wait_ns(600.0);
    wait_progress("first flit corrupted");
    read_counters(later);
    if (later[11] - earlier[11] != 1)
      fail($sformatf("LINK_RESTARTS rose by %0d for one INIT received in RUN", later[11] - earlier[11]));

    // far-end reset alone in mid-traffic
    step("far-end reset alone in mid-traffic");
    read_counters(earlier);
    far_reset(100.0);
    wait_link("far-end reset");
    wait_progress("far-end reset");
    read_counters(later);
    if (later[11] - earlier[11] != 1)
      fail($sformatf("LINK_RESTARTS rose by %0d for one far-end reset", later[11] - earlier[11]));
    if (later[9] - earlier[9] > WINDOW)
      fail($sformatf("INIT_DROPPED rose by %0d, more than the window", later[9] - earlier[9]));
    $display("far-end reset: INIT_DROPPED rose by %0d, %0d tx_flit flits lost", later[9] - earlier[9], tx_board.skipped);

    // repeated resets of both ends, some before the link is back
    step("repeated resets of both ends, some before the link is back");
    for (int k = 0; k < 3; k++) begin
      far_reset(40.0 + 30.0 * k);
      wait_ns(150.0 + 100.0 * k);
    end
    wait_link("repeated far-end resets");
    for (int k = 0; k < 2; k++) begin
      reg_write(REG_CTRL, 32'h0000_01FF);
      wait_ns(200.0);
      reg_read(REG_STATUS, value);
      if (value[10:9] != 2'd0)
        fail($sformatf("LINK_STATE is %0d while LINK_RESTART is 1", value[10:9]));
      if (k == 1)
        far_reset(60.0);
      reg_write(REG_CTRL, 32'h0000_00FF);
      wait_link("local restart");
    end
    wait_progress("repeated resets");

    // the first flit after a restart is corrupted again, with no traffic lost before it
    step("the first flit after a restart is corrupted again, with no traffic lost before it");
    dut_traffic = 1'b0;
    far_traffic = 1'b0;
    wait_delivered("before the second restart");
    far_reset(80.0);
    wait_link("quiet far-end reset");
    far_tx.corrupt_requests = 1;
    far_rx.drop_requests = 1;
    dut_traffic = 1'b1;
    far_traffic = 1'b1;
    wait_ns(600.0);
    wait_progress("first flit after restart corrupted");

    epoch_stale_answer();
    epoch_stale_echo();
    epoch_new_answer();
    dut_traffic = 1'b1;
    far_traffic = 1'b1;
    wait_ns(300.0);
  endtask

  // MISSED MARKERS
  // Bits [5:0] of a marker's pattern are flipped. The descrambler's copies of them at +39 and
  // +58 bits stay inside the marker word, so no data word is damaged.
  localparam bit [63:0] PATTERN_FLIP = 64'h0000_0000_0000_003F;

  // plan holds one character per coming marker: 1 damages its pattern, 0 leaves it intact
  task automatic plan_markers(bit [LANES-1:0] lanes, string plan);
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane])
        for (int k = 0; k < plan.len(); k++)
          far_tx.marker_flips[lane].push_back(plan[k] == "1" ? PATTERN_FLIP : 64'h0);
  endtask

  function automatic bit plans_done();
    for (int lane = 0; lane < LANES; lane++)
      if (far_tx.marker_flips[lane].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // One miss, three in a row, and three, one good and three: every lane stays locked.
  task automatic markers_missed_locked(bit [LANES-1:0] lanes, string what);
    bit [31:0] earlier [COUNTERS];
    bit [31:0] later [COUNTERS];
    bit [31:0] value;
    int unsigned naks;
    int unsigned replays;
    int unsigned lost;
    step(what);
    read_counters(earlier);
    naks = dut_naks_seen;
    replays = far.sent_replay;
    lost = rx_board.skipped;
    plan_markers(lanes, "100111001110111000");
    while (!plans_done()) begin
      reg_read(REG_STATUS, value);
      if (value[8:0] != 9'h1FF) begin
        fail($sformatf("%s: STATUS reads 0x%08h while markers of lanes 0x%02h miss their pattern", what, value, lanes));
        break;
      end
    end
    wait_ns(200.0);
    reg_expect(REG_STATUS, 32'h0000_05FF, 32'h0000_07FF, {what, ": STATUS after the missed markers"});
    wait_progress(what);
    read_counters(later);
    foreach (later[k])
      if ((k == 2 || k == 3 || k == 4 || k == 8 || k == 10) && later[k] != earlier[k])
        fail($sformatf("%s: %s rose by %0d", what, counter_name(k), later[k] - earlier[k]));
    if (dut_naks_seen != naks || far.sent_replay != replays || rx_board.skipped != lost)
      fail($sformatf("%s: %0d NAKs from the block, %0d replays by the far end, %0d flits lost", what,
                     dut_naks_seen - naks, far.sent_replay - replays, rx_board.skipped - lost));
  endtask

  // The fourth missed marker in a row unlocks each lane, and the receiver hunts once.
  task automatic markers_missed_unlock(bit [LANES-1:0] lanes, string what);
    bit [31:0] hunts_before;
    bit [31:0] hunts_after;
    bit [31:0] value;
    bit [LANES-1:0] unlocked;
    real start;
    step(what);
    reg_read(REG_DESKEW_HUNTS, hunts_before);
    plan_markers(lanes, "1111");
    unlocked = '0;
    start = $realtime;
    while (unlocked != lanes && $realtime - start < 1500.0) begin
      reg_read(REG_STATUS, value);
      unlocked = unlocked | (~value[7:0] & lanes);
    end
    if (unlocked != lanes)
      fail($sformatf("%s: lanes 0x%02h stayed locked through four missed markers", what, lanes & ~unlocked));
    wait_progress(what);
    reg_expect(REG_STATUS, 32'h0000_05FF, 32'h0000_07FF, {what, ": STATUS after relock"});
    reg_read(REG_DESKEW_HUNTS, hunts_after);
    if (hunts_after - hunts_before != 1)
      fail($sformatf("%s: DESKEW_HUNTS rose by %0d, expected 1", what, hunts_after - hunts_before));
  endtask

  // A lane whose words jumped keeps flagging its old marker slots until four misses unlock
  // it, so an exact count of hunts starts only once DESKEW_HUNTS has held for 500 ns.
  task automatic wait_steady(string what);
    bit [31:0] earlier;
    bit [31:0] later;
    reg_read(REG_DESKEW_HUNTS, later);
    for (int tries = 0; tries < 8; tries++) begin
      earlier = later;
      wait_ns(500.0);
      reg_read(REG_DESKEW_HUNTS, later);
      if (later == earlier)
        break;
    end
    if (later != earlier)
      fail($sformatf("%s: the receiver still hunts after 4 us", what));
    wait_progress(what);
    reg_expect(REG_STATUS, 32'h0000_05FF, 32'h0000_07FF, {what, ": STATUS once steady"});
  endtask

  // Shift mode with scan_clk held low gives no register of the block an edge, however the
  // functional clocks run, so the block must resume exactly where it stopped.
  task automatic hold_in_shift_mode(string what);
    bit [31:0] earlier [COUNTERS];
    bit [31:0] later [COUNTERS];
    int unsigned naks;
    int unsigned replays;
    int unsigned lost;
    step(what);
    read_counters(earlier);
    naks = dut_naks_seen;
    replays = far.sent_replay;
    lost = rx_board.skipped;
    for (int hold = 0; hold < 4; hold++) begin
      wait_ns(60.0 + 37.3 * hold);
      freeze_request = 1'b1;
      wait (clocks_frozen);
      // a quarter cycle off the clock edges, so the release never races the clock process
      #(32.25 * core_period);
      freeze_request = 1'b0;
      wait (!clocks_frozen);
    end
    wait_progress(what);
    read_counters(later);
    foreach (later[k])
      if (k >= 2 && later[k] != earlier[k])
        fail($sformatf("%s: %s rose by %0d", what, counter_name(k), later[k] - earlier[k]));
    if (dut_naks_seen != naks || far.sent_replay != replays || rx_board.skipped != lost)
      fail($sformatf("%s: %0d NAKs from the block, %0d replays by the far end, %0d flits lost", what,
                     dut_naks_seen - naks, far.sent_replay - replays, rx_board.skipped - lost));
    reg_expect(REG_STATUS, 32'h0000_05FF, 32'h0000_07FF, {what, ": STATUS"});
  endtask

  // Lane 0's rx_clk runs faster than core_clk can drain its elastic buffer. Afterwards lane 0
  // is delayed by the words that it took ahead of the other lanes, so the skew is as before.
  task automatic overflow_elastic_buffer(string what);
    bit [31:0] hunts_before;
    bit [31:0] value;
    longint unsigned edges_fast;
    longint unsigned edges_nominal;
    bit seen_unlocked;
    bit seen_unaligned;
    real start;
    step(what);
    reg_read(REG_DESKEW_HUNTS, hunts_before);
    edges_fast = lane_edges[0];
    edges_nominal = lane_edges[1];
    seen_unlocked = 1'b0;
    seen_unaligned = 1'b0;
    lane_period[0] = 0.8;
    start = $realtime;
    while ($realtime - start < 400.0) begin
      reg_read(REG_STATUS, value);
      seen_unlocked |= !value[0];
      seen_unaligned |= !value[8];
    end
    lane_period[0] = rx_period;
    @(posedge rx_clk[1]);
    #(rx_period / 4.0);
    far_line.add_skew(0, int'((lane_edges[0] - edges_fast) - (lane_edges[1] - edges_nominal)), $realtime);
    if (!seen_unlocked)
      fail($sformatf("%s: LANE_LOCKED[0] stayed 1", what));
    if (!seen_unaligned)
      fail($sformatf("%s: ALIGNED stayed 1", what));
    wait_progress(what);
    reg_expect(REG_STATUS, 32'h0000_05FF, 32'h0000_07FF, {what, ": STATUS after recovery"});
    reg_read(REG_DESKEW_HUNTS, value);
    if (value == hunts_before)
      fail($sformatf("%s: DESKEW_HUNTS did not rise", what));
  endtask

  task automatic test_lanes();
    bit [31:0] value;
    bit [31:0] hunts_before;
    int unsigned delivered;
    dut_line_clean = 1'b0;
    dut_traffic = 1'b1;
    far_traffic = 1'b1;
    wait_ns(400.0);

    hold_in_shift_mode("shift mode with scan_clk still, four times under traffic: the block resumes where it stopped");

    // missed marker patterns under traffic
    markers_missed_locked(8'h40, "lane 6 misses 1, 3, then 3 + 1 + 3 markers and stays locked");
    markers_missed_locked(8'hFF, "every lane misses 1, 3, then 3 + 1 + 3 markers and stays locked");
    markers_missed_unlock(8'h08, "lane 3 misses four markers in a row, unlocks and relocks");
    markers_missed_unlock(8'hFF, "every lane misses four markers in a row, unlocks and relocks");

    // a wrong lane number is reported but keeps the lane locked
    step("a wrong lane number is reported but keeps the lane locked");
    far_tx.lane_id_fault = 8'h10;
    wait_ns(400.0);
    reg_read(REG_LANE_ERRORS, value);
    if (value[15:8] != 8'h10)
      fail($sformatf("LANE_ID_ERROR reads 0x%02h with lane 4's markers numbered 5", value[15:8]));
    reg_expect(REG_STATUS, 32'h0000_05FF, 32'h0000_07FF, "STATUS with a wrong lane number");
    far_tx.lane_id_fault = '0;
    wait_ns(300.0);
    reg_write(REG_CTRL, 32'h0000_02FF);
    reg_write(REG_CTRL, 32'h0000_00FF);
    reg_expect(REG_LANE_ERRORS, 32'h0, 32'h0000_FF00, "LANE_ID_ERROR after COUNTER_CLEAR");

    // lane 7 (the earliest clock phase) 26 words late: the largest skew tolerated in every case
    step("lane 7 (the earliest clock phase) 26 words late: the largest skew tolerated in every case");
    far_line.add_skew(7, 26, $realtime);
    wait_ns(1000.0);
    wait_progress("skew of 26 words");

    // one word beyond: alignment may or may not be found, but no flit may be misdelivered
    step("one word beyond: alignment may or may not be found, but no flit may be misdelivered");
    far_line.add_skew(7, 1, $realtime);
    wait_ns(1200.0);

    // 30 words always overflows the earliest lane before release
    step("30 words always overflows the earliest lane before release");
    far_line.add_skew(7, 3, $realtime);
    wait_ns(300.0);
    delivered = rx_delivered;
    wait_ns(1000.0);
    if (rx_delivered != delivered)
      fail($sformatf("%0d flits delivered with lane 7 skewed by 30 words", rx_delivered - delivered));
    far_line.add_skew(7, -30, $realtime);
    wait_progress("skew removed");

    // lane 0 early by 26 words, so that its deskew FIFO is the one that fills
    step("every lane but lane 0 26 words late: lane 0 is the earliest lane, and the skew is tolerated");
    for (int lane = 1; lane < LANES; lane++)
      far_line.add_skew(lane, 26, $realtime);
    wait_ns(1000.0);
    wait_progress("lane 0 early by 26 words");

    step("lane 0 early by 29 words: its deskew FIFO is full before every release, and nothing is delivered");
    reg_read(REG_DESKEW_HUNTS, hunts_before);
    for (int lane = 1; lane < LANES; lane++)
      far_line.add_skew(lane, 3, $realtime);
    wait_ns(300.0);
    delivered = rx_delivered;
    wait_ns(1000.0);
    if (rx_delivered != delivered)
      fail($sformatf("%0d flits delivered with lane 0 early by 29 words", rx_delivered - delivered));
    reg_read(REG_STATUS, value);
    if (value[8])
      fail($sformatf("STATUS 0x%08h: receiver aligned with lane 0 early by 29 words", value));
    // Every failed release is counted, and one comes at least every two marker periods.
    reg_read(REG_DESKEW_HUNTS, value);
    if (value - hunts_before < 4)
      fail($sformatf("DESKEW_HUNTS rose by %0d in 1300 ns with lane 0 early by 29 words", value - hunts_before));
    far_line.add_skew(0, 29, $realtime);
    wait_progress("lane 0 skew removed");
    wait_steady("lane 0 skew removed");

    // lane 5 disabled and enabled under traffic
    step("lane 5 disabled and enabled under traffic");
    set_line_strict(1'b0);
    reg_read(REG_DESKEW_HUNTS, hunts_before);
    reg_write(REG_CTRL, 32'h0000_00DF);
    wait_ns(800.0);
    repeat (100) begin
      @(posedge tx_clk);
      if (phy_tx_data[64*5 +: 64] !== '0) begin
        fail($sformatf("disabled lane 5 sends 0x%016h", phy_tx_data[64*5 +: 64]));
        break;
      end
    end
    reg_read(REG_STATUS, value);
    if (value[5] || value[8])
      fail($sformatf("STATUS 0x%08h: lane 5 locked or receiver aligned while lane 5 is disabled", value));
    reg_write(REG_CTRL, 32'h0000_00FF);
    wait_progress("lane 5 enabled again");
    reg_read(REG_DESKEW_HUNTS, value);
    if (value - hunts_before != 1)
      fail($sformatf("DESKEW_HUNTS rose by %0d over a lane disable and enable, expected 1", value - hunts_before));

    overflow_elastic_buffer("lane 0's rx_clk at 0.8 ns for 400 ns overflows its elastic buffer");
  endtask

  // A copy of the block's receiver, fed with every flit the far end puts on the line, gives the
  // exact counts of CRC errors, gaps and NAKs that the block must report.
  link_endpoint shadow;
  bit shadow_on = 0;

  always @(posedge rx_clk[0]) begin
    if (shadow_on)
      while (far_tx.log_flit.size() > 0)
        shadow.receive(far_tx.log_flit.pop_front(), !far_tx.log_corrupt.pop_front(), 1'b0, $realtime);
  end

  task automatic test_registers();
    bit [31:0] earlier [COUNTERS];
    bit [31:0] later [COUNTERS];
    bit [31:0] value;
    bit [31:0] previous;
    axi_request_t request;
    int unsigned far_naks;
    int unsigned dut_naks;
    int unsigned far_restarts;
    int unsigned tx_mark;
    int unsigned rx_mark;

    // access rules
    step("access rules");
    reg_expect(REG_REPLAY_TIMEOUT, 32'd1000, '1, "REPLAY_TIMEOUT written at start-up");
    reg_write(REG_ID, 32'h1234_5678);
    reg_expect(REG_ID, 32'h5043_5331, '1, "ID after a write");
    reg_write(12'h100, 32'hFFFF_FFFF);
    reg_expect(12'h100, 32'h0, '1, "unmapped address");
    axi_w_delay = 3;
    reg_write(REG_NAK_TIMEOUT, 32'h0000_1111);
    reg_expect(REG_NAK_TIMEOUT, 32'h0000_1111, '1, "NAK_TIMEOUT written with W after AW");
    axi_w_delay = -3;
    reg_write(REG_NAK_TIMEOUT, 32'h0000_2222);
    reg_expect(REG_NAK_TIMEOUT, 32'h0000_2222, '1, "NAK_TIMEOUT written with AW after W");
    axi_w_delay = 0;
    axi_ready_low_pm = 600000;
    for (int k = 0; k < 4; k++) begin
      reg_write(REG_REPLAY_TIMEOUT, 32'h0000_AB00 | 32'(k));
      reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_AB00 | 32'(k), '1, "REPLAY_TIMEOUT with bready and rready low");
    end
    axi_ready_low_pm = 0;
    reg_write(REG_REPLAY_TIMEOUT, 32'h0012_34CD, 4'b0010);
    reg_expect(REG_REPLAY_TIMEOUT, 32'h0000_3403, '1, "REPLAY_TIMEOUT after a write of byte 1");
    reg_write(REG_REPLAY_TIMEOUT, 32'd1000);
    reg_write(REG_NAK_TIMEOUT, 32'd500);
    reg_write(REG_NAK_TIMEOUT, 32'h0000_0A5A, 4'b0001);
    reg_expect(REG_NAK_TIMEOUT, 32'h0000_005A | (32'd500 & 32'hFF00), '1, "NAK_TIMEOUT after a byte write");

    // a read and a write of one register in one cycle
    step("a read and a write of one register in one cycle");
    for (int k = 0; k < 3; k++) begin
      bit [31:0] old_value;
      bit [31:0] new_value;
      reg_read(REG_NAK_TIMEOUT, old_value);
      new_value = 32'd60000 + k;
      request = '{write: 1'b1, read: 1'b1, write_address: REG_NAK_TIMEOUT, write_data: new_value,
                  strobe: 4'hF, read_address: REG_NAK_TIMEOUT};
      axi_run(request);
      if (ar_cycle == aw_cycle && ar_cycle == w_cycle) begin
        if (axi_read_data != old_value)
          fail($sformatf("read met a write of NAK_TIMEOUT in one cycle and returned 0x%08h, not the old 0x%08h",
                         axi_read_data, old_value));
      end else
        $display("read and write of NAK_TIMEOUT were accepted in different cycles (aw %0d, w %0d, ar %0d)",
                 aw_cycle, w_cycle, ar_cycle);
      reg_expect(REG_NAK_TIMEOUT, new_value, '1, "NAK_TIMEOUT after the meeting write");
    end
    reg_write(REG_NAK_TIMEOUT, 32'd65535);
    shadow = new("shadow", 64'd99);
    shadow.nak_timeout_ns = 1.0e9;

    // counters read while they count
    step("counters read while they count");
    dut_traffic = 1'b1;
    far_traffic = 1'b1;
    wait_ns(300.0);
    previous = 0;
    for (int k = 0; k < 8; k++) begin
      reg_read(REG_FLITS_RECEIVED, value);
      if (value < previous)
        fail("FLITS_RECEIVED went backwards");
      if (value + 1 < rx_delivered_at_ar || value > rx_delivered)
        fail($sformatf("FLITS_RECEIVED read %0d while %0d to %0d flits had been delivered",
                       value, rx_delivered_at_ar, rx_delivered));
      previous = value;
    end

    // a known set of errors, counted exactly
    step("a known set of errors, counted exactly");
    dut_traffic = 1'b0;
    far_traffic = 1'b0;
    wait_delivered("before the counted errors");
    wait_ns(300.0);
    read_counters(earlier);
    far_naks = far.naks_sent;
    dut_naks = dut_naks_seen;
    shadow.state = LINK_RUN;
    shadow.expected = far.next_seq;
    far_tx.log_flit.delete();
    far_tx.log_corrupt.delete();
    far_tx.logging = 1'b1;
    shadow_on = 1'b1;
    tx_mark = tx_board.delivered;
    rx_mark = rx_board.delivered;
    dut_traffic = 1'b1;
    far_traffic = 1'b1;
    for (int k = 0; k < 4; k++) begin
      wait_ns(250.0 + real'(rng.below(100)));
      far_tx.corrupt_requests = 1;
    end
    for (int k = 0; k < 3; k++) begin
      wait_ns(250.0 + real'(rng.below(100)));
      far_rx.drop_requests = 1;
    end
    wait_ns(300.0);
    dut_traffic = 1'b0;
    far_traffic = 1'b0;
    wait_delivered("counted errors");
    wait_ns(300.0);
    read_counters(later);
    far_tx.logging = 1'b0;
    shadow_on = 1'b0;
    begin
      int unsigned expected [COUNTERS];
      bit exact [COUNTERS];
      expected[0] = tx_board.delivered - tx_mark;
      expected[1] = rx_board.delivered - rx_mark;
      expected[2] = shadow.crc_errors;
      expected[3] = shadow.seq_gaps;
      expected[4] = shadow.naks_scheduled;
      expected[5] = far.naks_sent - far_naks;
      expected[6] = far.naks_sent - far_naks;
      expected[7] = 0;
      expected[8] = 0;
      expected[9] = 0;
      expected[10] = 0;
      expected[11] = 0;
      for (int k = 0; k < COUNTERS; k++) begin
        if (later[k] - earlier[k] != expected[k])
          fail($sformatf("%s rose by %0d, expected %0d", counter_name(k), later[k] - earlier[k], expected[k]));
      end
      if (dut_naks_seen - dut_naks != shadow.naks_scheduled)
        fail($sformatf("the block sent %0d NAKs on the line, expected %0d", dut_naks_seen - dut_naks, shadow.naks_scheduled));
      $display("counted errors: %0d CRC errors, %0d gaps, %0d NAKs sent, %0d NAKs received",
               expected[2], expected[3], expected[4], expected[5]);
    end

    // rx_flit_ready low: drops are counted and the flits come again
    step("rx_flit_ready low: drops are counted and the flits come again");
    read_counters(earlier);
    far_traffic = 1'b1;
    rx_ready_hold_low = 1'b1;
    wait_ns(300.0);
    rx_ready_hold_low = 1'b0;
    far_traffic = 1'b0;
    wait_delivered("rx_flit_ready low");
    read_counters(later);
    if (later[8] == earlier[8])
      fail("RX_DROPPED did not count with rx_flit_ready low");

    // a lane's rx reset is counted as a hunt
    step("a lane's rx reset is counted as a hunt");
    rx_rst_n[2] = 1'b0;
    #(RESET_MIN_NS);
    rx_rst_n[2] = 1'b1;
    wait_ns(1000.0);
    read_counters(earlier);
    if (earlier[10] - later[10] != 1)
      fail($sformatf("DESKEW_HUNTS rose by %0d after an rx reset, expected 1", earlier[10] - later[10]));

    // LINK_RESTART with nothing outstanding
    far_restarts = far.restarts;
    reg_write(REG_CTRL, 32'h0000_01FF);
    wait_ns(300.0);
    reg_expect(REG_STATUS, 32'h0, 32'h0000_0600, "LINK_STATE while LINK_RESTART is 1");
    reg_write(REG_CTRL, 32'h0000_00FF);
    wait_link("LINK_RESTART released");
    read_counters(later);
    if (later[11] - earlier[11] != 1)
      fail($sformatf("LINK_RESTARTS rose by %0d for one local restart", later[11] - earlier[11]));
    if (later[9] != earlier[9])
      fail($sformatf("INIT_DROPPED rose by %0d with nothing outstanding", later[9] - earlier[9]));
    if (far.restarts - far_restarts != 1)
      fail("the far end did not see exactly one INIT in RUN");

    // every counter and sticky bit is made nonzero before the clear
    step("a restart with flits outstanding and a wrong lane number, before COUNTER_CLEAR");
    far.frozen_ack = far.expected - 10'd1;
    far.ack_frozen = 1'b1;
    far_tx.lane_id_fault = 8'h40;
    dut_traffic = 1'b1;
    far_traffic = 1'b1;
    wait_ns(300.0);
    reg_write(REG_CTRL, 32'h0000_01FF);
    far.ack_frozen = 1'b0;
    reg_write(REG_CTRL, 32'h0000_00FF);
    far_tx.lane_id_fault = '0;
    wait_link("restart with flits outstanding");
    wait_progress("restart with flits outstanding");
    reg_expect(REG_LANE_ERRORS, 32'h0000_4000, '1, "LANE_ERRORS after lane 6's markers carried lane 7");
    read_counters(later);
    for (int k = 0; k < COUNTERS; k++)
      if (later[k] == 0 && k != 7)
        fail($sformatf("%s is still 0 before COUNTER_CLEAR, so the clear is not seen", counter_name(k)));

    // COUNTER_CLEAR holds every counter at zero, even while flits flow
    step("COUNTER_CLEAR holds every counter and sticky bit at zero while flits flow");
    reg_write(REG_CTRL, 32'h0000_02FF);
    wait_ns(200.0);
    read_counters(later);
    for (int k = 0; k < COUNTERS; k++)
      if (later[k] != 0)
        fail($sformatf("%s reads %0d while COUNTER_CLEAR is 1", counter_name(k), later[k]));
    reg_expect(REG_LANE_ERRORS, 32'h0, '1, "LANE_ERRORS while COUNTER_CLEAR is 1");
    dut_traffic = 1'b0;
    far_traffic = 1'b0;
    wait_delivered("COUNTER_CLEAR");
    wait_ns(200.0);
    reg_write(REG_CTRL, 32'h0000_00FF);

    // after the release every counter is exact again
    step("counters after COUNTER_CLEAR is released");
    tx_mark = tx_board.delivered;
    rx_mark = rx_board.delivered;
    dut_traffic = 1'b1;
    far_traffic = 1'b1;
    wait_ns(300.0);
    dut_traffic = 1'b0;
    far_traffic = 1'b0;
    wait_delivered("after COUNTER_CLEAR");
    wait_ns(300.0);
    begin
      bit [31:0] zero [COUNTERS];
      bit [31:0] expected [COUNTERS];
      foreach (zero[k]) begin
        zero[k] = 0;
        expected[k] = 0;
      end
      expected[0] = tx_board.delivered - tx_mark;
      expected[1] = rx_board.delivered - rx_mark;
      expect_counters(zero, expected, "after COUNTER_CLEAR");
    end
    reg_expect(REG_LANE_ERRORS, 32'h0, '1, "LANE_ERRORS after COUNTER_CLEAR");
  endtask

  // the block's receiver aligns 1.5 us after the far end's in link_start
  initial begin
    wait (settings_ready);
    if (test == "link_start") begin
      far_tx.lane_silent = '1;
      #(1500.0);
      far_tx.restart();
      far_tx.lane_silent = '0;
    end
  end

  initial begin
    wait (settings_ready);
    if (test == "reset_start")
      power_up_from_random();
    else
      start_up();
    $display("link up at %0.1f ns", $realtime);
    set_line_strict(1'b1);
    case (test)
      "workload": test_workload();
      "peak": test_peak();
      "line_errors": test_line_errors();
      "replay_window": test_replay_window();
      "resets": test_resets();
      "link_start": test_link_start();
      "lanes": test_lanes();
      "registers": test_registers();
      "reset_start": test_reset_start();
      "sweep_tx": test_sweep_tx();
      "sweep_rx_cfg": test_sweep_rx_cfg();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
