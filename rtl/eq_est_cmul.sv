module eq_est_cmul (
  input  logic               clk,
  input  logic signed [17:0] a_re,
  input  logic signed [17:0] a_im,
  input  logic signed [9:0]  b_re,
  input  logic signed [9:0]  b_im,
  output logic signed [27:0] y_re,
  output logic signed [27:0] y_im
);

  // operand, product and sum registers: three cycles from operands to y.
  // Each operand a is split into a signed upper and an unsigned lower nine
  // bits, so every multiplier is 10 x 10 bits.
  logic signed [17:0] a_re_q;
  logic signed [17:0] a_im_q;
  logic signed [9:0]  b_re_q;
  logic signed [9:0]  b_im_q;

  always_ff @(posedge clk) begin
    a_re_q <= a_re;
    a_im_q <= a_im;
    b_re_q <= b_re;
    b_im_q <= b_im;
  end

  logic signed [9:0]  re_high;
  logic signed [9:0]  re_low;
  logic signed [9:0]  im_high;
  logic signed [9:0]  im_low;

  assign re_high = 10'(signed'(a_re_q[17:9]));
  assign re_low = signed'({1'b0, a_re_q[8:0]});
  assign im_high = 10'(signed'(a_im_q[17:9]));
  assign im_low = signed'({1'b0, a_im_q[8:0]});

  logic signed [19:0] rr_high;
  logic signed [19:0] rr_low;
  logic signed [19:0] ii_high;
  logic signed [19:0] ii_low;
  logic signed [19:0] ri_high;
  logic signed [19:0] ri_low;
  logic signed [19:0] ir_high;
  logic signed [19:0] ir_low;

  always_ff @(posedge clk) begin
    rr_high <= re_high * b_re_q;
    rr_low <= re_low * b_re_q;
    ii_high <= im_high * b_im_q;
    ii_low <= im_low * b_im_q;
    ri_high <= re_high * b_im_q;
    ri_low <= re_low * b_im_q;
    ir_high <= im_high * b_re_q;
    ir_low <= im_low * b_re_q;
  end

  always_ff @(posedge clk) begin
    y_re <= ((28'(rr_high) - 28'(ii_high)) <<< 9) + 28'(rr_low) - 28'(ii_low);
    y_im <= ((28'(ri_high) + 28'(ir_high)) <<< 9) + 28'(ri_low) + 28'(ir_low);
  end

endmodule
