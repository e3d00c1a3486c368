// Block lock that finds the lane marker at any bit offset and tracks it every period.
module block_lock (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        enable,
  input  wire        force_hunt,
  input  wire [15:0] cfg_marker_period,
  input  wire [63:0] phy_word,
  output wire [63:0] aligned_word,
  output reg         word_valid,
  output reg         word_marker,
  output reg         marker_found,
  output reg         locked
);

  localparam [47:0] MARKER_PATTERN = 48'h3F1C_94B2_E6A7;

  localparam [1:0] HUNT = 2'd0;
  localparam [1:0] CHECK = 2'd1;
  localparam [1:0] LOCK = 2'd2;

  integer offset_index;
  integer bit_index;

  // MARKER PERIOD COPY
  // The period is copied only while the lane is disabled, so it is static whenever it is used.
  reg [15:0] marker_period;

  always @(posedge clk) begin
    if (!enable) begin
      marker_period <= cfg_marker_period;
    end
  end

  wire [15:0] period_minus_one = marker_period - 16'd1;

  // INPUT WORDS
  reg [63:0] word_now;
  reg [63:0] word_last;

  always @(posedge clk) begin
    word_now <= phy_word;
    word_last <= word_now;
  end

  wire [126:0] window = {word_now[62:0], word_last};

  // PATTERN SEARCH
  reg [63:0] hit;

  always @(posedge clk) begin
    for (offset_index = 0; offset_index < 64; offset_index = offset_index + 1) begin
      hit[offset_index] <= window[offset_index +: 48] == MARKER_PATTERN;
    end
  end

  // HIT REDUCTION
  reg [5:0] offset;
  reg [5:0] first_hit;
  reg       hit_any;
  reg [5:0] hit_first;
  reg       hit_at_offset;

  // The lowest hit is found per byte of offsets and then across the bytes, to keep the encoder
  // shallow.
  reg [7:0] group_any;
  reg [2:0] group_first [0:7];
  integer   group_index;

  always @* begin
    for (group_index = 0; group_index < 8; group_index = group_index + 1) begin
      group_any[group_index] = |hit[8 * group_index +: 8];
      group_first[group_index] = 3'd0;
      for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
        if (hit[8 * group_index + bit_index]) begin
          group_first[group_index] = bit_index[2:0];
        end
      end
    end
    first_hit = 6'd0;
    for (group_index = 7; group_index >= 0; group_index = group_index - 1) begin
      if (group_any[group_index]) begin
        first_hit = {group_index[2:0], group_first[group_index]};
      end
    end
  end

  always @(posedge clk) begin
    hit_any <= |hit;
    hit_first <= first_hit;
    hit_at_offset <= hit[offset];
  end

  // MARKER GRID
  reg [1:0]  state;
  reg [1:0]  hit_count;
  reg [1:0]  miss_count;
  reg [15:0] countdown;
  reg        at_expected;

  wire restart = (state == HUNT) || at_expected;

  always @(posedge clk) begin
    if (restart) begin
      countdown <= period_minus_one;
    end else begin
      countdown <= countdown - 16'd1;
    end
  end

  // LOCK STATE
  always @(posedge clk) begin
    if (!rst_n || !enable || force_hunt) begin
      state <= HUNT;
      hit_count <= 2'd0;
      miss_count <= 2'd0;
      at_expected <= 1'b0;
      word_valid <= 1'b0;
      word_marker <= 1'b0;
      marker_found <= 1'b0;
      locked <= 1'b0;
    end else begin
      at_expected <= !restart && countdown == 16'd1;
      case (state)
        HUNT: begin
          word_valid <= 1'b0;
          word_marker <= 1'b0;
          marker_found <= 1'b0;
          if (hit_any) begin
            state <= CHECK;
            offset <= hit_first;
            hit_count <= 2'd1;
          end
        end
        CHECK: begin
          if (at_expected && hit_at_offset && hit_count == 2'd2) begin
            state <= LOCK;
            miss_count <= 2'd0;
            word_valid <= 1'b1;
            word_marker <= 1'b1;
            marker_found <= 1'b1;
            locked <= 1'b1;
          end else if (at_expected && hit_at_offset) begin
            hit_count <= hit_count + 2'd1;
          end else if (at_expected) begin
            state <= HUNT;
          end
        end
        default: begin
          word_marker <= at_expected;
          marker_found <= at_expected && hit_at_offset;
          if (at_expected && !hit_at_offset && miss_count == 2'd3) begin
            state <= HUNT;
            word_valid <= 1'b0;
            word_marker <= 1'b0;
            marker_found <= 1'b0;
            locked <= 1'b0;
          end else if (at_expected && !hit_at_offset) begin
            miss_count <= miss_count + 2'd1;
          end else if (at_expected) begin
            miss_count <= 2'd0;
          end
        end
      endcase
    end
  end

  // ALIGNMENT
  gearbox u_gearbox (
    .clk          (clk),
    .window       (window),
    .offset       (offset),
    .aligned_word (aligned_word)
  );

endmodule
