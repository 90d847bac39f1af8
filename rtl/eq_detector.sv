module eq_detector
  import eq_pkg::*;
(
  input  logic         clk,
  input  logic [383:0] samples,
  input  logic         flag,
  input  logic         live,
  input  logic [7:0]   cfg_threshold,
  input  logic [7:0]   cfg_min_changes,
  output logic         found,
  output logic [3:0]   found_offset,
  output logic         found_flag,
  output logic         found_live
);

  // sign bits
  logic [3:0] sign_now [16];
  logic [3:0] sign_last [16];
  logic [3:0] sign_older [16];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      for (int m = 0; m < 4; m++) begin
        sign_now[s][m] = samples[(4 * s + m) * SAMPLE_BITS + SAMPLE_BITS - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    sign_last <= sign_now;
    sign_older <= sign_last;
  end

  // agreement with 32 samples back, changes from one sample back
  logic [2:0] agree [16];
  logic [2:0] change [16];
  logic [2:0] agree_last [16];
  logic [2:0] agree_older [16];
  logic [2:0] change_last [16];
  logic [2:0] change_older [16];
  logic [3:0] equal_bits;
  logic [3:0] changed_bits;

  always_comb begin
    equal_bits = '0;
    changed_bits = '0;
    for (int s = 0; s < 16; s++) begin
      equal_bits = ~(sign_now[s] ^ sign_older[s]);
      if (s == 0) begin
        changed_bits = sign_now[0] ^ sign_last[15];
      end else begin
        changed_bits = sign_now[s] ^ sign_now[s - 1];
      end
      agree[s] = 3'(equal_bits[0]) + 3'(equal_bits[1]) + 3'(equal_bits[2]) + 3'(equal_bits[3]);
      change[s] = 3'(changed_bits[0]) + 3'(changed_bits[1]) + 3'(changed_bits[2]) + 3'(changed_bits[3]);
    end
  end

  always_ff @(posedge clk) begin
    agree_last <= agree;
    agree_older <= agree_last;
    change_last <= change;
    change_older <= change_last;
  end

  // differences against two cycles back, paired within groups of four
  logic signed [3:0] agree_step [16];
  logic signed [3:0] change_step [16];
  logic signed [4:0] agree_low [4];
  logic signed [4:0] agree_high [4];
  logic signed [4:0] change_low [4];
  logic signed [4:0] change_high [4];
  logic [4:0]        agree_group [4];
  logic [4:0]        change_group [4];

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      agree_step[s] = signed'({1'b0, agree[s]}) - signed'({1'b0, agree_older[s]});
      change_step[s] = signed'({1'b0, change[s]}) - signed'({1'b0, change_older[s]});
    end
    for (int g = 0; g < 4; g++) begin
      agree_low[g] = 5'(agree_step[4 * g]) + 5'(agree_step[4 * g + 1]);
      agree_high[g] = 5'(agree_step[4 * g + 2]) + 5'(agree_step[4 * g + 3]);
      change_low[g] = 5'(change_step[4 * g]) + 5'(change_step[4 * g + 1]);
      change_high[g] = 5'(change_step[4 * g + 2]) + 5'(change_step[4 * g + 3]);
      agree_group[g] = 5'(agree[4 * g]) + 5'(agree[4 * g + 1]) + 5'(agree[4 * g + 2]) + 5'(agree[4 * g + 3]);
      change_group[g] = 5'(change[4 * g]) + 5'(change[4 * g + 1]) + 5'(change[4 * g + 2]) + 5'(change[4 * g + 3]);
    end
  end

  // first stage
  logic signed [3:0] agree_step_q [16];
  logic signed [3:0] change_step_q [16];
  logic signed [4:0] agree_low_q [4];
  logic signed [4:0] agree_high_q [4];
  logic signed [4:0] change_low_q [4];
  logic signed [4:0] change_high_q [4];
  logic [4:0]        agree_group_q [4];
  logic [4:0]        change_group_q [4];
  logic              flag_q1;
  logic              live_q1;

  always_ff @(posedge clk) begin
    agree_step_q <= agree_step;
    change_step_q <= change_step;
    agree_low_q <= agree_low;
    agree_high_q <= agree_high;
    change_low_q <= change_low;
    change_high_q <= change_high;
    agree_group_q <= agree_group;
    change_group_q <= change_group;
    flag_q1 <= flag;
    live_q1 <= live;
  end

  // in-group running differences and the offset of each group
  // The window sum at sample s is the totals of the two previous cycles,
  // less the limit (the base), plus the running difference from the
  // cycle's start, so no sum is carried in a loop. The limit is taken off
  // one total ahead, away from the group sums, since it comes from the north
  // band, and the base joins only in the last stage.
  logic signed [5:0] agree_prefix [16];
  logic signed [5:0] change_prefix [16];
  logic signed [6:0] agree_offset [1:3];
  logic signed [6:0] change_offset [1:3];
  logic signed [9:0] agree_base;
  logic signed [9:0] change_base;
  logic signed [9:0] agree_last_less;
  logic signed [9:0] change_last_less;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      agree_prefix[4 * g] = 6'(agree_step_q[4 * g]);
      agree_prefix[4 * g + 1] = 6'(agree_low_q[g]);
      agree_prefix[4 * g + 2] = 6'(agree_low_q[g]) + 6'(agree_step_q[4 * g + 2]);
      agree_prefix[4 * g + 3] = 6'(agree_low_q[g]) + 6'(agree_high_q[g]);
      change_prefix[4 * g] = 6'(change_step_q[4 * g]);
      change_prefix[4 * g + 1] = 6'(change_low_q[g]);
      change_prefix[4 * g + 2] = 6'(change_low_q[g]) + 6'(change_step_q[4 * g + 2]);
      change_prefix[4 * g + 3] = 6'(change_low_q[g]) + 6'(change_high_q[g]);
    end
    agree_offset[1] = 7'(agree_low_q[0]) + 7'(agree_high_q[0]);
    change_offset[1] = 7'(change_low_q[0]) + 7'(change_high_q[0]);
    agree_offset[2] = 7'(agree_low_q[0]) + 7'(agree_high_q[0]) + 7'(agree_low_q[1]) + 7'(agree_high_q[1]);
    change_offset[2] = 7'(change_low_q[0]) + 7'(change_high_q[0]) + 7'(change_low_q[1]) + 7'(change_high_q[1]);
    agree_offset[3] = 7'(agree_low_q[0]) + 7'(agree_high_q[0]) + 7'(agree_low_q[1]) + 7'(agree_high_q[1]) + 7'(agree_low_q[2]) + 7'(agree_high_q[2]);
    change_offset[3] = 7'(change_low_q[0]) + 7'(change_high_q[0]) + 7'(change_low_q[1]) + 7'(change_high_q[1]) + 7'(change_low_q[2]) + 7'(change_high_q[2]);
  end

  always_ff @(posedge clk) begin
    agree_last_less <= signed'(10'(agree_group_q[0]) + 10'(agree_group_q[1]) + 10'(agree_group_q[2]) + 10'(agree_group_q[3]) - 10'(cfg_threshold));
    change_last_less <= signed'(10'(change_group_q[0]) + 10'(change_group_q[1]) + 10'(change_group_q[2]) + 10'(change_group_q[3]) - 10'(cfg_min_changes));
    agree_base <= signed'(10'(agree_group_q[0]) + 10'(agree_group_q[1]) + 10'(agree_group_q[2]) + 10'(agree_group_q[3])) + agree_last_less;
    change_base <= signed'(10'(change_group_q[0]) + 10'(change_group_q[1]) + 10'(change_group_q[2]) + 10'(change_group_q[3])) + change_last_less;
  end

  // second stage, with the base of the cycle that these differences belong to
  logic signed [5:0] agree_prefix_q [16];
  logic signed [5:0] change_prefix_q [16];
  logic signed [6:0] agree_offset_q [1:3];
  logic signed [6:0] change_offset_q [1:3];
  logic signed [9:0] agree_base_q;
  logic signed [9:0] change_base_q;
  logic              flag_q2;
  logic              live_q2;

  always_ff @(posedge clk) begin
    agree_prefix_q <= agree_prefix;
    change_prefix_q <= change_prefix;
    agree_offset_q <= agree_offset;
    change_offset_q <= change_offset;
    agree_base_q <= agree_base;
    change_base_q <= change_base;
    flag_q2 <= flag_q1;
    live_q2 <= live_q1;
  end

  // condition per sample
  logic signed [9:0] agree_margin [16];
  logic signed [9:0] change_margin [16];
  logic [15:0]       condition;

  always_comb begin
    // the first group starts the cycle, so it has no offset
    for (int s = 0; s < 4; s++) begin
      agree_margin[s] = agree_base_q + 10'(agree_prefix_q[s]);
      change_margin[s] = change_base_q + 10'(change_prefix_q[s]);
    end
    for (int s = 4; s < 16; s++) begin
      agree_margin[s] = agree_base_q + 10'(agree_offset_q[s / 4]) + 10'(agree_prefix_q[s]);
      change_margin[s] = change_base_q + 10'(change_offset_q[s / 4]) + 10'(change_prefix_q[s]);
    end
    for (int s = 0; s < 16; s++)
      condition[s] = !agree_margin[s][9] && !change_margin[s][9];
  end

  // third stage
  logic [15:0] condition_q;
  logic        condition_last;
  logic        flag_q3;
  logic        live_q3;

  always_ff @(posedge clk) begin
    condition_q <= condition;
    condition_last <= condition_q[15];
    flag_q3 <= flag_q2;
    live_q3 <= live_q2;
  end

  // first rising edge of the condition
  logic [15:0] rising;

  assign rising = condition_q & ~{condition_q[14:0], condition_last};

  always_comb begin
    found_offset = '0;
    for (int s = 15; s >= 0; s--) begin
      if (rising[s]) begin
        found_offset = 4'(s);
      end
    end
  end

  assign found = |rising;
  assign found_flag = flag_q3;
  assign found_live = live_q3;

endmodule
