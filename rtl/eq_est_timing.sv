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

  logic [2:0]  stage;
  logic [26:0] ax;
  logic [26:0] ay;
  logic        negative_re;
  logic        negative_im;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage <= '0;
    else
      stage <= {stage[1:0], z_done};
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

  // constant products in two halves, then their sums
  logic [3:0][32:0] upper_part;
  logic [3:0][32:0] lower_part;
  logic [3:0][38:0] scaled;

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      upper_part[0] <= 33'(ax) * 33'(LOW[11:6]);
      lower_part[0] <= 33'(ax) * 33'(LOW[5:0]);
      upper_part[1] <= 33'(ax) * 33'(HIGH[11:6]);
      lower_part[1] <= 33'(ax) * 33'(HIGH[5:0]);
      upper_part[2] <= 33'(ay) * 33'(LOW[11:6]);
      lower_part[2] <= 33'(ay) * 33'(LOW[5:0]);
      upper_part[3] <= 33'(ay) * 33'(HIGH[11:6]);
      lower_part[3] <= 33'(ay) * 33'(HIGH[5:0]);
    end
    if (stage[1]) begin
      for (int k = 0; k < 4; k++)
        scaled[k] <= (39'(upper_part[k]) << 6) + 39'(lower_part[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      logic [38:0] ax_full;
      logic [38:0] ay_full;
      logic [2:0]  v;
      logic [3:0]  sector;
      logic [3:0]  fine;
      logic [3:0]  offset;
      ax_full = 39'(ax) << 12;
      ay_full = 39'(ay) << 12;
      v = 3'(ay_full >= scaled[0]) + 3'(ay_full >= scaled[1]) + 3'(scaled[3] >= ax_full)
          + 3'(scaled[2] >= ax_full);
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
