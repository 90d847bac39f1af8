module eq_estimator
  import eq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,
  input  logic [383:0]        samples,
  input  logic                start,
  input  logic [3:0]          start_offset,
  input  logic [15:0]         cfg_noise,
  output logic [TAPS_BUS-1:0] seed_data,
  output logic                seed_load
);

  // schedule, in cycles after the start cycle
  localparam int AVERAGE_CYCLES = 24;
  localparam int DFT_START = 24;
  localparam int INTERP_START = 109;
  localparam int SEED_CYCLE = 221;

  // sequence counter; step is zero while idle, so also in the start cycle
  logic       busy;
  logic [7:0] step;

  // the estimate clock also runs in reset, so that the synchronous resets
  // behind its gate take effect
  logic average_enable;
  logic estimate_enable;
  logic average_clk;
  logic estimate_clk;

  assign average_enable = start || (busy && (step < 8'(AVERAGE_CYCLES)));
  assign estimate_enable = start || busy || !rst_n;

  eq_clock_gate u_average_gate (
    .clk        (clk),
    .enable     (average_enable),
    .test_enable(test_mode),
    .gated_clk  (average_clk)
  );

  eq_clock_gate u_estimate_gate (
    .clk        (clk),
    .enable     (estimate_enable),
    .test_enable(test_mode),
    .gated_clk  (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      step <= 8'd1;
    end else if (busy) begin
      if (step == 8'(SEED_CYCLE)) begin
        busy <= 1'b0;
        step <= '0;
      end else begin
        step <= step + 8'd1;
      end
    end
  end

  // settings taken at start
  logic [15:0] noise;
  logic [3:0]  s_star;

  always_ff @(posedge estimate_clk) begin
    if (!rst_n) begin
      noise <= '0;
      s_star <= '0;
    end else if (start) begin
      noise <= cfg_noise;
      s_star <= start_offset;
    end
  end

  // averaging of 12 preamble periods
  logic [1:0][31:0][1:0][9:0] sums;

  eq_est_average u_average (
    .clk    (average_clk),
    .samples(samples),
    .first  (step < 8'd2),
    .sums   (sums)
  );

  // pair lanes: all four serve the dft, then the inverse dft
  logic [3:0][1:0][17:0] dft_u;
  logic [3:0][1:0][17:0] dft_v;
  logic [3:0][1:0][9:0]  dft_t;
  logic [3:0][1:0][17:0] idft_u;
  logic [3:0][1:0][9:0]  idft_t;
  logic [3:0][1:0][28:0] lane_y;
  logic                  late;

  always_ff @(posedge estimate_clk) begin
    if (!rst_n)
      late <= 1'b0;
    else
      late <= busy && (step >= 8'(INTERP_START - 1));
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    eq_est_cmul u_cmul (
      .clk (estimate_clk),
      .u_re(late ? idft_u[lane][0] : dft_u[lane][0]),
      .u_im(late ? idft_u[lane][1] : dft_u[lane][1]),
      .v_re(late ? idft_u[lane][0] : dft_v[lane][0]),
      .v_im(late ? idft_u[lane][1] : dft_v[lane][1]),
      .t_re(late ? idft_t[lane][0] : dft_t[lane][0]),
      .t_im(late ? idft_t[lane][1] : dft_t[lane][1]),
      .y_re(lane_y[lane][0]),
      .y_im(lane_y[lane][1])
    );
  end

  // dft and least squares
  logic                  ls_valid;
  logic [5:0]            ls_slot;
  logic [1:0][1:0][15:0] ls_value;

  eq_est_dft u_dft (
    .clk     (estimate_clk),
    .rst_n   (rst_n),
    .go      (busy && (step == 8'(DFT_START))),
    .sums    (sums),
    .lane_u  (dft_u),
    .lane_v  (dft_v),
    .lane_t  (dft_t),
    .lane_y  (lane_y),
    .ls_valid(ls_valid),
    .ls_slot (ls_slot),
    .ls_value(ls_value)
  );

  // bin words and the fine-timing sum
  logic               wr_en;
  logic [5:0]         wr_addr;
  logic [255:0]       wr_data;
  logic               z_done;
  logic signed [27:0] z_re;
  logic signed [27:0] z_im;
  logic               clear;
  logic [1:0][17:0]   z_u;
  logic [1:0][9:0]    z_t;
  logic [1:0][17:0]   side_u;
  logic [1:0][17:0]   side_v;
  logic [1:0][9:0]    side_t;
  logic [1:0][28:0]   side_y;

  assign clear = busy && (step == 8'd1);

  eq_est_channel u_channel (
    .clk     (estimate_clk),
    .rst_n   (rst_n),
    .clear   (clear),
    .ls_valid(ls_valid),
    .ls_slot (ls_slot),
    .ls_value(ls_value),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .z_u     (z_u),
    .z_t     (z_t),
    .z_y     (side_y),
    .z_done  (z_done),
    .z_re    (z_re),
    .z_im    (z_im)
  );

  logic [4:0] delay;

  eq_est_timing u_timing (
    .clk   (estimate_clk),
    .rst_n (rst_n),
    .z_done(z_done),
    .z_re  (z_re),
    .z_im  (z_im),
    .s_star(s_star),
    .delay (delay)
  );

  logic         rd_en;
  logic         rd_request;
  logic [5:0]   rd_addr;
  logic [255:0] rd_data;
  logic [63:0]  unused_read;

  // the top quarter of each word stays zero
  assign unused_read = rd_data[255:192];

  // writes and reads fall in different phases; a write wins from any start state
  assign rd_request = rd_en & ~wr_en;

  eq_sram_64x256 u_sram (
    .clk    (estimate_clk),
    .wr_en  (wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .rd_en  (rd_request),
    .rd_addr(rd_addr),
    .rd_data(rd_data)
  );

  // channel matrix with the interpolated column
  logic                      hq_valid;
  logic [1:0][1:0][1:0][9:0] hq;

  eq_est_interp u_interp (
    .clk     (estimate_clk),
    .rst_n   (rst_n),
    .go      (busy && (step == 8'(INTERP_START))),
    .delay   (delay),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[191:0]),
    .lane_u  (side_u),
    .lane_v  (side_v),
    .lane_t  (side_t),
    .lane_y  (side_y),
    .hq_valid(hq_valid),
    .hq      (hq)
  );

  // side lane: fine-timing products, then the interpolation
  eq_est_cmul u_side (
    .clk (estimate_clk),
    .u_re(late ? side_u[0] : z_u[0]),
    .u_im(late ? side_u[1] : z_u[1]),
    .v_re(late ? side_v[0] : z_u[0]),
    .v_im(late ? side_v[1] : z_u[1]),
    .t_re(late ? side_t[0] : z_t[0]),
    .t_im(late ? side_t[1] : z_t[1]),
    .y_re(side_y[0]),
    .y_im(side_y[1])
  );

  // mmse inverse
  logic         w_valid;
  logic [127:0] w_data;

  eq_est_mmse u_mmse (
    .clk     (estimate_clk),
    .rst_n   (rst_n),
    .noise   (noise),
    .hq_valid(hq_valid),
    .hq      (hq),
    .w_valid (w_valid),
    .w_data  (w_data)
  );

  // inverse dft at the tap positions
  logic [TAPS_BUS-1:0] taps;

  eq_est_idft u_idft (
    .clk      (estimate_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .clear    (clear),
    .delay    (delay),
    .w_valid  (w_valid),
    .w_data   (w_data),
    .lane_u   (idft_u),
    .lane_t   (idft_t),
    .lane_y   (lane_y),
    .taps     (taps)
  );

  // seed
  always_ff @(posedge estimate_clk) begin
    if (!rst_n) begin
      seed_data <= '0;
      seed_load <= 1'b0;
    end else begin
      seed_load <= busy && (step == 8'(SEED_CYCLE - 1));
      if (busy && (step == 8'(SEED_CYCLE - 1)))
        seed_data <= taps;
    end
  end

endmodule
