module eq_slice_gradient
  import eq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [WIN_BITS-1:0]  window,
  input  logic [3:0]           error_negative,
  input  logic                 symbol_valid,
  input  logic                 symbol_epoch,
  output logic [GRAD_BUS-1:0]  gradient,
  output logic                 gradient_valid,
  output logic                 gradient_epoch
);

  // window delay to the decision: product, two sums, symbol
  localparam int DELAY = 4;

  logic [WIN_BITS-1:0] window_delay [DELAY];

  always_ff @(posedge clk) begin
    window_delay[0] <= window;
    for (int i = 1; i < DELAY; i++) begin
      window_delay[i] <= window_delay[i - 1];
    end
  end

  // error sign times the conjugate sample
  logic signed [SAMPLE_BITS-1:0] sample_i;
  logic signed [SAMPLE_BITS-1:0] sample_q;
  logic signed [GRAD_BITS-1:0]   term_ii;
  logic signed [GRAD_BITS-1:0]   term_qq;
  logic signed [GRAD_BITS-1:0]   term_qi;
  logic signed [GRAD_BITS-1:0]   term_iq;
  logic [GRAD_BUS-1:0]           gradient_next;

  always_comb begin
    sample_i = '0;
    sample_q = '0;
    term_ii = '0;
    term_qq = '0;
    term_qi = '0;
    term_iq = '0;
    for (int f = 0; f < 4; f++) begin
      for (int j = 0; j < TAPS; j++) begin
        sample_i = window_delay[DELAY - 1][((2 * j + f % 2) * 2) * SAMPLE_BITS +: SAMPLE_BITS];
        sample_q = window_delay[DELAY - 1][((2 * j + f % 2) * 2 + 1) * SAMPLE_BITS +: SAMPLE_BITS];
        term_ii = error_negative[2 * (f / 2)] ? -8'(sample_i) : 8'(sample_i);
        term_qq = error_negative[2 * (f / 2) + 1] ? -8'(sample_q) : 8'(sample_q);
        term_qi = error_negative[2 * (f / 2) + 1] ? -8'(sample_i) : 8'(sample_i);
        term_iq = error_negative[2 * (f / 2)] ? 8'(sample_q) : -8'(sample_q);
        gradient_next[(f * TAPS + j) * 2 * GRAD_BITS +: GRAD_BITS] = term_ii + term_qq;
        gradient_next[(f * TAPS + j) * 2 * GRAD_BITS + GRAD_BITS +: GRAD_BITS] = term_qi + term_iq;
      end
    end
  end

  always_ff @(posedge clk) begin
    gradient <= gradient_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gradient_valid <= 1'b0;
      gradient_epoch <= 1'b0;
    end else begin
      gradient_valid <= symbol_valid;
      gradient_epoch <= symbol_epoch;
    end
  end

endmodule
