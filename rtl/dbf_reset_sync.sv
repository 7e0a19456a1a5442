// assertion and release both pass the two stages, so the ports and the logic
// behind them enter and leave reset on the same clock edge
module dbf_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= raw_rst_n;
    second_stage <= first_stage;
  end

  assign rst_n = second_stage | test_mode;

endmodule
