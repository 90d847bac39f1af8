module kokako_eq
  import eq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [383:0]          adc_data,
  input  logic                  mac_burst_window,
  output logic [127:0]          fec_soft,
  output logic                  fec_valid,
  input  logic                  hclk,
  input  logic                  hresetn,
  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  input  logic                  test_mode,
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_CHAINS-1:0] scan_out
);

  localparam int ROW_FIELD_BITS = (TAPS + 2) * 24;
  localparam int PAIR_BITS = GRAD_BUS / GRAD_BITS * GPAIR_BITS;

  // resets
  // Every clk register of the spine, the register file and the estimator
  // resets from the distribution register. The slices take a copy that
  // travels with the samples through the row stations.
  logic clk_rst_sync_n;
  logic rst_dist;
  logic hrst_n;

  eq_reset_sync u_clk_reset_sync (
    .clk        (clk),
    .rst_async_n(rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (clk_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    rst_dist <= clk_rst_sync_n;
  end

  eq_reset_sync u_hclk_reset_sync (
    .clk        (hclk),
    .rst_async_n(hresetn),
    .test_mode  (test_mode),
    .rst_sync_n (hrst_n)
  );

  // settings and status
  logic        cfg_adapt;
  logic        cfg_observe;
  logic [15:0] cfg_amp;
  logic [3:0]  cfg_soft_shift;
  logic [3:0]  cfg_step;
  logic [15:0] cfg_noise;
  logic [7:0]  cfg_threshold;
  logic [7:0]  cfg_min_changes;
  logic        inc_detect;
  logic        inc_busy;
  logic        inc_seed;

  eq_regfile u_regfile (
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .clk            (clk),
    .clk_rst_n      (rst_dist),
    .cfg_adapt      (cfg_adapt),
    .cfg_observe    (cfg_observe),
    .cfg_amp        (cfg_amp),
    .cfg_soft_shift (cfg_soft_shift),
    .cfg_step       (cfg_step),
    .cfg_noise      (cfg_noise),
    .cfg_threshold  (cfg_threshold),
    .cfg_min_changes(cfg_min_changes),
    .inc_detect     (inc_detect),
    .inc_busy       (inc_busy),
    .inc_seed       (inc_seed)
  );

  // capture
  logic [383:0]          samples;
  logic [383:0]          samples_last;
  logic [FIELD_BITS-1:0] field;
  logic                  flag;
  logic                  live;

  eq_input u_input (
    .clk             (clk),
    .rst_n           (rst_dist),
    .adc_data        (adc_data),
    .mac_burst_window(mac_burst_window),
    .samples         (samples),
    .samples_last    (samples_last),
    .field           (field),
    .flag            (flag),
    .live            (live)
  );

  // detection and burst control
  logic       found;
  logic [3:0] found_offset;
  logic       found_flag;
  logic       found_live;
  logic       start;
  logic [3:0] start_offset;
  logic       burst_mark;

  eq_detector u_detector (
    .clk            (clk),
    .samples        (samples),
    .flag           (flag),
    .live           (live),
    .cfg_threshold  (cfg_threshold),
    .cfg_min_changes(cfg_min_changes),
    .found          (found),
    .found_offset   (found_offset),
    .found_flag     (found_flag),
    .found_live     (found_live)
  );

  eq_burst_control u_burst_control (
    .clk         (clk),
    .rst_n       (rst_dist),
    .found       (found),
    .found_offset(found_offset),
    .found_flag  (found_flag),
    .found_live  (found_live),
    .start       (start),
    .start_offset(start_offset),
    .inc_detect  (inc_detect),
    .inc_busy    (inc_busy),
    .burst_mark  (burst_mark)
  );

  // estimator
  logic [TAPS_BUS-1:0] seed_data;
  logic                seed_load;

  eq_estimator u_estimator (
    .clk         (clk),
    .rst_n       (rst_dist),
    .test_mode   (test_mode),
    .samples     (samples_last),
    .start       (start),
    .start_offset(start_offset),
    .cfg_noise   (cfg_noise),
    .seed_data   (seed_data),
    .seed_load   (seed_load)
  );

  // row stations and slices
  logic [3:0][PAIR_BITS-1:0]    pair_data;
  logic [3:0]                   pair_valid;
  logic [3:0]                   pair_epoch_high;
  logic [3:0]                   pair_epoch_low;
  logic [3:0][2*SYM_BITS-1:0]   row_symbols;
  logic [3:0]                   row_valid;
  logic [TAPS_BUS-1:0]          broadcast_taps;
  logic                         broadcast_epoch;
  logic                         broadcast_load;

  // row 0
  logic [WIN_BITS-1:0]     win_data_w0;
  logic [WIN_BITS-1:0]     win_data_e0;
  logic                    win_valid_0;
  logic                    slice_rst_n_0;
  logic [3:0]              soft_shift_0;
  logic [15:0]             amp_0;
  logic [TAPS_BUS-1:0]     tap_data_0;
  logic                    tap_epoch_0;
  logic                    tap_load_0;
  logic [GRAD_BUS-1:0]     grad_data_w0;
  logic [GRAD_BUS-1:0]     grad_data_e0;
  logic                    grad_valid_w0;
  logic                    grad_valid_e0;
  logic                    grad_epoch_w0;
  logic                    grad_epoch_e0;
  logic [SYM_BITS-1:0]     sym_data_w0;
  logic [SYM_BITS-1:0]     sym_data_e0;
  logic                    sym_valid_w0;
  logic                    sym_valid_e0;

  eq_station u_station_0 (
    .clk             (clk),
    .rst_n           (rst_dist),
    .test_mode       (test_mode),
    .trunk_field     (field[0 +: ROW_FIELD_BITS]),
    .trunk_flag      (flag),
    .trunk_live      (live),
    .win_data_west   (win_data_w0),
    .win_data_east   (win_data_e0),
    .win_valid       (win_valid_0),
    .slice_rst_n     (slice_rst_n_0),
    .cfg_soft_shift  (cfg_soft_shift),
    .cfg_amp         (cfg_amp),
    .slice_soft_shift(soft_shift_0),
    .slice_amp       (amp_0),
    .broadcast_taps  (broadcast_taps),
    .broadcast_epoch (broadcast_epoch),
    .broadcast_load  (broadcast_load),
    .tap_data        (tap_data_0),
    .tap_epoch       (tap_epoch_0),
    .tap_load        (tap_load_0),
    .grad_data_west  (grad_data_w0),
    .grad_valid_west (grad_valid_w0),
    .grad_epoch_west (grad_epoch_w0),
    .grad_data_east  (grad_data_e0),
    .grad_valid_east (grad_valid_e0),
    .grad_epoch_east (grad_epoch_e0),
    .pair_data       (pair_data[0]),
    .pair_valid      (pair_valid[0]),
    .pair_epoch_high (pair_epoch_high[0]),
    .pair_epoch_low  (pair_epoch_low[0]),
    .sym_data_west   (sym_data_w0),
    .sym_valid_west  (sym_valid_w0),
    .sym_data_east   (sym_data_e0),
    .sym_valid_east  (sym_valid_e0),
    .row_symbols     (row_symbols[0]),
    .row_valid       (row_valid[0])
  );

  eq_slice u_slice_w0 (
    .clk           (clk),
    .rst_n         (slice_rst_n_0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0 +: SLICE_CHAINS]),
    .scan_out      (scan_out[0 +: SLICE_CHAINS]),
    .win_data      (win_data_w0),
    .win_valid     (win_valid_0),
    .tap_data      (tap_data_0),
    .tap_load      (tap_load_0),
    .tap_epoch     (tap_epoch_0),
    .grad_data     (grad_data_w0),
    .grad_valid    (grad_valid_w0),
    .grad_epoch    (grad_epoch_w0),
    .sym_data      (sym_data_w0),
    .sym_valid     (sym_valid_w0),
    .cfg_soft_shift(soft_shift_0),
    .cfg_amp       (amp_0)
  );

  eq_slice u_slice_e0 (
    .clk           (clk),
    .rst_n         (slice_rst_n_0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4 +: SLICE_CHAINS]),
    .scan_out      (scan_out[4 +: SLICE_CHAINS]),
    .win_data      (win_data_e0),
    .win_valid     (win_valid_0),
    .tap_data      (tap_data_0),
    .tap_load      (tap_load_0),
    .tap_epoch     (tap_epoch_0),
    .grad_data     (grad_data_e0),
    .grad_valid    (grad_valid_e0),
    .grad_epoch    (grad_epoch_e0),
    .sym_data      (sym_data_e0),
    .sym_valid     (sym_valid_e0),
    .cfg_soft_shift(soft_shift_0),
    .cfg_amp       (amp_0)
  );

  // row 1
  logic [WIN_BITS-1:0]     win_data_w1;
  logic [WIN_BITS-1:0]     win_data_e1;
  logic                    win_valid_1;
  logic                    slice_rst_n_1;
  logic [3:0]              soft_shift_1;
  logic [15:0]             amp_1;
  logic [TAPS_BUS-1:0]     tap_data_1;
  logic                    tap_epoch_1;
  logic                    tap_load_1;
  logic [GRAD_BUS-1:0]     grad_data_w1;
  logic [GRAD_BUS-1:0]     grad_data_e1;
  logic                    grad_valid_w1;
  logic                    grad_valid_e1;
  logic                    grad_epoch_w1;
  logic                    grad_epoch_e1;
  logic [SYM_BITS-1:0]     sym_data_w1;
  logic [SYM_BITS-1:0]     sym_data_e1;
  logic                    sym_valid_w1;
  logic                    sym_valid_e1;

  eq_station u_station_1 (
    .clk             (clk),
    .rst_n           (rst_dist),
    .test_mode       (test_mode),
    .trunk_field     (field[96 +: ROW_FIELD_BITS]),
    .trunk_flag      (flag),
    .trunk_live      (live),
    .win_data_west   (win_data_w1),
    .win_data_east   (win_data_e1),
    .win_valid       (win_valid_1),
    .slice_rst_n     (slice_rst_n_1),
    .cfg_soft_shift  (cfg_soft_shift),
    .cfg_amp         (cfg_amp),
    .slice_soft_shift(soft_shift_1),
    .slice_amp       (amp_1),
    .broadcast_taps  (broadcast_taps),
    .broadcast_epoch (broadcast_epoch),
    .broadcast_load  (broadcast_load),
    .tap_data        (tap_data_1),
    .tap_epoch       (tap_epoch_1),
    .tap_load        (tap_load_1),
    .grad_data_west  (grad_data_w1),
    .grad_valid_west (grad_valid_w1),
    .grad_epoch_west (grad_epoch_w1),
    .grad_data_east  (grad_data_e1),
    .grad_valid_east (grad_valid_e1),
    .grad_epoch_east (grad_epoch_e1),
    .pair_data       (pair_data[1]),
    .pair_valid      (pair_valid[1]),
    .pair_epoch_high (pair_epoch_high[1]),
    .pair_epoch_low  (pair_epoch_low[1]),
    .sym_data_west   (sym_data_w1),
    .sym_valid_west  (sym_valid_w1),
    .sym_data_east   (sym_data_e1),
    .sym_valid_east  (sym_valid_e1),
    .row_symbols     (row_symbols[1]),
    .row_valid       (row_valid[1])
  );

  eq_slice u_slice_w1 (
    .clk           (clk),
    .rst_n         (slice_rst_n_1),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[8 +: SLICE_CHAINS]),
    .scan_out      (scan_out[8 +: SLICE_CHAINS]),
    .win_data      (win_data_w1),
    .win_valid     (win_valid_1),
    .tap_data      (tap_data_1),
    .tap_load      (tap_load_1),
    .tap_epoch     (tap_epoch_1),
    .grad_data     (grad_data_w1),
    .grad_valid    (grad_valid_w1),
    .grad_epoch    (grad_epoch_w1),
    .sym_data      (sym_data_w1),
    .sym_valid     (sym_valid_w1),
    .cfg_soft_shift(soft_shift_1),
    .cfg_amp       (amp_1)
  );

  eq_slice u_slice_e1 (
    .clk           (clk),
    .rst_n         (slice_rst_n_1),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[12 +: SLICE_CHAINS]),
    .scan_out      (scan_out[12 +: SLICE_CHAINS]),
    .win_data      (win_data_e1),
    .win_valid     (win_valid_1),
    .tap_data      (tap_data_1),
    .tap_load      (tap_load_1),
    .tap_epoch     (tap_epoch_1),
    .grad_data     (grad_data_e1),
    .grad_valid    (grad_valid_e1),
    .grad_epoch    (grad_epoch_e1),
    .sym_data      (sym_data_e1),
    .sym_valid     (sym_valid_e1),
    .cfg_soft_shift(soft_shift_1),
    .cfg_amp       (amp_1)
  );

  // row 2
  logic [WIN_BITS-1:0]     win_data_w2;
  logic [WIN_BITS-1:0]     win_data_e2;
  logic                    win_valid_2;
  logic                    slice_rst_n_2;
  logic [3:0]              soft_shift_2;
  logic [15:0]             amp_2;
  logic [TAPS_BUS-1:0]     tap_data_2;
  logic                    tap_epoch_2;
  logic                    tap_load_2;
  logic [GRAD_BUS-1:0]     grad_data_w2;
  logic [GRAD_BUS-1:0]     grad_data_e2;
  logic                    grad_valid_w2;
  logic                    grad_valid_e2;
  logic                    grad_epoch_w2;
  logic                    grad_epoch_e2;
  logic [SYM_BITS-1:0]     sym_data_w2;
  logic [SYM_BITS-1:0]     sym_data_e2;
  logic                    sym_valid_w2;
  logic                    sym_valid_e2;

  eq_station u_station_2 (
    .clk             (clk),
    .rst_n           (rst_dist),
    .test_mode       (test_mode),
    .trunk_field     (field[192 +: ROW_FIELD_BITS]),
    .trunk_flag      (flag),
    .trunk_live      (live),
    .win_data_west   (win_data_w2),
    .win_data_east   (win_data_e2),
    .win_valid       (win_valid_2),
    .slice_rst_n     (slice_rst_n_2),
    .cfg_soft_shift  (cfg_soft_shift),
    .cfg_amp         (cfg_amp),
    .slice_soft_shift(soft_shift_2),
    .slice_amp       (amp_2),
    .broadcast_taps  (broadcast_taps),
    .broadcast_epoch (broadcast_epoch),
    .broadcast_load  (broadcast_load),
    .tap_data        (tap_data_2),
    .tap_epoch       (tap_epoch_2),
    .tap_load        (tap_load_2),
    .grad_data_west  (grad_data_w2),
    .grad_valid_west (grad_valid_w2),
    .grad_epoch_west (grad_epoch_w2),
    .grad_data_east  (grad_data_e2),
    .grad_valid_east (grad_valid_e2),
    .grad_epoch_east (grad_epoch_e2),
    .pair_data       (pair_data[2]),
    .pair_valid      (pair_valid[2]),
    .pair_epoch_high (pair_epoch_high[2]),
    .pair_epoch_low  (pair_epoch_low[2]),
    .sym_data_west   (sym_data_w2),
    .sym_valid_west  (sym_valid_w2),
    .sym_data_east   (sym_data_e2),
    .sym_valid_east  (sym_valid_e2),
    .row_symbols     (row_symbols[2]),
    .row_valid       (row_valid[2])
  );

  eq_slice u_slice_w2 (
    .clk           (clk),
    .rst_n         (slice_rst_n_2),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[16 +: SLICE_CHAINS]),
    .scan_out      (scan_out[16 +: SLICE_CHAINS]),
    .win_data      (win_data_w2),
    .win_valid     (win_valid_2),
    .tap_data      (tap_data_2),
    .tap_load      (tap_load_2),
    .tap_epoch     (tap_epoch_2),
    .grad_data     (grad_data_w2),
    .grad_valid    (grad_valid_w2),
    .grad_epoch    (grad_epoch_w2),
    .sym_data      (sym_data_w2),
    .sym_valid     (sym_valid_w2),
    .cfg_soft_shift(soft_shift_2),
    .cfg_amp       (amp_2)
  );

  eq_slice u_slice_e2 (
    .clk           (clk),
    .rst_n         (slice_rst_n_2),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[20 +: SLICE_CHAINS]),
    .scan_out      (scan_out[20 +: SLICE_CHAINS]),
    .win_data      (win_data_e2),
    .win_valid     (win_valid_2),
    .tap_data      (tap_data_2),
    .tap_load      (tap_load_2),
    .tap_epoch     (tap_epoch_2),
    .grad_data     (grad_data_e2),
    .grad_valid    (grad_valid_e2),
    .grad_epoch    (grad_epoch_e2),
    .sym_data      (sym_data_e2),
    .sym_valid     (sym_valid_e2),
    .cfg_soft_shift(soft_shift_2),
    .cfg_amp       (amp_2)
  );

  // row 3
  logic [WIN_BITS-1:0]     win_data_w3;
  logic [WIN_BITS-1:0]     win_data_e3;
  logic                    win_valid_3;
  logic                    slice_rst_n_3;
  logic [3:0]              soft_shift_3;
  logic [15:0]             amp_3;
  logic [TAPS_BUS-1:0]     tap_data_3;
  logic                    tap_epoch_3;
  logic                    tap_load_3;
  logic [GRAD_BUS-1:0]     grad_data_w3;
  logic [GRAD_BUS-1:0]     grad_data_e3;
  logic                    grad_valid_w3;
  logic                    grad_valid_e3;
  logic                    grad_epoch_w3;
  logic                    grad_epoch_e3;
  logic [SYM_BITS-1:0]     sym_data_w3;
  logic [SYM_BITS-1:0]     sym_data_e3;
  logic                    sym_valid_w3;
  logic                    sym_valid_e3;

  eq_station u_station_3 (
    .clk             (clk),
    .rst_n           (rst_dist),
    .test_mode       (test_mode),
    .trunk_field     (field[288 +: ROW_FIELD_BITS]),
    .trunk_flag      (flag),
    .trunk_live      (live),
    .win_data_west   (win_data_w3),
    .win_data_east   (win_data_e3),
    .win_valid       (win_valid_3),
    .slice_rst_n     (slice_rst_n_3),
    .cfg_soft_shift  (cfg_soft_shift),
    .cfg_amp         (cfg_amp),
    .slice_soft_shift(soft_shift_3),
    .slice_amp       (amp_3),
    .broadcast_taps  (broadcast_taps),
    .broadcast_epoch (broadcast_epoch),
    .broadcast_load  (broadcast_load),
    .tap_data        (tap_data_3),
    .tap_epoch       (tap_epoch_3),
    .tap_load        (tap_load_3),
    .grad_data_west  (grad_data_w3),
    .grad_valid_west (grad_valid_w3),
    .grad_epoch_west (grad_epoch_w3),
    .grad_data_east  (grad_data_e3),
    .grad_valid_east (grad_valid_e3),
    .grad_epoch_east (grad_epoch_e3),
    .pair_data       (pair_data[3]),
    .pair_valid      (pair_valid[3]),
    .pair_epoch_high (pair_epoch_high[3]),
    .pair_epoch_low  (pair_epoch_low[3]),
    .sym_data_west   (sym_data_w3),
    .sym_valid_west  (sym_valid_w3),
    .sym_data_east   (sym_data_e3),
    .sym_valid_east  (sym_valid_e3),
    .row_symbols     (row_symbols[3]),
    .row_valid       (row_valid[3])
  );

  eq_slice u_slice_w3 (
    .clk           (clk),
    .rst_n         (slice_rst_n_3),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[24 +: SLICE_CHAINS]),
    .scan_out      (scan_out[24 +: SLICE_CHAINS]),
    .win_data      (win_data_w3),
    .win_valid     (win_valid_3),
    .tap_data      (tap_data_3),
    .tap_load      (tap_load_3),
    .tap_epoch     (tap_epoch_3),
    .grad_data     (grad_data_w3),
    .grad_valid    (grad_valid_w3),
    .grad_epoch    (grad_epoch_w3),
    .sym_data      (sym_data_w3),
    .sym_valid     (sym_valid_w3),
    .cfg_soft_shift(soft_shift_3),
    .cfg_amp       (amp_3)
  );

  eq_slice u_slice_e3 (
    .clk           (clk),
    .rst_n         (slice_rst_n_3),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[28 +: SLICE_CHAINS]),
    .scan_out      (scan_out[28 +: SLICE_CHAINS]),
    .win_data      (win_data_e3),
    .win_valid     (win_valid_3),
    .tap_data      (tap_data_3),
    .tap_load      (tap_load_3),
    .tap_epoch     (tap_epoch_3),
    .grad_data     (grad_data_e3),
    .grad_valid    (grad_valid_e3),
    .grad_epoch    (grad_epoch_e3),
    .sym_data      (sym_data_e3),
    .sym_valid     (sym_valid_e3),
    .cfg_soft_shift(soft_shift_3),
    .cfg_amp       (amp_3)
  );

  // spine chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:8 * SLICE_CHAINS] = '0;

  // lms
  logic burst_seeded;

  eq_lms u_lms (
    .clk            (clk),
    .rst_n          (rst_dist),
    .test_mode      (test_mode),
    .pair_data      (pair_data),
    .pair_valid     (pair_valid),
    .pair_epoch_high(pair_epoch_high),
    .pair_epoch_low (pair_epoch_low),
    .burst_seeded   (burst_seeded),
    .cfg_adapt      (cfg_adapt),
    .cfg_step       (cfg_step),
    .seed_data      (seed_data),
    .seed_load      (seed_load),
    .broadcast_taps (broadcast_taps),
    .broadcast_epoch(broadcast_epoch),
    .broadcast_load (broadcast_load),
    .inc_seed       (inc_seed)
  );

  // output bank
  eq_output u_output (
    .clk         (clk),
    .rst_n       (rst_dist),
    .row_symbols (row_symbols),
    .row_valid   (row_valid),
    .burst_mark  (burst_mark),
    .cfg_observe (cfg_observe),
    .fec_soft    (fec_soft),
    .fec_valid   (fec_valid),
    .burst_seeded(burst_seeded)
  );

endmodule
