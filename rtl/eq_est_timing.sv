module eq_est_timing (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               z_done,
  input  logic signed [27:0] z_re,
  input  logic signed [27:0] z_im,
  input  logic [3:0]         s_star,
  output logic [4:0]         delay
);

  // sector boundaries at 11.25 and 33.75 degrees: 815 / 4096 and 2737 / 4096
  localparam logic [11:0] LOW = 12'd815;
  localparam logic [11:0] HIGH = 12'd2737;

  logic [1:0]  stage;
  logic [26:0] ax;
  logic [26:0] ay;
  logic        negative_re;
  logic        negative_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage <= '0;
    else
      stage <= {stage[0], z_done};
  end

  // |Z| is below 2^26, so 27 bits hold each magnitude
  always_ff @(posedge clk) begin
    if (z_done) begin
      ax <= z_re[27] ? 27'(-z_re) : 27'(z_re);
      ay <= z_im[27] ? 27'(-z_im) : 27'(z_im);
      negative_re <= z_re[27];
      negative_im <= z_im[27];
    end
  end

  // the four sector tests, each a constant product against a shifted copy
  logic [3:0] above;

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      above[0] <= (39'(ay) << 12) >= 39'(ax) * 39'(LOW);
      above[1] <= (39'(ay) << 12) >= 39'(ax) * 39'(HIGH);
      above[2] <= 39'(ay) * 39'(LOW) >= (39'(ax) << 12);
      above[3] <= 39'(ay) * 39'(HIGH) >= (39'(ax) << 12);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      logic [2:0]  v;
      logic [3:0]  sector;
      logic [3:0]  fine;
      logic [3:0]  offset;
      v = 3'(above[0]) + 3'(above[1]) + 3'(above[2]) + 3'(above[3]);
      case ({negative_re, negative_im})
        2'b00: sector = 4'(v);
        2'b10: sector = 4'd8 - 4'(v);
        2'b11: sector = 4'd8 + 4'(v);
        default: sector = -4'(v);
      endcase
      fine = -sector;
      offset = fine - s_star + 4'd8;
      delay <= 5'(s_star) + 5'(offset) - 5'd8;
    end
  end

endmodule
