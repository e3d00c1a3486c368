// AXI4-Lite register file with configuration in cfg_clk and counters in core_clk.
module axil_regs (
  input  wire        cfg_clk,
  input  wire        cfg_rst_n,
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire [11:0] s_axi_awaddr,
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  output wire [1:0]  s_axi_bresp,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [11:0] s_axi_araddr,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output reg  [7:0]  lane_enable,
  output wire        link_restart,
  output wire [15:0] marker_period,
  output wire [15:0] replay_timeout,
  output wire [15:0] nak_timeout,
  input  wire        ev_flit_sent,
  input  wire        ev_flit_received,
  input  wire        ev_crc_error,
  input  wire        ev_seq_gap,
  input  wire        ev_nak_sent,
  input  wire        ev_nak_received,
  input  wire        ev_replay,
  input  wire        ev_replay_timeout,
  input  wire        ev_rx_dropped,
  input  wire        ev_init_dropped,
  input  wire [8:0]  init_dropped_count,
  input  wire        ev_deskew_hunt,
  input  wire        ev_link_restart,
  input  wire [7:0]  lane_locked,
  input  wire        aligned,
  input  wire [1:0]  link_state,
  input  wire        replaying,
  input  wire        window_full,
  input  wire [7:0]  tx_underflow,
  input  wire [7:0]  lane_id_error,
  input  wire [9:0]  next_seq,
  input  wire [9:0]  expected_seq,
  input  wire [9:0]  oldest_seq
);

  localparam [31:0] ID_VALUE = 32'h50435331;
  localparam integer COUNTERS = 12;
  localparam integer INIT_DROPPED_INDEX = 9;

  // CONFIGURATION
  reg [7:0]  ctrl_lane_enable;
  reg        ctrl_link_restart;
  reg        ctrl_counter_clear;
  reg [15:0] marker_period_value;
  reg [15:0] replay_timeout_value;
  reg [15:0] nak_timeout_value;

  assign link_restart = ctrl_link_restart;
  assign marker_period = marker_period_value;
  assign replay_timeout = replay_timeout_value;
  assign nak_timeout = nak_timeout_value;

  // CORE EVENTS
  reg [COUNTERS-1:0] event_flag;
  reg [8:0]          init_dropped_step;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_flag <= {COUNTERS{1'b0}};
      init_dropped_step <= 9'd0;
    end else begin
      event_flag <= {ev_link_restart, ev_deskew_hunt, ev_init_dropped, ev_rx_dropped,
                     ev_replay_timeout, ev_replay, ev_nak_received, ev_nak_sent,
                     ev_seq_gap, ev_crc_error, ev_flit_received, ev_flit_sent};
      init_dropped_step <= init_dropped_count;
    end
  end

  // COUNTERS
  // They count in core_clk and are read by cfg_clk as levels. The two clocks are timed
  // together, so no synchronizer sits between them.
  wire [32*COUNTERS-1:0] counter_bus;

  genvar index;
  generate
    for (index = 0; index < COUNTERS; index = index + 1) begin : g_counter
      reg  [31:0] count;
      wire [31:0] step = (index == INIT_DROPPED_INDEX) ? {23'd0, init_dropped_step} : 32'd1;

      always @(posedge core_clk) begin
        if (!core_rst_n || ctrl_counter_clear) begin
          count <= 32'd0;
        end else if (event_flag[index]) begin
          count <= count + step;
        end
      end

      assign counter_bus[32*index +: 32] = count;
    end
  endgenerate

  // STICKY LANE ERRORS
  reg [7:0] underflow_seen;
  reg [7:0] lane_id_error_seen;

  always @(posedge core_clk) begin
    if (!core_rst_n || ctrl_counter_clear) begin
      underflow_seen <= 8'd0;
      lane_id_error_seen <= 8'd0;
    end else begin
      underflow_seen <= underflow_seen | tx_underflow;
      lane_id_error_seen <= lane_id_error_seen | lane_id_error;
    end
  end

  // WRITE CHANNELS
  // Address and data are held until both have arrived, and the write takes effect at the end
  // of the following cycle.
  reg        address_held;
  reg [9:0]  write_word;
  reg        data_held;
  reg [15:0] write_data;   // no register uses the upper half
  reg [1:0]  write_strobe;
  reg        write_response;

  wire write_now = address_held && data_held && !write_response;

  assign s_axi_awready = cfg_rst_n && !address_held;
  assign s_axi_wready = cfg_rst_n && !data_held;
  assign s_axi_bvalid = write_response;
  assign s_axi_bresp = 2'b00;

  always @(posedge cfg_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_word <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata[15:0];
      write_strobe <= s_axi_wstrb[1:0];
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_response <= 1'b0;
    end else begin
      if (write_now) begin
        address_held <= 1'b0;
      end else if (s_axi_awvalid && s_axi_awready) begin
        address_held <= 1'b1;
      end
      if (write_now) begin
        data_held <= 1'b0;
      end else if (s_axi_wvalid && s_axi_wready) begin
        data_held <= 1'b1;
      end
      if (write_now) begin
        write_response <= 1'b1;
      end else if (s_axi_bready) begin
        write_response <= 1'b0;
      end
    end
  end

  // REGISTER WRITES
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ctrl_lane_enable <= 8'hFF;
      ctrl_link_restart <= 1'b0;
      ctrl_counter_clear <= 1'b0;
      marker_period_value <= 16'd16385;
      replay_timeout_value <= 16'd2048;
      nak_timeout_value <= 16'd1024;
    end else if (write_now) begin
      if (write_word == 10'd1 && write_strobe[0]) begin
        ctrl_lane_enable <= write_data[7:0];
      end
      if (write_word == 10'd1 && write_strobe[1]) begin
        ctrl_link_restart <= write_data[8];
        ctrl_counter_clear <= write_data[9];
      end
      if (write_word == 10'd2 && write_strobe[0]) begin
        marker_period_value[7:0] <= write_data[7:0];
      end
      if (write_word == 10'd2 && write_strobe[1]) begin
        marker_period_value[15:8] <= write_data[15:8];
      end
      if (write_word == 10'd3 && write_strobe[0]) begin
        replay_timeout_value[7:0] <= write_data[7:0];
      end
      if (write_word == 10'd3 && write_strobe[1]) begin
        replay_timeout_value[15:8] <= write_data[15:8];
      end
      if (write_word == 10'd4 && write_strobe[0]) begin
        nak_timeout_value[7:0] <= write_data[7:0];
      end
      if (write_word == 10'd4 && write_strobe[1]) begin
        nak_timeout_value[15:8] <= write_data[15:8];
      end
    end
  end

  // LANE ENABLES
  // The lanes see their enables held low through a cfg reset, which takes the link down.
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      lane_enable <= 8'd0;
    end else begin
      lane_enable <= ctrl_lane_enable;
    end
  end

  // READ CHANNEL
  // The address is registered and the register read one cycle later. A write whose last
  // channel is accepted in the same cycle as the read takes effect a cycle after that, so the
  // read still returns the value before the write.
  reg        read_pending;
  reg        read_response;
  reg [9:0]  read_word;
  reg [31:0] read_data;
  reg [31:0] read_value;

  always @* begin
    case (read_word)
      10'd0:   read_value = ID_VALUE;
      10'd1:   read_value = {22'd0, ctrl_counter_clear, ctrl_link_restart, ctrl_lane_enable};
      10'd2:   read_value = {16'd0, marker_period_value};
      10'd3:   read_value = {16'd0, replay_timeout_value};
      10'd4:   read_value = {16'd0, nak_timeout_value};
      10'd5:   read_value = {19'd0, window_full, replaying, link_state, aligned, lane_locked};
      10'd6:   read_value = {16'd0, lane_id_error_seen, underflow_seen};
      10'd7:   read_value = {2'd0, oldest_seq, expected_seq, next_seq};
      10'd8:   read_value = counter_bus[31:0];
      10'd9:   read_value = counter_bus[63:32];
      10'd10:  read_value = counter_bus[95:64];
      10'd11:  read_value = counter_bus[127:96];
      10'd12:  read_value = counter_bus[159:128];
      10'd13:  read_value = counter_bus[191:160];
      10'd14:  read_value = counter_bus[223:192];
      10'd15:  read_value = counter_bus[255:224];
      10'd16:  read_value = counter_bus[287:256];
      10'd17:  read_value = counter_bus[319:288];
      10'd18:  read_value = counter_bus[351:320];
      10'd19:  read_value = counter_bus[383:352];
      default: read_value = 32'd0;
    endcase
  end

  assign s_axi_arready = cfg_rst_n && !read_pending && !read_response;
  assign s_axi_rvalid = read_response;
  assign s_axi_rdata = read_data;
  assign s_axi_rresp = 2'b00;

  always @(posedge cfg_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_word <= s_axi_araddr[11:2];
    end
    if (read_pending) begin
      read_data <= read_value;
    end
  end

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      read_pending <= 1'b0;
      read_response <= 1'b0;
    end else begin
      read_pending <= s_axi_arvalid && s_axi_arready;
      if (read_pending) begin
        read_response <= 1'b1;
      end else if (s_axi_rready) begin
        read_response <= 1'b0;
      end
    end
  end

endmodule
