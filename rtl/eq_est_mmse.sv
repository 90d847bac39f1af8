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
  logic [12:0] tag;
  logic [12:1] tag_q;

  assign tag = {tag_q, hq_valid};

  always_ff @(posedge clk) begin
    if (!rst_n)
      tag_q <= '0;
    else
      tag_q <= tag[11:0];
  end

  function automatic logic signed [9:0] part(input logic [1:0][1:0][1:0][9:0] matrix,
                                             input int p, input int q, input int c);
    return signed'(matrix[p][q][c]);
  endfunction

  // small multipliers: squares in cycle 0, cross terms in cycle 1. Each
  // keeps its x part of hq, so only y is switched.
  logic [7:0][19:0] small_product;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 2; q++) begin
        for (int c = 0; c < 2; c++) begin
          logic signed [9:0] x;
          logic signed [9:0] y;
          x = signed'(hq[p][q][c]);
          y = tag[0] ? x : signed'(hq[p][1 - q][c ^ q]);
          small_product[4 * q + 2 * p + c] <= x * y;
        end
      end
    end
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

  // normal matrix: A11, A22 in cycle 1, A12 in cycle 2
  logic signed [21:0] a11;
  logic signed [21:0] a22;
  logic signed [21:0] a12_re;
  logic signed [21:0] a12_im;

  always_ff @(posedge clk) begin
    if (tag[1]) begin
      a11 <= sum4(small_product, 0, 1'b0) + 22'(noise);
      a22 <= sum4(small_product, 4, 1'b0) + 22'(noise);
    end
    if (tag[2]) begin
      a12_re <= sum4(small_product, 0, 1'b0);
      a12_im <= -sum4(small_product, 4, 1'b1);
    end
  end

  // determinant: unit 0 takes A11 A22 from cycle 2 and A12_re^2 from cycle
  // 3, unit 1 takes A12_im^2 from cycle 3; each product comes from its
  // 11 x 11 partial products, summed into det one cycle later
  logic [21:0]        det_x;
  logic [21:0]        det_y;
  logic [21:0]        square_x;
  logic signed [42:0] det;

  always_ff @(posedge clk) begin
    if (tag[2]) begin
      det_x <= a11;
      det_y <= a22;
    end else begin
      det_x <= a12_re;
      det_y <= a12_re;
    end
    square_x <= a12_im;
  end

  logic signed [21:0] det_hh;
  logic signed [22:0] det_hl;
  logic signed [22:0] det_lh;
  logic signed [23:0] det_ll;

  always_ff @(posedge clk) begin
    det_hh <= signed'(det_x[21:11]) * signed'(det_y[21:11]);
    det_hl <= signed'(det_x[21:11]) * signed'({1'b0, det_y[10:0]});
    det_lh <= signed'({1'b0, det_x[10:0]}) * signed'(det_y[21:11]);
    det_ll <= signed'({1'b0, det_x[10:0]}) * signed'({1'b0, det_y[10:0]});
  end

  // unit 1 only squares, so its cross product counts twice
  logic signed [21:0] square_hh;
  logic signed [22:0] square_hl;
  logic signed [23:0] square_ll;

  always_ff @(posedge clk) begin
    square_hh <= signed'(square_x[21:11]) * signed'(square_x[21:11]);
    square_hl <= signed'(square_x[21:11]) * signed'({1'b0, square_x[10:0]});
    square_ll <= signed'({1'b0, square_x[10:0]}) * signed'({1'b0, square_x[10:0]});
  end

  // the partial products go straight into the determinant
  always_ff @(posedge clk) begin
    logic signed [42:0] product;
    logic signed [42:0] square;
    product = (43'(det_hh) <<< 22) + (43'(det_hl) <<< 11) + (43'(det_lh) <<< 11) + 43'(det_ll);
    square = (43'(square_hh) <<< 22) + (43'(square_hl) <<< 12) + 43'(square_ll);
    if (tag[4])
      det <= product;
    else if (tag[5])
      det <= det - product - square;
  end

  // leading one and mantissa in cycle 6, reciprocal in cycle 7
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
    if (tag[6]) begin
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
    if (tag[7]) begin
      reciprocal_q <= reciprocal;
      exponent_rt <= exponent;
      singular_rt <= singular;
    end
    if (tag[8]) begin
      exponent_round <= exponent_rt;
      singular_round <= singular_rt;
    end
    if (tag[9]) begin
      exponent_shift <= exponent_round;
      singular_shift <= singular_round;
    end
  end

  // copies that carry A and hq to cycles 4 and 5
  logic signed [21:0]        a11_late;
  logic signed [21:0]        a22_late;
  logic signed [21:0]        a12_re_late;
  logic signed [21:0]        a12_im_late;
  logic [1:0][1:0][1:0][9:0] hq_first;
  logic [1:0][1:0][1:0][9:0] hq_late;

  always_ff @(posedge clk) begin
    if (tag[1])
      hq_first <= hq;
    if (tag[3]) begin
      a11_late <= a11;
      a22_late <= a22;
      a12_re_late <= a12_re;
      a12_im_late <= a12_im;
      hq_late <= hq_first;
    end
  end

  // numerator: entry e = 2 s + i with operands taken in cycle 4 + s, as
  // N = a conj(h1) - b conj(h2) with b = A12 in rows 0 and conj(A12) in
  // rows 1. The product b conj(h2) takes three multiplications:
  // k1 = h2_re (b_re + b_im), k2 = b_re (-h2_im - h2_re) and
  // k3 = b_im (h2_re - h2_im), with real part k1 - k3 and imaginary part
  // k1 + k2. The x operands are common to both entries.
  logic             step;
  logic [3:0][22:0] x_q;
  logic [3:0][31:0] numerator;
  logic [3:0][31:0] numerator_q;

  assign step = tag[5];

  always_ff @(posedge clk) begin
    x_q[0] <= 23'(step ? a11_late : a22_late);
    if (step)
      x_q[1] <= 23'(a12_re_late) - 23'(a12_im_late);
    else
      x_q[1] <= 23'(a12_re_late) + 23'(a12_im_late);
    x_q[2] <= 23'(a12_im_late);
    x_q[3] <= 23'(a12_re_late);
  end

  // terms: real part a h1_re, -k1, k3; imaginary part -a h1_im, -k1, -k2
  function automatic logic [31:0] term(input logic [20:0] high, input logic [21:0] low);
    return (32'(signed'(high)) <<< 11) + 32'(signed'(low));
  endfunction

  for (genvar i = 0; i < 2; i++) begin : g_numerator
    logic [4:0][10:0] y;
    logic [4:0][10:0] y_q;
    logic [4:0][20:0] product_high;
    logic [4:0][21:0] product_low;

    // the sign of each term goes with its hq operand, which needs 11 bits
    always_comb begin
      logic [1:0]        entry;
      logic signed [9:0] h1_re;
      logic signed [9:0] h1_im;
      logic signed [9:0] h2_re;
      logic signed [9:0] h2_im;
      entry = {step, 1'(i)};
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
      // y[0..2] with x a, b_re +- b_im, b_im; y[3..4] with x a, b_re
      y[0] = 11'(h1_re);
      y[1] = -11'(h2_re);
      if (step)
        y[2] = 11'(h2_im) - 11'(h2_re);
      else
        y[2] = 11'(h2_re) - 11'(h2_im);
      y[3] = -11'(h1_im);
      y[4] = 11'(h2_re) + 11'(h2_im);
    end

    always_ff @(posedge clk) begin
      y_q <= y;
      for (int k = 0; k < 5; k++) begin
        logic [22:0] x;
        case (k)
          0, 3: x = x_q[0];
          1: x = x_q[1];
          2: x = x_q[2];
          default: x = x_q[3];
        endcase
        product_high[k] <= 21'(signed'(x[22:11]) * signed'(y_q[k]));
        product_low[k] <= 22'(signed'({1'b0, x[10:0]}) * signed'(y_q[k]));
      end
    end

    always_ff @(posedge clk) begin
      numerator[2 * i] <= term(product_high[0], product_low[0])
                          + term(product_high[1], product_low[1])
                          + term(product_high[2], product_low[2]);
      numerator[2 * i + 1] <= term(product_high[3], product_low[3])
                              + term(product_high[1], product_low[1])
                              + term(product_high[4], product_low[4]);
      numerator_q[2 * i] <= numerator[2 * i];
      numerator_q[2 * i + 1] <= numerator[2 * i + 1];
    end
  end

  // scaling by the reciprocal: two 16 x 10 partial products per part, then
  // their sum, then the shift by the exponent
  logic [7:0][15:0] weight;
  logic [3:0][15:0] limited;

  for (genvar u = 0; u < 4; u++) begin : g_weight
    logic signed [26:0] product_high;
    logic signed [27:0] product_low;
    logic signed [41:0] product;

    always_ff @(posedge clk) begin
      product_high <= signed'(numerator_q[u][31:16]) * signed'({1'b0, reciprocal_q});
      product_low <= signed'({1'b0, numerator_q[u][15:0]}) * signed'({1'b0, reciprocal_q});
    end

    always_ff @(posedge clk)
      product <= (42'(product_high) <<< 16) + 42'(product_low);

    // rnd(v, e - 11) is (floor(v 2^12 / 2^e) + 1) / 2, rounded down, for
    // every e, so the shift comes before a short increment
    always_comb begin
      logic signed [53:0] value;
      value = (54'(product) <<< 12) >>> exponent_shift;
      if (singular_shift)
        limited[u] = '0;
      else if (value >= 54'sd65535)
        limited[u] = 16'h7fff;
      else if (value <= -54'sd65538)
        limited[u] = 16'h8000;
      else
        limited[u] = value[16:1] + 16'(value[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (tag[10])
      weight[3:0] <= limited;
    if (tag[11])
      weight[7:4] <= limited;
  end

  assign w_valid = tag[12];
  assign w_data = weight;

endmodule
