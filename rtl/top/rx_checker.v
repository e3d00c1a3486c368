// Receive checker that holds each flit until its verdict, schedules NAKs and buffers delivered flits.
module rx_checker (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [511:0] half_data,
  input  wire         half_valid,
  input  wire         half_index,
  input  wire         check_valid,
  input  wire         check_good,
  input  wire [1:0]   link_state,
  input  wire [1:0]   link_epoch,
  input  wire         link_clear,
  input  wire         nak_sent,
  input  wire [15:0]  nak_timeout,
  output wire [9:0]   ack_value,
  output wire         nak_request,
  output wire         rx_ctrl_valid,
  output wire [9:0]   rx_ctrl_ack,
  output wire         rx_ctrl_nak,
  output wire         rx_ctrl_data,
  output wire         rx_ctrl_init,
  output wire         rx_ctrl_init_ack,
  output wire [1:0]   rx_ctrl_epoch,
  output wire [1:0]   rx_ctrl_echo,
  output wire [511:0] rx_flit_data,
  output wire         rx_flit_valid,
  output wire         rx_flit_last,
  input  wire         rx_flit_ready,
  output wire [9:0]   expected_seq,
  output wire         ev_flit_received,
  output wire         ev_crc_error,
  output wire         ev_seq_gap,
  output wire         ev_rx_dropped
);

  localparam [1:0] LINK_INIT = 2'd0;
  localparam [1:0] LINK_INIT_ACK = 2'd1;

  // HELD HALVES
  // A first half stays here until the next first half arrives, which is never before the
  // verdict of its flit has been used.
  wire         first_clk;
  wire         second_clk;
  reg  [511:0] first_half;
  reg  [511:0] second_half;

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (half_valid && !half_index),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (half_valid && half_index),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always @(posedge first_clk) begin
    first_half <= half_data;
  end

  always @(posedge second_clk) begin
    second_half <= half_data;
  end

  // HEADER
  wire [9:0] header_seq = first_half[9:0];

  assign rx_ctrl_valid = check_valid && check_good;
  assign rx_ctrl_ack = first_half[19:10];
  assign rx_ctrl_nak = first_half[20];
  assign rx_ctrl_data = first_half[21];
  assign rx_ctrl_init = first_half[22];
  assign rx_ctrl_init_ack = first_half[23];
  assign rx_ctrl_epoch = first_half[25:24];
  assign rx_ctrl_echo = first_half[27:26];

  // SEQUENCE CHECK
  // Classified in the cycle the second half arrives, one cycle ahead of the CRC verdict.
  // A link clear in either cycle makes the class stale, and the flit is then dropped silently.
  reg  [9:0] expected;
  reg  [9:0] acked;
  reg        in_order;
  reg        gap;
  reg        stale;
  wire [9:0] distance = header_seq - expected;

  always @(posedge clk) begin
    in_order <= distance == 10'd0;
    gap <= !distance[9] && distance != 10'd0;
  end

  // The link state is sampled with the class. Verdicts are at least two cycles apart and the
  // sequencer answers a header in one, so the sample still follows the previous flit.
  // While starting, a good flit is trusted only if it echoes this port's epoch, because an
  // older flit from before the far end's last clear can still be on the line. A bad flit is
  // still NAKed once INIT is left.
  reg link_open;
  reg echo_trusted;

  always @(posedge clk) begin
    if (!rst_n) begin
      stale <= 1'b0;
      link_open <= 1'b0;
      echo_trusted <= 1'b0;
    end else begin
      stale <= link_clear;
      link_open <= link_state != LINK_INIT;
      echo_trusted <= link_state != LINK_INIT_ACK || rx_ctrl_echo == link_epoch;
    end
  end

  // VERDICT
  reg  [1:0] slot_count;
  wire       room = slot_count != 2'd2;
  wire       processed = link_open && !stale && !link_clear;
  wire       good_data = check_valid && check_good && rx_ctrl_data && processed && echo_trusted;
  wire       accept = good_data && in_order && room;
  wire       no_room = good_data && in_order && !room;
  wire       seq_gap = good_data && gap;
  wire       crc_error = check_valid && !check_good;
  wire       nak_cause = no_room || seq_gap || (crc_error && processed);

  assign ev_crc_error = crc_error;
  assign ev_seq_gap = seq_gap;
  assign ev_rx_dropped = no_room;

  // EXPECTED SEQUENCE
  always @(posedge clk) begin
    if (!rst_n || link_clear) begin
      expected <= 10'd0;
      acked <= 10'h3FF;
    end else if (accept) begin
      expected <= expected + 10'd1;
      acked <= expected;
    end
  end

  assign expected_seq = expected;
  assign ack_value = acked;

  // NAK SCHEDULE
  reg        nak_armed;
  reg        nak_pending;
  reg        nak_waiting;
  reg [15:0] nak_timer;

  always @(posedge clk) begin
    if (!rst_n || link_clear || accept) begin
      nak_armed <= 1'b1;
      nak_pending <= 1'b0;
      nak_waiting <= 1'b0;
      nak_timer <= 16'd0;
    end else if (nak_armed) begin
      if (nak_cause) begin
        nak_armed <= 1'b0;
        nak_pending <= 1'b1;
      end
    end else if (nak_pending) begin
      if (nak_sent) begin
        nak_pending <= 1'b0;
        nak_waiting <= 1'b1;
        nak_timer <= 16'd0;
      end
    end else if (nak_waiting) begin
      if (nak_timer == nak_timeout) begin
        nak_waiting <= 1'b0;
        nak_armed <= 1'b1;
      end else begin
        nak_timer <= nak_timer + 16'd1;
      end
    end
  end

  assign nak_request = nak_pending;

  // OUTPUT SLOTS
  reg          write_slot;
  reg          read_slot;
  reg          read_second;
  wire [511:0] slot_first [0:1];
  wire [511:0] slot_second [0:1];

  genvar slot;
  generate
    for (slot = 0; slot < 2; slot = slot + 1) begin : g_slot
      wire        slot_clk;
      reg [511:0] first_word;
      reg [511:0] second_word;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (accept && write_slot == slot),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always @(posedge slot_clk) begin
        first_word <= first_half;
        second_word <= second_half;
      end

      assign slot_first[slot] = first_word;
      assign slot_second[slot] = second_word;
    end
  endgenerate

  // OUTPUT REGISTER
  reg          out_valid;
  reg          out_last;
  reg  [511:0] out_data;
  wire         out_free = !out_valid || rx_flit_ready;
  wire         load = out_free && slot_count != 2'd0;
  wire         slot_done = load && read_second;
  wire         out_clk;
  wire [511:0] next_data = read_second ? slot_second[read_slot] : slot_first[read_slot];

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_data <= next_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      read_second <= 1'b0;
      slot_count <= 2'd0;
      out_valid <= 1'b0;
      out_last <= 1'b0;
    end else begin
      if (accept) begin
        write_slot <= !write_slot;
      end
      if (load) begin
        read_second <= !read_second;
      end
      if (slot_done) begin
        read_slot <= !read_slot;
      end
      slot_count <= slot_count + {1'b0, accept} - {1'b0, slot_done};
      if (load) begin
        out_valid <= 1'b1;
        out_last <= read_second;
      end else if (rx_flit_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  assign rx_flit_data = out_data;
  assign rx_flit_valid = out_valid;
  assign rx_flit_last = out_last;
  assign ev_flit_received = out_valid && out_last && rx_flit_ready;

endmodule
