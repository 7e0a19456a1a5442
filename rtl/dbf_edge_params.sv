// CHROMA selects the chroma tables at elaboration. A port held at a constant
// would leave a register without reset that loads a constant, which the
// layout's register-level equivalence check cannot pair with the RTL.
module dbf_edge_params #(
  parameter bit CHROMA = 1'b0
) (
  input  logic       clk,
  input  logic       enable,
  input  logic [1:0] bs,
  input  logic [6:0] qp_p,
  input  logic [6:0] qp_q,
  input  logic [3:0] beta_offset,
  input  logic [3:0] tc_offset,
  input  logic [4:0] chroma_qp_offset,
  output logic [8:0] beta,
  output logic [6:0] tc,
  output logic       filter_on
);

  // the slot's side data is registered here and the tables work in the next
  // cycle, because the schedule selects it through a multiplexer and the
  // filters take beta and tC straight into their S1 registers
  logic [1:0] held_bs;
  logic [6:0] held_qp_p;
  logic [6:0] held_qp_q;
  logic [3:0] held_beta_offset;
  logic [3:0] held_tc_offset;
  logic [4:0] held_chroma_qp_offset;

  always_ff @(posedge clk) begin
    if (enable) begin
      held_bs <= bs;
      held_qp_p <= qp_p;
      held_qp_q <= qp_q;
      held_beta_offset <= beta_offset;
      held_tc_offset <= tc_offset;
    end
  end

  // only the chroma instance holds its QP offset
  if (CHROMA) begin : g_chroma_offset
    always_ff @(posedge clk) begin
      if (enable) begin
        held_chroma_qp_offset <= chroma_qp_offset;
      end
    end
  end else begin : g_luma_offset
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0] unused_chroma_qp_offset;
    /* verilator lint_on UNUSEDSIGNAL */
    assign unused_chroma_qp_offset = chroma_qp_offset;
    assign held_chroma_qp_offset = 5'd0;
  end

  logic signed [9:0] qp_p_wide;
  logic signed [9:0] qp_q_wide;
  logic signed [9:0] beta_term;
  logic signed [9:0] tc_term;
  logic signed [9:0] chroma_term;
  logic signed [9:0] beta_sum;
  logic signed [9:0] luma_tc_sum;
  logic signed [7:0] beta_index;
  logic signed [7:0] luma_tc_index;

  // every index is half of qp_p + qp_q + 1 plus even terms, so each index is
  // one sum of the inputs, halved at the end
  assign qp_p_wide = 10'(signed'(held_qp_p));
  assign qp_q_wide = 10'(signed'(held_qp_q));
  assign beta_term = 10'(signed'({held_beta_offset, 2'b00}));
  assign tc_term = 10'(signed'({held_tc_offset, 2'b00}));
  assign chroma_term = 10'(signed'({held_chroma_qp_offset, 1'b0}));
  assign beta_sum = qp_p_wide + qp_q_wide + beta_term + 10'sd1;
  assign luma_tc_sum = qp_p_wide + qp_q_wide + tc_term + (held_bs[1] ? 10'sd5 : 10'sd1);
  assign beta_index = 8'(beta_sum >>> 1);
  assign luma_tc_index = 8'(luma_tc_sum >>> 1);

  // chroma tC index, one candidate for each piece of the QpC mapping. QpC is
  // qPi below 30, qPi - 1 from 30 to 33, 16 + (qPi >> 1) from 34 to 43 and
  // qPi - 6 above 43.
  logic signed [10:0] chroma_low_sum;
  logic signed [10:0] chroma_step_sum;
  logic signed [10:0] chroma_half_sum;
  logic signed [10:0] chroma_high_sum;
  logic signed [9:0]  from_30_margin;
  logic signed [9:0]  from_34_margin;
  logic signed [9:0]  from_44_margin;
  logic               qpi_from_30;
  logic               qpi_from_34;
  logic               qpi_from_44;
  logic signed [7:0]  chroma_tc_index;

  assign chroma_low_sum = 11'(qp_p_wide) + 11'(qp_q_wide) + 11'(chroma_term) + 11'(tc_term) + 11'sd5;
  assign chroma_step_sum = 11'(qp_p_wide) + 11'(qp_q_wide) + 11'(chroma_term) + 11'(tc_term) + 11'sd3;
  assign chroma_half_sum = 11'(qp_p_wide) + 11'(qp_q_wide) + 11'(chroma_term) + (11'(tc_term) <<< 1) + 11'sd73;
  assign chroma_high_sum = 11'(qp_p_wide) + 11'(qp_q_wide) + 11'(chroma_term) + 11'(tc_term) - 11'sd7;
  assign from_30_margin = qp_p_wide + qp_q_wide + chroma_term - 10'sd59;
  assign from_34_margin = qp_p_wide + qp_q_wide + chroma_term - 10'sd67;
  assign from_44_margin = qp_p_wide + qp_q_wide + chroma_term - 10'sd87;
  assign qpi_from_30 = !from_30_margin[9];
  assign qpi_from_34 = !from_34_margin[9];
  assign qpi_from_44 = !from_44_margin[9];

  always_comb begin
    if (qpi_from_44) begin
      chroma_tc_index = 8'(chroma_high_sum >>> 1);
    end else if (qpi_from_34) begin
      chroma_tc_index = 8'(chroma_half_sum >>> 2);
    end else if (qpi_from_30) begin
      chroma_tc_index = 8'(chroma_step_sum >>> 1);
    end else begin
      chroma_tc_index = 8'(chroma_low_sum >>> 1);
    end
  end

  // beta' table
  logic [6:0] beta_prime;

  always_comb begin
    if (beta_index > 8'sd51) begin
      beta_prime = 7'd64;
    end else begin
      case (beta_index)
        8'sd16: beta_prime = 7'd6;
        8'sd17: beta_prime = 7'd7;
        8'sd18: beta_prime = 7'd8;
        8'sd19: beta_prime = 7'd9;
        8'sd20: beta_prime = 7'd10;
        8'sd21: beta_prime = 7'd11;
        8'sd22: beta_prime = 7'd12;
        8'sd23: beta_prime = 7'd13;
        8'sd24: beta_prime = 7'd14;
        8'sd25: beta_prime = 7'd15;
        8'sd26: beta_prime = 7'd16;
        8'sd27: beta_prime = 7'd17;
        8'sd28: beta_prime = 7'd18;
        8'sd29: beta_prime = 7'd20;
        8'sd30: beta_prime = 7'd22;
        8'sd31: beta_prime = 7'd24;
        8'sd32: beta_prime = 7'd26;
        8'sd33: beta_prime = 7'd28;
        8'sd34: beta_prime = 7'd30;
        8'sd35: beta_prime = 7'd32;
        8'sd36: beta_prime = 7'd34;
        8'sd37: beta_prime = 7'd36;
        8'sd38: beta_prime = 7'd38;
        8'sd39: beta_prime = 7'd40;
        8'sd40: beta_prime = 7'd42;
        8'sd41: beta_prime = 7'd44;
        8'sd42: beta_prime = 7'd46;
        8'sd43: beta_prime = 7'd48;
        8'sd44: beta_prime = 7'd50;
        8'sd45: beta_prime = 7'd52;
        8'sd46: beta_prime = 7'd54;
        8'sd47: beta_prime = 7'd56;
        8'sd48: beta_prime = 7'd58;
        8'sd49: beta_prime = 7'd60;
        8'sd50: beta_prime = 7'd62;
        8'sd51: beta_prime = 7'd64;
        default: beta_prime = 7'd0;
      endcase
    end
  end

  // tC' table
  logic signed [7:0] tc_index;
  logic [4:0]        tc_prime;

  assign tc_index = CHROMA ? chroma_tc_index : luma_tc_index;

  always_comb begin
    if (tc_index > 8'sd53) begin
      tc_prime = 5'd24;
    end else begin
      case (tc_index)
        8'sd18, 8'sd19, 8'sd20, 8'sd21, 8'sd22, 8'sd23, 8'sd24, 8'sd25, 8'sd26: tc_prime = 5'd1;
        8'sd27, 8'sd28, 8'sd29, 8'sd30: tc_prime = 5'd2;
        8'sd31, 8'sd32, 8'sd33, 8'sd34: tc_prime = 5'd3;
        8'sd35, 8'sd36, 8'sd37: tc_prime = 5'd4;
        8'sd38, 8'sd39: tc_prime = 5'd5;
        8'sd40, 8'sd41: tc_prime = 5'd6;
        8'sd42: tc_prime = 5'd7;
        8'sd43: tc_prime = 5'd8;
        8'sd44: tc_prime = 5'd9;
        8'sd45: tc_prime = 5'd10;
        8'sd46: tc_prime = 5'd11;
        8'sd47: tc_prime = 5'd13;
        8'sd48: tc_prime = 5'd14;
        8'sd49: tc_prime = 5'd16;
        8'sd50: tc_prime = 5'd18;
        8'sd51: tc_prime = 5'd20;
        8'sd52: tc_prime = 5'd22;
        8'sd53: tc_prime = 5'd24;
        default: tc_prime = 5'd0;
      endcase
    end
  end

  // outputs, 10-bit scaling by 4
  assign beta = {beta_prime, 2'b00};
  assign tc = {tc_prime, 2'b00};
  assign filter_on = CHROMA ? held_bs[1] : (held_bs != 2'd0);

endmodule
