module eq_regfile_clk (
  input  logic        clk,
  input  logic        clk_rst_n,
  output logic        clk_in_reset,
  input  logic        hclk_active,
  input  logic [58:0] settings_word,
  input  logic        settings_request,
  output logic        settings_ack,
  output logic [47:0] status_word,
  output logic        status_request,
  input  logic        status_ack,
  output logic        cfg_adapt,
  output logic        cfg_observe,
  output logic [15:0] cfg_amp,
  output logic [3:0]  cfg_soft_shift,
  output logic [3:0]  cfg_step,
  output logic [15:0] cfg_noise,
  output logic [7:0]  cfg_threshold,
  output logic [7:0]  cfg_min_changes,
  input  logic        inc_detect,
  input  logic        inc_busy,
  input  logic        inc_seed
);

  // synchronizers from hclk
  logic hclk_active_seen;
  logic settings_request_seen;
  logic status_ack_seen;

  eq_sync #(
    .WIDTH(3)
  ) u_hclk_sync (
    .clk  (clk),
    .rst_n(clk_rst_n),
    .d    ({hclk_active, settings_request, status_ack}),
    .q    ({hclk_active_seen, settings_request_seen, status_ack_seen})
  );

  // settings receive
  logic clear_seen;
  logic settings_load;
  logic clear;

  assign settings_load = hclk_active_seen && (settings_request_seen != settings_ack);
  assign clear = settings_load && (settings_word[58] != clear_seen);

  // status send
  logic status_start;

  assign status_start = clk_rst_n && hclk_active_seen && (status_request == status_ack_seen);

  // counters
  logic [15:0] count_detect;
  logic [15:0] count_busy;
  logic [15:0] count_seed;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      // settings_ack holds through the reset, so the hclk side never takes the
      // reset for an acknowledge. The synchronized hclk state reads low for two
      // cycles after the reset and clears it then.
      clk_in_reset <= 1'b1;
      clear_seen <= 1'b0;
      status_request <= 1'b0;
      cfg_adapt <= 1'b1;
      cfg_observe <= 1'b0;
      cfg_amp <= 16'd2048;
      cfg_soft_shift <= 4'd9;
      cfg_step <= 4'd4;
      cfg_noise <= 16'd256;
      cfg_threshold <= 8'd96;
      cfg_min_changes <= 8'd48;
      count_detect <= 16'd0;
      count_busy <= 16'd0;
      count_seed <= 16'd0;
    end else begin
      clk_in_reset <= 1'b0;

      // whole word in one cycle
      if (settings_load) begin
        settings_ack <= settings_request_seen;
        clear_seen <= settings_word[58];
        cfg_adapt <= settings_word[0];
        cfg_observe <= settings_word[1];
        cfg_amp <= settings_word[17:2];
        cfg_soft_shift <= settings_word[21:18];
        cfg_step <= settings_word[25:22];
        cfg_noise <= settings_word[41:26];
        cfg_threshold <= settings_word[49:42];
        cfg_min_changes <= settings_word[57:50];
      end

      // hclk in reset: both handshakes return to idle
      if (!hclk_active_seen) begin
        settings_ack <= 1'b0;
        clear_seen <= 1'b0;
        status_request <= 1'b0;
      end else if (status_start) begin
        status_request <= !status_request;
      end

      // clear first, then count
      count_detect <= (clear ? 16'd0 : count_detect) + {15'd0, inc_detect};
      count_busy <= (clear ? 16'd0 : count_busy) + {15'd0, inc_busy};
      count_seed <= (clear ? 16'd0 : count_seed) + {15'd0, inc_seed};
    end
  end

  // held snapshot, loaded only as the request toggles
  always_ff @(posedge clk) begin
    if (status_start) begin
      status_word <= {count_seed, count_busy, count_detect};
    end
  end

endmodule
