module eq_est_dft (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       go,
  input  logic [1:0][31:0][1:0][9:0] sums,
  // lane operands and results
  output logic [3:0][1:0][17:0]      lane_u,
  output logic [3:0][1:0][17:0]      lane_v,
  output logic [3:0][1:0][9:0]       lane_t,
  input  logic [3:0][1:0][28:0]      lane_y,
  // least-squares values, one slot every two cycles
  output logic                       ls_valid,
  output logic [5:0]                 ls_slot,
  output logic [1:0][1:0][15:0]      ls_value
);

  // slot n computes bin n - 1 (mod 32) in two cycles; slots 32 to 35
  // repeat bins 31, 0, 1 and 2 for the wrap in the channel stage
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

  assign bin = slot[4:0] - 5'd1;

  // multiply by (-j)^quarter
  function automatic logic [1:0][11:0] rotate(input logic signed [11:0] re,
                                              input logic signed [11:0] im,
                                              input logic [1:0] quarter);
    logic signed [11:0] out_re;
    logic signed [11:0] out_im;
    out_re = quarter[0] ? im : re;
    out_im = quarter[0] ? re : im;
    if (quarter[1])
      out_re = -out_re;
    if (quarter[1] ^ quarter[0])
      out_im = -out_im;
    return {out_im, out_re};
  endfunction

  // F_c[i], or (-j)^c F_c[i] with turn set, from the butterflies of
  // r[i], r[i + 16] and r[i + 8], r[i + 24]
  function automatic logic [1:0][11:0] fold(input logic [1:0][31:0][1:0][9:0] values,
                                            input int p, input logic [2:0] i,
                                            input logic [1:0] c, input logic turn);
    logic signed [11:0] even_re;
    logic signed [11:0] even_im;
    logic signed [11:0] odd_re;
    logic signed [11:0] odd_im;
    logic [1:0][11:0]   even;
    logic [1:0][11:0]   odd;
    logic [1:0][11:0]   total;
    if (c[0]) begin
      even_re = 12'(signed'(values[p][{2'd0, i}][0])) - 12'(signed'(values[p][{2'd2, i}][0]));
      even_im = 12'(signed'(values[p][{2'd0, i}][1])) - 12'(signed'(values[p][{2'd2, i}][1]));
      odd_re = 12'(signed'(values[p][{2'd1, i}][0])) - 12'(signed'(values[p][{2'd3, i}][0]));
      odd_im = 12'(signed'(values[p][{2'd1, i}][1])) - 12'(signed'(values[p][{2'd3, i}][1]));
    end else begin
      even_re = 12'(signed'(values[p][{2'd0, i}][0])) + 12'(signed'(values[p][{2'd2, i}][0]));
      even_im = 12'(signed'(values[p][{2'd0, i}][1])) + 12'(signed'(values[p][{2'd2, i}][1]));
      odd_re = 12'(signed'(values[p][{2'd1, i}][0])) + 12'(signed'(values[p][{2'd3, i}][0]));
      odd_im = 12'(signed'(values[p][{2'd1, i}][1])) + 12'(signed'(values[p][{2'd3, i}][1]));
    end
    even = rotate(even_re, even_im, turn ? c : 2'd0);
    odd = rotate(odd_re, odd_im, turn ? 2'(c + c) : c);
    total[0] = 12'(signed'(even[0]) + signed'(odd[0]));
    total[1] = 12'(signed'(even[1]) + signed'(odd[1]));
    return total;
  endfunction

  // Terms i and 8 - i share the twiddle T[k i], because conj(T[k (8 - i)])
  // is (-j)^k T[k i]. Lanes 2p and 2p + 1 of polarization p take the pairs
  // i = 1, 2 in phase 0 and i = 3 with the lone term i = 4 in phase 1.
  // The term i = 0 is 256 F_c[0] and joins at the pair sums.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    localparam int POL = lane / 2;
    localparam int SUB = lane % 2;

    logic [2:0]      term;
    logic [1:0][11:0] x;
    logic [1:0][11:0] y;
    logic [4:0]      twiddle_index;

    always_comb begin
      term = phase ? 3'(3 + SUB) : 3'(1 + SUB);
      x = fold(sums, POL, term, bin[1:0], 1'b0);
      if (term == 3'd4)
        y = '0;
      else
        y = fold(sums, POL, 3'(3'd0 - term), bin[1:0], 1'b1);
      twiddle_index = 5'(bin * 5'(term));
      for (int c = 0; c < 2; c++) begin
        lane_u[lane][c] = 18'(signed'(x[c]) + signed'(y[c]));
        lane_v[lane][c] = 18'(signed'(x[c]) - signed'(y[c]));
      end
    end

    eq_est_twiddle u_twiddle (
      .index    (twiddle_index),
      .conjugate(1'b0),
      .t_re     (lane_t[lane][0]),
      .t_im     (lane_t[lane][1])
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

  // pair sums of the two lanes of each polarization, with 256 F_c[0] in
  // phase 1; the sums hold still, so F_c[0] is folded here from the bin
  logic [1:0] pair_class;

  assign pair_class = tag_slot[2][1:0] - 2'd1;

  logic signed [1:0][1:0][23:0] pair;
  logic signed [1:0][1:0][23:0] total;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      logic [1:0][11:0] first;
      first = fold(sums, p, 3'd0, pair_class, 1'b0);
      for (int c = 0; c < 2; c++) begin
        logic signed [23:0] base;
        base = tag_phase[2] ? 24'(signed'(first[c])) <<< 8 : 24'sd0;
        pair[p][c] <= base + 24'(signed'(lane_y[2 * p][c])) + 24'(signed'(lane_y[2 * p + 1][c]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_run[3]) begin
      for (int p = 0; p < 2; p++) begin
        for (int c = 0; c < 2; c++) begin
          logic signed [23:0] base;
          base = tag_phase[3] ? signed'(total[p][c]) : 24'sd128;
          total[p][c] <= base + signed'(pair[p][c]);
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
        r_re = 16'(signed'(total[p][0]) >>> 8);
        r_im = 16'(signed'(total[p][1]) >>> 8);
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
