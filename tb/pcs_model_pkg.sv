// Reference model of the Cicada-PCS line and retry protocol, used as the far-end link partner.
package pcs_model_pkg;

  timeunit 1ns;
  timeprecision 10fs;

  // LINE AND FLIT FORMAT
  localparam int LANES = 8;
  localparam int WINDOW = 256;
  localparam bit [47:0] MARKER_PATTERN = 48'h3F1C_94B2_E6A7;
  localparam bit [4:0] MARKER_TAG = 5'b10110;
  localparam bit [31:0] CRC32C_REFLECTED = 32'h82F6_3B78;

  typedef bit [1023:0] flit_t;
  typedef bit [959:0] payload_t;

  typedef struct packed {
    bit [3:0] reserved;
    bit [1:0] echo;
    bit [1:0] epoch;
    bit       init_ack;
    bit       init;
    bit       data;
    bit       nak;
    bit [9:0] ack;
    bit [9:0] seq;
  } header_t;

  typedef enum bit [1:0] {
    LINK_INIT     = 2'd0,
    LINK_INIT_ACK = 2'd1,
    LINK_RUN      = 2'd2
  } link_state_t;

  // FAILURE REPORTING
  int unsigned fail_count = 0;

  function automatic void fail(string message);
    fail_count++;
    if (fail_count <= 25)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (fail_count == 25) begin
      $display("BENCH FAIL stopping after 25 failures");
      $finish;
    end
  endfunction

  // CRC AND FLITS
  function automatic bit [31:0] crc32c(flit_t bytes, int count);
    bit [31:0] crc = '0;
    crc = '1;
    for (int b = 0; b < count; b++) begin
      crc = crc ^ {24'd0, bytes[8*b +: 8]};
      for (int k = 0; k < 8; k++)
        crc = crc[0] ? ((crc >> 1) ^ CRC32C_REFLECTED) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic flit_t seal(flit_t flit);
    flit[1023:992] = crc32c(flit, 124);
    return flit;
  endfunction

  function automatic bit crc_good(flit_t flit);
    return crc32c(flit, 124) == flit[1023:992];
  endfunction

  function automatic flit_t build_flit(header_t header, payload_t payload);
    flit_t flit = '0;
    flit = '0;
    flit[31:0] = header;
    flit[991:32] = payload;
    return seal(flit);
  endfunction

  function automatic header_t header_of(flit_t flit);
    return flit[31:0];
  endfunction

  function automatic payload_t payload_of(flit_t flit);
    return flit[991:32];
  endfunction

  function automatic bit ordinary(header_t header);
    return !header.init && !header.init_ack;
  endfunction

  function automatic int unsigned serial_of(payload_t payload);
    return payload[31:0];
  endfunction

  function automatic bit is_marker(bit [63:0] word);
    return word[47:0] == MARKER_PATTERN && word[55:51] == MARKER_TAG;
  endfunction

  function automatic bit [63:0] marker_word(int lane, bit [7:0] count);
    bit [2:0] lane_bits = '0;
    lane_bits = 3'(lane);
    return {count, MARKER_TAG, lane_bits, MARKER_PATTERN};
  endfunction

  // Signed distance a - b of 8-bit marker counts.
  function automatic int count_distance(bit [7:0] a, bit [7:0] b);
    bit [7:0] difference = '0;
    difference = a - b;
    return int'($signed(difference));
  endfunction

  // RANDOM NUMBERS
  // A private generator keeps runs identical across simulators and seeds.
  class prng;
    bit [63:0] state = '0;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'd1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0)
        return 0;
      value = next();
      return int'(value[62:32] % limit);
    endfunction

    function bit chance(int unsigned per_million);
      return below(1000000) < per_million;
    endfunction

    function payload_t payload(bit [7:0] stream, int unsigned serial);
      payload_t value;
      for (int k = 0; k < 15; k++)
        value[64*k +: 64] = next();
      value[31:0] = serial;
      value[39:32] = stream;
      return value;
    endfunction
  endclass

  // SCRAMBLER
  // history[0] is the most recent line bit, so history[38] is t[j-39] and history[57] is t[j-58].
  class scrambler;
    bit [57:0] history = '0;

    function void clear();
      history = '0;
    endfunction

    function bit [63:0] scramble(bit [63:0] data);
      bit [63:0] line;
      for (int j = 0; j < 64; j++) begin
        line[j] = data[j] ^ history[38] ^ history[57];
        history = {history[56:0], line[j]};
      end
      return line;
    endfunction

    function bit [63:0] descramble(bit [63:0] line);
      bit [63:0] data;
      for (int j = 0; j < 64; j++) begin
        data[j] = line[j] ^ history[38] ^ history[57];
        history = {history[56:0], line[j]};
      end
      return data;
    endfunction

    function void pass(bit [63:0] line);
      for (int j = 0; j < 64; j++)
        history = {history[56:0], line[j]};
    endfunction
  endclass

  // SCOREBOARD
  // Entries are offered in serial order. An entry marked lost may be skipped, because a
  // link restart or a core reset discards it legitimately.
  class scoreboard;
    string name;
    payload_t entry[$];
    bit sent[$];
    bit lost[$];
    int unsigned offered = 0;
    int unsigned delivered = 0;
    int unsigned skipped = 0;
    real last_delivery = 0.0;

    function new(string name);
      this.name = name;
    endfunction

    function void offer(payload_t payload);
      entry.push_back(payload);
      sent.push_back(1'b0);
      lost.push_back(1'b0);
      offered++;
    endfunction

    function int index_of(int unsigned serial);
      int unsigned index;
      if (entry.size() == 0)
        return -1;
      index = serial - serial_of(entry[0]);
      if (index >= entry.size())
        return -1;
      return int'(index);
    endfunction

    function void transmitted(int unsigned serial);
      int index;
      index = index_of(serial);
      if (index >= 0)
        sent[index] = 1'b1;
    endfunction

    function void lose_transmitted();
      foreach (entry[k])
        if (sent[k])
          lost[k] = 1'b1;
    endfunction

    function void lose_all();
      foreach (entry[k])
        lost[k] = 1'b1;
    endfunction

    function int unsigned required();
      int unsigned count;
      count = 0;
      foreach (entry[k])
        if (!lost[k])
          count++;
      return count;
    endfunction

    // True once every entry offered up to serial has been delivered or skipped.
    function bit passed(int unsigned serial);
      int unsigned distance;
      if (entry.size() == 0)
        return 1'b1;
      distance = serial_of(entry[0]) - serial;
      return distance != 0 && distance < 32'h8000_0000;
    endfunction

    function int unsigned last_serial();
      return entry.size() == 0 ? 32'hFFFF_FFFF : serial_of(entry[entry.size() - 1]);
    endfunction

    function void deliver(payload_t payload);
      int index;
      int unsigned serial;
      serial = serial_of(payload);
      index = index_of(serial);
      if (index < 0) begin
        if (entry.size() == 0)
          fail($sformatf("%s: flit serial %0d delivered with nothing outstanding (duplicate or corrupt)",
                         name, serial));
        else
          fail($sformatf("%s: flit serial %0d delivered, next expected serial %0d (duplicate, corrupt or misordered)",
                         name, serial, serial_of(entry[0])));
        return;
      end
      for (int k = 0; k < index; k++)
        if (!lost[k]) begin
          fail($sformatf("%s: flit serial %0d delivered before serial %0d, which no restart discarded",
                         name, serial, serial_of(entry[k])));
          break;
        end
      if (entry[index] != payload) begin
        int first;
        int last;
        first = -1;
        last = -1;
        for (int b = 0; b < 120; b++)
          if (entry[index][8*b +: 8] != payload[8*b +: 8]) begin
            if (first < 0)
              first = b + 4;
            last = b + 4;
          end
        fail($sformatf("%s: payload of flit serial %0d differs from the one offered in bytes %0d to %0d",
                       name, serial, first, last));
      end
      for (int k = 0; k <= index; k++) begin
        void'(entry.pop_front());
        void'(sent.pop_front());
        void'(lost.pop_front());
      end
      skipped += index;
      delivered++;
      last_delivery = $realtime;
    endfunction
  endclass

  // LINK ENDPOINT
  // Sequence numbers, acks, NAKs, replay and link start of one port, timed in ns.
  class link_endpoint;
    string name;
    link_state_t state = LINK_INIT;
    bit [1:0] own_epoch = '0;
    bit [1:0] far_epoch = '0;
    real replay_timeout_ns = 0.0;
    real nak_timeout_ns = 0.0;

    // sender
    bit [9:0] next_seq = '0;
    bit [9:0] oldest = '0;
    bit [9:0] replay_seq = '0;
    bit replaying = 0;
    payload_t store[1024];
    real timer_start = 0.0;
    payload_t outbox[$];
    bit send_enable = 0;
    bit ack_frozen = 0;
    bit [9:0] frozen_ack = '0;
    int bogus_ack_requests = 0;
    int bogus_nak_requests = 0;
    bit [9:0] highest_seen = '0;
    int nak_ahead_requests = 0;        // NAKs that claim flits up to highest_seen + nak_ahead
    int nak_ahead = 0;
    bit ignore_naks = 0;               // NAKs are taken as plain acks, so no replay follows
    scoreboard send_board;

    // crafted flits go out first; while hold is set the filler replaces every other flit
    header_t crafted_header[$];
    payload_t crafted_payload[$];
    bit hold = 0;
    header_t filler = '0;

    // receiver
    bit [9:0] expected = '0;
    bit nak_armed = 0;
    bit nak_pending = 0;
    bit nak_timer_running = 0;
    real nak_sent_at = 0.0;
    int unsigned drop_per_million = 0;
    prng rng;
    scoreboard receive_board;
    payload_t inbox[$];            // delivered flits when no scoreboard takes them
    int inbox_limit = 0;               // room of the receive output, 0 for unlimited

    // counts
    int unsigned sent_new = 0, sent_replay = 0, sent_null = 0;
    int unsigned naks_scheduled = 0, naks_sent = 0, naks_received = 0, naks_ignored = 0, acks_ignored = 0;
    int unsigned replays = 0, replay_timeouts = 0, window_stalls = 0;
    int unsigned crc_errors = 0, seq_gaps = 0, duplicates = 0, no_room = 0, accepted = 0, data_received = 0;
    int unsigned init_dropped = 0, restarts = 0, clears = 0, local_resets = 0;

    function new(string name, bit [63:0] seed);
      this.name = name;
      rng = new(seed);
      replay_timeout_ns = 2000.0;
      nak_timeout_ns = 1000.0;
      send_enable = 1'b1;
      state = LINK_INIT;
      clear_state();
      clears = 0;
    endfunction

    function bit [9:0] outstanding();
      return next_seq - oldest;
    endfunction

    function void clear_state();
      init_dropped += outstanding();
      if (send_board != null)
        send_board.lose_transmitted();
      next_seq = '0;
      oldest = '0;
      replay_seq = '0;
      replaying = 1'b0;
      expected = '0;
      nak_armed = 1'b1;
      nak_pending = 1'b0;
      nak_timer_running = 1'b0;
      clears++;
    endfunction

    // Local reset or restart: the port goes back to INIT with its next epoch.
    function void restart();
      clear_state();
      state = LINK_INIT;
      own_epoch = own_epoch + 2'd1;
      local_resets++;
    endfunction

    function void craft(header_t header, payload_t payload = '0);
      crafted_header.push_back(header);
      crafted_payload.push_back(payload);
    endfunction

    function void poll(real now);
      if (outstanding() != 0 && now - timer_start >= replay_timeout_ns) begin
        replaying = 1'b1;
        replay_seq = oldest;
        replays++;
        replay_timeouts++;
        timer_start = now;
      end
      if (nak_timer_running && now - nak_sent_at >= nak_timeout_ns) begin
        nak_timer_running = 1'b0;
        nak_armed = 1'b1;
      end
    endfunction

    function void request_nak();
      if (nak_armed) begin
        naks_scheduled++;
        nak_armed = 1'b0;
        nak_pending = 1'b1;
      end
    endfunction

    // The flit for the next line slot. corrupt is set when the flit must be damaged on the line.
    function flit_t next_flit(real now, output bit corrupt);
      header_t header;
      payload_t payload;
      header = '0;
      payload = '0;
      corrupt = 1'b0;
      poll(now);
      if (crafted_header.size() > 0) begin
        header = crafted_header.pop_front();
        payload = crafted_payload.pop_front();
        return build_flit(header, payload);
      end
      if (hold)
        return build_flit(filler, payload);
      header.ack = ack_frozen ? frozen_ack : expected - 10'd1;
      if (state != LINK_INIT)
        header.echo = far_epoch;

      if (state == LINK_RUN && nak_ahead_requests > 0) begin
        // a good NAK that claims flits still on the line, to meet the newest flit in flight
        header.ack = highest_seen + 10'(nak_ahead);
        header.nak = 1'b1;
        nak_ahead_requests--;
        sent_null++;
        return build_flit(header, payload);
      end

      if (state == LINK_RUN && (bogus_ack_requests > 0 || bogus_nak_requests > 0)) begin
        // null flit with a false ack or NAK, sent with a bad CRC so it must never be acted on
        if (bogus_ack_requests > 0) begin
          header.ack = highest_seen;
          bogus_ack_requests--;
        end else begin
          header.nak = 1'b1;
          bogus_nak_requests--;
        end
        corrupt = 1'b1;
        sent_null++;
        return build_flit(header, payload);
      end

      if (state == LINK_INIT) begin
        header.init = 1'b1;
        header.epoch = own_epoch;
        sent_null++;
      end else if (state == LINK_INIT_ACK) begin
        header.init_ack = 1'b1;
        header.epoch = own_epoch;
        sent_null++;
      end else if (replaying) begin
        header.data = 1'b1;
        header.seq = replay_seq;
        payload = store[replay_seq];
        sent_replay++;
        replay_seq = replay_seq + 10'd1;
        if (replay_seq == next_seq)
          replaying = 1'b0;
      end else if (send_enable && outbox.size() > 0 && outstanding() < WINDOW) begin
        header.data = 1'b1;
        header.seq = next_seq;
        payload = outbox.pop_front();
        store[next_seq] = payload;
        if (outstanding() == 0)
          timer_start = now;
        next_seq = next_seq + 10'd1;
        sent_new++;
        if (send_board != null)
          send_board.transmitted(serial_of(payload));
      end else begin
        if (send_enable && outbox.size() > 0)
          window_stalls++;
        sent_null++;
      end

      if (nak_pending) begin
        header.nak = 1'b1;
        nak_pending = 1'b0;
        nak_timer_running = 1'b1;
        nak_sent_at = now;
        naks_sent++;
      end
      return build_flit(header, payload);
    endfunction

    function void take_ack(header_t header, real now);
      bit [9:0] distance;
      distance = header.ack - (oldest - 10'd1);
      if (distance > outstanding()) begin
        acks_ignored++;
        if (header.nak)
          naks_ignored++;
        return;
      end
      if (header.ack + 10'd1 != oldest) begin
        oldest = header.ack + 10'd1;
        timer_start = now;
      end
      if (replaying && (replay_seq - oldest) > outstanding())
        replay_seq = oldest;
      if (replaying && replay_seq == next_seq)
        replaying = 1'b0;
      if (header.nak && ignore_naks)
        naks_ignored++;
      else if (header.nak) begin
        naks_received++;
        if (outstanding() != 0) begin
          replaying = 1'b1;
          replay_seq = oldest;
          replays++;
          timer_start = now;
        end
      end
    endfunction

    function void take_data(header_t header, payload_t payload);
      bit [9:0] distance;
      distance = header.seq - expected;
      data_received++;
      if (distance == 0) begin
        if ((drop_per_million != 0 && rng.chance(drop_per_million)) ||
            (inbox_limit != 0 && inbox.size() >= inbox_limit)) begin
          no_room++;
          request_nak();
          return;
        end
        accepted++;
        expected = expected + 10'd1;
        nak_armed = 1'b1;
        nak_timer_running = 1'b0;
        if (receive_board != null)
          receive_board.deliver(payload);
        else
          inbox.push_back(payload);
      end else if (distance < 10'd512) begin
        seq_gaps++;
        request_nak();
      end else begin
        duplicates++;
      end
    endfunction

    // dropped marks a good flit that the line damaged on purpose, whose header is still known.
    function void receive(flit_t flit, bit good, bit dropped, real now);
      header_t header;
      header = header_of(flit);
      poll(now);
      if (dropped && header.data && (header.seq - highest_seen) < 10'd512)
        highest_seen = header.seq;
      if (!good) begin
        crc_errors++;
        if (state != LINK_INIT)
          request_nak();
        return;
      end
      if (header.data && (header.seq - highest_seen) < 10'd512)
        highest_seen = header.seq;
      // LINK START
      if (header.init) begin
        if (state == LINK_RUN) begin
          clear_state();
          restarts++;
          state = LINK_INIT_ACK;
        end else if (state == LINK_INIT_ACK && header.epoch != far_epoch)
          clear_state();
        far_epoch = header.epoch;
        if (state == LINK_INIT)
          state = LINK_INIT_ACK;
        return;
      end
      if (header.init_ack) begin
        if (state == LINK_RUN) begin
          if (header.epoch != far_epoch) begin
            far_epoch = header.epoch;
            clear_state();
            restarts++;
            state = LINK_INIT_ACK;
          end
        end else if (header.echo == own_epoch) begin
          if (state == LINK_INIT)
            state = LINK_INIT_ACK;
          else if (header.epoch == far_epoch)
            state = LINK_RUN;
          else
            clear_state();
          far_epoch = header.epoch;
        end
        return;
      end
      if (state == LINK_INIT)
        return;
      if (state == LINK_INIT_ACK) begin
        if (header.echo != own_epoch)
          return;
        state = LINK_RUN;
      end
      take_ack(header, now);
      if (header.data)
        take_data(header, payload_of(flit));
    endfunction
  endclass

  // LINE TRANSMITTER
  // Marker insertion, scrambling and line errors for eight lanes. Line errors flip one
  // bit in bits 0 to 5 of a data word, so the descrambler's three copies of it stay in
  // that word and exactly one flit is damaged.
  class line_transmitter;
    link_endpoint source;
    prng rng;
    int period = 0;
    int position = 0;
    bit [7:0] count = '0;
    bit second_half = 0;
    flit_t flit = '0;
    bit flit_corrupt = 0;
    int corrupt_half = 0;
    int corrupt_lane = 0;
    int corrupt_bit = 0;
    scrambler lane_scrambler[LANES];
    bit [LANES-1:0] marker_fault = '0;     // markers damaged on the line
    bit [LANES-1:0] lane_id_fault = '0;    // markers sent with the next lane's number
    bit [LANES-1:0] lane_silent = '0;
    bit [63:0] marker_flips[LANES][$];     // XOR masks for the next markers of each lane
    int unsigned error_per_million = 0;
    int corrupt_requests = 0;          // damage the next data flits sent in RUN
    int corrupt_nak_requests = 0;      // damage the next flits that carry a NAK
    bit [63:0] words[LANES];
    real last_flit_time = 0.0;

    // counts and a log of every flit put on the line
    int unsigned flits = 0, corrupted = 0, markers = 0;
    bit logging = 0;
    flit_t log_flit[$];
    bit log_corrupt[$];

    function new(link_endpoint source, bit [63:0] seed, int period);
      this.source = source;
      this.period = period;
      rng = new(seed);
      foreach (lane_scrambler[lane])
        lane_scrambler[lane] = new();
      restart();
    endfunction

    function void restart();
      position = 0;
      count = '0;
      second_half = 1'b0;
      foreach (lane_scrambler[lane])
        lane_scrambler[lane].clear();
    endfunction

    function void tick(real now);
      if (position == 0) begin
        for (int lane = 0; lane < LANES; lane++) begin
          bit [63:0] marker;
          marker = marker_word(lane_id_fault[lane] ? lane + 1 : lane, count);
          lane_scrambler[lane].pass(marker);
          if (marker_fault[lane])
            marker[7:0] = ~marker[7:0];
          if (marker_flips[lane].size() > 0)
            marker = marker ^ marker_flips[lane].pop_front();
          words[lane] = marker;
        end
        count = count + 8'd1;
        markers++;
      end else begin
        int half;
        if (!second_half) begin
          bit forced;
          flit = source.next_flit(now, forced);
          flit_corrupt = forced;
          if (corrupt_requests > 0 && source.state == LINK_RUN && header_of(flit).data) begin
            flit_corrupt = 1'b1;
            corrupt_requests--;
          end else if (corrupt_nak_requests > 0 && header_of(flit).nak) begin
            flit_corrupt = 1'b1;
            corrupt_nak_requests--;
          end else if (error_per_million != 0 && rng.chance(error_per_million))
            flit_corrupt = 1'b1;
          corrupt_half = int'(rng.below(2));
          corrupt_lane = int'(rng.below(LANES));
          corrupt_bit = int'(rng.below(6));
          flits++;
          if (flit_corrupt)
            corrupted++;
          if (logging) begin
            log_flit.push_back(flit);
            log_corrupt.push_back(flit_corrupt);
          end
          last_flit_time = now;
        end
        half = second_half ? 1 : 0;
        for (int lane = 0; lane < LANES; lane++) begin
          bit [63:0] line;
          line = lane_scrambler[lane].scramble(flit[512*half + 64*lane +: 64]);
          if (flit_corrupt && half == corrupt_half && lane == corrupt_lane)
            line[corrupt_bit] = ~line[corrupt_bit];
          words[lane] = line;
        end
        second_half = !second_half;
      end
      for (int lane = 0; lane < LANES; lane++)
        if (lane_silent[lane])
          words[lane] = '0;
      position = (position + 1 == period) ? 0 : position + 1;
    endfunction
  endclass

  // LINE CHANNEL
  // Per-lane skew in words and bit offset between a transmitter and the PHY ports.
  class lane_queue;
    bit [63:0] word[$];
    int position[$];                   // place in the marker period, -1 for inserted skew
  endclass

  class line_channel;
    line_transmitter source;
    lane_queue pending[LANES];
    bit [63:0] previous[LANES];
    int offset[LANES];
    int last_position[LANES];          // place of the word last handed to each lane's pins

    function new(line_transmitter source);
      this.source = source;
      foreach (pending[lane]) begin
        pending[lane] = new();
        previous[lane] = '0;
        offset[lane] = 0;
        last_position[lane] = -1;
      end
    endfunction

    function void generate_words(real now);
      int position;
      position = source.position;
      source.tick(now);
      for (int lane = 0; lane < LANES; lane++) begin
        pending[lane].word.push_back(source.words[lane]);
        pending[lane].position.push_back(position);
      end
    endfunction

    // A positive change delays the lane by that many words, a negative one advances it.
    function void add_skew(int lane, int words, real now);
      if (words > 0) begin
        for (int k = 0; k < words; k++) begin
          pending[lane].word.push_front('0);
          pending[lane].position.push_front(-1);
        end
      end else begin
        for (int k = 0; k < -words; k++) begin
          if (pending[lane].word.size() == 0)
            generate_words(now);
          void'(pending[lane].word.pop_front());
          void'(pending[lane].position.pop_front());
        end
      end
    endfunction

    function bit [63:0] next_word(int lane, real now);
      bit [63:0] aligned;
      bit [127:0] joined;
      if (pending[lane].word.size() == 0)
        generate_words(now);
      aligned = pending[lane].word.pop_front();
      last_position[lane] = pending[lane].position.pop_front();
      joined = {aligned, previous[lane]};
      previous[lane] = aligned;
      return joined[64 - offset[lane] +: 64];
    endfunction
  endclass

  // LANE RECEIVER
  // Block lock over all 64 bit offsets, descrambling and marker checks for one lane.
  class lane_receiver;
    int lane = 0;
    int period = 0;
    bit [63:0] previous = '0;
    bit locked = 0;
    int offset = 0;
    int candidate = 0;
    int hits = 0;
    int since = 0;
    scrambler descrambler;
    int unsigned lock_losses = 0, lane_id_errors = 0;
    bit [63:0] word = '0;
    bit [7:0] count = '0;

    function new(int lane, int period);
      this.lane = lane;
      this.period = period;
      descrambler = new();
      candidate = -1;
    endfunction

    function void unlock();
      if (locked)
        lock_losses++;
      locked = 1'b0;
      hits = 0;
      candidate = -1;
    endfunction

    // Returns 0 for nothing, 1 for a data word and 2 for a marker, with word and count set.
    function int push(bit [63:0] phy);
      bit [127:0] joined;
      bit [63:0] aligned;
      joined = {phy, previous};
      previous = phy;
      since++;
      if (locked) begin
        aligned = joined[offset +: 64];
        if (since == period) begin
          since = 0;
          if (!is_marker(aligned)) begin
            unlock();
            return 0;
          end
          descrambler.pass(aligned);
          count = aligned[63:56];
          if (aligned[50:48] != 3'(lane))
            lane_id_errors++;
          return 2;
        end
        if (is_marker(aligned)) begin
          unlock();
          candidate = offset;
          hits = 1;
          since = 0;
          return 0;
        end
        word = descrambler.descramble(aligned);
        return 1;
      end
      for (int k = 0; k < 64; k++)
        if (is_marker(joined[k +: 64])) begin
          if (k == candidate && since == period)
            hits++;
          else begin
            candidate = k;
            hits = 1;
          end
          since = 0;
          if (hits >= 2) begin
            locked = 1'b1;
            offset = k;
            descrambler.pass(joined[k +: 64]);
            count = joined[k+56 +: 8];
            return 2;
          end
          return 0;
        end
      return 0;
    endfunction
  endclass

  // LINE RECEIVER
  // Deskew on marker counts, flit assembly and CRC check for eight lanes.
  class lane_fifo;
    bit [72:0] entry[$];   // {marker, count, word}
  endclass

  class line_receiver;
    lane_receiver lane_rx[LANES];
    lane_fifo fifo[LANES];
    bit aligned = 0;
    bit second_half = 0;
    bit [511:0] first_half = '0;
    prng rng;
    int unsigned drop_per_million = 0;
    int drop_requests = 0;             // drop the next good data flits
    int unsigned hunts = 0, flits = 0, bad_flits = 0, dropped = 0, markers = 0;
    int unsigned count_skips = 0;      // aligned markers whose count is not the last one plus 1
    bit [7:0] last_count = '0;
    flit_t out_flit[$];
    bit out_good[$];
    bit out_dropped[$];
    real out_time[$];

    function new(int period, bit [63:0] seed);
      rng = new(seed);
      for (int lane = 0; lane < LANES; lane++) begin
        lane_rx[lane] = new(lane, period);
        fifo[lane] = new();
      end
    endfunction

    function void restart();
      for (int lane = 0; lane < LANES; lane++) begin
        lane_rx[lane].unlock();
        fifo[lane].entry.delete();
      end
      aligned = 1'b0;
      second_half = 1'b0;
    endfunction

    function void hunt();
      if (aligned)
        hunts++;
      aligned = 1'b0;
      second_half = 1'b0;
    endfunction

    function bit all_locked();
      for (int lane = 0; lane < LANES; lane++)
        if (!lane_rx[lane].locked)
          return 1'b0;
      return 1'b1;
    endfunction

    function void push(int lane, bit [63:0] phy, real now);
      int kind;
      bit was_locked;
      was_locked = lane_rx[lane].locked;
      kind = lane_rx[lane].push(phy);
      if (was_locked && !lane_rx[lane].locked)
        hunt();
      if (kind != 0) begin
        fifo[lane].entry.push_back({kind == 2, lane_rx[lane].count, lane_rx[lane].word});
        if (fifo[lane].entry.size() > 1024)
          void'(fifo[lane].entry.pop_front());
      end
      drain(now);
    endfunction

    function void drain(real now);
      forever begin
        bit [72:0] head[LANES];
        int marker_lanes;
        for (int lane = 0; lane < LANES; lane++)
          if (fifo[lane].entry.size() == 0)
            return;
        marker_lanes = 0;
        for (int lane = 0; lane < LANES; lane++) begin
          head[lane] = fifo[lane].entry[0];
          if (head[lane][72])
            marker_lanes++;
        end

        if (!aligned) begin
          int newest;
          bit equal;
          if (marker_lanes != LANES) begin
            for (int lane = 0; lane < LANES; lane++)
              if (!head[lane][72])
                void'(fifo[lane].entry.pop_front());
            continue;
          end
          newest = 0;
          equal = 1'b1;
          for (int lane = 1; lane < LANES; lane++) begin
            if (head[lane][71:64] != head[0][71:64])
              equal = 1'b0;
            if (count_distance(head[lane][71:64], head[newest][71:64]) > 0)
              newest = lane;
          end
          if (equal) begin
            last_count = head[0][71:64];
            for (int lane = 0; lane < LANES; lane++)
              void'(fifo[lane].entry.pop_front());
            aligned = 1'b1;
            second_half = 1'b0;
            markers++;
            continue;
          end
          for (int lane = 0; lane < LANES; lane++)
            if (head[lane][71:64] != head[newest][71:64])
              void'(fifo[lane].entry.pop_front());
          continue;
        end

        if (marker_lanes == LANES) begin
          bit equal;
          equal = 1'b1;
          for (int lane = 1; lane < LANES; lane++)
            if (head[lane][71:64] != head[0][71:64])
              equal = 1'b0;
          if (!equal || second_half) begin
            hunt();
            continue;
          end
          if (head[0][71:64] != last_count + 8'd1)
            count_skips++;
          last_count = head[0][71:64];
          for (int lane = 0; lane < LANES; lane++)
            void'(fifo[lane].entry.pop_front());
          markers++;
          continue;
        end
        if (marker_lanes != 0) begin
          hunt();
          continue;
        end

        begin
          bit [511:0] half;
          for (int lane = 0; lane < LANES; lane++) begin
            half[64*lane +: 64] = head[lane][63:0];
            void'(fifo[lane].entry.pop_front());
          end
          if (!second_half) begin
            first_half = half;
            second_half = 1'b1;
          end else begin
            flit_t flit;
            bit good;
            bit drop;
            flit = {half, first_half};
            second_half = 1'b0;
            good = crc_good(flit);
            drop = 1'b0;
            if (good && drop_requests > 0 && header_of(flit).data) begin
              drop = 1'b1;
              drop_requests--;
            end else if (good && drop_per_million != 0 && rng.chance(drop_per_million))
              drop = 1'b1;
            flits++;
            if (!good)
              bad_flits++;
            if (drop)
              dropped++;
            out_flit.push_back(flit);
            out_good.push_back(good && !drop);
            out_dropped.push_back(drop);
            out_time.push_back(now);
          end
        end
      end
    endfunction
  endclass

endpackage
