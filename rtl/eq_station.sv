module eq_station
  import eq_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  // trunk tap
  input  logic [(TAPS + 2) * 24-1:0]  trunk_field,
  input  logic                        trunk_flag,
  input  logic                        trunk_live,
  // windows to the row
  output logic [WIN_BITS-1:0]         win_data_west,
  output logic [WIN_BITS-1:0]         win_data_east,
  output logic                        win_valid,
  output logic                        slice_rst_n,
  // settings
  input  logic [3:0]                  cfg_soft_shift,
  input  logic [15:0]                 cfg_amp,
  output logic [3:0]                  slice_soft_shift,
  output logic [15:0]                 slice_amp,
  // tap broadcast
  input  logic [TAPS_BUS-1:0]         broadcast_taps,
  input  logic                        broadcast_epoch,
  input  logic                        broadcast_load,
  output logic [TAPS_BUS-1:0]         tap_data,
  output logic                        tap_epoch,
  output logic                        tap_load,
  // gradients
  input  logic [GRAD_BUS-1:0]         grad_data_west,
  input  logic                        grad_valid_west,
  input  logic                        grad_epoch_west,
  input  logic [GRAD_BUS-1:0]         grad_data_east,
  input  logic                        grad_valid_east,
  input  logic                        grad_epoch_east,
  output logic [GRAD_BUS / GRAD_BITS * GPAIR_BITS-1:0] pair_data,
  output logic                        pair_valid,
  output logic                        pair_epoch_high,
  output logic                        pair_epoch_low,
  // symbols
  input  logic [SYM_BITS-1:0]         sym_data_west,
  input  logic                        sym_valid_west,
  input  logic [SYM_BITS-1:0]         sym_data_east,
  input  logic                        sym_valid_east,
  output logic [2 * SYM_BITS-1:0]     row_symbols,
  output logic                        row_valid
);

  localparam int GRAD_COUNT = GRAD_BUS / GRAD_BITS;

  // trunk register
  // The flag and the live bit travel with the samples and have no reset of
  // their own. The live bit is the reset of this cycle's windows, and both
  // flush from the capture bank, which is held in reset.
  logic [(TAPS + 2) * 24-1:0] field;
  logic                       field_flag;
  logic                       field_live;

  always_ff @(posedge clk) begin
    field <= trunk_field;
    field_flag <= trunk_flag;
    field_live <= trunk_live;
  end

  // window cut, the east window two samples after the west one
  always_ff @(posedge clk) begin
    win_data_west <= field[0 +: WIN_BITS];
    win_data_east <= field[48 +: WIN_BITS];
    win_valid <= field_flag;
    slice_rst_n <= field_live;
  end

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_soft_shift <= 4'd9;
      slice_amp <= 16'd2048;
    end else begin
      slice_soft_shift <= cfg_soft_shift;
      slice_amp <= cfg_amp;
    end
  end

  // tap register
  // The load stays high through reset, so the zero taps of the cleared
  // accumulators reach the slices.
  logic tap_enable;
  logic tap_clk;

  assign tap_enable = broadcast_load | ~rst_n;

  eq_clock_gate u_tap_gate (
    .clk        (clk),
    .enable     (tap_enable),
    .test_enable(test_mode),
    .gated_clk  (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    tap_data <= broadcast_taps;
    tap_epoch <= broadcast_epoch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_load <= 1'b1;
    end else begin
      tap_load <= broadcast_load;
    end
  end

  // gradient pair sum
  always_ff @(posedge clk) begin
    for (int m = 0; m < GRAD_COUNT; m++) begin
      pair_data[m * GPAIR_BITS +: GPAIR_BITS] <=
        GPAIR_BITS'(signed'(grad_data_west[m * GRAD_BITS +: GRAD_BITS]))
        + GPAIR_BITS'(signed'(grad_data_east[m * GRAD_BITS +: GRAD_BITS]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_epoch_high <= 1'b0;
      pair_epoch_low <= 1'b0;
    end else begin
      pair_valid <= grad_valid_west & grad_valid_east;
      pair_epoch_high <= grad_epoch_west & grad_epoch_east;
      pair_epoch_low <= ~grad_epoch_west & ~grad_epoch_east;
    end
  end

  // symbol collection
  always_ff @(posedge clk) begin
    row_symbols <= {sym_data_east, sym_data_west};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= sym_valid_west & sym_valid_east;
    end
  end

endmodule
