module eq_est_average (
  input  logic                       clk,
  input  logic [383:0]               samples,
  input  logic                       first,
  // sums[p][i][c]
  output logic [1:0][31:0][1:0][9:0] sums
);

  // The two halves swap on every edge of the gated clock, so the half that
  // takes the next cycle's samples is always in the same registers. After
  // the 24th edge the waiting registers hold indices 0 to 15.
  logic [1:0][15:0][1:0][9:0] adding;
  logic [1:0][15:0][1:0][9:0] waiting;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 16; s++) begin
        for (int c = 0; c < 2; c++) begin
          logic signed [9:0] sample;
          logic signed [9:0] base;
          sample = 10'(signed'(samples[((2 * s + p) * 2 + c) * 6 +: 6]));
          base = first ? 10'sd0 : signed'(waiting[p][s][c]);
          adding[p][s][c] <= base + sample;
        end
      end
    end
    waiting <= adding;
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      sums[p][15:0] = waiting[p];
      sums[p][31:16] = adding[p];
    end
  end

endmodule
