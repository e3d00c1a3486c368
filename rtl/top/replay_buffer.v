// Replay buffer of the last 256 flits, two rows of four SRAM columns.
module replay_buffer (
  input          clk,
  input          rst_n,
  input          row0_enable,
  input          row0_write,
  input  [7:0]   row0_address,
  input          row1_enable,
  input          row1_write,
  input  [7:0]   row1_address,
  input  [511:0] write_data,
  output [511:0] read_data0,
  output [511:0] read_data1
);

  // ROW COMMAND REGISTERS
  reg       row0_enable_q;
  reg       row0_write_q;
  reg [7:0] row0_address_q;
  reg       row0_read_q;   // macro output valid this cycle
  reg       row1_enable_q;
  reg       row1_write_q;
  reg [7:0] row1_address_q;
  reg       row1_read_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      row0_enable_q <= 1'b0;
      row0_write_q <= 1'b0;
      row0_read_q <= 1'b0;
      row1_enable_q <= 1'b0;
      row1_write_q <= 1'b0;
      row1_read_q <= 1'b0;
    end else begin
      row0_enable_q <= row0_enable;
      row0_write_q <= row0_write;
      row0_read_q <= row0_enable_q & ~row0_write_q;
      row1_enable_q <= row1_enable;
      row1_write_q <= row1_write;
      row1_read_q <= row1_enable_q & ~row1_write_q;
    end
  end

  always @(posedge clk) begin
    row0_address_q <= row0_address;
    row1_address_q <= row1_address;
  end

  // MACROS
  wire [511:0] row0_out;
  wire [511:0] row1_out;

  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : g_column
      sram_256x128 u_row0 (
        .clk          (clk),
        .chip_enable  (row0_enable_q),
        .write_enable (row0_write_q),
        .address      (row0_address_q),
        .write_data   (write_data[128 * column +: 128]),
        .read_data    (row0_out[128 * column +: 128])
      );
      sram_256x128 u_row1 (
        .clk          (clk),
        .chip_enable  (row1_enable_q),
        .write_enable (row1_write_q),
        .address      (row1_address_q),
        .write_data   (write_data[128 * column +: 128]),
        .read_data    (row1_out[128 * column +: 128])
      );
    end
  endgenerate

  // READ DATA REGISTERS
  // The macro output is valid for one cycle only, so every read is captured.
  reg [511:0] read_data0_q;
  reg [511:0] read_data1_q;

  always @(posedge clk) begin
    if (row0_read_q)
      read_data0_q <= row0_out;
    if (row1_read_q)
      read_data1_q <= row1_out;
  end

  assign read_data0 = read_data0_q;
  assign read_data1 = read_data1_q;

endmodule
