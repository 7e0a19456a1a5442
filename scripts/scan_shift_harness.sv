`timescale 1ns/1ps

module scan_shift_harness;

  `include "chains.svh"

  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         axi_rst_n = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [159:0] in_data = '0;
  logic [1:0]   in_bs_v = '0;
  logic [1:0]   in_bs_h = '0;
  logic [6:0]   in_qp = '0;
  logic [3:0]   in_beta_offset = '0;
  logic [3:0]   in_tc_offset = '0;
  logic         wr_valid;
  logic         wr_ready = 1'b0;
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
  logic         s_axi_bready = 1'b0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic         irq;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  modra_dbf dut (.*);

  // both clocks at 100 MHz, in phase
  always #5 begin
    core_clk = ~core_clk;
    axi_clk = ~axi_clk;
  end

  // each chain must return its random bits after its traced length,
  // inverted where the trace found an odd number of inversions
  bit [15:0] sent [CYCLES];
  int wrong [16];
  int unknown [16];
  int seed = 1;

  initial begin
    logic observed;
    int length;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < 16; chain++) begin
        length = LENGTHS[chain * 32 +: 32];
        if (length > 0 && cycle >= length && cycle < length + COMPARED) begin
          observed = scan_out[chain];
          if (observed !== 1'b0 && observed !== 1'b1)
            unknown[chain]++;
          else if (observed != (sent[cycle - length][chain] ^ INVERTED[chain]))
            wrong[chain]++;
        end
      end
      sent[cycle] = $random(seed);
      scan_in = sent[cycle];
    end
    for (int chain = 0; chain < 16; chain++)
      $display("CHAIN %0d %0d %0d %0d", chain, LENGTHS[chain * 32 +: 32] > 0 ? COMPARED : 0, wrong[chain], unknown[chain]);
    $finish;
  end

endmodule
