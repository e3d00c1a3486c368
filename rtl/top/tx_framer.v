// Transmit framer: input buffer, flit source, header, CRC and lane writes.
module tx_framer (
  input          clk,
  input          rst_n,
  input          line_rst_n,

  input  [511:0] tx_flit_data,
  input          tx_flit_valid,
  input          tx_flit_last,
  output         tx_flit_ready,

  input  [7:0]   lane_enable,
  input  [15:0]  marker_period,

  output [511:0] tx_lane_data,
  output         tx_lane_marker,
  output [7:0]   tx_lane_count,
  output         tx_lane_write,
  input  [7:0]   tx_lane_full,

  input  [9:0]   ack_value,
  input          nak_request,
  output         nak_sent,

  input  [1:0]   link_state,
  input  [1:0]   link_epoch,
  input  [1:0]   far_epoch,
  input          new_allowed,
  input  [9:0]   new_seq,
  input          replay_active,
  input          replay_ready0,
  input          replay_ready1,
  input  [9:0]   replay_seq,
  input          issue_hold,
  output         issue_new0,
  output         issue_new1,
  output         issue_replay0,
  output         issue_replay1,

  output [511:0] store_data,
  input  [511:0] replay_data0,
  input  [511:0] replay_data1,

  output         ev_flit_sent
);

  localparam [1:0] LINK_INIT     = 2'd0;
  localparam [1:0] LINK_INIT_ACK = 2'd1;
  localparam [1:0] LINK_RUN      = 2'd2;

  localparam [1:0] KIND_NULL   = 2'd0;
  localparam [1:0] KIND_NEW    = 2'd1;
  localparam [1:0] KIND_REPLAY = 2'd2;

  // CRC of bytes 0..123 from an all-zero flit, with the initial value and final XOR
  localparam [31:0] CRC_CONSTANT = 32'hD71BD364;

  // INPUT STAGE
  // Each port bit drives exactly one flop with no logic in front, so that the
  // input delay of the flit stream ends here and not at the buffer enables.
  reg [511:0] in_data_q;
  reg         in_valid_q;
  reg         in_last_q;
  reg         in_ready_q;     // ready seen at the port in the cycle of the half
  reg         second_armed_q; // a second half in the stage completes a flit

  always @(posedge clk) begin
    in_data_q <= tx_flit_data;
    in_valid_q <= tx_flit_valid;
    in_last_q <= tx_flit_last;
  end

  // INPUT BUFFER
  // Two flit slots. A first half always opens the write slot again, so an
  // incomplete flit is overwritten; a second half without a first is dropped.
  reg [511:0] first0_q;
  reg [511:0] second0_q;
  reg [511:0] first1_q;
  reg [511:0] second1_q;
  reg         write_slot_q;
  reg         read_slot_q;
  reg [1:0]   flits_q;
  reg         have_first_q;
  reg         ready_q;

  wire accept = in_valid_q & in_ready_q;
  wire accept_first = accept & ~in_last_q;
  wire accept_second = in_valid_q & in_last_q & second_armed_q;

  wire [1:0] flits_next = flits_q + {1'b0, accept_second} - {1'b0, issue_new1};
  wire       have_first_next = accept_first | (have_first_q & ~accept_second);

  // The half taken at the port in this cycle is written one cycle later, after
  // ready has been registered. Ready therefore keeps a slot free for it whenever
  // it can complete a flit.
  wire second_armed_next = tx_flit_ready & have_first_next;
  wire room_next = (flits_next == 2'd0) | ((flits_next == 2'd1) & ~second_armed_next);

  always @(posedge clk) begin
    if (!rst_n) begin
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
      flits_q <= 2'd0;
      have_first_q <= 1'b0;
      ready_q <= 1'b0;
      in_ready_q <= 1'b0;
      second_armed_q <= 1'b0;
    end else begin
      flits_q <= flits_next;
      have_first_q <= have_first_next;
      ready_q <= line_rst_n & room_next;
      in_ready_q <= tx_flit_ready;
      second_armed_q <= second_armed_next;
      if (accept_second)
        write_slot_q <= ~write_slot_q;
      if (issue_new1)
        read_slot_q <= ~read_slot_q;
    end
  end

  always @(posedge clk) begin
    if (accept_first & ~write_slot_q)
      first0_q <= in_data_q;
    if (accept_first & write_slot_q)
      first1_q <= in_data_q;
    if (accept_second & ~write_slot_q)
      second0_q <= in_data_q;
    if (accept_second & write_slot_q)
      second1_q <= in_data_q;
  end

  assign tx_flit_ready = ready_q & line_rst_n;

  // A second half in the stage completes the flit in the read slot when the
  // buffer holds no whole flit, so that flit may start at once. The stage is
  // written into the buffer at the end of this cycle, before half 1 is read.
  wire flit_held = (flits_q != 2'd0) | accept_second;

  wire [511:0] buffer_first = read_slot_q ? first1_q : first0_q;
  wire [511:0] buffer_second = read_slot_q ? second1_q : second0_q;

  // LANE ROOM
  reg full_any_q;

  always @(posedge clk) begin
    if (!line_rst_n)
      full_any_q <= 1'b1;
    else
      full_any_q <= |tx_lane_full;
  end

  wire advance = line_rst_n & ~full_any_q;

  // MARKER SLOTS
  // The reload is the even part of the period, so a flit never straddles a marker.
  // While every lane is disabled, and during a line reset, the period is copied and
  // the grid is held at its start, so the first slot after the hold is a marker.
  reg        lanes_off_q;
  reg [15:0] period_q;
  reg [7:0]  halves_low_q;
  reg [7:0]  halves_high_q;
  reg        halves_borrow_q; // low byte is zero
  reg        marker_due_q;
  reg [7:0]  marker_count_q;

  always @(posedge clk) begin
    if (!line_rst_n)
      lanes_off_q <= 1'b1;
    else
      lanes_off_q <= (lane_enable == 8'd0);
  end

  wire grid_hold = ~line_rst_n | lanes_off_q;
  wire [15:0] reload = {period_q[15:1], 1'b0};

  always @(posedge clk) begin
    if (grid_hold)
      period_q <= marker_period;
  end

  // FLIT SOURCE
  reg       half_one_q;
  reg [1:0] kind_q;

  wire owe_new = half_one_q & (kind_q == KIND_NEW);
  wire owe_replay = half_one_q & (kind_q == KIND_REPLAY);
  wire owe_null = half_one_q & (kind_q == KIND_NULL);
  wire slot = advance & ~marker_due_q;
  wire start = slot & ~half_one_q;
  wire send_null = (link_state != LINK_RUN) | issue_hold;

  assign issue_new0 = start & ~send_null & ~replay_active & new_allowed & flit_held;
  // A replayed flit starts only when both rows hold it, so that its half 1 can
  // follow in the next slot. Otherwise a null flit fills the slot.
  assign issue_replay0 = start & ~send_null & replay_active & replay_ready0 & replay_ready1;
  wire   issue_null0 = start & ~issue_new0 & ~issue_replay0;

  // During a hold the flit in flight is finished even without lane room, so
  // that its half 1 still reaches the replay buffer and the sequencer.
  wire finish = grid_hold | slot;
  assign issue_new1 = finish & owe_new;
  assign issue_replay1 = finish & owe_replay;
  wire   issue_null1 = finish & owe_null;
  wire   issue_half = issue_new0 | issue_replay0 | issue_null0 | issue_new1 | issue_replay1 | issue_null1;

  always @(posedge clk) begin
    if (!rst_n) begin
      half_one_q <= 1'b0;
      kind_q <= KIND_NULL;
    end else if (issue_new0 | issue_replay0 | issue_null0) begin
      half_one_q <= 1'b1;
      kind_q <= issue_new0 ? KIND_NEW : (issue_replay0 ? KIND_REPLAY : KIND_NULL);
    end else if (issue_new1 | issue_replay1 | issue_null1) begin
      half_one_q <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (grid_hold) begin
      halves_low_q <= 8'd0;
      halves_high_q <= 8'd0;
      halves_borrow_q <= 1'b1;
      marker_due_q <= 1'b1;
      marker_count_q <= 8'd0;
    end else if (advance & marker_due_q) begin
      {halves_high_q, halves_low_q} <= reload;
      halves_borrow_q <= (reload[7:0] == 8'd0);
      marker_due_q <= (reload == 16'd0);
      marker_count_q <= marker_count_q + 8'd1;
    end else if (advance & issue_half) begin
      // The count is split in two bytes with a registered borrow, to keep
      // the borrow chain short.
      halves_low_q <= halves_low_q - 8'd1;
      halves_borrow_q <= (halves_low_q == 8'd1);
      if (halves_borrow_q)
        halves_high_q <= halves_high_q - 8'd1;
      marker_due_q <= ({halves_high_q, halves_low_q} == 16'd1);
    end
  end

  // HEADER
  wire        header_data = issue_new0 | issue_replay0;
  wire [9:0]  header_seq = issue_new0 ? new_seq : (issue_replay0 ? replay_seq : 10'd0);
  wire        header_init = issue_null0 & (link_state == LINK_INIT);
  wire        header_init_ack = issue_null0 & (link_state == LINK_INIT_ACK);
  wire [1:0]  header_epoch = (header_init | header_init_ack) ? link_epoch : 2'd0;
  wire [1:0]  header_echo = header_init ? 2'd0 : far_epoch;
  wire [31:0] header = {4'd0, header_echo, header_epoch, header_init_ack, header_init, header_data, nak_request, ack_value, header_seq};

  assign nak_sent = (issue_new0 | issue_replay0 | issue_null0) & nak_request;

  reg [511:0] source;

  always @(*) begin
    source = 512'd0;
    if (issue_new0)
      source = {buffer_first[511:32], header};
    else if (issue_replay0)
      source = {replay_data0[511:32], header};
    else if (issue_null0)
      source = {480'd0, header};
    else if (issue_new1)
      source = buffer_second;
    else if (issue_replay1)
      source = replay_data1;
  end

  // H STAGE
  // A held grid writes filler words (zero data, no marker) to keep the lanes fed.
  reg         h_valid_q;
  reg         h_marker_q;
  reg         h_second_q;
  reg [7:0]   h_count_q;
  reg [511:0] h_data_q;

  always @(posedge clk) begin
    if (!line_rst_n) begin
      h_valid_q <= 1'b0;
      h_marker_q <= 1'b0;
      h_second_q <= 1'b0;
      h_count_q <= 8'd0;
    end else if (advance) begin
      h_valid_q <= marker_due_q | issue_half;
      h_marker_q <= marker_due_q & ~grid_hold;
      h_second_q <= issue_new1 | issue_replay1 | issue_null1;
      h_count_q <= marker_count_q;
    end
  end

  // Data is loaded on every write, so that marker and filler slots carry zero.
  // The enable equals issue_half | advance but is built from registers only,
  // to keep the late issue_hold off the enable of 512 flops.
  wire h_load = advance | (grid_hold & half_one_q);

  always @(posedge clk) begin
    if (h_load)
      h_data_q <= source;
  end

  assign store_data = h_data_q;

  // CRC PARTIALS
  // Every slice is placed as in half 1; half 0 is advanced by 64 bytes
  // afterwards (lane 7 by 60, since half 1 lane 7 carries only 4 bytes).
  wire [31:0] partial [0:7];

  genvar lane;
  generate
    for (lane = 0; lane < 7; lane = lane + 1) begin : g_slice
      crc32c_slice #(
        .BYTES_AFTER (52 - 8 * lane)
      ) u_slice (
        .data    (h_data_q[64 * lane +: 64]),
        .partial (partial[lane])
      );
    end
  endgenerate

  // Lane 7 is computed both ways and selected afterwards, to keep the
  // half select off the front of the XOR tree.
  wire [31:0] last_full;
  wire [31:0] last_masked;

  crc32c_slice #(
    .BYTES_AFTER (0)
  ) u_slice_last (
    .data    (h_data_q[511:448]),
    .partial (last_full)
  );

  crc32c_slice #(
    .BYTES_AFTER (0)
  ) u_slice_masked (
    .data    ({h_data_q[479:448], 32'd0}),
    .partial (last_masked)
  );

  assign partial[7] = h_second_q ? last_masked : last_full;

  // P STAGE
  reg         p_valid_q;
  reg         p_marker_q;
  reg         p_second_q;
  reg [7:0]   p_count_q;
  reg [511:0] p_data_q;
  reg [31:0]  p_sum_low_q;  // lanes 0 to 3
  reg [31:0]  p_sum_high_q; // lanes 4 to 6
  reg [31:0]  p_last_q;

  always @(posedge clk) begin
    if (!line_rst_n) begin
      p_valid_q <= 1'b0;
      p_marker_q <= 1'b0;
      p_second_q <= 1'b0;
      p_count_q <= 8'd0;
    end else if (advance) begin
      p_valid_q <= h_valid_q;
      p_marker_q <= h_marker_q;
      p_second_q <= h_second_q;
      p_count_q <= h_count_q;
      p_data_q <= h_data_q;
      p_sum_low_q <= partial[0] ^ partial[1] ^ partial[2] ^ partial[3];
      p_sum_high_q <= partial[4] ^ partial[5] ^ partial[6];
      p_last_q <= partial[7];
    end
  end

  // FOLD
  // The lane sum is kept in two registers to split the XOR tree across stages.
  wire [31:0] p_sum = p_sum_low_q ^ p_sum_high_q;
  wire [31:0] sum_advanced;
  wire [31:0] last_advanced;

  crc32c_advance #(
    .ZERO_BYTES (64)
  ) u_advance_sum (
    .state    (p_sum),
    .advanced (sum_advanced)
  );

  crc32c_advance #(
    .ZERO_BYTES (60)
  ) u_advance_last (
    .state    (p_last_q),
    .advanced (last_advanced)
  );

  reg [31:0] first_crc_q;

  always @(posedge clk) begin
    if (advance & p_valid_q & ~p_marker_q & ~p_second_q)
      first_crc_q <= sum_advanced ^ last_advanced;
  end

  wire [31:0] crc = first_crc_q ^ p_sum ^ p_last_q ^ CRC_CONSTANT;

  // O STAGE
  reg         o_valid_q;
  reg         o_marker_q;
  reg [7:0]   o_count_q;
  reg [511:0] o_data_q;

  always @(posedge clk) begin
    if (!line_rst_n) begin
      o_valid_q <= 1'b0;
      o_marker_q <= 1'b0;
      o_count_q <= 8'd0;
    end else if (advance) begin
      o_valid_q <= p_valid_q;
      o_marker_q <= p_marker_q;
      o_count_q <= p_count_q;
      o_data_q <= p_second_q ? {crc, p_data_q[479:0]} : p_data_q;
    end
  end

  assign tx_lane_data = o_data_q;
  assign tx_lane_marker = o_marker_q;
  assign tx_lane_count = o_count_q;
  assign tx_lane_write = advance & o_valid_q;

  // EVENTS
  reg ev_flit_sent_q;

  always @(posedge clk) begin
    if (!rst_n)
      ev_flit_sent_q <= 1'b0;
    else
      ev_flit_sent_q <= issue_new0;
  end

  assign ev_flit_sent = ev_flit_sent_q;

endmodule
