module eq_est_channel (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  ls_valid,
  input  logic [5:0]            ls_slot,
  input  logic [1:0][1:0][15:0] ls_value,
  // one word per bin: L of bins k - 1, k and k + 1
  output logic                  wr_en,
  output logic [5:0]            wr_addr,
  output logic [255:0]          wr_data,
  // fine-timing sum
  output logic                  z_done,
  output logic signed [27:0]    z_re,
  output logic signed [27:0]    z_im
);

  // slot n brings bin n - 1 and completes the window of bin n - 2; bins 31
  // and 0 are kept for the wrap
  logic [1:0][1:0][15:0] lower;
  logic [1:0][1:0][15:0] centre;
  logic [1:0][1:0][15:0] upper;
  logic [1:0][1:0][15:0] last_bin;
  logic [1:0][1:0][15:0] first_bin;
  logic [5:0]            bin;

  assign bin = ls_slot - 6'd2;

  always_comb begin
    if (!ls_slot[5])
      upper = ls_value;
    else if (ls_slot[0])
      upper = first_bin;
    else
      upper = last_bin;
  end

  always_ff @(posedge clk) begin
    if (ls_valid) begin
      lower <= centre;
      centre <= upper;
      if (ls_slot == 6'd0)
        last_bin <= ls_value;
      if (ls_slot == 6'd1)
        first_bin <= ls_value;
    end
  end

  assign wr_en = ls_valid && (ls_slot >= 6'd2) && (ls_slot <= 6'd33);
  assign wr_addr = bin;
  assign wr_data = {64'd0, upper, centre, lower};

  // measured entries, sat_10(rnd(2 L, 4))
  logic [1:0][1:0][9:0] measured;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 2; c++) begin
        logic signed [12:0] shifted;
        shifted = 13'(({signed'(centre[p][c]), 1'b0} + 17'sd8) >>> 4);
        if (shifted > 13'sd511)
          measured[p][c] = 10'h1ff;
        else if (shifted < -13'sd512)
          measured[p][c] = 10'h200;
        else
          measured[p][c] = shifted[9:0];
      end
    end
  end

  // pairs two bins apart; bins 32 and 33 add the pairs that wrap to bins
  // 0 and 1
  logic [1:0][1:0][9:0] measured_before;
  logic [1:0][1:0][9:0] measured_previous;
  logic [1:0][1:0][9:0] measured_first;
  logic [1:0][1:0][9:0] measured_second;
  logic [1:0][1:0][9:0] current;

  always_comb begin
    if (!bin[5])
      current = measured;
    else if (bin[0])
      current = measured_second;
    else
      current = measured_first;
  end

  logic pair_valid;

  assign pair_valid = ls_valid && (ls_slot >= 6'd4);

  always_ff @(posedge clk) begin
    if (ls_valid && (ls_slot >= 6'd2)) begin
      measured_previous <= measured_before;
      measured_before <= current;
      if (bin == 6'd0)
        measured_first <= measured;
      if (bin == 6'd1)
        measured_second <= measured;
    end
  end

  logic [1:0][1:0][9:0] pair_x;
  logic [1:0][1:0][9:0] pair_y;
  logic [7:0][19:0]     product;

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      pair_x <= current;
      pair_y <= measured_previous;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      product[4 * p] <= signed'(pair_x[p][0]) * signed'(pair_y[p][0]);
      product[4 * p + 1] <= signed'(pair_x[p][1]) * signed'(pair_y[p][1]);
      product[4 * p + 2] <= signed'(pair_x[p][1]) * signed'(pair_y[p][0]);
      product[4 * p + 3] <= signed'(pair_x[p][0]) * signed'(pair_y[p][1]);
    end
  end

  logic [1:0] pair_tag;
  logic [2:0] last_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_tag <= '0;
      last_tag <= '0;
    end else begin
      pair_tag <= {pair_tag[0], pair_valid};
      last_tag <= {last_tag[1:0], pair_valid && (ls_slot == 6'd35)};
    end
  end

  assign z_done = last_tag[2];

  always_ff @(posedge clk) begin
    if (clear) begin
      z_re <= '0;
      z_im <= '0;
    end else if (pair_tag[1]) begin
      z_re <= z_re + 28'(signed'(product[0])) + 28'(signed'(product[1]))
              + 28'(signed'(product[4])) + 28'(signed'(product[5]));
      z_im <= z_im + 28'(signed'(product[2])) - 28'(signed'(product[3]))
              + 28'(signed'(product[6])) - 28'(signed'(product[7]));
    end
  end

endmodule
