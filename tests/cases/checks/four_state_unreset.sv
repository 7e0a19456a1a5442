// irq comes from a flop that reset never reaches
module modra_dbf (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [159:0] in_data,
  input  logic [1:0]   in_bs_v,
  input  logic [1:0]   in_bs_h,
  input  logic [6:0]   in_qp,
  input  logic [3:0]   in_beta_offset,
  input  logic [3:0]   in_tc_offset,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [31:0]  wr_addr,
  output logic [255:0] wr_data,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic core_reset_n;
  logic axi_reset_n;

  dbf_reset_sync u_core_reset_sync (
    .clk      (core_clk),
    .raw_rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_n    (core_reset_n)
  );

  dbf_reset_sync u_axi_reset_sync (
    .clk      (axi_clk),
    .raw_rst_n(axi_rst_n),
    .test_mode(test_mode),
    .rst_n    (axi_reset_n)
  );

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      in_ready <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      in_ready <= 1'b1;
      wr_valid <= in_valid;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_reset_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_awready <= s_axi_awvalid & s_axi_wvalid;
      s_axi_wready <= s_axi_awvalid & s_axi_wvalid;
      s_axi_arready <= s_axi_arvalid;
      s_axi_bvalid <= s_axi_awready | (s_axi_bvalid & ~s_axi_bready);
      s_axi_rvalid <= s_axi_arready;
    end
  end

  always_ff @(posedge axi_clk) begin
    irq <= irq | s_axi_bvalid;
  end

  assign wr_addr = '0;
  assign wr_data = '0;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rdata = '0;
  assign s_axi_rresp = 2'b00;
  assign scan_out = '0;

endmodule
