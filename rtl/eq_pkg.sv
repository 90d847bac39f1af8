package eq_pkg;

  // taps per filter, 3 to 5; set once here and never overridden
  localparam int TAPS = 5;

  // window and bus widths
  localparam int SAMPLE_BITS = 6;
  localparam int WIN_BITS = 24 * TAPS;
  localparam int TAP_BITS = 10;
  localparam int TAPS_BUS = 80 * TAPS;
  localparam int GRAD_BITS = 8;
  localparam int GRAD_BUS = 64 * TAPS;
  localparam int SYM_BITS = 16;
  localparam int FIELD_SAMPLES = 14 + TAPS;
  localparam int FIELD_BITS = 24 * FIELD_SAMPLES;

  // spine gradient widths: row pair, half column, total
  localparam int GPAIR_BITS = 9;
  localparam int GHALF_BITS = 10;
  localparam int GSUM_BITS = 11;

  // lms accumulator
  localparam int ACC_BITS = 24;
  localparam int ACC_FRAC = 14;

  // scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS = 56;

endpackage
