module dbf_luma_filter #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [159:0]         p_in,
  input  logic [159:0]         q_in,
  input  logic [8:0]           beta,
  input  logic [6:0]           tc,
  input  logic                 filter_on,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [159:0]         p_out,
  output logic [159:0]         q_out
);

  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic gate_enable;
  logic gated_clk;

  // coarse gate, open while a segment is in flight and during reset
  assign gate_enable = in_valid | s1_valid | s2_valid | s3_valid | !rst_n;

  dbf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // S1 registers
  logic [9:0]           s1_p [4][4];
  logic [9:0]           s1_q [4][4];
  logic [8:0]           s1_beta;
  logic [6:0]           s1_tc;
  logic                 s1_on;
  logic [TAG_WIDTH-1:0] s1_tag;

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 4; k++) begin
          s1_p[l][k] <= p_in[10*(4*l+k) +: 10];
          s1_q[l][k] <= q_in[10*(4*l+k) +: 10];
        end
      end
      s1_beta <= beta;
      s1_tc <= tc;
      s1_on <= filter_on;
      s1_tag <= in_tag;
    end
  end

  // S1 thresholds
  logic [6:0]        tc_value;
  logic signed [7:0] tc_negative;
  logic [7:0]        tc_five;
  logic [9:0]        tc_ten;
  logic [5:0]        beta_side;

  // tc[1:0] is dropped because tC is always a multiple of 4 at 10 bits. The
  // clip tests of the second samples rely on it.
  assign tc_value = {s1_tc[6:2], 2'b00};
  assign tc_negative = -8'(tc_value);
  assign tc_five = 8'(({2'b00, tc_value, 2'b00} + {4'b0000, tc_value} + 11'd1) >> 1);
  assign tc_ten = {tc_value, 3'b000} + {2'b00, tc_value, 1'b0};
  assign beta_side = 6'(({1'b0, s1_beta} + {2'b00, s1_beta[8:1]}) >> 3);

  // S1 line terms
  logic signed [10:0] delta_raw [4];
  logic signed [10:0] p1_base [4];
  logic signed [10:0] q1_base [4];
  logic [11:0]        inner_p [4];
  logic [11:0]        inner_q [4];
  logic [10:0]        cross_p [4];
  logic [10:0]        cross_q [4];
  logic [12:0]        outer_p [4];
  logic [12:0]        outer_q [4];

  for (genvar l = 0; l < 4; l++) begin : g_s1_line
    logic [13:0]        p0;
    logic [13:0]        p1;
    logic [13:0]        p2;
    logic [13:0]        p3;
    logic [13:0]        q0;
    logic [13:0]        q1;
    logic [13:0]        q2;
    logic [13:0]        q3;
    logic signed [13:0] p1_twice_base;
    logic signed [13:0] q1_twice_base;
    logic signed [14:0] delta_sum;

    assign p0 = 14'(s1_p[l][0]);
    assign p1 = 14'(s1_p[l][1]);
    assign p2 = 14'(s1_p[l][2]);
    assign p3 = 14'(s1_p[l][3]);
    assign q0 = 14'(s1_q[l][0]);
    assign q1 = 14'(s1_q[l][1]);
    assign q2 = 14'(s1_q[l][2]);
    assign q3 = 14'(s1_q[l][3]);

    // weak filter delta before its clip
    assign delta_sum = signed'(15'(q0 << 3) + 15'(q0) + 15'(p1 << 1) + 15'(p1)
                              - 15'(p0 << 3) - 15'(p0) - 15'(q1 << 1) - 15'(q1) + 15'd8);
    assign delta_raw[l] = 11'(delta_sum >>> 4);

    // second-sample base ((p2 + p0 + 1) >> 1) - p1
    assign p1_twice_base = signed'(p2 + p0 + 14'd1 - (p1 << 1));
    assign q1_twice_base = signed'(q2 + q0 + 14'd1 - (q1 << 1));
    assign p1_base[l] = 11'(p1_twice_base >>> 1);
    assign q1_base[l] = 11'(q1_twice_base >>> 1);

    // strong filter sums
    assign inner_p[l] = 12'(p1 + p0 + q0);
    assign inner_q[l] = 12'(q1 + q0 + p0);
    assign cross_p[l] = 11'(p2 + q1);
    assign cross_q[l] = 11'(q2 + p1);
    assign outer_p[l] = 13'((p3 << 1) + (p2 << 1) + p2);
    assign outer_q[l] = 13'((q3 << 1) + (q2 << 1) + q2);
  end

  // S1 decision terms of lines 0 and 3
  logic [10:0] curve_p [2];
  logic [10:0] curve_q [2];
  logic [9:0]  reach_p [2];
  logic [9:0]  reach_q [2];
  logic [9:0]  gap [2];

  for (genvar i = 0; i < 2; i++) begin : g_s1_decision
    localparam int L = 3 * i;
    logic signed [12:0] rise_p;
    logic signed [12:0] fall_p;
    logic signed [12:0] rise_q;
    logic signed [12:0] fall_q;

    // absolute values select between both differences, to keep the carry chains parallel
    assign rise_p = 13'(s1_p[L][2]) + 13'(s1_p[L][0]) - {2'b00, s1_p[L][1], 1'b0};
    assign fall_p = {2'b00, s1_p[L][1], 1'b0} - 13'(s1_p[L][2]) - 13'(s1_p[L][0]);
    assign rise_q = 13'(s1_q[L][2]) + 13'(s1_q[L][0]) - {2'b00, s1_q[L][1], 1'b0};
    assign fall_q = {2'b00, s1_q[L][1], 1'b0} - 13'(s1_q[L][2]) - 13'(s1_q[L][0]);
    assign curve_p[i] = rise_p[12] ? fall_p[10:0] : rise_p[10:0];
    assign curve_q[i] = rise_q[12] ? fall_q[10:0] : rise_q[10:0];

    assign reach_p[i] = (s1_p[L][3] >= s1_p[L][0]) ? s1_p[L][3] - s1_p[L][0] : s1_p[L][0] - s1_p[L][3];
    assign reach_q[i] = (s1_q[L][3] >= s1_q[L][0]) ? s1_q[L][3] - s1_q[L][0] : s1_q[L][0] - s1_q[L][3];
    assign gap[i] = (s1_p[L][0] >= s1_q[L][0]) ? s1_p[L][0] - s1_q[L][0] : s1_q[L][0] - s1_p[L][0];
  end

  // S2 registers
  logic [9:0]           s2_p [4][4];
  logic [9:0]           s2_q [4][4];
  logic signed [10:0]   s2_delta_raw [4];
  logic signed [10:0]   s2_p1_base [4];
  logic signed [10:0]   s2_q1_base [4];
  logic [11:0]          s2_inner_p [4];
  logic [11:0]          s2_inner_q [4];
  logic [10:0]          s2_cross_p [4];
  logic [10:0]          s2_cross_q [4];
  logic [12:0]          s2_outer_p [4];
  logic [12:0]          s2_outer_q [4];
  logic [10:0]          s2_curve_p [2];
  logic [10:0]          s2_curve_q [2];
  logic [9:0]           s2_reach_p [2];
  logic [9:0]           s2_reach_q [2];
  logic [9:0]           s2_gap [2];
  logic [8:0]           s2_beta;
  logic [6:0]           s2_tc;
  logic signed [7:0]    s2_tc_negative;
  logic [7:0]           s2_tc_five;
  logic [9:0]           s2_tc_ten;
  logic [5:0]           s2_beta_side;
  logic                 s2_on;
  logic [TAG_WIDTH-1:0] s2_tag;

  always_ff @(posedge gated_clk) begin
    if (s1_valid) begin
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 4; k++) begin
          s2_p[l][k] <= s1_p[l][k];
          s2_q[l][k] <= s1_q[l][k];
        end
        s2_delta_raw[l] <= delta_raw[l];
        s2_p1_base[l] <= p1_base[l];
        s2_q1_base[l] <= q1_base[l];
        s2_inner_p[l] <= inner_p[l];
        s2_inner_q[l] <= inner_q[l];
        s2_cross_p[l] <= cross_p[l];
        s2_cross_q[l] <= cross_q[l];
        s2_outer_p[l] <= outer_p[l];
        s2_outer_q[l] <= outer_q[l];
      end
      for (int i = 0; i < 2; i++) begin
        s2_curve_p[i] <= curve_p[i];
        s2_curve_q[i] <= curve_q[i];
        s2_reach_p[i] <= reach_p[i];
        s2_reach_q[i] <= reach_q[i];
        s2_gap[i] <= gap[i];
      end
      s2_beta <= s1_beta;
      s2_tc <= tc_value;
      s2_tc_negative <= tc_negative;
      s2_tc_five <= tc_five;
      s2_tc_ten <= tc_ten;
      s2_beta_side <= beta_side;
      s2_on <= s1_on;
      s2_tag <= s1_tag;
    end
  end

  // S2 segment decisions
  logic signed [13:0] activity_margin;
  logic               active;
  logic               strong_line [2];
  logic signed [12:0] side_p_margin;
  logic signed [12:0] side_q_margin;
  logic               side_p;
  logic               side_q;

  assign activity_margin = 14'(s2_curve_p[0]) + 14'(s2_curve_q[0]) + 14'(s2_curve_p[1]) + 14'(s2_curve_q[1]) - 14'(s2_beta);
  assign active = activity_margin[13];

  for (genvar i = 0; i < 2; i++) begin : g_s2_decision
    logic signed [13:0] smooth_margin;
    logic signed [11:0] flat_margin;

    assign smooth_margin = {1'b0, s2_curve_p[i], 1'b0} + {1'b0, s2_curve_q[i], 1'b0} - 14'(s2_beta[8:2]);
    assign flat_margin = 12'(s2_reach_p[i]) + 12'(s2_reach_q[i]) - 12'(s2_beta[8:3]);
    assign strong_line[i] = smooth_margin[13] & flat_margin[11] & (s2_gap[i] < 10'(s2_tc_five));
  end

  assign side_p_margin = 13'(s2_curve_p[0]) + 13'(s2_curve_p[1]) - 13'(s2_beta_side);
  assign side_q_margin = 13'(s2_curve_q[0]) + 13'(s2_curve_q[1]) - 13'(s2_beta_side);
  assign side_p = side_p_margin[12];
  assign side_q = side_q_margin[12];

  // S2 weak and strong changes of every line
  logic signed [7:0] weak_delta [4];
  logic              weak_line [4];
  logic signed [6:0] p1_delta [4];
  logic signed [6:0] q1_delta [4];
  logic signed [8:0] strong_delta_p [4][3];
  logic signed [8:0] strong_delta_q [4][3];

  for (genvar l = 0; l < 4; l++) begin : g_s2_line
    logic signed [11:0] delta;
    logic signed [11:0] tc_wide;
    logic signed [11:0] tc_ten_wide;
    logic               above_tc;
    logic               below_tc;

    assign delta = 12'(s2_delta_raw[l]);
    assign tc_wide = 12'(s2_tc);
    assign tc_ten_wide = 12'(s2_tc_ten);

    assign above_tc = delta > tc_wide;
    assign below_tc = delta < -tc_wide;
    assign weak_line[l] = (delta < tc_ten_wide) & (delta > -tc_ten_wide);

    assign weak_delta[l] = above_tc ? 8'(s2_tc) : (below_tc ? s2_tc_negative : 8'(delta));

    // second samples with delta inside tc
    logic signed [6:0]  half_tc;
    logic signed [6:0]  half_tc_negative;
    logic signed [11:0] p1_mid_sum;
    logic signed [11:0] p1_mid_high;
    logic signed [11:0] p1_mid_low;
    logic signed [11:0] q1_mid_sum;
    logic signed [11:0] q1_mid_high;
    logic signed [11:0] q1_mid_low;
    logic signed [6:0]  p1_mid;
    logic signed [6:0]  q1_mid;
    logic signed [6:0]  p1_plus;
    logic signed [6:0]  p1_minus;
    logic signed [6:0]  q1_plus;
    logic signed [6:0]  q1_minus;

    assign half_tc = 7'(s2_tc[6:1]);
    assign half_tc_negative = 7'(s2_tc_negative >>> 1);
    assign p1_mid_sum = 12'(s2_p1_base[l]) + delta;
    assign p1_mid_high = 12'(s2_p1_base[l]) + delta - tc_wide - 12'sd2;
    assign p1_mid_low = 12'(s2_p1_base[l]) + delta + tc_wide;
    assign q1_mid_sum = 12'(s2_q1_base[l]) - delta;
    assign q1_mid_high = 12'(s2_q1_base[l]) - delta - tc_wide - 12'sd2;
    assign q1_mid_low = 12'(s2_q1_base[l]) - delta + tc_wide;

    assign p1_mid = !p1_mid_high[11] ? half_tc : (p1_mid_low[11] ? half_tc_negative : 7'(p1_mid_sum >>> 1));

    assign q1_mid = !q1_mid_high[11] ? half_tc : (q1_mid_low[11] ? half_tc_negative : 7'(q1_mid_sum >>> 1));

    // second samples with delta clipped to +tc or -tc. With tc a multiple of
    // 4 the offset is (base >> 1) +- tc / 2, and its clip depends on base alone.
    logic signed [6:0]  p1_quarter;
    logic signed [6:0]  q1_quarter;
    logic signed [11:0] tc_double;
    logic signed [11:0] p1_rise_margin;
    logic signed [11:0] p1_fall_margin;
    logic signed [11:0] q1_rise_margin;
    logic signed [11:0] q1_fall_margin;

    assign p1_quarter = 7'(s2_p1_base[l] >>> 1);
    assign q1_quarter = 7'(s2_q1_base[l] >>> 1);
    assign tc_double = 12'({s2_tc, 1'b0});
    assign p1_rise_margin = 12'(s2_p1_base[l]) + tc_double;
    assign p1_fall_margin = 12'(s2_p1_base[l]) - tc_double - 12'sd2;
    assign q1_rise_margin = 12'(s2_q1_base[l]) + tc_double;
    assign q1_fall_margin = 12'(s2_q1_base[l]) - tc_double - 12'sd2;

    assign p1_plus = clip_half(p1_quarter + half_tc, {p1_rise_margin[11], s2_p1_base[l] >= 11'sd2}, half_tc, half_tc_negative);
    assign p1_minus = clip_half(p1_quarter + half_tc_negative, {s2_p1_base[l][10], !p1_fall_margin[11]}, half_tc, half_tc_negative);
    assign q1_plus = clip_half(q1_quarter + half_tc_negative, {s2_q1_base[l][10], !q1_fall_margin[11]}, half_tc, half_tc_negative);
    assign q1_minus = clip_half(q1_quarter + half_tc, {q1_rise_margin[11], s2_q1_base[l] >= 11'sd2}, half_tc, half_tc_negative);

    assign p1_delta[l] = above_tc ? p1_plus : (below_tc ? p1_minus : p1_mid);
    assign q1_delta[l] = above_tc ? q1_plus : (below_tc ? q1_minus : q1_mid);

    // strong filter, each move from the old value clipped to 2 tc
    logic signed [14:0] offset_p [3];
    logic signed [14:0] offset_q [3];

    assign offset_p[0] = 15'(s2_cross_p[l]) + 15'({s2_inner_p[l], 1'b0}) + 15'sd4 - 15'({s2_p[l][0], 3'b000});
    assign offset_p[1] = 15'(s2_p[l][2]) + 15'(s2_inner_p[l]) + 15'sd2 - 15'({s2_p[l][1], 2'b00});
    assign offset_p[2] = 15'(s2_outer_p[l]) + 15'(s2_inner_p[l]) + 15'sd4 - 15'({s2_p[l][2], 3'b000});
    assign offset_q[0] = 15'(s2_cross_q[l]) + 15'({s2_inner_q[l], 1'b0}) + 15'sd4 - 15'({s2_q[l][0], 3'b000});
    assign offset_q[1] = 15'(s2_q[l][2]) + 15'(s2_inner_q[l]) + 15'sd2 - 15'({s2_q[l][1], 2'b00});
    assign offset_q[2] = 15'(s2_outer_q[l]) + 15'(s2_inner_q[l]) + 15'sd4 - 15'({s2_q[l][2], 3'b000});

    for (genvar k = 0; k < 3; k++) begin : g_strong
      localparam int SHIFT = (k == 1) ? 2 : 3;

      assign strong_delta_p[l][k] = clip_move(12'(offset_p[k] >>> SHIFT), s2_tc, s2_tc_negative);
      assign strong_delta_q[l][k] = clip_move(12'(offset_q[k] >>> SHIFT), s2_tc, s2_tc_negative);
    end
  end

  function automatic logic signed [8:0] clip_move(input logic signed [11:0] move, input logic [6:0] tc,
                                                  input logic signed [7:0] tc_negative);
    logic signed [11:0] limit;
    limit = 12'({tc, 1'b0});
    if (move > limit) begin
      return 9'({tc, 1'b0});
    end else if (move < -limit) begin
      return {tc_negative, 1'b0};
    end else begin
      return 9'(move);
    end
  endfunction

  // limits holds {below, above}
  function automatic logic signed [6:0] clip_half(input logic signed [6:0] value, input logic [1:0] limits,
                                                  input logic signed [6:0] high, input logic signed [6:0] low);
    if (limits[0]) begin
      return high;
    end else if (limits[1]) begin
      return low;
    end else begin
      return value;
    end
  endfunction

  // S3 registers
  logic [9:0]           s3_p [4][4];
  logic [9:0]           s3_q [4][4];
  logic signed [7:0]    s3_weak_delta [4];
  logic                 s3_weak_line [4];
  logic signed [6:0]    s3_p1_delta [4];
  logic signed [6:0]    s3_q1_delta [4];
  logic signed [8:0]    s3_strong_delta_p [4][3];
  logic signed [8:0]    s3_strong_delta_q [4][3];
  logic                 s3_on;
  logic                 s3_active;
  logic                 s3_strong_line [2];
  logic                 s3_side_p;
  logic                 s3_side_q;
  logic [TAG_WIDTH-1:0] s3_tag;

  always_ff @(posedge gated_clk) begin
    if (s2_valid) begin
      for (int l = 0; l < 4; l++) begin
        for (int k = 0; k < 4; k++) begin
          s3_p[l][k] <= s2_p[l][k];
          s3_q[l][k] <= s2_q[l][k];
        end
        for (int k = 0; k < 3; k++) begin
          s3_strong_delta_p[l][k] <= strong_delta_p[l][k];
          s3_strong_delta_q[l][k] <= strong_delta_q[l][k];
        end
        s3_weak_delta[l] <= weak_delta[l];
        s3_weak_line[l] <= weak_line[l];
        s3_p1_delta[l] <= p1_delta[l];
        s3_q1_delta[l] <= q1_delta[l];
      end
      s3_strong_line[0] <= strong_line[0];
      s3_strong_line[1] <= strong_line[1];
      s3_on <= s2_on;
      s3_active <= active;
      s3_side_p <= side_p;
      s3_side_q <= side_q;
      s3_tag <= s2_tag;
    end
  end

  // S3 selection
  logic filter_strong;
  logic filter_weak;

  assign filter_strong = s3_on & s3_active & s3_strong_line[0] & s3_strong_line[1];
  assign filter_weak = s3_on & s3_active & !(s3_strong_line[0] & s3_strong_line[1]);

  for (genvar l = 0; l < 4; l++) begin : g_s3_line
    logic       weak_here;
    logic       weak_p1;
    logic       weak_q1;
    logic [9:0] strong_p [3];
    logic [9:0] strong_q [3];
    logic [9:0] weak_p [2];
    logic [9:0] weak_q [2];

    assign weak_here = filter_weak & s3_weak_line[l];
    assign weak_p1 = weak_here & s3_side_p;
    assign weak_q1 = weak_here & s3_side_q;

    // strong values cannot leave 0 to 1023, so they need no clip
    for (genvar k = 0; k < 3; k++) begin : g_strong
      assign strong_p[k] = s3_p[l][k] + 10'(s3_strong_delta_p[l][k]);
      assign strong_q[k] = s3_q[l][k] + 10'(s3_strong_delta_q[l][k]);
    end

    assign weak_p[0] = clip_sample(12'(s3_p[l][0]) + 12'(s3_weak_delta[l]));
    assign weak_q[0] = clip_sample(12'(s3_q[l][0]) - 12'(s3_weak_delta[l]));
    assign weak_p[1] = clip_sample(12'(s3_p[l][1]) + 12'(s3_p1_delta[l]));
    assign weak_q[1] = clip_sample(12'(s3_q[l][1]) + 12'(s3_q1_delta[l]));

    assign p_out[10*(4*l) +: 10] = filter_strong ? strong_p[0] : (weak_here ? weak_p[0] : s3_p[l][0]);
    assign p_out[10*(4*l+1) +: 10] = filter_strong ? strong_p[1] : (weak_p1 ? weak_p[1] : s3_p[l][1]);
    assign p_out[10*(4*l+2) +: 10] = filter_strong ? strong_p[2] : s3_p[l][2];
    assign p_out[10*(4*l+3) +: 10] = s3_p[l][3];
    assign q_out[10*(4*l) +: 10] = filter_strong ? strong_q[0] : (weak_here ? weak_q[0] : s3_q[l][0]);
    assign q_out[10*(4*l+1) +: 10] = filter_strong ? strong_q[1] : (weak_q1 ? weak_q[1] : s3_q[l][1]);
    assign q_out[10*(4*l+2) +: 10] = filter_strong ? strong_q[2] : s3_q[l][2];
    assign q_out[10*(4*l+3) +: 10] = s3_q[l][3];
  end

  function automatic logic [9:0] clip_sample(input logic signed [11:0] value);
    if (value[11]) begin
      return 10'd0;
    end else if (value[10]) begin
      return 10'd1023;
    end else begin
      return value[9:0];
    end
  endfunction

  assign out_valid = s3_valid;
  assign out_tag = s3_tag;

endmodule
