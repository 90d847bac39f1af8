module eq_slice_window_buffer
  import eq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [WIN_BITS-1:0] window_in,
  input  logic                window_in_valid,
  output logic [WIN_BITS-1:0] window_out,
  output logic                window_out_valid
);

  localparam int ENTRY_BITS = WIN_BITS + 1;
  localparam int WORD_BITS = 2 * ENTRY_BITS;
  localparam int RAM_BITS = 256;

  // phase count and warm-up
  logic [7:0] count;
  logic       primed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      primed <= 1'b0;
    end else begin
      count <= count + 8'd1;
      primed <= primed | (count == 8'd254);
    end
  end

  // macro control
  // Writes fall on even counts and reads on odd counts. A word written at
  // count c is read back at count c + 251, so its first window reaches the
  // output exactly 256 cycles after it entered. The read address is that
  // write count, registered one cycle ahead.
  logic [7:1] next_read_count;
  logic       access;
  logic       read_select;
  logic [5:0] read_address;

  assign next_read_count = count[7:1] + 7'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
      read_select <= 1'b0;
      read_address <= '0;
    end else begin
      access <= 1'b1;
      read_select <= next_read_count[1];
      read_address <= next_read_count[7:2];
    end
  end

  // both enables of a macro decode from count[0], so that no register
  // state, even a random one before reset, gives a macro a read and a write
  logic [1:0] write_enable;
  logic [1:0] read_enable;
  logic [5:0] write_address;

  assign write_enable[0] = access & ~count[0] & ~count[1];
  assign write_enable[1] = access & ~count[0] & count[1];
  assign read_enable[0] = access & count[0] & ~read_select;
  assign read_enable[1] = access & count[0] & read_select;
  assign write_address = count[7:2];

  // clock gates
  logic pack_enable;
  logic write_data_enable;
  logic pack_clk;
  logic write_data_clk;

  assign pack_enable = rst_n & ~count[0];
  assign write_data_enable = rst_n & count[0];

  eq_clock_gate u_pack_gate (
    .clk        (clk),
    .enable     (pack_enable),
    .test_enable(test_mode),
    .gated_clk  (pack_clk)
  );

  eq_clock_gate u_write_data_gate (
    .clk        (clk),
    .enable     (write_data_enable),
    .test_enable(test_mode),
    .gated_clk  (write_data_clk)
  );

  // write path
  logic [ENTRY_BITS-1:0] pack;
  logic [WORD_BITS-1:0]  write_data;
  logic [RAM_BITS-1:0]   ram_write_data;

  always_ff @(posedge pack_clk) begin
    pack <= {window_in_valid, window_in};
  end

  always_ff @(posedge write_data_clk) begin
    write_data <= {window_in_valid, window_in, pack};
  end

  assign ram_write_data = {{(RAM_BITS - WORD_BITS){1'b0}}, write_data};

  // macros
  // verilator lint_off UNUSEDSIGNAL
  logic [RAM_BITS-1:0] read_data [2];
  // verilator lint_on UNUSEDSIGNAL

  eq_sram_64x256 u_sram_0 (
    .clk    (clk),
    .wr_en  (write_enable[0]),
    .wr_addr(write_address),
    .wr_data(ram_write_data),
    .rd_en  (read_enable[0]),
    .rd_addr(read_address),
    .rd_data(read_data[0])
  );

  eq_sram_64x256 u_sram_1 (
    .clk    (clk),
    .wr_en  (write_enable[1]),
    .wr_addr(write_address),
    .wr_data(ram_write_data),
    .rd_en  (read_enable[1]),
    .rd_addr(read_address),
    .rd_data(read_data[1])
  );

  // read path
  logic [WORD_BITS-1:0] unpack;

  always_ff @(posedge pack_clk) begin
    unpack <= read_data[count[1]][WORD_BITS-1:0];
  end

  // the macros start random, so nothing is trusted until a full lap of
  // writes has followed the reset
  always_ff @(posedge clk) begin
    if (!rst_n || !primed) begin
      window_out <= '0;
      window_out_valid <= 1'b0;
    end else if (count[0]) begin
      {window_out_valid, window_out} <= unpack[ENTRY_BITS-1:0];
    end else begin
      {window_out_valid, window_out} <= unpack[WORD_BITS-1:ENTRY_BITS];
    end
  end

endmodule
