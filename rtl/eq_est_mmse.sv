module eq_est_mmse (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [15:0]               noise,
  input  logic                      hq_valid,
  input  logic [1:0][1:0][1:0][9:0] hq,
  // W_pq of one bin at [(2p + q) 32 +: 32], real part low
  output logic                      w_valid,
  output logic [127:0]              w_data
);

  // A bin enters every two cycles. tag[t] marks cycle t of a bin, with hq
  // valid in cycles 0 and 1. Each register below loads once per bin, so a
  // value loaded in cycle t is read in cycles t + 1 and t + 2 only. Every
  // multiplier takes its operands from registers and feeds a register.
  logic [14:0] tag;
  logic [14:1] tag_q;

  assign tag = {tag_q, hq_valid};

  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_q <= '0;
    else
      tag_q <= tag[13:0];
  end

  function automatic logic signed [9:0] part(input logic [1:0][1:0][1:0][9:0] matrix,
                                             input int p, input int q, input int c);
    return signed'(matrix[p][q][c]);
  endfunction

  // small multipliers: squares from cycle 0, cross terms from cycle 1
  logic [7:0][9:0]  small_x;
  logic [7:0][9:0]  small_y;
  logic [7:0][19:0] small_product;

  always_ff @(posedge clk) begin
    if (tag[0]) begin
      for (int p = 0; p < 2; p++) begin
        for (int q = 0; q < 2; q++) begin
          for (int c = 0; c < 2; c++) begin
            small_x[4 * q + 2 * p + c] <= hq[p][q][c];
            small_y[4 * q + 2 * p + c] <= hq[p][q][c];
          end
        end
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        small_x[2 * p] <= hq[p][0][0];
        small_y[2 * p] <= hq[p][1][0];
        small_x[2 * p + 1] <= hq[p][0][1];
        small_y[2 * p + 1] <= hq[p][1][1];
        small_x[4 + 2 * p] <= hq[p][0][0];
        small_y[4 + 2 * p] <= hq[p][1][1];
        small_x[5 + 2 * p] <= hq[p][0][1];
        small_y[5 + 2 * p] <= hq[p][1][0];
      end
    end
    for (int k = 0; k < 8; k++)
      small_product[k] <= signed'(small_x[k]) * signed'(small_y[k]);
  end

  function automatic logic signed [21:0] sum4(input logic [7:0][19:0] value,
                                              input int first, input logic negate_odd);
    logic signed [21:0] total;
    total = '0;
    for (int k = 0; k < 4; k++) begin
      if (negate_odd && k[0])
        total = total - 22'(signed'(value[first + k]));
      else
        total = total + 22'(signed'(value[first + k]));
    end
    return total;
  endfunction

  // normal matrix: A11, A22 in cycle 2, A12 in cycle 3
  logic signed [21:0] a11;
  logic signed [21:0] a22;
  logic signed [21:0] a12_re;
  logic signed [21:0] a12_im;

  always_ff @(posedge clk) begin
    if (tag[2]) begin
      a11 <= sum4(small_product, 0, 1'b0) + 22'(noise);
      a22 <= sum4(small_product, 4, 1'b0) + 22'(noise);
    end
    if (tag[3]) begin
      a12_re <= sum4(small_product, 0, 1'b0);
      a12_im <= sum4(small_product, 4, 1'b1);
    end
  end

  // determinant: unit 0 takes A11 A22 from cycle 3 and A12_re^2 from cycle
  // 4, unit 1 takes A12_im^2 from cycle 4; each product comes from four
  // 11 x 11 partial products, summed one cycle later
  logic [1:0][21:0]   det_x;
  logic [1:0][21:0]   det_y;
  logic [1:0][42:0]   det_term;
  logic signed [42:0] det;

  always_ff @(posedge clk) begin
    if (tag[3]) begin
      det_x[0] <= a11;
      det_y[0] <= a22;
    end else begin
      det_x[0] <= a12_re;
      det_y[0] <= a12_re;
    end
    det_x[1] <= a12_im;
    det_y[1] <= a12_im;
  end

  for (genvar d = 0; d < 2; d++) begin : g_det
    logic signed [21:0] hh;
    logic signed [22:0] hl;
    logic signed [22:0] lh;
    logic signed [23:0] ll;

    always_ff @(posedge clk) begin
      hh <= signed'(det_x[d][21:11]) * signed'(det_y[d][21:11]);
      hl <= signed'(det_x[d][21:11]) * signed'({1'b0, det_y[d][10:0]});
      lh <= signed'({1'b0, det_x[d][10:0]}) * signed'(det_y[d][21:11]);
      ll <= signed'({1'b0, det_x[d][10:0]}) * signed'({1'b0, det_y[d][10:0]});
      det_term[d] <= (43'(hh) <<< 22) + ((43'(hl) + 43'(lh)) <<< 11) + 43'(ll);
    end
  end

  always_ff @(posedge clk) begin
    if (tag[6])
      det <= signed'(det_term[0]);
    else if (tag[7])
      det <= det - signed'(det_term[0]) - signed'(det_term[1]);
  end

  // leading one and mantissa in cycle 8, reciprocal in cycle 9
  logic [5:0] exponent;
  logic [7:0] mantissa;
  logic       singular;
  logic [5:0] exponent_rt;
  logic [5:0] exponent_round;
  logic [5:0] exponent_shift;
  logic       singular_rt;
  logic       singular_round;
  logic       singular_shift;
  logic [9:0] reciprocal;
  logic [9:0] reciprocal_q;

  always_ff @(posedge clk) begin
    if (tag[8]) begin
      logic [5:0] position;
      position = '0;
      for (int b = 0; b < 41; b++)
        if (det[b])
          position = 6'(b);
      exponent <= position;
      // the leading one itself is dropped from the mantissa
      mantissa <= 8'({det[40:0], 8'd0} >> position);
      singular <= det == '0;
    end
  end

  eq_est_reciprocal u_reciprocal (
    .mantissa  (mantissa),
    .reciprocal(reciprocal)
  );

  always_ff @(posedge clk) begin
    if (tag[9]) begin
      reciprocal_q <= reciprocal;
      exponent_rt <= exponent;
      singular_rt <= singular;
    end
    if (tag[10]) begin
      exponent_round <= exponent_rt;
      singular_round <= singular_rt;
    end
    if (tag[11]) begin
      exponent_shift <= exponent_round;
      singular_shift <= singular_round;
    end
  end

  // copies that carry A and hq to cycles 5 and 6
  logic signed [21:0]        a11_late;
  logic signed [21:0]        a22_late;
  logic signed [21:0]        a12_re_late;
  logic signed [21:0]        a12_im_late;
  logic [1:0][1:0][1:0][9:0] hq_first;
  logic [1:0][1:0][1:0][9:0] hq_second;
  logic [1:0][1:0][1:0][9:0] hq_late;

  always_ff @(posedge clk) begin
    if (tag[1])
      hq_first <= hq;
    if (tag[3])
      hq_second <= hq_first;
    if (tag[4]) begin
      a11_late <= a11;
      a22_late <= a22;
      a12_re_late <= a12_re;
      a12_im_late <= a12_im;
      hq_late <= hq_second;
    end
  end

  // numerator: part q = 4 s + u, with operands taken in cycle 5 + s on unit
  // u, as the sum of three products; N = a conj(h1) - b conj(h2)
  logic       step;
  logic [3:0][31:0] numerator;
  logic [3:0][31:0] numerator_q;

  assign step = tag[6];

  for (genvar u = 0; u < 4; u++) begin : g_numerator
    logic [2:0][21:0]   x;
    logic [2:0][9:0]    y;
    logic [2:0]         negate;
    logic [2:0][21:0]   x_q;
    logic [2:0][9:0]    y_q;
    logic [2:0]         negate_q;
    logic [2:0][20:0]   product_high;
    logic [2:0][21:0]   product_low;
    logic [2:0]         negate_product;
    logic signed [31:0] partial;
    logic signed [31:0] last_product;

    always_comb begin
      logic [2:0]         index;
      logic [1:0]         entry;
      logic               imaginary;
      logic signed [21:0] a;
      logic signed [9:0]  h1_re;
      logic signed [9:0]  h1_im;
      logic signed [9:0]  h2_re;
      logic signed [9:0]  h2_im;
      logic               flip;
      index = {step, 2'(u)};
      entry = index[2:1];
      imaginary = index[0];
      a = entry[1] ? a11_late : a22_late;
      case (entry)
        2'd0: begin
          h1_re = part(hq_late, 0, 0, 0);
          h1_im = part(hq_late, 0, 0, 1);
          h2_re = part(hq_late, 0, 1, 0);
          h2_im = part(hq_late, 0, 1, 1);
        end
        2'd1: begin
          h1_re = part(hq_late, 1, 0, 0);
          h1_im = part(hq_late, 1, 0, 1);
          h2_re = part(hq_late, 1, 1, 0);
          h2_im = part(hq_late, 1, 1, 1);
        end
        2'd2: begin
          h1_re = part(hq_late, 0, 1, 0);
          h1_im = part(hq_late, 0, 1, 1);
          h2_re = part(hq_late, 0, 0, 0);
          h2_im = part(hq_late, 0, 0, 1);
        end
        default: begin
          h1_re = part(hq_late, 1, 1, 0);
          h1_im = part(hq_late, 1, 1, 1);
          h2_re = part(hq_late, 1, 0, 0);
          h2_im = part(hq_late, 1, 0, 1);
        end
      endcase
      // rows 1 use conj(A12)
      flip = entry[1];
      x[0] = a;
      x[1] = a12_re_late;
      x[2] = a12_im_late;
      if (!imaginary) begin
        y[0] = h1_re;
        negate[0] = 1'b0;
        y[1] = h2_re;
        negate[1] = 1'b1;
        y[2] = h2_im;
        negate[2] = !flip;
      end else begin
        y[0] = h1_im;
        negate[0] = 1'b1;
        y[1] = h2_im;
        negate[1] = 1'b0;
        y[2] = h2_re;
        negate[2] = !flip;
      end
    end

    always_ff @(posedge clk) begin
      x_q <= x;
      y_q <= y;
      negate_q <= negate;
      for (int k = 0; k < 3; k++) begin
        product_high[k] <= signed'(x_q[k][21:11]) * signed'(y_q[k]);
        product_low[k] <= signed'({1'b0, x_q[k][10:0]}) * signed'(y_q[k]);
      end
      negate_product <= negate_q;
    end

    always_ff @(posedge clk) begin
      logic signed [31:0] term [3];
      for (int k = 0; k < 3; k++) begin
        term[k] = (32'(signed'(product_high[k])) <<< 11) + 32'(signed'(product_low[k]));
        if (negate_product[k])
          term[k] = -term[k];
      end
      partial <= term[0] + term[1];
      last_product <= term[2];
      numerator[u] <= partial + last_product;
      numerator_q[u] <= numerator[u];
    end
  end

  // scaling by the reciprocal: two 16 x 10 partial products per part, then
  // the sum with the rounding constant, then the shift by the exponent
  logic [7:0][15:0] weight;
  logic [3:0][15:0] limited;

  for (genvar u = 0; u < 4; u++) begin : g_weight
    logic signed [26:0] product_high;
    logic signed [27:0] product_low;
    logic signed [52:0] shifted;

    always_ff @(posedge clk) begin
      product_high <= signed'(numerator_q[u][31:16]) * signed'({1'b0, reciprocal_q});
      product_low <= signed'({1'b0, numerator_q[u][15:0]}) * signed'({1'b0, reciprocal_q});
    end

    // rnd(v, e - 11) is (v 2^11 + 2^(e-1)) >> e for every e, since for
    // e <= 11 the added half never reaches the kept bits
    always_ff @(posedge clk) begin
      logic [52:0] half;
      half = (exponent_round == '0) ? '0 : (53'd1 << (exponent_round - 6'd1));
      shifted <= (53'(product_high) <<< 27) + (53'(product_low) <<< 11) + signed'(half);
    end

    always_comb begin
      logic signed [52:0] value;
      value = shifted >>> exponent_shift;
      if (singular_shift)
        limited[u] = '0;
      else if (value > 53'sd32767)
        limited[u] = 16'h7fff;
      else if (value < -53'sd32768)
        limited[u] = 16'h8000;
      else
        limited[u] = value[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (tag[12])
      weight[3:0] <= limited;
    if (tag[13])
      weight[7:4] <= limited;
  end

  assign w_valid = tag[14];
  assign w_data = weight;

endmodule
