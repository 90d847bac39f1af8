module eq_est_dft (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       go,
  input  logic [1:0][31:0][1:0][9:0] sums,
  // lane operands and results
  output logic [7:0][1:0][17:0]      lane_a,
  output logic [7:0][1:0][9:0]       lane_b,
  input  logic [7:0][1:0][27:0]      lane_y,
  // least-squares values, one slot every two cycles
  output logic                       ls_valid,
  output logic [5:0]                 ls_slot,
  output logic [1:0][1:0][15:0]      ls_value
);

  // slot n computes bin n - 1 for n < 32 in two cycles; slots 32 to 35
  // carry no bin and only pace the channel and fine-timing stages
  localparam int LAST_SLOT = 35;

  logic       run;
  logic       phase;
  logic [5:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run <= 1'b0;
      phase <= 1'b0;
      slot <= '0;
    end else if (go) begin
      run <= 1'b1;
      phase <= 1'b0;
      slot <= '0;
    end else if (run) begin
      phase <= !phase;
      if (phase) begin
        slot <= slot + 6'd1;
        if (slot == 6'(LAST_SLOT))
          run <= 1'b0;
      end
    end
  end

  // folded inputs: F_c[i] = sum over l of (-j)^(c l) r[i + 8 l], c = bin mod 4
  logic [4:0] bin;
  logic       active;

  assign bin = slot[4:0] - 5'd1;
  assign active = run && !slot[5];

  function automatic logic signed [11:0] rotate_re(input logic signed [9:0] re,
                                                   input logic signed [9:0] im,
                                                   input logic [1:0] quarter);
    case (quarter)
      2'd0: return 12'(re);
      2'd1: return 12'(im);
      2'd2: return -12'(re);
      default: return -12'(im);
    endcase
  endfunction

  function automatic logic signed [11:0] rotate_im(input logic signed [9:0] re,
                                                   input logic signed [9:0] im,
                                                   input logic [1:0] quarter);
    case (quarter)
      2'd0: return 12'(im);
      2'd1: return -12'(re);
      2'd2: return -12'(im);
      default: return 12'(re);
    endcase
  endfunction

  logic [7:0][4:0] twiddle_index;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    localparam int POL = lane / 4;
    localparam int SUB = lane % 4;

    logic signed [11:0] f_re;
    logic signed [11:0] f_im;

    // term i = 4 phase + SUB
    always_comb begin
      f_re = '0;
      f_im = '0;
      for (int l = 0; l < 4; l++) begin
        logic [1:0] quarter;
        logic [9:0] value_re;
        logic [9:0] value_im;
        quarter = 2'(bin[1:0] * 2'(l));
        value_re = phase ? sums[POL][8 * l + 4 + SUB][0] : sums[POL][8 * l + SUB][0];
        value_im = phase ? sums[POL][8 * l + 4 + SUB][1] : sums[POL][8 * l + SUB][1];
        f_re = f_re + rotate_re(signed'(value_re), signed'(value_im), quarter);
        f_im = f_im + rotate_im(signed'(value_re), signed'(value_im), quarter);
      end
      twiddle_index[lane] = phase ? 5'(bin * 5'(4 + SUB)) : 5'(bin * 5'(SUB));
      lane_a[lane][0] = active ? 18'(f_re) : '0;
      lane_a[lane][1] = active ? 18'(f_im) : '0;
    end

    eq_est_twiddle u_twiddle (
      .index    (twiddle_index[lane]),
      .conjugate(1'b1),
      .t_re     (lane_b[lane][0]),
      .t_im     (lane_b[lane][1])
    );
  end

  // tags follow the lane latency of three cycles and one pair-sum cycle
  logic [4:0]      tag_run;
  logic [4:0]      tag_phase;
  logic [4:0][5:0] tag_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_run <= '0;
      tag_phase <= '0;
      tag_slot <= '0;
    end else begin
      tag_run <= {tag_run[3:0], run};
      tag_phase <= {tag_phase[3:0], phase};
      tag_slot <= {tag_slot[3:0], slot};
    end
  end

  // pair sums of the four lanes of each polarization, then the slot total
  logic signed [1:0][1:0][1:0][23:0] pair;
  logic signed [1:0][1:0][23:0]      total;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int h = 0; h < 2; h++) begin
        for (int c = 0; c < 2; c++) begin
          pair[p][h][c] <= 24'(signed'(lane_y[4 * p + 2 * h][c])) + 24'(signed'(lane_y[4 * p + 2 * h + 1][c]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_run[3]) begin
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < 2; c++) begin
          logic signed [23:0] base;
          base = tag_phase[3] ? signed'(total[p][c]) : 24'sd0;
          total[p][c] <= base + signed'(pair[p][0][c]) + signed'(pair[p][1][c]);
        end
      end
    end
  end

  // rounding and least-squares rotation by the preamble phase
  function automatic logic [1:0] preamble_phase(input logic [4:0] k);
    logic [1:0] a;
    logic [1:0] b;
    logic [1:0] product;
    a = k[4:3];
    b = k[2:1];
    product = 2'(a * b);
    return k[0] ? 2'(3 * product) : product;
  endfunction

  logic [4:0] done_bin;
  logic [1:0] quarter;

  assign done_bin = tag_slot[4][4:0] - 5'd1;
  assign quarter = -preamble_phase(done_bin);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ls_valid <= 1'b0;
      ls_slot <= '0;
    end else begin
      ls_valid <= tag_run[4] && tag_phase[4];
      ls_slot <= tag_slot[4];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_run[4] && tag_phase[4]) begin
      for (int p = 0; p < 2; p++) begin
        logic signed [15:0] r_re;
        logic signed [15:0] r_im;
        r_re = 16'((signed'(total[p][0]) + 24'sd128) >>> 8);
        r_im = 16'((signed'(total[p][1]) + 24'sd128) >>> 8);
        // multiply by j^quarter
        case (quarter)
          2'd0: begin
            ls_value[p][0] <= r_re;
            ls_value[p][1] <= r_im;
          end
          2'd1: begin
            ls_value[p][0] <= -r_im;
            ls_value[p][1] <= r_re;
          end
          2'd2: begin
            ls_value[p][0] <= -r_re;
            ls_value[p][1] <= -r_im;
          end
          default: begin
            ls_value[p][0] <= r_im;
            ls_value[p][1] <= -r_re;
          end
        endcase
      end
    end
  end

endmodule
