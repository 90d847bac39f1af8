module eq_est_interp (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      go,
  input  logic [4:0]                delay,
  // bin words, read in groups k, k + 8, k + 16, k + 24, one every two cycles
  output logic                      rd_en,
  output logic [5:0]                rd_addr,
  input  logic [191:0]              rd_data,
  // the lane forms L[k-1] conj(T[D]) + L[k+1] T[D], one polarization a cycle
  output logic [1:0][17:0]          lane_u,
  output logic [1:0][17:0]          lane_v,
  output logic [1:0][9:0]           lane_t,
  input  logic [1:0][28:0]          lane_y,
  // hq[p][q][c]
  output logic                      hq_valid,
  output logic [1:0][1:0][1:0][9:0] hq
);

  logic       running;
  logic [5:0] position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      position <= '0;
    end else if (go) begin
      running <= 1'b1;
      position <= '0;
    end else if (running) begin
      position <= position + 6'd1;
      if (position == 6'd63)
        running <= 1'b0;
    end
  end

  // read j = position / 2 is bin 8 (j mod 4) + j / 4
  assign rd_en = running && !position[0];
  assign rd_addr = {1'b0, position[2:1], position[5:3]};

  // tags: read, operands of polarizations 0 and 1, lane results
  logic [4:0] tag;
  logic [4:0] tag_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= '0;
      tag_odd <= '0;
    end else begin
      tag <= {tag[3:0], rd_en};
      tag_odd <= {tag_odd[3:0], position[3]};
    end
  end

  // The memory output holds until the next read, two cycles on, so the
  // operands come straight from it.
  logic signed [9:0] t_re;
  logic signed [9:0] t_im;

  eq_est_twiddle u_twiddle (
    .index    (delay),
    .conjugate(1'b0),
    .t_re     (t_re),
    .t_im     (t_im)
  );

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic signed [17:0] below;
      logic signed [17:0] above;
      below = '0;
      above = '0;
      if (tag[0]) begin
        below = 18'(signed'(rd_data[16 * c +: 16]));
        above = 18'(signed'(rd_data[128 + 16 * c +: 16]));
      end else if (tag[1]) begin
        below = 18'(signed'(rd_data[32 + 16 * c +: 16]));
        above = 18'(signed'(rd_data[160 + 16 * c +: 16]));
      end
      lane_u[c] = below + above;
      lane_v[c] = below - above;
    end
    lane_t[0] = t_re;
    lane_t[1] = t_im;
  end

  function automatic logic [9:0] quantize(input logic signed [16:0] value);
    logic signed [12:0] shifted;
    shifted = 13'((value + 17'sd8) >>> 4);
    if (shifted > 13'sd511)
      return 10'h1ff;
    if (shifted < -13'sd512)
      return 10'h200;
    return shifted[9:0];
  endfunction

  // measured column doubled, the other one from the rotated neighbours;
  // bin k is odd in odd groups. The parts that are ready first wait a
  // cycle, so that the whole matrix changes at once.
  logic [1:0][1:0][9:0] measured_early;
  logic [1:0][1:0][9:0] measured_wait;
  logic [1:0][9:0]      first_wait;

  function automatic logic [9:0] interpolate(input logic [28:0] value);
    logic signed [16:0] rounded;
    rounded = 17'((signed'(value) + 29'sd128) >>> 8);
    return quantize(rounded);
  endfunction

  always_ff @(posedge clk) begin
    if (tag[1]) begin
      for (int p = 0; p < 2; p++)
        for (int c = 0; c < 2; c++)
          measured_early[p][c] <= quantize({signed'(rd_data[64 + 32 * p + 16 * c +: 16]), 1'b0});
    end
    if (tag[3]) begin
      measured_wait <= measured_early;
      for (int c = 0; c < 2; c++)
        first_wait[c] <= interpolate(lane_y[c]);
    end
    if (tag[4]) begin
      for (int c = 0; c < 2; c++) begin
        hq[0][tag_odd[4]][c] <= measured_wait[0][c];
        hq[1][tag_odd[4]][c] <= measured_wait[1][c];
        hq[0][!tag_odd[4]][c] <= first_wait[c];
        hq[1][!tag_odd[4]][c] <= interpolate(lane_y[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      hq_valid <= 1'b0;
    else
      hq_valid <= tag[4];
  end

endmodule
