module eq_est_interp (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      go,
  input  logic [4:0]                delay,
  // bin words, read in groups k, k + 8, k + 16, k + 24, one every two cycles
  output logic                      rd_en,
  output logic [5:0]                rd_addr,
  input  logic [191:0]              rd_data,
  // lanes 0 to 3: L[k-1] conj(T[D]) and L[k+1] T[D] for each polarization
  output logic [3:0][1:0][17:0]     lane_a,
  output logic [3:0][1:0][9:0]      lane_b,
  input  logic [3:0][1:0][27:0]     lane_y,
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

  // tags: read, word, operands, lane results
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

  logic [191:0] word;
  logic [1:0][1:0][15:0] centre_hold;

  always_ff @(posedge clk) begin
    if (tag[0])
      word <= rd_data;
    if (tag[2])
      centre_hold <= word[127:64];
  end

  // operands in the cycle after the word is registered
  logic signed [9:0] t_re;
  logic signed [9:0] t_im;

  eq_est_twiddle u_twiddle (
    .index    (delay),
    .conjugate(1'b0),
    .t_re     (t_re),
    .t_im     (t_im)
  );

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 2; c++) begin
        lane_a[2 * p][c] = tag[1] ? 18'(signed'(word[32 * p + 16 * c +: 16])) : '0;
        lane_a[2 * p + 1][c] = tag[1] ? 18'(signed'(word[128 + 32 * p + 16 * c +: 16])) : '0;
      end
      lane_b[2 * p][0] = t_re;
      lane_b[2 * p][1] = -t_im;
      lane_b[2 * p + 1][0] = t_re;
      lane_b[2 * p + 1][1] = t_im;
    end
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
  // bin k is odd in odd groups
  always_ff @(posedge clk) begin
    if (tag[4]) begin
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < 2; c++) begin
          logic signed [28:0] sum;
          logic signed [16:0] interpolated;
          sum = 29'(signed'(lane_y[2 * p][c])) + 29'(signed'(lane_y[2 * p + 1][c]));
          interpolated = 17'((sum + 29'sd128) >>> 8);
          hq[p][tag_odd[4]][c] <= quantize({signed'(centre_hold[p][c]), 1'b0});
          hq[p][!tag_odd[4]][c] <= quantize(interpolated);
        end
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
