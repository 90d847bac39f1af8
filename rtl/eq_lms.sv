module eq_lms
  import eq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  // row pair sums
  input  logic [3:0][GRAD_BUS / GRAD_BITS * GPAIR_BITS-1:0] pair_data,
  input  logic [3:0]           pair_valid,
  input  logic [3:0]           pair_epoch_high,
  input  logic [3:0]           pair_epoch_low,
  input  logic                 burst_seeded,
  // settings
  input  logic                 cfg_adapt,
  input  logic [3:0]           cfg_step,
  // seed
  input  logic [TAPS_BUS-1:0]  seed_data,
  input  logic                 seed_load,
  // broadcast
  output logic [TAPS_BUS-1:0]  broadcast_taps,
  output logic                 broadcast_epoch,
  output logic                 broadcast_load,
  output logic                 inc_seed
);

  localparam int COUNT = GRAD_BUS / GRAD_BITS;
  localparam int SHIFT_BITS = ACC_BITS + 3;

  // half-column sums, rows 0 and 1 and rows 2 and 3
  logic [COUNT * GHALF_BITS-1:0] half_low;
  logic [COUNT * GHALF_BITS-1:0] half_high;
  logic [1:0]                    half_valid;
  logic [1:0]                    half_epoch_high;
  logic [1:0]                    half_epoch_low;

  always_ff @(posedge clk) begin
    for (int m = 0; m < COUNT; m++) begin
      half_low[m * GHALF_BITS +: GHALF_BITS] <=
        GHALF_BITS'(signed'(pair_data[0][m * GPAIR_BITS +: GPAIR_BITS]))
        + GHALF_BITS'(signed'(pair_data[1][m * GPAIR_BITS +: GPAIR_BITS]));
      half_high[m * GHALF_BITS +: GHALF_BITS] <=
        GHALF_BITS'(signed'(pair_data[2][m * GPAIR_BITS +: GPAIR_BITS]))
        + GHALF_BITS'(signed'(pair_data[3][m * GPAIR_BITS +: GPAIR_BITS]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= '0;
      half_epoch_high <= '0;
      half_epoch_low <= '0;
    end else begin
      half_valid <= {&pair_valid[3:2], &pair_valid[1:0]};
      half_epoch_high <= {&pair_epoch_high[3:2], &pair_epoch_high[1:0]};
      half_epoch_low <= {&pair_epoch_low[3:2], &pair_epoch_low[1:0]};
    end
  end

  // local copies of the settings
  // The step fans out to every accumulator, so it starts from a register
  // beside them and not from the register file in the north band.
  logic       adapt;
  logic [3:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adapt <= 1'b1;
      step <= 4'd4;
    end else begin
      adapt <= cfg_adapt;
      step <= cfg_step;
    end
  end

  // total, already scaled by the step
  // The shift sits ahead of the total register so that the accumulator loop
  // holds only the subtraction and the saturation.
  logic signed [SHIFT_BITS-1:0] scaled [COUNT];
  logic                         total_valid;
  logic                         total_epoch_high;
  logic                         total_epoch_low;
  logic                         total_seeded;

  always_ff @(posedge clk) begin
    for (int m = 0; m < COUNT; m++) begin
      scaled[m] <= SHIFT_BITS'(GSUM_BITS'(signed'(half_low[m * GHALF_BITS +: GHALF_BITS]))
        + GSUM_BITS'(signed'(half_high[m * GHALF_BITS +: GHALF_BITS]))) <<< step;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
      total_epoch_high <= 1'b0;
      total_epoch_low <= 1'b0;
      total_seeded <= 1'b0;
    end else begin
      total_valid <= &half_valid;
      total_epoch_high <= &half_epoch_high;
      total_epoch_low <= &half_epoch_low;
      total_seeded <= burst_seeded;
    end
  end

  // update decision
  // A seed load in the same cycle wins over the update.
  logic accumulator_epoch;
  logic epoch_match;
  logic update;

  assign epoch_match = accumulator_epoch ? total_epoch_high : total_epoch_low;
  assign update = adapt & total_seeded & total_valid & epoch_match & ~seed_load;

  // accumulators
  logic signed [ACC_BITS-1:0]   accumulator [COUNT];
  logic signed [SHIFT_BITS-1:0] difference [COUNT];
  logic signed [ACC_BITS-1:0]   accumulator_next [COUNT];

  always_comb begin
    for (int m = 0; m < COUNT; m++) begin
      difference[m] = SHIFT_BITS'(accumulator[m]) - scaled[m];
      if (difference[m] > SHIFT_BITS'(signed'({1'b0, {(ACC_BITS - 1){1'b1}}}))) begin
        accumulator_next[m] = {1'b0, {(ACC_BITS - 1){1'b1}}};
      end else if (difference[m] < SHIFT_BITS'(signed'({1'b1, {(ACC_BITS - 1){1'b0}}}))) begin
        accumulator_next[m] = {1'b1, {(ACC_BITS - 1){1'b0}}};
      end else begin
        accumulator_next[m] = difference[m][ACC_BITS-1:0];
      end
    end
  end

  logic accumulator_enable;
  logic accumulator_clk;

  assign accumulator_enable = update | seed_load | ~rst_n;

  eq_clock_gate u_accumulator_gate (
    .clk        (clk),
    .enable     (accumulator_enable),
    .test_enable(test_mode),
    .gated_clk  (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    for (int m = 0; m < COUNT; m++) begin
      if (!rst_n) begin
        accumulator[m] <= '0;
      end else if (seed_load) begin
        accumulator[m] <= {seed_data[m * TAP_BITS +: TAP_BITS], {ACC_FRAC{1'b0}}};
      end else begin
        accumulator[m] <= accumulator_next[m];
      end
    end
  end

  // epoch and change tracking
  logic accumulator_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator_epoch <= 1'b0;
      accumulator_changed <= 1'b1;
      inc_seed <= 1'b0;
    end else begin
      accumulator_epoch <= accumulator_epoch ^ seed_load;
      accumulator_changed <= update | seed_load;
      inc_seed <= seed_load;
    end
  end

  // broadcast register
  // It reloads through reset as well, so the cleared taps follow one cycle
  // behind the accumulators.
  logic broadcast_enable;
  logic broadcast_clk;

  assign broadcast_enable = accumulator_changed | ~rst_n;

  eq_clock_gate u_broadcast_gate (
    .clk        (clk),
    .enable     (broadcast_enable),
    .test_enable(test_mode),
    .gated_clk  (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    for (int m = 0; m < COUNT; m++) begin
      broadcast_taps[m * TAP_BITS +: TAP_BITS] <= accumulator[m][ACC_BITS-1 -: TAP_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_epoch <= 1'b0;
      broadcast_load <= 1'b1;
    end else begin
      broadcast_epoch <= accumulator_epoch;
      broadcast_load <= accumulator_changed;
    end
  end

endmodule
