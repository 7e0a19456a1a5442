module dbf_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // register port
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq,

  // picture registers
  output logic [6:0]  width_ctus_minus1,
  output logic [9:0]  height_rows8_minus1,
  output logic [4:0]  cb_qp_offset,
  output logic [4:0]  cr_qp_offset,
  output logic [31:0] tile_base,
  output logic [31:0] header_base,

  // handshakes with the core domain
  output logic        start_request,
  input  logic        start_acknowledge,
  input  logic        core_busy,
  input  logic        done_request,
  output logic        done_acknowledge
);

  localparam logic [31:0] IDENTIFIER = 32'h4D44_4246;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS = 12'h010;
  localparam logic [11:0] PICTURE_SIZE_ADDRESS = 12'h014;
  localparam logic [11:0] CHROMA_QP_OFFSET_ADDRESS = 12'h018;
  localparam logic [11:0] TILE_BASE_ADDRESS = 12'h01C;
  localparam logic [11:0] HEADER_BASE_ADDRESS = 12'h020;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [6:0] WIDTH_LIMIT = 7'd119;
  localparam logic [9:0] HEIGHT_LIMIT = 10'd539;

  function automatic logic [31:0] merge_bytes(
    input logic [31:0] old_value,
    input logic [31:0] new_value,
    input logic [3:0]  strobe
  );
    for (int i = 0; i < 4; i++) begin
      merge_bytes[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
  endfunction

  logic        gated_clk;
  logic        clock_enable;

  logic        write_address_held;
  logic [11:0] write_address;
  logic        write_data_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_response_valid;
  logic [1:0]  write_response;

  logic        read_address_held;
  logic [11:0] read_address;
  logic        read_data_valid;
  logic [31:0] read_data;
  logic [1:0]  read_response;

  logic        irq_status;
  logic        irq_enable;

  logic        write_address_ready;
  logic        write_data_ready;
  logic        read_address_ready;
  logic        write_address_accept;
  logic        write_data_accept;
  logic        read_address_accept;

  logic        write_commit;
  logic        write_mapped;
  logic        write_read_only;
  logic        start_written;
  logic        start_refused;
  logic        start_accept;
  logic [1:0]  write_status;
  logic        register_write;

  logic        busy_status;
  logic        done_take;
  logic        irq_clear;

  logic [31:0] picture_size_value;
  logic [31:0] chroma_qp_offset_value;
  logic [6:0]  width_merged;
  logic [9:0]  height_merged;
  logic [6:0]  width_written;
  logic [9:0]  height_written;

  logic        read_mapped;
  logic [31:0] read_value;

  // coarse clock gate
  // done_acknowledge needs no term of its own. It falls at the next clocked
  // edge, and the write of START that precedes every done event is one.
  assign clock_enable = !rst_n
                      | s_axi_awvalid
                      | s_axi_wvalid
                      | s_axi_arvalid
                      | write_commit
                      | write_response_valid
                      | read_address_held
                      | read_data_valid
                      | start_request
                      | done_request;

  dbf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // channel handshakes
  assign write_address_ready = !write_address_held & !write_response_valid;
  assign write_data_ready = !write_data_held & !write_response_valid;
  assign read_address_ready = !read_address_held & !read_data_valid;

  assign write_address_accept = s_axi_awvalid & write_address_ready;
  assign write_data_accept = s_axi_wvalid & write_data_ready;
  assign read_address_accept = s_axi_arvalid & read_address_ready;

  // ports are held quiet while the domain is in reset
  assign s_axi_awready = write_address_ready & rst_n;
  assign s_axi_wready = write_data_ready & rst_n;
  assign s_axi_arready = read_address_ready & rst_n;
  assign s_axi_bvalid = write_response_valid & rst_n;
  assign s_axi_rvalid = read_data_valid & rst_n;
  assign s_axi_bresp = write_response;
  assign s_axi_rdata = read_data;
  assign s_axi_rresp = read_response;
  assign irq = irq_status & irq_enable & rst_n;

  // write decode
  assign write_commit = write_address_held & write_data_held;
  assign write_mapped = (write_address <= HEADER_BASE_ADDRESS) & (write_address[1:0] == 2'd0);
  assign write_read_only = (write_address == ID_ADDRESS) | (write_address == STATUS_ADDRESS);
  assign start_written = (write_address == CONTROL_ADDRESS) & write_strobe[0] & write_data[0];
  // An acknowledged request counts only through core_busy. A start taken
  // just before a core reset then leaves BUSY at the edge the reset acts.
  assign busy_status = core_busy | (start_request & !start_acknowledge);
  assign start_refused = start_written & busy_status;

  always_comb begin
    if (!write_mapped) begin
      write_status = DECERR;
    end else if (write_read_only | start_refused) begin
      write_status = SLVERR;
    end else begin
      write_status = OKAY;
    end
  end

  assign register_write = write_commit & write_mapped;
  assign start_accept = register_write & start_written & !busy_status;
  assign irq_clear = register_write & (write_address == IRQ_STATUS_ADDRESS) & write_strobe[0] & write_data[0];
  assign done_take = done_request & !done_acknowledge;

  // byte strobes and field limits
  assign picture_size_value = {6'd0, height_rows8_minus1, 9'd0, width_ctus_minus1};
  assign chroma_qp_offset_value = {19'd0, cr_qp_offset, 3'd0, cb_qp_offset};
  assign width_merged = write_strobe[0] ? write_data[6:0] : width_ctus_minus1;
  assign height_merged[7:0] = write_strobe[2] ? write_data[23:16] : height_rows8_minus1[7:0];
  assign height_merged[9:8] = write_strobe[3] ? write_data[25:24] : height_rows8_minus1[9:8];
  assign width_written = (width_merged > WIDTH_LIMIT) ? WIDTH_LIMIT : width_merged;
  assign height_written = (height_merged > HEIGHT_LIMIT) ? HEIGHT_LIMIT : height_merged;

  // write channel
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_response_valid <= 1'b0;
    end else begin
      if (write_address_accept) begin
        write_address_held <= 1'b1;
      end else if (write_commit) begin
        write_address_held <= 1'b0;
      end

      if (write_data_accept) begin
        write_data_held <= 1'b1;
      end else if (write_commit) begin
        write_data_held <= 1'b0;
      end

      if (write_commit) begin
        write_response_valid <= 1'b1;
      end else if (s_axi_bready) begin
        write_response_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_address_accept) begin
      write_address <= s_axi_awaddr;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_data_accept) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write_commit) begin
      write_response <= write_status;
    end
  end

  // registers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      irq_enable <= 1'b1;
      width_ctus_minus1 <= 7'd0;
      height_rows8_minus1 <= 10'd0;
      cb_qp_offset <= 5'd0;
      cr_qp_offset <= 5'd0;
      tile_base <= 32'd0;
      header_base <= 32'd0;
    end else if (register_write) begin
      if (write_address == IRQ_ENABLE_ADDRESS && write_strobe[0]) begin
        irq_enable <= write_data[0];
      end

      if (write_address == PICTURE_SIZE_ADDRESS) begin
        width_ctus_minus1 <= width_written;
        height_rows8_minus1 <= height_written;
      end

      if (write_address == CHROMA_QP_OFFSET_ADDRESS) begin
        if (write_strobe[0]) begin
          cb_qp_offset <= write_data[4:0];
        end

        if (write_strobe[1]) begin
          cr_qp_offset <= write_data[12:8];
        end
      end

      if (write_address == TILE_BASE_ADDRESS) begin
        tile_base <= merge_bytes(tile_base, write_data, write_strobe);
      end

      if (write_address == HEADER_BASE_ADDRESS) begin
        header_base <= merge_bytes(header_base, write_data, write_strobe);
      end
    end
  end

  // start and done handshakes
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      done_acknowledge <= 1'b0;
      irq_status <= 1'b0;
    end else begin
      if (start_accept) begin
        start_request <= 1'b1;
      end else if (start_acknowledge) begin
        start_request <= 1'b0;
      end

      done_acknowledge <= done_request;

      // a done event wins over a clear in the same cycle, so it is never lost
      if (done_take) begin
        irq_status <= 1'b1;
      end else if (irq_clear) begin
        irq_status <= 1'b0;
      end
    end
  end

  // read channel
  assign read_mapped = (read_address <= HEADER_BASE_ADDRESS) & (read_address[1:0] == 2'd0);

  always_comb begin
    case (read_address)
      ID_ADDRESS: read_value = IDENTIFIER;
      STATUS_ADDRESS: read_value = {31'd0, busy_status};
      IRQ_STATUS_ADDRESS: read_value = {31'd0, irq_status};
      IRQ_ENABLE_ADDRESS: read_value = {31'd0, irq_enable};
      PICTURE_SIZE_ADDRESS: read_value = picture_size_value;
      CHROMA_QP_OFFSET_ADDRESS: read_value = chroma_qp_offset_value;
      TILE_BASE_ADDRESS: read_value = tile_base;
      HEADER_BASE_ADDRESS: read_value = header_base;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_address_held <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      read_address_held <= read_address_accept;

      if (read_address_held) begin
        read_data_valid <= 1'b1;
      end else if (s_axi_rready) begin
        read_data_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_address_accept) begin
      read_address <= s_axi_araddr;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_address_held) begin
      read_data <= read_value;
      read_response <= read_mapped ? OKAY : DECERR;
    end
  end

endmodule
