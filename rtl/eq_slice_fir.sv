module eq_slice_fir
  import eq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [WIN_BITS-1:0]        window,
  input  logic                       window_valid,
  input  logic [TAPS_BUS-1:0]        taps,
  input  logic                       tap_epoch,
  output logic signed [20:0]         filter_out [4],
  output logic                       filter_valid,
  output logic                       filter_epoch
);

  localparam int FILTERS = 4;

  // samples and taps
  logic signed [SAMPLE_BITS-1:0] sample_i [2][TAPS];
  logic signed [SAMPLE_BITS-1:0] sample_q [2][TAPS];
  logic signed [TAP_BITS-1:0]    tap_i [FILTERS][TAPS];
  logic signed [TAP_BITS-1:0]    tap_q [FILTERS][TAPS];

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      for (int j = 0; j < TAPS; j++) begin
        sample_i[q][j] = window[((2 * j + q) * 2) * SAMPLE_BITS +: SAMPLE_BITS];
        sample_q[q][j] = window[((2 * j + q) * 2 + 1) * SAMPLE_BITS +: SAMPLE_BITS];
      end
    end
    for (int f = 0; f < FILTERS; f++) begin
      for (int j = 0; j < TAPS; j++) begin
        tap_i[f][j] = taps[(f * TAPS + j) * 2 * TAP_BITS +: TAP_BITS];
        tap_q[f][j] = taps[(f * TAPS + j) * 2 * TAP_BITS + TAP_BITS +: TAP_BITS];
      end
    end
  end

  // complex products
  logic signed [16:0] product_i_next [FILTERS][TAPS];
  logic signed [16:0] product_q_next [FILTERS][TAPS];

  always_comb begin
    for (int f = 0; f < FILTERS; f++) begin
      for (int j = 0; j < TAPS; j++) begin
        product_i_next[f][j] = 17'(tap_i[f][j]) * 17'(sample_i[f % 2][j])
                             - 17'(tap_q[f][j]) * 17'(sample_q[f % 2][j]);
        product_q_next[f][j] = 17'(tap_i[f][j]) * 17'(sample_q[f % 2][j])
                             + 17'(tap_q[f][j]) * 17'(sample_i[f % 2][j]);
      end
    end
  end

  logic signed [16:0] product_i [FILTERS][TAPS];
  logic signed [16:0] product_q [FILTERS][TAPS];
  logic               product_valid;
  logic               product_epoch;

  always_ff @(posedge clk) begin
    product_i <= product_i_next;
    product_q <= product_q_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_epoch <= 1'b0;
    end else begin
      product_valid <= window_valid;
      product_epoch <= tap_epoch;
    end
  end

  // sum over taps, one per filter
  logic signed [19:0] filter_i_next [FILTERS];
  logic signed [19:0] filter_q_next [FILTERS];

  always_comb begin
    for (int f = 0; f < FILTERS; f++) begin
      filter_i_next[f] = '0;
      filter_q_next[f] = '0;
      for (int j = 0; j < TAPS; j++) begin
        filter_i_next[f] = filter_i_next[f] + 20'(product_i[f][j]);
        filter_q_next[f] = filter_q_next[f] + 20'(product_q[f][j]);
      end
    end
  end

  logic signed [19:0] filter_i [FILTERS];
  logic signed [19:0] filter_q [FILTERS];
  logic               sum_valid;
  logic               sum_epoch;

  always_ff @(posedge clk) begin
    filter_i <= filter_i_next;
    filter_q <= filter_q_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_epoch <= 1'b0;
    end else begin
      sum_valid <= product_valid;
      sum_epoch <= product_epoch;
    end
  end

  // sum over input polarizations, output index 2p + c
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      filter_out[2 * p] <= 21'(filter_i[2 * p]) + 21'(filter_i[2 * p + 1]);
      filter_out[2 * p + 1] <= 21'(filter_q[2 * p]) + 21'(filter_q[2 * p + 1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
      filter_epoch <= 1'b0;
    end else begin
      filter_valid <= sum_valid;
      filter_epoch <= sum_epoch;
    end
  end

endmodule
