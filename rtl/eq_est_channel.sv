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
  // fine-timing products on one lane, polarization 1 a cycle after 0
  output logic [1:0][17:0]      z_u,
  output logic [1:0][9:0]       z_t,
  input  logic [1:0][28:0]      z_y,
  // fine-timing sum
  output logic                  z_done,
  output logic signed [27:0]    z_re,
  output logic signed [27:0]    z_im
);

  // slot n brings bin n - 1 and completes the window of bin n - 2; slots
  // 32 to 35 bring bins 31, 0, 1 and 2 again for the wrap
  logic [1:0][1:0][15:0] lower;
  logic [1:0][1:0][15:0] centre;
  logic [5:0]            bin;

  assign bin = ls_slot - 6'd2;

  always_ff @(posedge clk) begin
    if (ls_valid) begin
      lower <= centre;
      centre <= ls_value;
    end
  end

  assign wr_en = ls_valid && (ls_slot >= 6'd2) && (ls_slot <= 6'd33);
  assign wr_addr = bin;
  assign wr_data = {64'd0, ls_value, centre, lower};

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

  // pairs two bins apart
  logic [1:0][1:0][9:0] measured_before;
  logic [1:0][1:0][9:0] measured_previous;
  logic pair_valid;

  assign pair_valid = ls_valid && (ls_slot >= 6'd4);

  always_ff @(posedge clk) begin
    if (ls_valid && (ls_slot >= 6'd2)) begin
      measured_previous <= measured_before;
      measured_before <= measured;
    end
  end

  // the lane forms x conj(y); the window moves on after the first cycle,
  // so polarization 1 is held
  logic [1:0][9:0] wait_x;
  logic [1:0][9:0] wait_y;

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      wait_x <= measured[1];
      wait_y <= measured_previous[1];
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      z_u[c] = 18'(signed'(pair_valid ? measured[0][c] : wait_x[c]));
      z_t[c] = pair_valid ? measured_previous[0][c] : wait_y[c];
    end
  end

  logic [3:0] pair_tag;
  logic [4:0] last_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_tag <= '0;
      last_tag <= '0;
    end else begin
      pair_tag <= {pair_tag[2:0], pair_valid};
      last_tag <= {last_tag[3:0], pair_valid && (ls_slot == 6'd35)};
    end
  end

  assign z_done = last_tag[4];

  always_ff @(posedge clk) begin
    if (clear) begin
      z_re <= '0;
      z_im <= '0;
    end else if (pair_tag[2] || pair_tag[3]) begin
      z_re <= z_re + 28'(signed'(z_y[0]));
      z_im <= z_im + 28'(signed'(z_y[1]));
    end
  end

endmodule
