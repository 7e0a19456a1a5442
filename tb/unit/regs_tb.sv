`timescale 1ns / 1ps

// behavioural model of the kit's clock gate, for this bench only
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module regs_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h010;
  localparam logic [11:0] PICTURE_SIZE_ADDRESS = 12'h014;
  localparam logic [11:0] CHROMA_QP_OFFSET_ADDRESS = 12'h018;
  localparam logic [11:0] TILE_BASE_ADDRESS = 12'h01C;
  localparam logic [11:0] HEADER_BASE_ADDRESS = 12'h020;

  localparam int TOGETHER = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;

  // clocks: every axi_clk rising edge falls on a core_clk rising edge
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  initial begin
    forever begin
      #0.5;
      core_clk = 1'b1;
      axi_clk = 1'b1;
      #0.5;
      core_clk = 1'b0;
      #0.5;
      core_clk = 1'b1;
      axi_clk = 1'b0;
      #0.5;
      core_clk = 1'b0;
    end
  end

  int axi_edge = 0;
  int core_edge = 0;

  always @(posedge axi_clk) axi_edge++;
  always @(posedge core_clk) core_edge++;

  // stimulus
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready = 1'b0;
  logic        front_finish = 1'b0;
  logic        back_idle = 1'b1;

  // design outputs
  logic        s_axi_awready;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        irq;

  logic        core_reset_n;
  logic        axi_reset_n;
  logic [6:0]  register_width_ctus_minus1;
  logic [9:0]  register_height_rows8_minus1;
  logic [4:0]  register_cb_qp_offset;
  logic [4:0]  register_cr_qp_offset;
  logic [31:0] register_tile_base;
  logic [31:0] register_header_base;
  logic        start_request;
  logic        start_acknowledge;
  logic        core_busy;
  logic        done_request;
  logic        done_acknowledge;
  logic        front_done;
  logic        picture_start;
  logic [6:0]  width_ctus_minus1;
  logic [9:0]  height_rows8_minus1;
  logic [4:0]  cb_qp_offset;
  logic [4:0]  cr_qp_offset;
  logic [31:0] tile_base;
  logic [31:0] header_base;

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
    .width_ctus_minus1           (width_ctus_minus1),
    .height_rows8_minus1         (height_rows8_minus1),
    .cb_qp_offset                (cb_qp_offset),
    .cr_qp_offset                (cr_qp_offset),
    .tile_base                   (tile_base),
    .header_base                 (header_base)
  );

  // front end stand-in: front_done is a register that picture_start clears a cycle late
  initial front_done = 1'b1;

  always @(posedge core_clk) begin
    if (picture_start) begin
      front_done <= 1'b0;
    end else if (front_finish) begin
      front_done <= 1'b1;
    end
  end

  // failure and watchdog
  task automatic fail(input string message);
    $display("BENCH FAIL: %s (at %0t ps)", message, $time);
    $finish;
  endtask

  initial begin
    #100000;
    fail("watchdog expired");
  end

  // event counters, sampled mid-cycle
  int picture_starts = 0;
  int done_requests = 0;
  int done_takes = 0;
  int done_events = 0;
  logic picture_start_seen = 1'b0;
  logic done_request_seen = 1'b0;
  logic done_acknowledge_seen = 1'b0;

  always @(negedge core_clk) begin
    if (picture_start && picture_start_seen) begin
      fail("picture_start is longer than one cycle");
    end

    if (picture_start) begin
      picture_starts++;
    end

    if (done_request && !done_request_seen) begin
      done_requests++;
    end

    if (u_config.picture_done) begin
      done_events++;
    end

    if (done_acknowledge && !done_acknowledge_seen) begin
      done_takes++;
    end

    picture_start_seen = picture_start;
    done_request_seen = done_request;
    done_acknowledge_seen = done_acknowledge;
  end

  // the port stays quiet while its domain is in reset
  always @(negedge core_clk) begin
    if (!axi_reset_n && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid || irq)) begin
      fail("an AXI ready, valid or irq output is high during the AXI reset");
    end
  end

  // AXI master
  int aw_edge;
  int w_edge;
  int ar_edge;
  int b_first_edge;
  int r_first_edge;

  task automatic next_axi_cycle();
    @(posedge axi_clk);
    #0.2;
  endtask

  task automatic next_core_cycle();
    @(posedge core_clk);
    #0.2;
  endtask

  task automatic send_write_address(input logic [11:0] address);
    logic ready;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    do begin
      ready = s_axi_awready;
      next_axi_cycle();
    end while (!ready);
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'hXXX;
    aw_edge = axi_edge;
  endtask

  task automatic send_write_data(input logic [31:0] data, input logic [3:0] strobe);
    logic ready;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    do begin
      ready = s_axi_wready;
      next_axi_cycle();
    end while (!ready);
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'hXXXX_XXXX;
    w_edge = axi_edge;
  endtask

  task automatic send_read_address(input logic [11:0] address);
    logic ready;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    do begin
      ready = s_axi_arready;
      next_axi_cycle();
    end while (!ready);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'hXXX;
    ar_edge = axi_edge;
  endtask

  task automatic receive_write_response(output logic [1:0] response);
    logic valid;
    b_first_edge = -1;
    s_axi_bready = 1'b1;
    do begin
      valid = s_axi_bvalid;
      response = s_axi_bresp;
      if (valid && b_first_edge < 0) begin
        b_first_edge = axi_edge;
      end
      next_axi_cycle();
    end while (!valid);
    s_axi_bready = 1'b0;
  endtask

  task automatic receive_read_data(output logic [31:0] data, output logic [1:0] response);
    logic valid;
    r_first_edge = -1;
    s_axi_rready = 1'b1;
    do begin
      valid = s_axi_rvalid;
      data = s_axi_rdata;
      response = s_axi_rresp;
      if (valid && r_first_edge < 0) begin
        r_first_edge = axi_edge;
      end
      next_axi_cycle();
    end while (!valid);
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write(
    input  logic [11:0] address,
    input  logic [31:0] data,
    input  logic [3:0]  strobe,
    input  int          order,
    output logic [1:0]  response
  );
    int last_edge;
    case (order)
      TOGETHER: begin
        fork
          send_write_address(address);
          send_write_data(data, strobe);
        join
      end
      ADDRESS_FIRST: begin
        send_write_address(address);
        repeat (3) begin
          if (s_axi_bvalid || !s_axi_wready || s_axi_awready) begin
            fail("write address held: expected wready high, awready and bvalid low");
          end
          next_axi_cycle();
        end
        send_write_data(data, strobe);
      end
      default: begin
        send_write_data(data, strobe);
        repeat (3) begin
          if (s_axi_bvalid || !s_axi_awready || s_axi_wready) begin
            fail("write data held: expected awready high, wready and bvalid low");
          end
          next_axi_cycle();
        end
        send_write_address(address);
      end
    endcase
    receive_write_response(response);
    last_edge = (aw_edge > w_edge) ? aw_edge : w_edge;
    if (b_first_edge != last_edge + 1) begin
      fail($sformatf("write response: bvalid after edge %0d, expected %0d", b_first_edge, last_edge + 1));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    send_read_address(address);
    receive_read_data(data, response);
    if (r_first_edge != ar_edge + 1) begin
      fail($sformatf("read data: rvalid after edge %0d, expected %0d", r_first_edge, ar_edge + 1));
    end
  endtask

  task automatic expect_write(
    input logic [11:0] address,
    input logic [31:0] data,
    input logic [3:0]  strobe,
    input logic [1:0]  expected_response
  );
    logic [1:0] response;
    axi_write(address, data, strobe, TOGETHER, response);
    if (response !== expected_response) begin
      fail($sformatf("write 0x%03h: response %0d, expected %0d", address, response, expected_response));
    end
  endtask

  task automatic expect_read(
    input logic [11:0] address,
    input logic [31:0] expected_data,
    input logic [1:0]  expected_response
  );
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== expected_response || data !== expected_data) begin
      fail($sformatf("read 0x%03h: 0x%08h response %0d, expected 0x%08h response %0d",
                     address, data, response, expected_data, expected_response));
    end
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endtask

  // core side
  task automatic finish_picture();
    next_core_cycle();
    front_finish = 1'b1;
    next_core_cycle();
    front_finish = 1'b0;
  endtask

  task automatic wait_core_phase(input logic with_axi_edge);
    next_core_cycle();
    while (axi_clk !== with_axi_edge) begin
      next_core_cycle();
    end
  endtask

  task automatic wait_irq(input int limit);
    int cycles = 0;
    while (!irq) begin
      next_core_cycle();
      cycles++;
      if (cycles > limit) begin
        fail("irq did not rise");
      end
    end
  endtask

  task automatic start_picture(
    input logic [31:0] picture_size,
    input logic [31:0] chroma_qp_offset,
    input logic [31:0] tile_base_value,
    input logic [31:0] header_base_value
  );
    int starts;
    expect_write(PICTURE_SIZE_ADDRESS, picture_size, 4'hF, OKAY);
    expect_write(CHROMA_QP_OFFSET_ADDRESS, chroma_qp_offset, 4'hF, OKAY);
    expect_write(TILE_BASE_ADDRESS, tile_base_value, 4'hF, OKAY);
    expect_write(HEADER_BASE_ADDRESS, header_base_value, 4'hF, OKAY);
    starts = picture_starts;
    expect_write(CONTROL_ADDRESS, 32'h1, 4'h1, OKAY);
    expect_read(STATUS_ADDRESS, 32'h1, OKAY);
    check(picture_starts == starts + 1, "START gave no single picture_start");
    check(u_config.picture_active, "picture_active low after START");
    check(width_ctus_minus1 == picture_size[6:0] && height_rows8_minus1 == picture_size[25:16],
          "core copy of PICTURE_SIZE differs");
    check(cb_qp_offset == chroma_qp_offset[4:0] && cr_qp_offset == chroma_qp_offset[12:8],
          "core copy of CHROMA_QP_OFFSET differs");
    check(tile_base == tile_base_value && header_base == header_base_value,
          "core copy of the bases differs");
  endtask

  task automatic axi_reset_pulse(input int cycles);
    #0.3;
    axi_rst_n = 1'b0;
    repeat (cycles) next_axi_cycle();
    #0.3;
    axi_rst_n = 1'b1;
  endtask

  // runs
  task automatic registers_test();
    expect_read(ID_ADDRESS, 32'h4D44_4246, OKAY);
    expect_read(CONTROL_ADDRESS, 32'h0, OKAY);
    expect_read(STATUS_ADDRESS, 32'h0, OKAY);
    expect_read(IRQ_STATUS_ADDRESS, 32'h0, OKAY);
    expect_read(IRQ_ENABLE_ADDRESS, 32'h1, OKAY);
    expect_read(PICTURE_SIZE_ADDRESS, 32'h0, OKAY);
    expect_read(CHROMA_QP_OFFSET_ADDRESS, 32'h0, OKAY);
    expect_read(TILE_BASE_ADDRESS, 32'h0, OKAY);
    expect_read(HEADER_BASE_ADDRESS, 32'h0, OKAY);

    // whole words
    expect_write(PICTURE_SIZE_ADDRESS, 32'h0123_0045, 4'hF, OKAY);
    expect_read(PICTURE_SIZE_ADDRESS, 32'h0123_0045, OKAY);
    expect_write(PICTURE_SIZE_ADDRESS, 32'h0000_007F, 4'hF, OKAY);
    expect_read(PICTURE_SIZE_ADDRESS, 32'h0000_0077, OKAY);
    expect_write(PICTURE_SIZE_ADDRESS, 32'h03FF_0000, 4'hF, OKAY);
    expect_read(PICTURE_SIZE_ADDRESS, 32'h021B_0000, OKAY);
    expect_write(PICTURE_SIZE_ADDRESS, 32'h021C_0078, 4'hF, OKAY);
    expect_read(PICTURE_SIZE_ADDRESS, 32'h021B_0077, OKAY);
    expect_write(PICTURE_SIZE_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(PICTURE_SIZE_ADDRESS, 32'h021B_0077, OKAY);
    expect_write(CHROMA_QP_OFFSET_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(CHROMA_QP_OFFSET_ADDRESS, 32'h0000_1F1F, OKAY);
    expect_write(CHROMA_QP_OFFSET_ADDRESS, 32'h0000_0A13, 4'hF, OKAY);
    expect_read(CHROMA_QP_OFFSET_ADDRESS, 32'h0000_0A13, OKAY);
    expect_write(TILE_BASE_ADDRESS, 32'hDEAD_BEEF, 4'hF, OKAY);
    expect_read(TILE_BASE_ADDRESS, 32'hDEAD_BEEF, OKAY);
    expect_write(HEADER_BASE_ADDRESS, 32'h1234_5678, 4'hF, OKAY);
    expect_read(HEADER_BASE_ADDRESS, 32'h1234_5678, OKAY);
    expect_write(IRQ_ENABLE_ADDRESS, 32'h0, 4'hF, OKAY);
    expect_read(IRQ_ENABLE_ADDRESS, 32'h0, OKAY);
    expect_write(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFF, 4'hF, OKAY);
    expect_read(IRQ_ENABLE_ADDRESS, 32'h1, OKAY);
    expect_write(IRQ_ENABLE_ADDRESS, 32'hFFFF_FFFE, 4'hF, OKAY);
    expect_read(IRQ_ENABLE_ADDRESS, 32'h0, OKAY);

    // byte strobes
    expect_write(TILE_BASE_ADDRESS, 32'h1122_3344, 4'b0001, OKAY);
    expect_read(TILE_BASE_ADDRESS, 32'hDEAD_BE44, OKAY);
    expect_write(TILE_BASE_ADDRESS, 32'h1122_3344, 4'b0010, OKAY);
    expect_read(TILE_BASE_ADDRESS, 32'hDEAD_3344, OKAY);
    expect_write(TILE_BASE_ADDRESS, 32'h1122_3344, 4'b0100, OKAY);
    expect_read(TILE_BASE_ADDRESS, 32'hDE22_3344, OKAY);
    expect_write(TILE_BASE_ADDRESS, 32'h1122_3344, 4'b1000, OKAY);
    expect_read(TILE_BASE_ADDRESS, 32'h1122_3344, OKAY);
    expect_write(TILE_BASE_ADDRESS, 32'h5566_7788, 4'b0000, OKAY);
    expect_read(TILE_BASE_ADDRESS, 32'h1122_3344, OKAY);
    expect_write(HEADER_BASE_ADDRESS, 32'hAABB_CCDD, 4'b1010, OKAY);
    expect_read(HEADER_BASE_ADDRESS, 32'hAA34_CC78, OKAY);
    expect_write(PICTURE_SIZE_ADDRESS, 32'h0100_0005, 4'b0001, OKAY);
    expect_read(PICTURE_SIZE_ADDRESS, 32'h021B_0005, OKAY);
    expect_write(PICTURE_SIZE_ADDRESS, 32'h0045_0000, 4'b0100, OKAY);
    expect_read(PICTURE_SIZE_ADDRESS, 32'h021B_0005, OKAY);
    expect_write(PICTURE_SIZE_ADDRESS, 32'h0100_0000, 4'b1000, OKAY);
    expect_read(PICTURE_SIZE_ADDRESS, 32'h011B_0005, OKAY);
    expect_write(PICTURE_SIZE_ADDRESS, 32'hFFFF_FFFF, 4'b0010, OKAY);
    expect_read(PICTURE_SIZE_ADDRESS, 32'h011B_0005, OKAY);
    expect_write(CHROMA_QP_OFFSET_ADDRESS, 32'h0000_1500, 4'b0010, OKAY);
    expect_read(CHROMA_QP_OFFSET_ADDRESS, 32'h0000_1513, OKAY);
    expect_write(CHROMA_QP_OFFSET_ADDRESS, 32'h0000_000C, 4'b0001, OKAY);
    expect_read(CHROMA_QP_OFFSET_ADDRESS, 32'h0000_150C, OKAY);
    expect_write(IRQ_ENABLE_ADDRESS, 32'h1, 4'b1110, OKAY);
    expect_read(IRQ_ENABLE_ADDRESS, 32'h0, OKAY);
    expect_write(IRQ_ENABLE_ADDRESS, 32'h1, 4'b0001, OKAY);
    expect_read(IRQ_ENABLE_ADDRESS, 32'h1, OKAY);
  endtask

  task automatic responses_test();
    int starts = picture_starts;
    expect_write(ID_ADDRESS, 32'h0, 4'hF, SLVERR);
    expect_read(ID_ADDRESS, 32'h4D44_4246, OKAY);
    expect_write(STATUS_ADDRESS, 32'h1, 4'hF, SLVERR);
    expect_read(STATUS_ADDRESS, 32'h0, OKAY);
    expect_write(12'h024, 32'hFFFF_FFFF, 4'hF, DECERR);
    expect_write(12'hFFC, 32'hFFFF_FFFF, 4'hF, DECERR);
    expect_write(12'h01D, 32'hFFFF_FFFF, 4'hF, DECERR);
    expect_read(TILE_BASE_ADDRESS, 32'h1122_3344, OKAY);
    expect_read(12'h024, 32'h0, DECERR);
    expect_read(12'h800, 32'h0, DECERR);
    expect_read(12'h001, 32'h0, DECERR);
    expect_read(12'h01E, 32'h0, DECERR);
    expect_write(CONTROL_ADDRESS, 32'h0, 4'hF, OKAY);
    expect_write(CONTROL_ADDRESS, 32'h1, 4'b1110, OKAY);
    expect_write(CONTROL_ADDRESS, 32'hFFFF_FFFE, 4'hF, OKAY);
    expect_read(STATUS_ADDRESS, 32'h0, OKAY);
    check(picture_starts == starts, "a write without START = 1 started a picture");
  endtask

  task automatic orders_test();
    logic [1:0] response;
    axi_write(TILE_BASE_ADDRESS, 32'h0000_0A01, 4'hF, ADDRESS_FIRST, response);
    check(response == OKAY, "address first: response");
    expect_read(TILE_BASE_ADDRESS, 32'h0000_0A01, OKAY);
    axi_write(TILE_BASE_ADDRESS, 32'h0000_0D02, 4'hF, DATA_FIRST, response);
    check(response == OKAY, "data first: response");
    expect_read(TILE_BASE_ADDRESS, 32'h0000_0D02, OKAY);
    axi_write(TILE_BASE_ADDRESS, 32'h0000_0B03, 4'hF, TOGETHER, response);
    check(response == OKAY && aw_edge == w_edge, "together: response or edges");
    expect_read(TILE_BASE_ADDRESS, 32'h0000_0B03, OKAY);
    axi_write(12'h040, 32'h0, 4'hF, DATA_FIRST, response);
    check(response == DECERR, "data first to an unmapped address: response");
    axi_write(ID_ADDRESS, 32'h0, 4'hF, ADDRESS_FIRST, response);
    check(response == SLVERR, "address first to ID: response");

    // a second write waits for the first response
    fork
      begin
        logic [1:0] first_response;
        axi_write(HEADER_BASE_ADDRESS, 32'h0000_0001, 4'hF, TOGETHER, first_response);
      end
      begin
        repeat (2) next_axi_cycle();
        send_write_address(TILE_BASE_ADDRESS);
      end
    join
    check(aw_edge == b_first_edge + 2, "a second write address was not taken on the edge after the first response");
    send_write_data(32'h0000_0C04, 4'hF);
    receive_write_response(response);
    check(response == OKAY, "queued write: response");
    expect_read(TILE_BASE_ADDRESS, 32'h0000_0C04, OKAY);
    expect_read(HEADER_BASE_ADDRESS, 32'h0000_0001, OKAY);
  endtask

  task automatic collision_test();
    logic [1:0]  write_response;
    logic [31:0] read_value;
    logic [1:0]  read_response;

    // read and write of one register accepted at the same edge
    expect_write(TILE_BASE_ADDRESS, 32'hAAAA_0001, 4'hF, OKAY);
    fork
      axi_write(TILE_BASE_ADDRESS, 32'hBBBB_0002, 4'hF, TOGETHER, write_response);
      axi_read(TILE_BASE_ADDRESS, read_value, read_response);
    join
    check(ar_edge == aw_edge && ar_edge == w_edge, "collision: handshakes not on one edge");
    check(read_value == 32'hAAAA_0001, $sformatf("collision: read 0x%08h, expected the old value", read_value));
    expect_read(TILE_BASE_ADDRESS, 32'hBBBB_0002, OKAY);

    // read accepted one edge after the write's last handshake
    fork
      axi_write(TILE_BASE_ADDRESS, 32'hCCCC_0003, 4'hF, TOGETHER, write_response);
      begin
        next_axi_cycle();
        axi_read(TILE_BASE_ADDRESS, read_value, read_response);
      end
    join
    check(ar_edge == w_edge + 1, "late read: handshakes not one edge apart");
    check(read_value == 32'hCCCC_0003, $sformatf("late read: read 0x%08h, expected the new value", read_value));

    // read accepted while the write data is still missing
    fork
      axi_write(TILE_BASE_ADDRESS, 32'hDDDD_0004, 4'hF, ADDRESS_FIRST, write_response);
      axi_read(TILE_BASE_ADDRESS, read_value, read_response);
    join
    check(read_value == 32'hCCCC_0003, "read during a half-received write: expected the old value");
    expect_read(TILE_BASE_ADDRESS, 32'hDDDD_0004, OKAY);
  endtask

  task automatic picture_test(input logic with_axi_edge);
    int requests;
    int takes;
    int starts;
    int cycles;

    requests = done_requests;
    takes = done_takes;
    start_picture(32'h0007_0003, 32'h0000_1E02, 32'hFFFF_FF00, 32'h0000_8000);

    // registers change under a running picture, the core copy does not
    expect_write(PICTURE_SIZE_ADDRESS, 32'h0010_0020, 4'hF, OKAY);
    expect_write(TILE_BASE_ADDRESS, 32'h0000_1000, 4'hF, OKAY);
    check(width_ctus_minus1 == 7'd3 && height_rows8_minus1 == 10'd7 && tile_base == 32'hFFFF_FF00,
          "core copy changed under a running picture");

    // START while BUSY
    starts = picture_starts;
    expect_write(CONTROL_ADDRESS, 32'h1, 4'hF, SLVERR);
    check(picture_starts == starts, "START while BUSY started a picture");
    expect_read(STATUS_ADDRESS, 32'h1, OKAY);

    // front end done, back end still busy
    back_idle = 1'b0;
    finish_picture();
    repeat (20) next_core_cycle();
    check(done_requests == requests && !irq && u_config.picture_active, "done raised while the back end was busy");
    expect_read(STATUS_ADDRESS, 32'h1, OKAY);
    expect_read(IRQ_STATUS_ADDRESS, 32'h0, OKAY);

    // back end goes idle on a chosen core_clk phase
    wait_core_phase(with_axi_edge);
    back_idle = 1'b1;
    cycles = 0;
    while (!irq) begin
      next_core_cycle();
      cycles++;
      check(cycles <= 4, "irq later than four core_clk cycles after the picture ended");
    end
    check(!u_config.picture_active, "picture_active high after the done event");
    expect_read(IRQ_STATUS_ADDRESS, 32'h1, OKAY);
    expect_read(STATUS_ADDRESS, 32'h0, OKAY);
    check(done_requests == requests + 1 && done_takes == takes + 1, "the done event was not taken exactly once");

    // interrupt enable and clear
    expect_write(IRQ_ENABLE_ADDRESS, 32'h0, 4'hF, OKAY);
    check(!irq, "irq high with DONE_ENABLE low");
    expect_read(IRQ_STATUS_ADDRESS, 32'h1, OKAY);
    expect_write(IRQ_ENABLE_ADDRESS, 32'h1, 4'hF, OKAY);
    check(irq, "irq low with DONE and DONE_ENABLE high");
    expect_write(IRQ_STATUS_ADDRESS, 32'hFFFF_FFFE, 4'hF, OKAY);
    expect_read(IRQ_STATUS_ADDRESS, 32'h1, OKAY);
    expect_write(IRQ_STATUS_ADDRESS, 32'h1, 4'b1110, OKAY);
    expect_read(IRQ_STATUS_ADDRESS, 32'h1, OKAY);
    expect_write(IRQ_STATUS_ADDRESS, 32'h1, 4'h1, OKAY);
    check(!irq, "irq high after DONE was cleared");
    expect_read(IRQ_STATUS_ADDRESS, 32'h0, OKAY);
    repeat (10) next_core_cycle();
    check(done_takes == takes + 1, "a done event was taken twice");
  endtask

  // a clear of DONE committed at the edge that takes a done event leaves DONE set
  task automatic clear_collision_test();
    logic [1:0] response;
    int take_edge;
    int commit_edge;
    logic met_before = 1'b0;
    logic met_together = 1'b0;
    logic met_after = 1'b0;

    for (int offset = 0; offset < 8; offset++) begin
      start_picture(32'h0000_0000, 32'h0, 32'h0, 32'h0);
      back_idle = 1'b0;
      finish_picture();
      fork
        begin
          send_write_address(IRQ_STATUS_ADDRESS);
          send_write_data(32'h1, 4'h1);
          commit_edge = w_edge + 1;
          receive_write_response(response);
        end
        begin
          repeat (offset) next_core_cycle();
          back_idle = 1'b1;
          while (!done_acknowledge) begin
            @(posedge axi_clk);
            #0.1;
          end
          take_edge = axi_edge;
        end
      join
      check(response == OKAY, "clear: response");
      met_before |= commit_edge < take_edge;
      met_together |= commit_edge == take_edge;
      met_after |= commit_edge > take_edge;
      expect_read(IRQ_STATUS_ADDRESS, {31'd0, commit_edge <= take_edge}, OKAY);
      expect_write(IRQ_STATUS_ADDRESS, 32'h1, 4'h1, OKAY);
    end
    check(met_before && met_together && met_after, "the clears did not fall before, on and after the done events");
  endtask

  task automatic axi_reset_test();
    logic [31:0] read_value;
    logic [1:0]  read_response;
    logic [1:0]  response;
    int          requests;

    // a reset that ends before the picture: BUSY survives
    start_picture(32'h0001_0002, 32'h0000_0101, 32'h0000_2000, 32'h0000_3000);
    back_idle = 1'b0;
    axi_reset_pulse(4);
    wait (s_axi_awready === 1'b1);
    #0.2;
    expect_read(STATUS_ADDRESS, 32'h1, OKAY);
    expect_read(TILE_BASE_ADDRESS, 32'h0, OKAY);
    expect_read(IRQ_ENABLE_ADDRESS, 32'h1, OKAY);
    expect_write(CONTROL_ADDRESS, 32'h1, 4'h1, SLVERR);
    check(tile_base == 32'h0000_2000 && width_ctus_minus1 == 7'd2, "core copy lost in the AXI reset");
    finish_picture();
    back_idle = 1'b1;
    wait_irq(20);
    expect_read(IRQ_STATUS_ADDRESS, 32'h1, OKAY);
    expect_write(IRQ_STATUS_ADDRESS, 32'h1, 4'h1, OKAY);

    // a reset in mid-transfer, with the done event inside it
    start_picture(32'h0002_0001, 32'h0, 32'h0000_4000, 32'h0000_5000);
    expect_write(IRQ_ENABLE_ADDRESS, 32'h0, 4'hF, OKAY);
    requests = done_requests;
    back_idle = 1'b0;
    send_write_address(TILE_BASE_ADDRESS);
    send_read_address(PICTURE_SIZE_ADDRESS);
    next_axi_cycle();
    check(s_axi_rvalid && !s_axi_awready, "write address and read data not pending before the reset");
    #0.3;
    axi_rst_n = 1'b0;
    wait (axi_reset_n === 1'b0);

    // a new write offered through the reset must not pair with the dropped address
    #0.2;
    s_axi_awaddr = HEADER_BASE_ADDRESS;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'h0000_00AA;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    finish_picture();
    back_idle = 1'b1;
    repeat (6) next_core_cycle();
    check(done_requests == requests + 1 && done_request, "done event not held during the AXI reset");
    check(tile_base == 32'h0000_4000, "core copy lost in the AXI reset");
    #0.3;
    axi_rst_n = 1'b1;

    // the held write is taken on the first edge after the reset ends
    wait (axi_reset_n === 1'b1);
    #0.2;
    check(s_axi_awready && s_axi_wready && !s_axi_bvalid && !s_axi_rvalid, "port not ready in the first cycle after the AXI reset");
    next_axi_cycle();
    aw_edge = axi_edge;
    w_edge = axi_edge;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    receive_write_response(response);
    check(response == OKAY && b_first_edge == aw_edge + 1, "first write after the AXI reset");
    check(irq, "irq low after the AXI reset with a done event held");
    expect_read(IRQ_STATUS_ADDRESS, 32'h1, OKAY);
    expect_read(STATUS_ADDRESS, 32'h0, OKAY);
    expect_read(IRQ_ENABLE_ADDRESS, 32'h1, OKAY);
    expect_read(HEADER_BASE_ADDRESS, 32'h0000_00AA, OKAY);
    expect_read(TILE_BASE_ADDRESS, 32'h0, OKAY);
    axi_read(PICTURE_SIZE_ADDRESS, read_value, read_response);
    check(read_value == 32'h0 && read_response == OKAY, "PICTURE_SIZE not at its default after the AXI reset");
    expect_write(IRQ_STATUS_ADDRESS, 32'h1, 4'h1, OKAY);
    check(!irq, "irq high after clear");
  endtask

  task automatic core_reset_test(input logic with_axi_edge);
    int starts;
    int requests;

    // a core reset abandons the picture and raises no done event
    start_picture(32'h0003_0004, 32'h0000_0203, 32'h0000_6000, 32'h0000_7000);
    requests = done_requests;
    back_idle = 1'b0;
    #0.3;
    core_rst_n = 1'b0;
    wait (core_reset_n === 1'b0);
    next_core_cycle();
    check(!u_config.picture_active, "picture_active high in the core reset");
    finish_picture();
    back_idle = 1'b1;
    expect_read(STATUS_ADDRESS, 32'h0, OKAY);
    expect_read(PICTURE_SIZE_ADDRESS, 32'h0003_0004, OKAY);
    expect_read(CHROMA_QP_OFFSET_ADDRESS, 32'h0000_0203, OKAY);
    expect_read(TILE_BASE_ADDRESS, 32'h0000_6000, OKAY);
    expect_read(HEADER_BASE_ADDRESS, 32'h0000_7000, OKAY);

    // START in the reset is held until the reset ends
    starts = picture_starts;
    expect_write(TILE_BASE_ADDRESS, 32'h0000_6100, 4'hF, OKAY);
    expect_write(CONTROL_ADDRESS, 32'h1, 4'h1, OKAY);
    expect_read(STATUS_ADDRESS, 32'h1, OKAY);
    expect_write(CONTROL_ADDRESS, 32'h1, 4'h1, SLVERR);
    check(picture_starts == starts, "a picture started during the core reset");
    wait_core_phase(with_axi_edge);
    #0.1;
    core_rst_n = 1'b1;
    wait (core_reset_n === 1'b1);
    next_core_cycle();
    check(picture_start, "the held START was not taken in the first cycle after the core reset");
    next_core_cycle();
    check(picture_starts == starts + 1 && u_config.picture_active, "the held START did not start one picture");
    check(tile_base == 32'h0000_6100 && width_ctus_minus1 == 7'd4, "core copy after the core reset");
    check(done_requests == requests && !irq, "a done event was raised for the abandoned picture");
    finish_picture();
    wait_irq(20);
    expect_read(IRQ_STATUS_ADDRESS, 32'h1, OKAY);
    expect_read(STATUS_ADDRESS, 32'h0, OKAY);
    expect_write(IRQ_STATUS_ADDRESS, 32'h1, 4'h1, OKAY);
  endtask

  task automatic both_resets_test();
    start_picture(32'h0000_0001, 32'h0, 32'h0000_0800, 32'h0000_0900);
    #0.3;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (5) next_axi_cycle();
    core_rst_n = 1'b1;
    #0.3;
    axi_rst_n = 1'b1;
    wait (s_axi_arready === 1'b1);
    #0.2;
    expect_read(STATUS_ADDRESS, 32'h0, OKAY);
    expect_read(IRQ_STATUS_ADDRESS, 32'h0, OKAY);
    expect_read(TILE_BASE_ADDRESS, 32'h0, OKAY);
    check(!u_config.picture_active && !irq, "state left after both resets");
    start_picture(32'h0000_0000, 32'h0, 32'h0000_0100, 32'h0000_0200);
    finish_picture();
    wait_irq(20);
    expect_write(IRQ_STATUS_ADDRESS, 32'h1, 4'h1, OKAY);
  endtask

  // core reset at an axi_clk edge
  // These checks record a miss and go on, so that one run reports the outcome
  // of every case, and the run fails at its end.
  int misses = 0;

  task automatic expect_outcome(input logic condition, input string message);
    if (!condition) begin
      $display("MISS: %s (at %0t ps)", message, $time);
      misses++;
    end
  endtask

  // core_rst_n falls in the core_clk cycle that ends on an axi_clk edge, so
  // edges 1 and 3 of the reset are axi_clk edges
  task automatic fall_core_reset(output int first_edge);
    wait_core_phase(1'b0);
    #0.1;
    core_rst_n = 1'b0;
    first_edge = axi_edge + 1;
  endtask

  task automatic watch_reset_edges(input int first_edge);
    repeat (2) @(posedge core_clk);
    #0.2;
    check(!core_reset_n && !axi_clk, "core domain not in reset after edge 2");
    @(posedge core_clk);
    #0.1;
    check(axi_edge == first_edge + 1, "edge 3 of the core reset is not an axi_clk edge");
  endtask

  task automatic release_core_reset();
    #0.1;
    core_rst_n = 1'b1;
    wait (core_reset_n === 1'b1);
    next_core_cycle();
  endtask

  task automatic clear_done();
    expect_write(IRQ_STATUS_ADDRESS, 32'h1, 4'h1, OKAY);
    check(!irq, "irq high after DONE was cleared");
  endtask

  task automatic start_at_reset_edge_test();
    int          first_edge;
    int          starts;
    logic [1:0]  response;
    logic [31:0] data;
    logic [1:0]  read_response;

    start_picture(32'h0001_0001, 32'h0, 32'h0000_A000, 32'h0000_B000);
    back_idle = 1'b0;
    expect_write(TILE_BASE_ADDRESS, 32'h0000_A100, 4'hF, OKAY);
    starts = picture_starts;

    // START written at edge 1 takes effect at edge 3
    fall_core_reset(first_edge);
    fork
      watch_reset_edges(first_edge);
      axi_write(CONTROL_ADDRESS, 32'h1, 4'h1, TOGETHER, response);
    join
    check(aw_edge == first_edge && w_edge == first_edge, "START not transferred at edge 1");
    expect_outcome(response == OKAY, $sformatf("START taking effect at edge 3 of a core reset: response %0d, expected OKAY", response));
    axi_read(STATUS_ADDRESS, data, read_response);
    expect_outcome(data == 32'h1, $sformatf("STATUS during the core reset after START: 0x%08h, expected BUSY = 1", data));
    finish_picture();
    back_idle = 1'b1;

    // the held START is taken at the first edge out of reset
    release_core_reset();
    expect_outcome(picture_start === 1'b1, "the START of edge 3 was not taken at the first core_clk edge after the reset");
    repeat (10) next_core_cycle();
    expect_outcome(picture_starts == starts + 1, $sformatf("%0d pictures started after the START of edge 3, expected 1", picture_starts - starts));
    expect_outcome(tile_base == 32'h0000_A100, "core copy after the START of edge 3");
    if (u_config.picture_active) begin
      finish_picture();
      wait_irq(20);
    end
    expect_read(STATUS_ADDRESS, 32'h0, OKAY);
    clear_done();
  endtask

  task automatic status_at_reset_edge_test();
    int          first_edge;
    int          starts;
    logic [31:0] data;
    logic [1:0]  response;

    start_picture(32'h0002_0000, 32'h0, 32'h0000_C000, 32'h0000_D000);
    back_idle = 1'b0;
    starts = picture_starts;

    // read address at edge 1, sampled at edge 3
    fall_core_reset(first_edge);
    fork
      watch_reset_edges(first_edge);
      axi_read(STATUS_ADDRESS, data, response);
    join
    check(ar_edge == first_edge && response == OKAY, "STATUS read address not transferred at edge 1");
    expect_outcome(data == 32'h0, $sformatf("STATUS sampled at edge 3 of a core reset: 0x%08h, expected BUSY = 0", data));
    expect_read(STATUS_ADDRESS, 32'h0, OKAY);
    finish_picture();
    back_idle = 1'b1;

    release_core_reset();
    repeat (10) next_core_cycle();
    check(picture_starts == starts && !irq, "a picture or done event after the abandoned picture");
    expect_read(STATUS_ADDRESS, 32'h0, OKAY);
  endtask

  // done_request rises at edge 1 or 2, and the AXI domain would take it at edge 3
  task automatic done_at_reset_edge_test(input logic rise_at_edge_2);
    int          first_edge;
    int          starts;
    int          events;
    int          takes;
    logic [31:0] data;
    logic [1:0]  response;

    start_picture(32'h0000_0002, 32'h0, 32'h0000_E000, 32'h0000_F000);
    back_idle = 1'b0;
    finish_picture();
    starts = picture_starts;
    events = done_events;
    takes = done_takes;

    fall_core_reset(first_edge);
    if (rise_at_edge_2) begin
      next_core_cycle();
    end
    back_idle = 1'b1;
    while (axi_edge < first_edge + 1) begin
      next_core_cycle();
    end
    check(!core_reset_n && done_events == events + 1 && !done_request,
          "the done condition was not met once before edge 3 of the core reset");
    expect_outcome(!irq, "irq set at edge 3 of a core reset by a done event that the reset drops");
    axi_read(IRQ_STATUS_ADDRESS, data, response);
    expect_outcome(done_takes == takes, "the AXI domain took a done event at edge 3 of a core reset");
    expect_outcome(data == 32'h0, $sformatf("IRQ_STATUS after a done event dropped by the core reset: 0x%08h, expected DONE = 0", data));
    expect_read(STATUS_ADDRESS, 32'h0, OKAY);

    release_core_reset();
    repeat (10) next_core_cycle();
    check(picture_starts == starts, "a picture started after the core reset");
    expect_read(STATUS_ADDRESS, 32'h0, OKAY);
    clear_done();
    start_picture(32'h0000_0000, 32'h0, 32'h0000_0100, 32'h0000_0200);
    finish_picture();
    wait_irq(20);
    clear_done();
  endtask

  // START takes effect at edge 1 and the core takes it at edge 2, so
  // start_acknowledge resets at edge 3 while start_request is still high
  task automatic start_before_reset_test();
    int          first_edge;
    int          starts;
    logic [1:0]  response;
    logic [31:0] data;
    logic [1:0]  read_response;
    logic [31:0] edge_data;
    logic [1:0]  edge_response;

    expect_write(PICTURE_SIZE_ADDRESS, 32'h0001_0000, 4'hF, OKAY);
    starts = picture_starts;
    wait_core_phase(1'b1);
    fork
      axi_write(CONTROL_ADDRESS, 32'h1, 4'h1, TOGETHER, response);
      begin
        @(posedge axi_clk);
        #0.1;
        @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b0;
        first_edge = axi_edge + 1;
        watch_reset_edges(first_edge);
      end

      // read address at edge 1, sampled at edge 3
      begin
        @(posedge axi_clk);
        #0.1;
        axi_read(STATUS_ADDRESS, edge_data, edge_response);
      end
    join
    check(aw_edge + 1 == first_edge && response == OKAY, "START did not take effect at edge 1 of the core reset");
    check(picture_starts == starts + 1, "START of edge 1 not taken at edge 2");
    check(ar_edge == first_edge && edge_response == OKAY, "STATUS read address not transferred at edge 1");
    expect_outcome(edge_data == 32'h0, $sformatf("STATUS sampled at edge 3 after a START taken at edge 2: 0x%08h, expected BUSY = 0", edge_data));
    axi_read(STATUS_ADDRESS, data, read_response);
    expect_outcome(data == 32'h0, $sformatf("STATUS in a core reset after a START taken before it: 0x%08h, expected BUSY = 0", data));
    finish_picture();

    release_core_reset();
    repeat (20) next_core_cycle();
    expect_outcome(picture_starts == starts + 1, $sformatf("a START taken just before the core reset started %0d pictures", picture_starts - starts));
    if (u_config.picture_active) begin
      finish_picture();
      wait_irq(20);
      clear_done();
    end
    expect_read(STATUS_ADDRESS, 32'h0, OKAY);
    check(!irq, "irq high after the abandoned picture");
  endtask

  task automatic core_reset_edge_tests();
    int missed = misses;
    start_before_reset_test();
    $display("START taken just before a core reset, taken once: %s", (misses == missed) ? "pass" : "MISS");
    missed = misses;
    start_at_reset_edge_test();
    $display("START taking effect at edge 3 of a core reset: %s", (misses == missed) ? "pass" : "MISS");
    missed = misses;
    status_at_reset_edge_test();
    $display("STATUS sampled at edge 3 of a core reset: %s", (misses == missed) ? "pass" : "MISS");
    missed = misses;
    done_at_reset_edge_test(1'b0);
    done_at_reset_edge_test(1'b1);
    $display("done event at edge 3 of a core reset, raised at edges 1 and 2: %s", (misses == missed) ? "pass" : "MISS");
  endtask

  initial begin
    repeat (4) next_axi_cycle();
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait (s_axi_arready === 1'b1);
    #0.2;

    registers_test();
    $display("registers: pass");
    responses_test();
    $display("responses: pass");
    orders_test();
    $display("write orders: pass");
    collision_test();
    $display("read and write collisions: pass");
    picture_test(1'b1);
    picture_test(1'b0);
    $display("picture start and done, both phases: pass");
    clear_collision_test();
    $display("done event against clear: pass");
    axi_reset_test();
    $display("AXI reset alone: pass");
    core_reset_test(1'b1);
    core_reset_test(1'b0);
    $display("core reset alone, both phases: pass");
    both_resets_test();
    $display("both resets: pass");
    core_reset_edge_tests();

    $display("pictures started %0d, done events %0d", picture_starts, done_takes);
    if (misses != 0) begin
      fail($sformatf("%0d checks missed", misses));
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
