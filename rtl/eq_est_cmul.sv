module eq_est_cmul (
  input  logic               clk,
  input  logic signed [17:0] u_re,
  input  logic signed [17:0] u_im,
  input  logic signed [17:0] v_re,
  input  logic signed [17:0] v_im,
  input  logic signed [9:0]  t_re,
  input  logic signed [9:0]  t_im,
  output logic signed [28:0] y_re,
  output logic signed [28:0] y_im
);

  // x conj(T) + y T with u = x + y and v = x - y, in three cycles; a plain
  // product x conj(T) takes u = v = x
  logic signed [17:0] u_re_q;
  logic signed [17:0] u_im_q;
  logic signed [17:0] v_re_q;
  logic signed [17:0] v_im_q;
  logic signed [9:0]  t_re_q;
  logic signed [9:0]  t_im_q;

  always_ff @(posedge clk) begin
    u_re_q <= u_re;
    u_im_q <= u_im;
    v_re_q <= v_re;
    v_im_q <= v_im;
    t_re_q <= t_re;
    t_im_q <= t_im;
  end

  logic signed [27:0] cos_re;
  logic signed [27:0] cos_im;
  logic signed [27:0] sin_re;
  logic signed [27:0] sin_im;

  always_ff @(posedge clk) begin
    cos_re <= u_re_q * t_re_q;
    cos_im <= u_im_q * t_re_q;
    sin_re <= v_im_q * t_im_q;
    sin_im <= v_re_q * t_im_q;
  end

  always_ff @(posedge clk) begin
    y_re <= 29'(cos_re) + 29'(sin_re);
    y_im <= 29'(cos_im) - 29'(sin_im);
  end

endmodule
