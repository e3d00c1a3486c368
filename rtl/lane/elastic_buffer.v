// Elastic buffer: asynchronous FIFO of 8 lane words from the recovered clock to the core clock.
module elastic_buffer (
  input  wire        write_clk,
  input  wire        write_rst_n,
  input  wire        read_clk,
  input  wire        read_rst_n,
  input  wire        scan_mode,
  input  wire        scan_en,
  input  wire [64:0] write_word,
  input  wire        write_valid,
  output reg         overflow,
  output reg  [64:0] read_word,
  output reg         read_valid,
  output wire        read_side_rst_n
);

  localparam integer DEPTH = 8;
  localparam integer WIDTH = 65;

  // RESET CROSSING
  wire read_reset_synced;
  wire read_reset_in_write;
  wire write_reset_synced;
  wire write_reset_in_read;
  wire write_side_rst_n;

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

  assign read_side_rst_n = read_rst_n & write_reset_in_read;

  // WRITE POINTER
  reg  [3:0] write_pointer;
  reg  [3:0] write_pointer_gray;
  wire [3:0] read_pointer_synced;
  reg  [3:0] read_pointer_gray;

  sync_cell #(
    .WIDTH (4)
  ) u_sync_read_pointer (
    .clk (write_clk),
    .d   (read_pointer_gray),
    .q   (read_pointer_synced)
  );

  wire       buffer_full = write_pointer_gray == {~read_pointer_synced[3:2], read_pointer_synced[1:0]};
  wire       write_now = write_side_rst_n && write_valid && !buffer_full;
  wire [3:0] write_pointer_next = write_pointer + 4'd1;

  always @(posedge write_clk) begin
    if (!write_side_rst_n) begin
      write_pointer <= 4'd0;
      write_pointer_gray <= 4'd0;
      overflow <= 1'b0;
    end else begin
      overflow <= write_valid && buffer_full;
      if (write_now) begin
        write_pointer <= write_pointer_next;
        write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

  // STORAGE
  wire [WIDTH*DEPTH-1:0] storage;

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      localparam [2:0] INDEX = entry;

      wire           entry_clk;
      reg [WIDTH-1:0] entry_word;

      clock_gate u_clock_gate (
        .clk         (write_clk),
        .enable      (write_now && write_pointer[2:0] == INDEX),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_word <= write_word;
      end

      assign storage[WIDTH*entry +: WIDTH] = entry_word;
    end
  endgenerate

  // READ POINTER
  reg  [3:0] read_pointer;
  wire [3:0] write_pointer_synced;

  sync_cell #(
    .WIDTH (4)
  ) u_sync_write_pointer (
    .clk (read_clk),
    .d   (write_pointer_gray),
    .q   (write_pointer_synced)
  );

  wire       read_now = read_side_rst_n && read_pointer_gray != write_pointer_synced;
  wire [3:0] read_pointer_next = read_pointer + 4'd1;

  always @(posedge read_clk) begin
    if (!read_side_rst_n) begin
      read_pointer <= 4'd0;
      read_pointer_gray <= 4'd0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_now;
      if (read_now) begin
        read_pointer <= read_pointer_next;
        read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  // READ DATA
  // The output register is clocked only on a read, so it never samples an entry being written.
  wire read_word_clk;

  clock_gate u_read_clock_gate (
    .clk         (read_clk),
    .enable      (read_now),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  always @(posedge read_word_clk) begin
    read_word <= storage[WIDTH*read_pointer[2:0] +: WIDTH];
  end

endmodule
