module eq_est_twiddle (
  input  logic [4:0]        index,
  input  logic              conjugate,
  output logic signed [9:0] t_re,
  output logic signed [9:0] t_im
);

  // round(256 cos(2 pi r / 32)) for r = 0 to 8
  function automatic logic signed [9:0] cosine(input logic [3:0] r);
    case (r)
      4'd0: return 10'sd256;
      4'd1: return 10'sd251;
      4'd2: return 10'sd237;
      4'd3: return 10'sd213;
      4'd4: return 10'sd181;
      4'd5: return 10'sd142;
      4'd6: return 10'sd98;
      4'd7: return 10'sd50;
      default: return 10'sd0;
    endcase
  endfunction

  // the rounding is odd-symmetric, so T[m + 8] = j T[m] holds exactly
  logic signed [9:0] c;
  logic signed [9:0] s;
  logic signed [9:0] q_re;
  logic signed [9:0] q_im;

  always_comb begin
    c = cosine({1'b0, index[2:0]});
    s = cosine(4'd8 - {1'b0, index[2:0]});
    case (index[4:3])
      2'd0: begin
        q_re = c;
        q_im = s;
      end
      2'd1: begin
        q_re = -s;
        q_im = c;
      end
      2'd2: begin
        q_re = -c;
        q_im = -s;
      end
      default: begin
        q_re = s;
        q_im = -c;
      end
    endcase
    t_re = q_re;
    t_im = conjugate ? -q_im : q_im;
  end

endmodule
