module dbf_chroma_filter #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [79:0]          p_in,
  input  logic [79:0]          q_in,
  input  logic [6:0]           tc,
  input  logic                 filter_on,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [79:0]          p_out,
  output logic [79:0]          q_out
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
  logic [79:0]          s1_p;
  logic [79:0]          s1_q;
  logic [6:0]           s1_tc;
  logic                 s1_on;
  logic [TAG_WIDTH-1:0] s1_tag;

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      s1_p <= p_in;
      s1_q <= q_in;
      s1_tc <= tc;
      s1_on <= filter_on;
      s1_tag <= in_tag;
    end
  end

  // S1 sample differences
  logic signed [10:0] step [4];
  logic signed [10:0] slope [4];
  logic signed [7:0]  tc_negative;

  assign tc_negative = -8'(s1_tc);

  for (genvar l = 0; l < 4; l++) begin : g_s1_line
    assign step[l] = signed'(11'(s1_q[20*l +: 10]) - 11'(s1_p[20*l +: 10]));
    assign slope[l] = signed'(11'(s1_p[20*l+10 +: 10]) - 11'(s1_q[20*l+10 +: 10]));
  end

  // S2 registers
  logic [79:0]          s2_p;
  logic [79:0]          s2_q;
  logic signed [10:0]   s2_step [4];
  logic signed [10:0]   s2_slope [4];
  logic [6:0]           s2_tc;
  logic signed [7:0]    s2_tc_negative;
  logic                 s2_on;
  logic [TAG_WIDTH-1:0] s2_tag;

  always_ff @(posedge gated_clk) begin
    if (s1_valid) begin
      s2_p <= s1_p;
      s2_q <= s1_q;
      for (int l = 0; l < 4; l++) begin
        s2_step[l] <= step[l];
        s2_slope[l] <= slope[l];
      end
      s2_tc <= s1_tc;
      s2_tc_negative <= tc_negative;
      s2_on <= s1_on;
      s2_tag <= s1_tag;
    end
  end

  // S2 delta, (4 step + slope + 4) >> 3, clipped to tc
  logic signed [7:0] delta [4];

  for (genvar l = 0; l < 4; l++) begin : g_s2_line
    logic signed [13:0] tc_scaled;
    logic signed [13:0] step_scaled;
    logic signed [13:0] slope_wide;
    logic signed [13:0] delta_sum;
    logic signed [13:0] high_margin;
    logic signed [13:0] low_margin;

    assign tc_scaled = 14'({s2_tc, 3'b000});
    assign step_scaled = 14'(s2_step[l]) <<< 2;
    assign slope_wide = 14'(s2_slope[l]);
    assign delta_sum = step_scaled + slope_wide + 14'sd4;
    assign high_margin = step_scaled + slope_wide - tc_scaled - 14'sd4;
    assign low_margin = step_scaled + slope_wide + tc_scaled + 14'sd4;

    assign delta[l] = !high_margin[13] ? 8'(s2_tc) : (low_margin[13] ? s2_tc_negative : 8'(delta_sum >>> 3));
  end

  // S3 registers
  logic [79:0]          s3_p;
  logic [79:0]          s3_q;
  logic signed [7:0]    s3_delta [4];
  logic                 s3_on;
  logic [TAG_WIDTH-1:0] s3_tag;

  always_ff @(posedge gated_clk) begin
    if (s2_valid) begin
      s3_p <= s2_p;
      s3_q <= s2_q;
      for (int l = 0; l < 4; l++) begin
        s3_delta[l] <= delta[l];
      end
      s3_on <= s2_on;
      s3_tag <= s2_tag;
    end
  end

  // S3 new p0 and q0
  for (genvar l = 0; l < 4; l++) begin : g_s3_line
    logic [9:0] p0;
    logic [9:0] q0;

    assign p0 = clip_sample(12'(s3_p[20*l +: 10]) + 12'(s3_delta[l]));
    assign q0 = clip_sample(12'(s3_q[20*l +: 10]) - 12'(s3_delta[l]));
    assign p_out[20*l +: 10] = s3_on ? p0 : s3_p[20*l +: 10];
    assign q_out[20*l +: 10] = s3_on ? q0 : s3_q[20*l +: 10];
    assign p_out[20*l+10 +: 10] = s3_p[20*l+10 +: 10];
    assign q_out[20*l+10 +: 10] = s3_q[20*l+10 +: 10];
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
