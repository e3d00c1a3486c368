// Transmit FIFO: asynchronous FIFO of 16 lane words from the core clock to the transmit clock.
module tx_fifo (
  input  wire        write_clk,
  input  wire        write_rst_n,
  input  wire        read_clk,
  input  wire        read_rst_n,
  input  wire        scan_mode,
  input  wire        scan_en,
  input  wire        write_request,
  input  wire        write_enable,
  input  wire [63:0] write_word,
  output reg         almost_full,
  output wire        write_side_rst_n,
  input  wire        read_start,
  input  wire        send_enable,
  output reg  [63:0] read_word,
  output reg         underflow
);

  localparam integer DEPTH = 16;
  localparam integer WIDTH = 64;

  integer bit_index;

  // RESET CROSSING
  wire read_reset_synced;
  wire read_reset_in_write;
  wire write_reset_synced;
  wire write_reset_in_read;

  reset_sync u_read_reset_sync (
    .clk       (write_clk),
    .rst_n     (read_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (read_reset_synced)
  );

  reset_pipe u_read_reset_pipe (
    .clk       (write_clk),
    .rst_n     (read_reset_synced),
    .rst_n_out (read_reset_in_write)
  );

  reset_sync u_write_reset_sync (
    .clk       (read_clk),
    .rst_n     (write_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (write_reset_synced)
  );

  reset_pipe u_write_reset_pipe (
    .clk       (read_clk),
    .rst_n     (write_reset_synced),
    .rst_n_out (write_reset_in_read)
  );

  // The write side's reset passes two more flops, so the read side has stopped reading before
  // the cleared write pointer reaches it.
  reset_pipe u_write_side_pipe (
    .clk       (write_clk),
    .rst_n     (write_rst_n & read_reset_in_write),
    .rst_n_out (write_side_rst_n)
  );

  wire read_side_rst_n = read_rst_n & write_reset_in_read;

  // WRITE POINTER
  reg  [4:0] write_pointer;
  reg  [4:0] write_pointer_gray;
  reg  [4:0] read_pointer_gray;
  wire [4:0] read_pointer_synced;

  sync_cell #(
    .WIDTH (5)
  ) u_sync_read_pointer (
    .clk (write_clk),
    .d   (read_pointer_gray),
    .q   (read_pointer_synced)
  );

  wire       write_now = write_side_rst_n && write_enable;
  wire [4:0] write_pointer_next = write_pointer + 5'd1;

  always @(posedge write_clk) begin
    if (!write_side_rst_n) begin
      write_pointer <= 5'd0;
      write_pointer_gray <= 5'd0;
    end else if (write_now) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // ALMOST FULL
  // Writes are counted as they are requested, one clock before they reach the storage, and the
  // flag is raised at two free entries so that the two writes still in flight always fit.
  reg [4:0] read_pointer_decoded;
  reg [4:0] read_pointer_binary;
  reg [4:0] requested;

  always @* begin
    read_pointer_decoded[4] = read_pointer_synced[4];
    for (bit_index = 3; bit_index >= 0; bit_index = bit_index - 1) begin
      read_pointer_decoded[bit_index] = read_pointer_decoded[bit_index + 1] ^ read_pointer_synced[bit_index];
    end
  end

  wire [4:0] used = requested - read_pointer_binary;

  always @(posedge write_clk) begin
    if (!write_side_rst_n) begin
      read_pointer_binary <= 5'd0;
      requested <= 5'd0;
      almost_full <= 1'b1;
    end else begin
      read_pointer_binary <= read_pointer_decoded;
      requested <= requested + {4'd0, write_request};
      almost_full <= write_request ? used >= 5'd13 : used >= 5'd14;
    end
  end

  // STORAGE
  wire [WIDTH*DEPTH-1:0] storage;

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      localparam [3:0] INDEX = entry;

      wire            entry_clk;
      reg [WIDTH-1:0] entry_word;

      clock_gate u_clock_gate (
        .clk         (write_clk),
        .enable      (write_now && write_pointer[3:0] == INDEX),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_word <= write_word;
      end

      assign storage[WIDTH*entry +: WIDTH] = entry_word;
    end
  endgenerate

  // READ SIDE
  reg  [4:0] read_pointer;
  wire [4:0] write_pointer_synced;

  sync_cell #(
    .WIDTH (5)
  ) u_sync_write_pointer (
    .clk (read_clk),
    .d   (write_pointer_gray),
    .q   (write_pointer_synced)
  );

  wire       reading = read_side_rst_n && read_start;
  wire       fifo_empty = read_pointer_gray == write_pointer_synced;
  wire       read_now = reading && !fifo_empty;
  wire [4:0] read_pointer_next = read_pointer + 5'd1;

  // An empty read sends zero, and the gating also keeps an entry under write off the output.
  wire [WIDTH-1:0] selected_word = storage[WIDTH*read_pointer[3:0] +: WIDTH];

  always @(posedge read_clk) begin
    if (!read_side_rst_n) begin
      read_pointer <= 5'd0;
      read_pointer_gray <= 5'd0;
      read_word <= {WIDTH{1'b0}};
    end else begin
      read_word <= selected_word & {WIDTH{read_now && send_enable}};
      if (read_now) begin
        read_pointer <= read_pointer_next;
        read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  // UNDERFLOW
  always @(posedge read_clk) begin
    if (!read_rst_n) begin
      underflow <= 1'b0;
    end else if (reading && fifo_empty) begin
      underflow <= 1'b1;
    end
  end

endmodule
