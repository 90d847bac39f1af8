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

  // constant products of the signed parts, a stage ahead of the compares,
  // since |z| * c equals |z * c| and a product and a compare in one cycle
  // missed the clock after placement
  logic signed [39:0] re_low;
  logic signed [39:0] re_high;
  logic signed [39:0] im_low;
  logic signed [39:0] im_high;

  always_ff @(posedge clk) begin
    if (z_done) begin
      re_low <= 40'(z_re) * 40'(LOW);
      re_high <= 40'(z_re) * 40'(HIGH);
      im_low <= 40'(z_im) * 40'(LOW);
      im_high <= 40'(z_im) * 40'(HIGH);
    end
  end

  // the four sector tests: a magnitude against the other part's product
  logic [3:0]         above;
  logic signed [40:0] ay_scaled;
  logic signed [40:0] ax_scaled;

  assign ay_scaled = signed'({2'b00, ay, 12'd0});
  assign ax_scaled = signed'({2'b00, ax, 12'd0});

  always_ff @(posedge clk) begin
    if (stage[0]) begin
      above[0] <= re_low[39] ? (ay_scaled + 41'(re_low)) >= 0 : (ay_scaled - 41'(re_low)) >= 0;
      above[1] <= re_high[39] ? (ay_scaled + 41'(re_high)) >= 0 : (ay_scaled - 41'(re_high)) >= 0;
      above[2] <= im_low[39] ? (41'(im_low) + ax_scaled) <= 0 : (41'(im_low) - ax_scaled) >= 0;
      above[3] <= im_high[39] ? (41'(im_high) + ax_scaled) <= 0 : (41'(im_high) - ax_scaled) >= 0;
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
