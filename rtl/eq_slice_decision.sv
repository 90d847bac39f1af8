module eq_slice_decision
  import eq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic signed [20:0]  filter_out [4],
  input  logic                filter_valid,
  input  logic                filter_epoch,
  input  logic [3:0]          soft_shift,
  input  logic [15:0]         amp,
  output logic [SYM_BITS-1:0] symbol,
  output logic                symbol_valid,
  output logic [3:0]          error_negative,
  output logic                symbol_epoch
);

  // soft value and error sign per component
  logic signed [20:0] shifted [4];
  logic signed [21:0] margin [4];
  logic [3:0]         soft_value [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      shifted[i] = filter_out[i] >>> soft_shift;
      if (shifted[i] > 21'sd7) begin
        soft_value[i] = 4'd7;
      end else if (shifted[i] < -21'sd8) begin
        soft_value[i] = 4'd8;
      end else begin
        soft_value[i] = shifted[i][3:0];
      end

      // negative margin means the value lies below its decision
      if (filter_out[i][20]) begin
        margin[i] = 22'(filter_out[i]) + signed'({6'd0, amp});
      end else begin
        margin[i] = 22'(filter_out[i]) - signed'({6'd0, amp});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      symbol[i * 4 +: 4] <= soft_value[i];
      error_negative[i] <= margin[i][21];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_valid <= 1'b0;
      symbol_epoch <= 1'b0;
    end else begin
      symbol_valid <= filter_valid;
      symbol_epoch <= filter_epoch;
    end
  end

endmodule
