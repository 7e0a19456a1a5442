module dbf_sram_256x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic sram_clk;

  dbf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (chip_enable),
    .test_enable(test_enable),
    .gated_clk  (sram_clk)
  );

  fakeram7_256x256 u_sram (
    .clk    (sram_clk),
    .ce_in  (chip_enable),
    .we_in  (write_enable),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

endmodule
