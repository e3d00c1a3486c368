`timescale 1ns/10fs
// Two reference-model ports linked through a lossy, skewed line, to check the model alone.
module pcs_model_tb;
  import pcs_model_pkg::*;

  // SETTINGS
  int seed;
  int period;
  real run_ns;
  real period_a;
  real period_b;
  int unsigned error_per_million;
  int resets;
  prng rng;

  // MODEL
  link_endpoint end_a;
  link_endpoint end_b;
  line_transmitter tx_a;
  line_transmitter tx_b;
  line_channel line_ab;
  line_channel line_ba;
  line_receiver rx_a;
  line_receiver rx_b;
  scoreboard board_ab;
  scoreboard board_ba;
  int unsigned serial_a;
  int unsigned serial_b;
  bit traffic;
  bit ready;

  logic [LANES-1:0] clk_a = '0;
  logic [LANES-1:0] clk_b = '0;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period=%d", period))
      period = 61;
    if (!$value$plusargs("run_ns=%f", run_ns))
      run_ns = 40000.0;
    if (!$value$plusargs("errors=%d", error_per_million))
      error_per_million = 20000;
    if (!$value$plusargs("resets=%d", resets))
      resets = 3;
    rng = new(64'(seed));
    period_a = 1.2047 * (1.0 - 200e-6);
    period_b = 1.2047 * (1.0 + 200e-6);

    end_a = new("A", 64'(seed) * 3 + 1);
    end_b = new("B", 64'(seed) * 5 + 2);
    end_a.replay_timeout_ns = 1500.0;
    end_b.replay_timeout_ns = 1700.0;
    board_ab = new("A to B");
    board_ba = new("B to A");
    end_a.send_board = board_ab;
    end_b.receive_board = board_ab;
    end_b.send_board = board_ba;
    end_a.receive_board = board_ba;
    tx_a = new(end_a, 64'(seed) * 7 + 3, period);
    tx_b = new(end_b, 64'(seed) * 11 + 4, period);
    line_ab = new(tx_a);
    line_ba = new(tx_b);
    rx_a = new(period, 64'(seed) * 13 + 5);
    rx_b = new(period, 64'(seed) * 17 + 6);
    for (int lane = 0; lane < LANES; lane++) begin
      line_ab.offset[lane] = int'(rng.below(64));
      line_ba.offset[lane] = int'(rng.below(64));
      line_ab.add_skew(lane, int'(rng.below(20)), 0.0);
      line_ba.add_skew(lane, int'(rng.below(20)), 0.0);
    end
    ready = 1'b1;
  end

  // LANE CLOCKS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_clock
    initial begin
      wait (ready);
      #(rng.below(1000) * period_a / 1000.0);
      forever begin
        clk_a[lane] = 1'b1;
        #(period_a / 2.0);
        clk_a[lane] = 1'b0;
        #(period_a / 2.0);
      end
    end

    initial begin
      wait (ready);
      #(rng.below(1000) * period_b / 1000.0);
      forever begin
        clk_b[lane] = 1'b1;
        #(period_b / 2.0);
        clk_b[lane] = 1'b0;
        #(period_b / 2.0);
      end
    end

    always @(posedge clk_a[lane]) begin
      rx_b.push(lane, line_ab.next_word(lane, $realtime), $realtime);
      while (rx_b.out_flit.size() > 0) begin
        end_b.receive(rx_b.out_flit.pop_front(), rx_b.out_good.pop_front(), rx_b.out_dropped.pop_front(),
                       $realtime);
        void'(rx_b.out_time.pop_front());
      end
    end

    always @(posedge clk_b[lane]) begin
      rx_a.push(lane, line_ba.next_word(lane, $realtime), $realtime);
      while (rx_a.out_flit.size() > 0) begin
        end_a.receive(rx_a.out_flit.pop_front(), rx_a.out_good.pop_front(), rx_a.out_dropped.pop_front(),
                       $realtime);
        void'(rx_a.out_time.pop_front());
      end
    end
  end

  // TRAFFIC
  always @(posedge clk_a[0]) begin
    if (traffic) begin
      while (end_a.outbox.size() < 8) begin
        payload_t payload;
        payload = rng.payload(8'hA0, serial_a++);
        end_a.outbox.push_back(payload);
        board_ab.offer(payload);
      end
      while (end_b.outbox.size() < 8) begin
        payload_t payload;
        payload = rng.payload(8'hB0, serial_b++);
        end_b.outbox.push_back(payload);
        board_ba.offer(payload);
      end
    end
  end

  // SEQUENCE
  task automatic reset_end(bit which);
    if (which == 0) begin
      end_a.restart();
      tx_a.restart();
      rx_a.restart();
    end else begin
      end_b.restart();
      tx_b.restart();
      rx_b.restart();
    end
  endtask

  initial begin
    real step_ns;
    wait (ready);
    while (end_a.state != LINK_RUN || end_b.state != LINK_RUN)
      #(10.0);
    $display("link up at %0.1f ns", $realtime);
    traffic = 1'b1;
    tx_a.error_per_million = error_per_million;
    tx_b.error_per_million = error_per_million;
    rx_a.drop_per_million = error_per_million / 2;
    rx_b.drop_per_million = error_per_million / 2;
    step_ns = run_ns / 10.0;

    // false ack ahead of a lost flit, then false NAKs
    #(step_ns);
    rx_b.drop_requests = 1;
    end_b.bogus_ack_requests = 1;
    await_delivery(board_ab.last_serial(), board_ab);
    #(step_ns);
    end_a.bogus_nak_requests = 2;

    // resets, skew and marker faults
    for (int k = 0; k < resets; k++) begin
      #(step_ns / 2.0 + rng.below(100));
      reset_end(k[0]);
    end
    #(step_ns);
    line_ab.add_skew(3, 5, $realtime);
    #(step_ns);
    tx_b.marker_fault = 8'h04;
    #(period * 1.2047 * 5);
    tx_b.marker_fault = '0;

    // acks withheld until the window fills
    #(step_ns);
    end_a.frozen_ack = end_a.expected - 10'd1;
    end_a.ack_frozen = 1'b1;
    #(step_ns);
    end_a.ack_frozen = 1'b0;

    // drain
    #(step_ns);
    tx_a.error_per_million = 0;
    tx_b.error_per_million = 0;
    rx_a.drop_per_million = 0;
    rx_b.drop_per_million = 0;
    traffic = 1'b0;
    for (int k = 0; k < 2000; k++) begin
      if (board_ab.required() == 0 && board_ba.required() == 0)
        break;
      #(10.0);
    end
    if (board_ab.required() != 0 || board_ba.required() != 0)
      fail($sformatf("flits never delivered: %0d A to B, %0d B to A", board_ab.required(), board_ba.required()));
    report(end_a, tx_a, rx_a, board_ba);
    report(end_b, tx_b, rx_b, board_ab);
    if (end_b.window_stalls == 0)
      fail("the window never filled while acks were withheld");
    if (fail_count == 0)
      $display("BENCH PASS");
    $finish;
  end

  task automatic await_delivery(int unsigned serial, scoreboard board);
    for (int k = 0; k < 1000; k++) begin
      if (board.passed(serial))
        return;
      #(10.0);
    end
    fail($sformatf("%s: flit serial %0d not delivered within 10 us", board.name, serial));
  endtask

  task automatic report(link_endpoint port, line_transmitter tx, line_receiver rx, scoreboard board);
    $display("port %s: sent %0d new, %0d replayed, %0d null; %0d corrupted on its line",
             port.name, port.sent_new, port.sent_replay, port.sent_null, tx.corrupted);
    $display("  received %0d data, accepted %0d, crc errors %0d, gaps %0d, duplicates %0d, dropped %0d",
             port.data_received, port.accepted, port.crc_errors, port.seq_gaps, port.duplicates, rx.dropped);
    $display("  naks sent %0d, received %0d, ignored %0d; replays %0d, timeouts %0d; restarts %0d; window stalls %0d",
             port.naks_sent, port.naks_received, port.naks_ignored, port.replays, port.replay_timeouts,
             port.restarts, port.window_stalls);
    $display("  receiver hunts %0d; board into this port: delivered %0d, skipped %0d at restarts",
             rx.hunts, board.delivered, board.skipped);
  endtask

  initial begin
    #(run_ns * 3 + 50000.0);
    fail("watchdog");
    $finish;
  end

endmodule
