module eq_output
  import eq_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [3:0][2 * SYM_BITS-1:0] row_symbols,
  input  logic [3:0]                row_valid,
  input  logic                      burst_mark,
  input  logic                      cfg_observe,
  output logic [127:0]              fec_soft,
  output logic                      fec_valid,
  output logic                      burst_seeded
);

  // north chain
  logic [127:0] symbols;
  logic         symbols_flag;
  logic [1:0]   mark;

  always_ff @(posedge clk) begin
    symbols <= row_symbols;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbols_flag <= 1'b0;
      mark <= '0;
    end else begin
      symbols_flag <= &row_valid;
      mark <= {mark[0], burst_mark};
    end
  end

  // seeded burst state
  // The burst flag of an input cycle comes back from the slices with its
  // symbols, and the mark of an accepted start arrives in the cycle that
  // carries the symbols of its start cycle P, so the state follows the
  // stream of flags as it leaves.
  logic flag_last;
  logic seeded_state;
  logic seeded_now;
  logic flag_fell;

  assign flag_fell = flag_last & ~symbols_flag;
  assign seeded_now = mark[1] | (seeded_state & ~flag_fell);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_last <= 1'b0;
      seeded_state <= 1'b0;
      burst_seeded <= 1'b0;
    end else begin
      flag_last <= symbols_flag;
      seeded_state <= seeded_now;
      burst_seeded <= symbols_flag & seeded_now;
    end
  end

  // output bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fec_soft <= '0;
      fec_valid <= 1'b0;
    end else begin
      fec_soft <= symbols;
      fec_valid <= symbols_flag & (seeded_now | cfg_observe);
    end
  end

endmodule
