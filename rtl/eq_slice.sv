module eq_slice
  import eq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_CHAINS-1:0] scan_out,
  input  logic [WIN_BITS-1:0]     win_data,
  input  logic                    win_valid,
  input  logic [TAPS_BUS-1:0]     tap_data,
  input  logic                    tap_load,
  input  logic                    tap_epoch,
  output logic [GRAD_BUS-1:0]     grad_data,
  output logic                    grad_valid,
  output logic                    grad_epoch,
  output logic [SYM_BITS-1:0]     sym_data,
  output logic                    sym_valid,
  input  logic [3:0]              cfg_soft_shift,
  input  logic [15:0]             cfg_amp
);

  // chains are stitched after placement
  assign scan_out = '0;

  // boundary registers
  logic                reset_n;
  logic [WIN_BITS-1:0] window;
  logic                window_valid;
  logic [3:0]          soft_shift;
  logic [15:0]         amp;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    window <= win_data;
    window_valid <= win_valid;
    soft_shift <= cfg_soft_shift;
    amp <= cfg_amp;
  end

  // tap register
  // The gate is held open during reset so that the synchronous clear
  // reaches the taps.
  logic                tap_enable;
  logic                tap_clk;
  logic [TAPS_BUS-1:0] taps;
  logic                taps_epoch;

  assign tap_enable = tap_load | ~reset_n;

  eq_clock_gate u_tap_gate (
    .clk        (clk),
    .enable     (tap_enable),
    .test_enable(test_mode),
    .gated_clk  (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    if (!reset_n) begin
      taps <= '0;
      taps_epoch <= 1'b0;
    end else begin
      taps <= tap_data;
      taps_epoch <= tap_epoch;
    end
  end

  // window buffer
  logic [WIN_BITS-1:0] delayed_window;
  logic                delayed_window_valid;

  eq_slice_window_buffer u_window_buffer (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .window_in       (window),
    .window_in_valid (window_valid),
    .window_out      (delayed_window),
    .window_out_valid(delayed_window_valid)
  );

  // filter
  logic signed [20:0] filter_out [4];
  logic               filter_valid;
  logic               filter_epoch;

  eq_slice_fir u_fir (
    .clk         (clk),
    .rst_n       (reset_n),
    .window      (delayed_window),
    .window_valid(delayed_window_valid),
    .taps        (taps),
    .tap_epoch   (taps_epoch),
    .filter_out  (filter_out),
    .filter_valid(filter_valid),
    .filter_epoch(filter_epoch)
  );

  // decision
  logic [3:0] error_negative;
  logic       symbol_epoch;

  eq_slice_decision u_decision (
    .clk           (clk),
    .rst_n         (reset_n),
    .filter_out    (filter_out),
    .filter_valid  (filter_valid),
    .filter_epoch  (filter_epoch),
    .soft_shift    (soft_shift),
    .amp           (amp),
    .symbol        (sym_data),
    .symbol_valid  (sym_valid),
    .error_negative(error_negative),
    .symbol_epoch  (symbol_epoch)
  );

  // gradient
  eq_slice_gradient u_gradient (
    .clk           (clk),
    .rst_n         (reset_n),
    .window        (delayed_window),
    .error_negative(error_negative),
    .symbol_valid  (sym_valid),
    .symbol_epoch  (symbol_epoch),
    .gradient      (grad_data),
    .gradient_valid(grad_valid),
    .gradient_epoch(grad_epoch)
  );

endmodule
