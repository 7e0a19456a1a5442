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

  // S1 delta before the shift: 4 (q0 - p0) + p1 - q1 + 4
  logic signed [13:0] delta_sum [4];

  for (genvar l = 0; l < 4; l++) begin : g_s1_line
    logic [13:0] p0;
    logic [13:0] p1;
    logic [13:0] q0;
    logic [13:0] q1;

    assign p0 = 14'(s1_p[20*l +: 10]);
    assign p1 = 14'(s1_p[20*l+10 +: 10]);
    assign q0 = 14'(s1_q[20*l +: 10]);
    assign q1 = 14'(s1_q[20*l+10 +: 10]);
    assign delta_sum[l] = signed'((q0 << 2) - (p0 << 2) + p1 - q1 + 14'd4);
  end

  // S2 registers
  logic [79:0]          s2_p;
  logic [79:0]          s2_q;
  logic signed [13:0]   s2_delta_sum [4];
  logic [6:0]           s2_tc;
  logic                 s2_on;
  logic [TAG_WIDTH-1:0] s2_tag;

  always_ff @(posedge gated_clk) begin
    if (s1_valid) begin
      s2_p <= s1_p;
      s2_q <= s1_q;
      s2_delta_sum <= delta_sum;
      s2_tc <= s1_tc;
      s2_on <= s1_on;
      s2_tag <= s1_tag;
    end
  end

  // S2 delta clipped to tc
  logic signed [7:0] delta [4];

  for (genvar l = 0; l < 4; l++) begin : g_s2_line
    logic signed [13:0] tc_scaled;
    logic signed [13:0] high_margin;
    logic signed [13:0] low_margin;

    assign tc_scaled = 14'({s2_tc, 3'b000});
    assign high_margin = s2_delta_sum[l] - tc_scaled - 14'sd8;
    assign low_margin = s2_delta_sum[l] + tc_scaled;

    always_comb begin
      if (!high_margin[13]) begin
        delta[l] = 8'(s2_tc);
      end else if (low_margin[13]) begin
        delta[l] = -8'(s2_tc);
      end else begin
        delta[l] = 8'(s2_delta_sum[l] >>> 3);
      end
    end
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
      s3_delta <= delta;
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
