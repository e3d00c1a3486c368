// Deskew FIFO that holds lane words in the core clock until all lanes are released together.
module deskew_fifo #(
  parameter integer DESKEW_DEPTH = 30
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [64:0] in_word,
  input  wire        in_valid,
  input  wire        read,
  input  wire        hunt,
  input  wire        flush,
  output reg  [63:0] head_data,
  output reg         head_marker,
  output reg         head_valid,
  output reg         full,
  output reg         overflow
);

  localparam integer WIDTH = 66;
  localparam [47:0] MARKER_PATTERN = 48'h3F1C_94B2_E6A7;
  localparam [4:0] DEPTH_COUNT = DESKEW_DEPTH[4:0];
  localparam [DESKEW_DEPTH-1:0] FIRST_ENTRY = 1;
  localparam [DESKEW_DEPTH-1:0] SECOND_ENTRY = 2;

  integer entry_index;

  // The ring holds every word including the head, and the head registers hold a copy of the
  // oldest one. Pointers are one-hot, so a pop only rotates them.
  reg [DESKEW_DEPTH-1:0] write_select;
  reg [DESKEW_DEPTH-1:0] second_select;
  reg [4:0]              count;
  reg                    several;

  // STORAGE
  // A marker slot whose pattern was missed is still flagged as a marker, so each entry also
  // records whether the pattern matched. Hunting keeps only matched markers, to avoid pairing two
  // corrupted slots.
  wire push = in_valid && !full;
  wire in_found = in_word[64] && in_word[47:0] == MARKER_PATTERN;
  wire [WIDTH-1:0] in_entry = {in_found, in_word};
  reg  head_found;

  wire [WIDTH*DESKEW_DEPTH-1:0] storage;

  genvar entry;
  generate
    for (entry = 0; entry < DESKEW_DEPTH; entry = entry + 1) begin : g_entry
      wire            entry_clk;
      reg [WIDTH-1:0] entry_word;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (push && write_select[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_word <= in_entry;
      end

      assign storage[WIDTH*entry +: WIDTH] = entry_word;
    end
  endgenerate

  // SECOND WORD
  reg [WIDTH-1:0] second_word;

  always @* begin
    second_word = {WIDTH{1'b0}};
    for (entry_index = 0; entry_index < DESKEW_DEPTH; entry_index = entry_index + 1) begin
      second_word = second_word | (storage[WIDTH*entry_index +: WIDTH] & {WIDTH{second_select[entry_index]}});
    end
  end

  // NEXT HEAD
  // The common read arrives late in the cycle, so the next state is prepared for both of its
  // values and the read only drives the last select.
  wire             discard = head_valid && hunt && !head_found;
  wire [WIDTH-1:0] pop_word = several ? second_word : in_entry;
  wire             pop_valid = several || push;
  wire [WIDTH-1:0] hold_word = head_valid ? {head_found, head_marker, head_data} : in_entry;
  wire             hold_valid = head_valid || push;
  wire [4:0]       count_hold = count + {4'd0, push};
  wire [4:0]       count_pop = count_hold - 5'd1;

  wire [WIDTH-1:0] idle_word = discard ? pop_word : hold_word;
  wire             idle_valid = discard ? pop_valid : hold_valid;
  wire [4:0]       idle_count = discard ? count_pop : count_hold;
  wire             idle_several = discard ? count_pop > 5'd1 : count_hold > 5'd1;
  wire             idle_full = !discard && count_hold == DEPTH_COUNT;

  wire [WIDTH-1:0] read_word = head_valid ? pop_word : hold_word;
  wire             read_valid = head_valid ? pop_valid : hold_valid;
  wire [4:0]       read_count = head_valid ? count_pop : count_hold;
  wire             read_several = head_valid ? count_pop > 5'd1 : count_hold > 5'd1;
  wire             read_full = !head_valid && count_hold == DEPTH_COUNT;

  wire             pop = read ? head_valid : discard;
  wire [WIDTH-1:0] next_word = read ? read_word : idle_word;
  wire             next_valid = read ? read_valid : idle_valid;

  always @(posedge clk) begin
    head_data <= next_word[63:0];
  end

  always @(posedge clk) begin
    if (!rst_n || flush) begin
      head_valid <= 1'b0;
      head_marker <= 1'b0;
      head_found <= 1'b0;
      count <= 5'd0;
      several <= 1'b0;
      full <= 1'b0;
      write_select <= FIRST_ENTRY;
      second_select <= SECOND_ENTRY;
    end else begin
      head_valid <= next_valid;
      head_marker <= next_valid && next_word[64];
      head_found <= next_valid && next_word[65];
      count <= read ? read_count : idle_count;
      several <= read ? read_several : idle_several;
      full <= read ? read_full : idle_full;
      if (pop) begin
        second_select <= {second_select[DESKEW_DEPTH-2:0], second_select[DESKEW_DEPTH-1]};
      end
      if (push) begin
        write_select <= {write_select[DESKEW_DEPTH-2:0], write_select[DESKEW_DEPTH-1]};
      end
    end
  end

  // OVERFLOW
  always @(posedge clk) begin
    if (!rst_n) begin
      overflow <= 1'b0;
    end else begin
      overflow <= in_valid && full && !flush;
    end
  end

endmodule
