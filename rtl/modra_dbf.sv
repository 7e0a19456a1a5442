module modra_dbf (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,

  // input stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [159:0] in_data,
  input  logic [1:0]   in_bs_v,
  input  logic [1:0]   in_bs_h,
  input  logic [6:0]   in_qp,
  input  logic [3:0]   in_beta_offset,
  input  logic [3:0]   in_tc_offset,

  // write stream
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [31:0]  wr_addr,
  output logic [255:0] wr_data,

  // register port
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

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic core_reset_n;
  logic axi_reset_n;

  logic [6:0]  register_width_ctus_minus1;
  logic [9:0]  register_height_rows8_minus1;
  logic [4:0]  register_cb_qp_offset;
  logic [4:0]  register_cr_qp_offset;
  logic [31:0] register_tile_base;
  logic [31:0] register_header_base;

  logic start_request;
  logic start_acknowledge;
  logic core_busy;
  logic done_request;
  logic done_acknowledge;

  logic        picture_start;
  logic        picture_active;
  logic [6:0]  width_ctus_minus1;
  logic [9:0]  height_rows8_minus1;
  logic [4:0]  cb_qp_offset;
  logic [4:0]  cr_qp_offset;
  logic [31:0] tile_base;
  logic [31:0] header_base;

  logic front_done;
  logic back_idle;

  // resets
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

  // registers
  dbf_regs u_regs (
    .clk                (axi_clk),
    .rst_n              (axi_reset_n),
    .test_mode          (test_mode),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .irq                (irq),
    .width_ctus_minus1  (register_width_ctus_minus1),
    .height_rows8_minus1(register_height_rows8_minus1),
    .cb_qp_offset       (register_cb_qp_offset),
    .cr_qp_offset       (register_cr_qp_offset),
    .tile_base          (register_tile_base),
    .header_base        (register_header_base),
    .start_request      (start_request),
    .start_acknowledge  (start_acknowledge),
    .core_busy          (core_busy),
    .done_request       (done_request),
    .done_acknowledge   (done_acknowledge)
  );

  // picture configuration
  dbf_config u_config (
    .clk                         (core_clk),
    .rst_n                       (core_reset_n),
    .test_mode                   (test_mode),
    .register_width_ctus_minus1  (register_width_ctus_minus1),
    .register_height_rows8_minus1(register_height_rows8_minus1),
    .register_cb_qp_offset       (register_cb_qp_offset),
    .register_cr_qp_offset       (register_cr_qp_offset),
    .register_tile_base          (register_tile_base),
    .register_header_base        (register_header_base),
    .start_request               (start_request),
    .start_acknowledge           (start_acknowledge),
    .busy                        (core_busy),
    .done_request                (done_request),
    .done_acknowledge            (done_acknowledge),
    .front_done                  (front_done),
    .back_idle                   (back_idle),
    .picture_start               (picture_start),
    .picture_active              (picture_active),
    .width_ctus_minus1           (width_ctus_minus1),
    .height_rows8_minus1         (height_rows8_minus1),
    .cb_qp_offset                (cb_qp_offset),
    .cr_qp_offset                (cr_qp_offset),
    .tile_base                   (tile_base),
    .header_base                 (header_base)
  );

  // front and back end not yet integrated
  assign in_ready = 1'b0;
  assign front_done = 1'b1;
  assign back_idle = 1'b1;
  assign wr_valid = 1'b0;
  assign wr_addr = 32'd0;
  assign wr_data = 256'd0;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
