module dbf_config (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // registers in the axi_clk domain
  input  logic [6:0]  register_width_ctus_minus1,
  input  logic [9:0]  register_height_rows8_minus1,
  input  logic [4:0]  register_cb_qp_offset,
  input  logic [4:0]  register_cr_qp_offset,
  input  logic [31:0] register_tile_base,
  input  logic [31:0] register_header_base,

  // handshakes with the axi_clk domain
  input  logic        start_request,
  output logic        start_acknowledge,
  output logic        busy,
  output logic        done_request,
  input  logic        done_acknowledge,

  // picture state from the units
  input  logic        front_done,
  input  logic        back_idle,

  // picture configuration
  output logic        picture_start,
  output logic [6:0]  width_ctus_minus1,
  output logic [9:0]  height_rows8_minus1,
  output logic [4:0]  cb_qp_offset,
  output logic [4:0]  cr_qp_offset,
  output logic [31:0] tile_base,
  output logic [31:0] header_base
);

  logic gated_clk;
  logic clock_enable;
  logic picture_active;
  logic start_take;
  logic picture_done;
  logic busy_flag;
  logic done_flag;

  // coarse clock gate
  assign clock_enable = !rst_n | start_request | start_acknowledge | done_flag | (picture_active & front_done);

  dbf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // start and done events
  assign start_take = start_request & !start_acknowledge;

  // front_done still shows the previous picture while picture_start is high
  assign picture_done = picture_active & !picture_start & front_done & back_idle;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      start_acknowledge <= 1'b0;
      picture_start <= 1'b0;
      picture_active <= 1'b0;
      busy_flag <= 1'b0;
      done_flag <= 1'b0;
    end else begin
      start_acknowledge <= start_request;
      picture_start <= start_take;

      if (start_take) begin
        picture_active <= 1'b1;
      end else if (picture_done) begin
        picture_active <= 1'b0;
      end

      if (start_take) begin
        busy_flag <= 1'b1;
      end else if (done_acknowledge) begin
        busy_flag <= 1'b0;
      end

      if (picture_done) begin
        done_flag <= 1'b1;
      end else if (done_acknowledge) begin
        done_flag <= 1'b0;
      end
    end
  end

  // The flops reset one edge after the domain enters reset, so the
  // axi_clk domain would still see the abandoned picture at that edge.
  // Both are masked with the reset like the stream ports. start_acknowledge
  // is not, because it must lower a start taken just before the reset.
  assign busy = busy_flag & rst_n;
  assign done_request = done_flag & rst_n;

  // picture copy
  always_ff @(posedge gated_clk) begin
    if (start_take) begin
      width_ctus_minus1 <= register_width_ctus_minus1;
      height_rows8_minus1 <= register_height_rows8_minus1;
      cb_qp_offset <= register_cb_qp_offset;
      cr_qp_offset <= register_cr_qp_offset;
      tile_base <= register_tile_base;
      header_base <= register_header_base;
    end
  end

endmodule
