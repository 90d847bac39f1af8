module eq_input
  import eq_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [383:0]          adc_data,
  input  logic                  mac_burst_window,
  output logic [383:0]          samples,
  output logic [383:0]          samples_last,
  output logic [FIELD_BITS-1:0] field,
  output logic                  flag,
  output logic                  live
);

  localparam int TAIL_BITS = (TAPS - 2) * 24;

  logic [TAIL_BITS-1:0] tail;

  // capture bank
  // Samples of a cycle in reset read as zero with the flag low, and the
  // tail clears as well so that the history after reset is zero samples.
  // The estimator takes the cycle before the capture, because the detector
  // decides one cycle after the first averaged cycle is captured.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      samples <= '0;
      samples_last <= '0;
      flag <= 1'b0;
      tail <= '0;
      live <= 1'b0;
    end else begin
      samples <= adc_data;
      samples_last <= samples;
      flag <= mac_burst_window;
      tail <= samples[383 -: TAIL_BITS];
      live <= 1'b1;
    end
  end

  // window field, oldest sample first
  assign field = {samples, tail};

endmodule
