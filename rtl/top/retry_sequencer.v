// Link start, sequence numbers, ack window and replay control of the transmit side.
module retry_sequencer (
  input             clk,
  input             rst_n,
  input             epoch_rst_n,   // cfg reset in the core domain
  input             link_restart,
  input      [15:0] replay_timeout,

  input             rx_ctrl_valid,
  input      [9:0]  rx_ctrl_ack,
  input             rx_ctrl_nak,
  input             rx_ctrl_data,
  input             rx_ctrl_init,
  input             rx_ctrl_init_ack,
  input      [1:0]  rx_ctrl_epoch,
  input      [1:0]  rx_ctrl_echo,
  output     [1:0]  link_state,
  output            link_clear,
  output     [1:0]  link_epoch,
  output     [1:0]  far_epoch,

  output            new_allowed,
  output     [9:0]  next_seq,
  output            replay_active,
  output            replay_ready0,
  output            replay_ready1,
  output     [9:0]  replay_seq,
  output            issue_hold,
  input             issue_new0,
  input             issue_new1,
  input             issue_replay0,
  input             issue_replay1,

  output            row0_enable,
  output            row0_write,
  output     [7:0]  row0_address,
  output            row1_enable,
  output            row1_write,
  output     [7:0]  row1_address,

  output     [9:0]  oldest_seq,
  output            replaying,
  output            window_full,
  output            ev_nak_received,
  output            ev_replay,
  output            ev_replay_timeout,
  output            ev_init_dropped,
  output     [8:0]  init_dropped_count,
  output            ev_link_restart
);

  localparam [1:0] LINK_INIT     = 2'd0;
  localparam [1:0] LINK_INIT_ACK = 2'd1;
  localparam [1:0] LINK_RUN      = 2'd2;

  localparam [1:0] ROW_IDLE    = 2'd0;
  localparam [1:0] ROW_COMMAND = 2'd1;
  localparam [1:0] ROW_OUTPUT  = 2'd2;
  localparam [1:0] ROW_FULL    = 2'd3;

  reg [1:0]  state_q;
  reg [1:0]  epoch_q;
  reg        starting_q;  // core reset or restart seen last cycle
  reg [1:0]  far_q;
  reg [9:0]  next_q;
  reg [9:0]  next_plus_q; // next + 1
  reg [9:0]  last_q;      // next - 1
  reg [9:0]  oldest_q;
  reg [9:0]  acked_q;     // oldest - 1
  reg [7:0]  write_seq_q; // flit whose half 1 is still to be written
  reg        replay_q;
  reg [9:0]  issue_q;
  reg [9:0]  pointer0_q;
  reg [9:0]  pointer1_q;
  reg [1:0]  row0_state_q;
  reg [1:0]  row1_state_q;
  reg        mid_new_q;
  reg        mid_replay_q;
  reg [7:0]  timer_low_q;
  reg [7:0]  timer_high_q;
  reg        timer_carry_q; // low byte wraps this cycle
  reg        timer_due_q;
  reg        window_full_q;
  reg        restart_q;
  reg        link_clear_q;
  reg        ev_nak_q;
  reg        ev_replay_q;
  reg        ev_timeout_q;
  reg        ev_dropped_q;
  reg [8:0]  dropped_q;
  reg        ev_restart_q;

  // LINK START
  // A starting port trusts only flits that echo its own epoch. An INIT or
  // INIT_ACK with an epoch other than the learned one means that the far end
  // restarted again, so a port past INIT clears.
  wire echo_match = (rx_ctrl_echo == epoch_q);
  wire new_epoch = (rx_ctrl_epoch != far_q);
  wire init_seen = rx_ctrl_valid & rx_ctrl_init;
  wire answer_seen = rx_ctrl_valid & rx_ctrl_init_ack;
  wire ordinary_seen = rx_ctrl_valid & ~rx_ctrl_init & ~rx_ctrl_init_ack;
  wire far_restart = (init_seen | answer_seen) & new_epoch & (state_q != LINK_INIT);
  wire clear_in_run = (init_seen | far_restart) & (state_q == LINK_RUN);
  wire clear = link_restart | clear_in_run | far_restart;
  wire learn = init_seen | (answer_seen & ((state_q != LINK_INIT) | echo_match));

  // ACK AND NAK DECODE
  // An ack a is valid when it lies in [oldest - 1, next - 1]. Both distances
  // below stay under 512 exactly when it does, since the window is 256.
  wire       control_ack = ordinary_seen & ((state_q == LINK_RUN) | ((state_q == LINK_INIT_ACK) & echo_match));
  wire [9:0] below_ack = rx_ctrl_ack - acked_q;
  wire [9:0] above_ack = last_q - rx_ctrl_ack;
  wire       in_window = ~below_ack[9] & ~above_ack[9];
  wire       ack_valid = control_ack & in_window;
  wire       nak_valid = ack_valid & rx_ctrl_nak;
  wire [9:0] ack_next = rx_ctrl_ack + 10'd1;
  wire       outstanding = (oldest_q != next_q);
  wire [9:0] outstanding_count = next_q - oldest_q;
  wire [9:0] dropped_with_new = next_plus_q - oldest_q;
  wire       timer_fire = timer_due_q;

  // ROLLBACK
  wire       rollback = ~clear & (nak_valid | timer_fire);
  wire [9:0] rollback_to = nak_valid ? ack_next : oldest_q;
  // These are taken from the ack itself, not from rollback_to, to keep the
  // ack to pointer path short.
  wire       nak_replays = (rx_ctrl_ack != last_q);
  wire       rollback_replays = nak_valid ? nak_replays : outstanding;
  wire [9:0] rollback_after = nak_valid ? rx_ctrl_ack + 10'd2 : oldest_q + 10'd1;
  wire       restart_rows = rollback | clear;

  // Any NAK flag stops a new flit this cycle, so that row 0's address
  // register is free for the rollback.
  assign issue_hold = (rx_ctrl_valid & rx_ctrl_nak) | timer_fire;

  // ROW SCHEDULE
  reg [1:0] row0_free;
  reg [1:0] row1_free;

  always @(*) begin
    row0_free = issue_replay0 ? ROW_IDLE : row0_state_q;
    row1_free = issue_replay1 ? ROW_IDLE : row1_state_q;
    if (restart_rows) begin
      row0_free = ROW_IDLE;
      // half 1 of a replayed flit in flight is kept for that flit
      if (~mid_replay_q | issue_replay1)
        row1_free = ROW_IDLE;
    end
  end

  // After a rollback both pointers equal rollback_to, so rollback_replays
  // stands for the pointer compare.
  wire continue0 = replay_q & ~clear & (pointer0_q != next_q);
  wire continue1 = replay_q & ~clear & (pointer1_q != next_q);
  wire read0 = ~issue_new0 & (row0_free == ROW_IDLE) & (rollback ? rollback_replays : continue0);
  // Row 1 also waits while a new flit still owes it half 1.
  wire read1 = ~issue_new1 & (row1_free == ROW_IDLE) & ~mid_new_q & (rollback ? rollback_replays : continue1);

  // A clear never reads, so its pointer value is not needed here.
  wire [9:0] pointer0 = rollback ? rollback_to : pointer0_q;
  wire [9:0] pointer1 = rollback ? rollback_to : pointer1_q;

  assign row0_enable = issue_new0 | read0;
  assign row0_write = issue_new0;
  // A new flit is issued only while nothing is read, so the row address is
  // selected by the replay state and not by the late issue_new0.
  assign row0_address = (rollback | replay_q) ? pointer0[7:0] : next_q[7:0];
  assign row1_enable = issue_new1 | read1;
  assign row1_write = issue_new1;
  assign row1_address = mid_new_q ? write_seq_q : pointer1[7:0];

  function [1:0] row_step;
    input [1:0] state;
    input       read;
    begin
      if (read)
        row_step = ROW_COMMAND;
      else if (state == ROW_COMMAND)
        row_step = ROW_OUTPUT;
      else if (state == ROW_OUTPUT)
        row_step = ROW_FULL;
      else
        row_step = state;
    end
  endfunction

  // SEQUENCER TABLES
  wire [9:0] issue_plus = issue_q + 10'd1;
  wire       progress = ack_valid & (rx_ctrl_ack != acked_q);
  wire       timer_restart = clear | rollback | ~outstanding | progress;

  always @(posedge clk) begin
    if (!rst_n) begin
      state_q <= LINK_INIT;
      next_q <= 10'd0;
      next_plus_q <= 10'd1;
      last_q <= 10'h3FF;
      oldest_q <= 10'd0;
      acked_q <= 10'h3FF;
      write_seq_q <= 8'd0;
      replay_q <= 1'b0;
      issue_q <= 10'd0;
      pointer0_q <= 10'd0;
      pointer1_q <= 10'd0;
      row0_state_q <= ROW_IDLE;
      row1_state_q <= ROW_IDLE;
      mid_new_q <= 1'b0;
      mid_replay_q <= 1'b0;
      timer_low_q <= 8'd0;
      timer_high_q <= 8'd0;
      timer_carry_q <= 1'b0;
      timer_due_q <= 1'b0;
      window_full_q <= 1'b0;
    end else begin
      row0_state_q <= row_step(row0_free, read0);
      row1_state_q <= row_step(row1_free, read1);
      if (clear) begin
        pointer0_q <= 10'd0;
        pointer1_q <= 10'd0;
      end else if (rollback) begin
        pointer0_q <= read0 ? rollback_after : rollback_to;
        pointer1_q <= read1 ? rollback_after : rollback_to;
      end else begin
        if (read0)
          pointer0_q <= pointer0_q + 10'd1;
        if (read1)
          pointer1_q <= pointer1_q + 10'd1;
      end

      if (issue_new0)
        mid_new_q <= 1'b1;
      else if (issue_new1)
        mid_new_q <= 1'b0;
      if (issue_replay0)
        mid_replay_q <= 1'b1;
      else if (issue_replay1)
        mid_replay_q <= 1'b0;
      if (issue_new0)
        write_seq_q <= next_q[7:0];

      window_full_q <= (outstanding_count == 10'd256);
      // The compare is registered, so a timer replay starts one cycle after
      // the count reaches REPLAY_TIMEOUT. Flits are then still outstanding,
      // because an ack that frees them all restarts the timer.
      timer_due_q <= ~timer_restart & (state_q == LINK_RUN) & ({timer_high_q, timer_low_q} >= replay_timeout);
      // The timer either restarts or counts in every cycle, so the carry
      // into the high byte can be registered one cycle ahead.
      timer_carry_q <= ~timer_restart & (timer_low_q == 8'hFE);

      if (clear) begin
        state_q <= link_restart ? LINK_INIT : LINK_INIT_ACK;
        next_q <= 10'd0;
        next_plus_q <= 10'd1;
        last_q <= 10'h3FF;
        oldest_q <= 10'd0;
        acked_q <= 10'h3FF;
        replay_q <= 1'b0;
        issue_q <= 10'd0;
        timer_low_q <= 8'd0;
        timer_high_q <= 8'd0;
      end else begin
        case (state_q)
          LINK_INIT:
            if (init_seen | (answer_seen & echo_match))
              state_q <= LINK_INIT_ACK;
          LINK_INIT_ACK:
            if ((answer_seen | ordinary_seen) & echo_match)
              state_q <= LINK_RUN;
          default:
            state_q <= state_q;
        endcase

        if (ack_valid) begin
          oldest_q <= ack_next;
          acked_q <= rx_ctrl_ack;
        end

        if (issue_new0) begin
          next_q <= next_plus_q;
          next_plus_q <= next_plus_q + 10'd1;
          last_q <= next_q;
        end

        if (rollback) begin
          issue_q <= rollback_to;
          replay_q <= rollback_replays;
        end else if (issue_replay0) begin
          issue_q <= issue_plus;
          if (issue_plus == next_q)
            replay_q <= 1'b0;
        end

        if (timer_restart) begin
          timer_low_q <= 8'd0;
          timer_high_q <= 8'd0;
        end else begin
          timer_low_q <= timer_low_q + 8'd1;
          if (timer_carry_q)
            timer_high_q <= timer_high_q + 8'd1;
        end
      end
    end
  end

  // LINK EPOCH
  // The own epoch is cleared by the cfg reset only, so that it still moves
  // on across a core reset. It advances once as a reset or restart begins.
  wire starting = ~rst_n | link_restart;

  always @(posedge clk) begin
    if (!epoch_rst_n) begin
      epoch_q <= 2'd0;
      starting_q <= 1'b1;
    end else begin
      starting_q <= starting;
      if (starting & ~starting_q)
        epoch_q <= epoch_q + 2'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      far_q <= 2'd0;
    else if (learn)
      far_q <= rx_ctrl_epoch;
  end

  // EVENTS
  always @(posedge clk) begin
    if (!rst_n) begin
      restart_q <= 1'b0;
      link_clear_q <= 1'b0;
      ev_nak_q <= 1'b0;
      ev_replay_q <= 1'b0;
      ev_timeout_q <= 1'b0;
      ev_dropped_q <= 1'b0;
      dropped_q <= 9'd0;
      ev_restart_q <= 1'b0;
    end else begin
      restart_q <= link_restart;
      link_clear_q <= clear;
      ev_nak_q <= nak_valid & ~clear;
      ev_replay_q <= rollback & rollback_replays;
      ev_timeout_q <= timer_fire & ~nak_valid & ~clear;
      ev_dropped_q <= clear & (outstanding | issue_new0);
      dropped_q <= issue_new0 ? dropped_with_new[8:0] : outstanding_count[8:0];
      ev_restart_q <= clear_in_run | (link_restart & ~restart_q);
    end
  end

  // OUTPUTS
  assign link_state = state_q;
  assign link_clear = link_clear_q;
  assign link_epoch = epoch_q;
  assign far_epoch = far_q;
  assign new_allowed = (state_q == LINK_RUN) & ~replay_q & ~window_full_q;
  assign next_seq = next_q;
  assign replay_active = replay_q;
  assign replay_ready0 = (row0_state_q == ROW_FULL);
  assign replay_ready1 = (row1_state_q == ROW_FULL);
  assign replay_seq = issue_q;
  assign oldest_seq = oldest_q;
  assign replaying = replay_q;
  assign window_full = window_full_q;
  assign ev_nak_received = ev_nak_q;
  assign ev_replay = ev_replay_q;
  assign ev_replay_timeout = ev_timeout_q;
  assign ev_init_dropped = ev_dropped_q;
  assign init_dropped_count = dropped_q;
  assign ev_link_restart = ev_restart_q;

endmodule
