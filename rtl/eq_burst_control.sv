module eq_burst_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       found,
  input  logic [3:0] found_offset,
  input  logic       found_flag,
  input  logic       found_live,
  output logic       start,
  output logic [3:0] start_offset,
  output logic       inc_detect,
  output logic       inc_busy,
  output logic       burst_mark
);

  // detection cycles with the estimator busy after an accepted one
  localparam logic [7:0] BUSY_CYCLES = 8'd226;

  // start to mark is 256 cycles, one count of 254 plus the load and mark edges
  localparam logic [7:0] MARK_COUNT = 8'd254;

  // arming and busy
  // The decision stage runs three cycles behind the capture, so it takes the
  // reset that travels with the cycle as well as its own. The previous flag
  // reads high through reset, so a window open across reset does not arm.
  logic       flag_last;
  logic       armed;
  logic [7:0] busy_count;
  logic       armed_now;
  logic       detection;
  logic       busy;

  assign armed_now = found_flag & (~flag_last | armed);
  assign detection = armed_now & found;
  assign busy = busy_count != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || !found_live) begin
      flag_last <= 1'b1;
      armed <= 1'b0;
      start <= 1'b0;
      inc_detect <= 1'b0;
      inc_busy <= 1'b0;
    end else begin
      flag_last <= found_flag;
      armed <= armed_now & ~detection;
      start <= detection & ~busy;
      inc_detect <= detection & ~busy;
      inc_busy <= detection & busy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= '0;
    end else if (detection && !busy && found_live) begin
      busy_count <= BUSY_CYCLES;
    end else if (busy) begin
      busy_count <= busy_count - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    start_offset <= found_offset;
  end

  // pending starts
  // Accepted starts are at least 227 cycles apart and each waits 256, so
  // two timers taken in turn never collide.
  logic [1:0] timer_active;
  logic [7:0] timer_count [2];
  logic       timer_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer_active <= '0;
      timer_next <= 1'b0;
      burst_mark <= 1'b0;
    end else begin
      burst_mark <= (timer_active[0] && timer_count[0] == 8'd0) || (timer_active[1] && timer_count[1] == 8'd0);
      for (int i = 0; i < 2; i++) begin
        if (start && timer_next == 1'(i)) begin
          timer_active[i] <= 1'b1;
        end else if (timer_count[i] == 8'd0) begin
          timer_active[i] <= 1'b0;
        end
      end
      if (start) begin
        timer_next <= ~timer_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (!rst_n) begin
        timer_count[i] <= '0;
      end else if (start && timer_next == 1'(i)) begin
        timer_count[i] <= MARK_COUNT;
      end else if (timer_active[i]) begin
        timer_count[i] <= timer_count[i] - 8'd1;
      end
    end
  end

endmodule
