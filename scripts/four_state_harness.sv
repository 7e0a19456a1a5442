`timescale 1ns/1ps

module four_state_harness;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int CHECK_CYCLES = 32;

  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [159:0] in_data = '0;
  logic [1:0]   in_bs_v = '0;
  logic [1:0]   in_bs_h = '0;
  logic [6:0]   in_qp = '0;
  logic [3:0]   in_beta_offset = '0;
  logic [3:0]   in_tc_offset = '0;
  logic         wr_valid;
  logic         wr_ready = 1'b1;
  logic [31:0]  wr_addr;
  logic [255:0] wr_data;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic         irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  modra_dbf dut (.*);

  // axi_clk rises with every second core_clk rise
  initial begin
    #0.5;
    forever begin
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.5;
      core_clk = 1'b0;
      #0.5;
    end
  end

  int unknown = 0;
  bit [7:0] reported = '0;

  task automatic check(input string phase);
    logic [7:0] control;
    string names [8] = '{"in_ready", "wr_valid", "s_axi_awready", "s_axi_wready",
                         "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "irq"};
    control = {in_ready, wr_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq};
    for (int i = 0; i < 8; i++) begin
      if (control[7 - i] !== 1'b0 && control[7 - i] !== 1'b1) begin
        if (!reported[i])
          $display("UNKNOWN %s %b at %0.1f ns %s", names[i], control[7 - i], $realtime, phase);
        reported[i] = 1'b1;
        unknown++;
      end
    end
  endtask

  // reset with clocks running, then release
  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    repeat (SETTLE_CYCLES) begin
      @(negedge core_clk);
      check("in reset");
    end
    @(negedge axi_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      check("after release");
    end
    $display("CONTROL_OUTPUTS_CHECKED %0d", unknown);
    $finish;
  end

endmodule
