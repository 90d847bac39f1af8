module eq_est_idft
  import eq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  clear,
  input  logic [4:0]            delay,
  // W of bins k, k + 8, k + 16, k + 24 in turn, for k = 0 to 7
  input  logic                  w_valid,
  input  logic [127:0]          w_data,
  // lane f carries filter f; the lanes form x conj(T), so T comes conjugated
  output logic [3:0][1:0][17:0] lane_u,
  output logic [3:0][1:0][9:0]  lane_t,
  input  logic [3:0][1:0][28:0] lane_y,
  output logic [TAPS_BUS-1:0]   taps
);

  logic [4:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (clear)
      count <= '0;
    else if (w_valid)
      count <= count + 5'd1;
  end

  // G_c = sum over l of j^(c l) W[k + 8 l] for each class c = m mod 4 is
  // formed at the lanes from the butterflies W[k] +- W[k + 16] (even) and
  // W[k + 8] +- W[k + 24] (odd): G_0,2 = even_sum +- odd_sum and
  // G_1,3 = even_diff +- j odd_diff
  logic [1:0] turn;
  logic [3:0][1:0][3:0][16:0] fold;
  logic [3:0][1:0][3:0][16:0] fold_hold;

  assign turn = count[1:0];

  always_ff @(posedge clk) begin
    if (w_valid) begin
      for (int f = 0; f < 4; f++) begin
        for (int c = 0; c < 2; c++) begin
          logic signed [16:0] w;
          logic signed [16:0] base_sum;
          logic signed [16:0] base_diff;
          w = 17'(signed'(w_data[32 * f + 16 * c +: 16]));
          base_sum = '0;
          base_diff = '0;
          if (turn[1]) begin
            base_sum = signed'(fold[f][c][{turn[0], 1'b0}]);
            base_diff = signed'(fold[f][c][{turn[0], 1'b1}]);
          end
          fold[f][c][{turn[0], 1'b0}] <= base_sum + w;
          if (turn[1])
            fold[f][c][{turn[0], 1'b1}] <= base_diff - w;
          else
            fold[f][c][{turn[0], 1'b1}] <= w;
        end
      end
    end
  end

  // the fold of a group is held while its TAPS product steps run, one tap
  // position per step on all four filters
  logic       hold_load;
  logic [2:0] hold_group;
  logic       product_run;
  logic [2:0] product_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_load <= 1'b0;
      product_run <= 1'b0;
      product_step <= '0;
    end else begin
      hold_load <= w_valid && (turn == 2'd3);
      if (hold_load) begin
        product_run <= 1'b1;
        product_step <= '0;
      end else if (product_run) begin
        product_step <= product_step + 3'd1;
        if (product_step == 3'(TAPS - 1))
          product_run <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_load) begin
      fold_hold <= fold;
      hold_group <= 3'(count[4:2] - 3'd1);
    end
  end

  logic [4:0] m;
  logic [4:0] twiddle_index;
  logic signed [9:0] t_re;
  logic signed [9:0] t_im;

  assign m = 5'(TAPS / 2) - 5'(product_step) - delay;
  assign twiddle_index = 5'({2'd0, hold_group} * m);

  eq_est_twiddle u_twiddle (
    .index    (twiddle_index),
    .conjugate(1'b1),
    .t_re     (t_re),
    .t_im     (t_im)
  );

  // lanes: G = a + (j^c b), with a and b the even and odd butterflies
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      logic signed [17:0] a_re;
      logic signed [17:0] a_im;
      logic signed [17:0] b_re;
      logic signed [17:0] b_im;
      a_re = 18'(signed'(fold_hold[f][0][{1'b0, m[0]}]));
      a_im = 18'(signed'(fold_hold[f][1][{1'b0, m[0]}]));
      b_re = 18'(signed'(fold_hold[f][0][{1'b1, m[0]}]));
      b_im = 18'(signed'(fold_hold[f][1][{1'b1, m[0]}]));
      if (m[1] ^ m[0])
        lane_u[f][0] = a_re - (m[0] ? b_im : b_re);
      else
        lane_u[f][0] = a_re + (m[0] ? b_im : b_re);
      if (m[1])
        lane_u[f][1] = a_im - (m[0] ? b_re : b_im);
      else
        lane_u[f][1] = a_im + (m[0] ? b_re : b_im);
      lane_t[f][0] = t_re;
      lane_t[f][1] = t_im;
    end
  end

  // accumulation three cycles later
  logic [2:0] tag_run;
  logic [2:0] tag_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_run <= '0;
      tag_first <= '0;
    end else begin
      tag_run <= {tag_run[1:0], product_run};
      tag_first <= {tag_first[1:0], hold_group == 3'd0};
    end
  end

  // The rounding constant of the seed enters with the first term.
  // Each lane owns the TAPS taps of its filter in a ring that turns once
  // per product step, so one adder serves them all. The ring clock runs
  // only in accumulation cycles.
  logic ring_clk;

  eq_clock_gate u_ring_gate (
    .clk        (clk),
    .enable     (tag_run[2]),
    .test_enable(test_mode),
    .gated_clk  (ring_clk)
  );

  logic [3:0][TAPS-1:0][1:0][29:0] ring;

  always_ff @(posedge ring_clk) begin
    for (int f = 0; f < 4; f++) begin
      for (int c = 0; c < 2; c++) begin
        logic signed [29:0] base;
        base = tag_first[2] ? 30'sd131072 : signed'(ring[f][0][c]);
        ring[f][TAPS-1][c] <= base + 30'(signed'(lane_y[f][c]));
      end
      ring[f][TAPS-2:0] <= ring[f][TAPS-1:1];
    end
  end

  // seed taps
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      for (int j = 0; j < TAPS; j++) begin
        for (int c = 0; c < 2; c++) begin
          logic signed [11:0] rounded;
          rounded = 12'(signed'(ring[f][j][c]) >>> 18);
          if (rounded > 12'sd511)
            taps[20 * (f * TAPS + j) + 10 * c +: 10] = 10'h1ff;
          else if (rounded < -12'sd512)
            taps[20 * (f * TAPS + j) + 10 * c +: 10] = 10'h200;
          else
            taps[20 * (f * TAPS + j) + 10 * c +: 10] = rounded[9:0];
        end
      end
    end
  end

endmodule
