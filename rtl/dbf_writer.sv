module dbf_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         tile_sector_valid,
  output logic         tile_sector_ready,
  input  logic [255:0] tile_sector_data,
  input  logic [31:0]  tile_sector_address,

  input  logic         header_sector_valid,
  output logic         header_sector_take,
  input  logic [255:0] header_sector_data,
  input  logic [31:0]  header_sector_address,

  input  logic         compress_idle,
  input  logic         pack_idle,
  input  logic         header_idle,
  output logic         back_idle,

  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [31:0]  wr_addr,
  output logic [255:0] wr_data
);

  logic         gated_clk;

  logic         output_valid;
  logic [31:0]  output_address;
  logic [255:0] output_data;
  logic         skid_valid;
  logic [31:0]  skid_address;
  logic [255:0] skid_data;

  // clock gate
  dbf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (!rst_n | output_valid | skid_valid | tile_sector_valid | header_sector_valid),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // arbitration, tile sectors first
  // the offer is taken whenever the skid buffer is empty, so the packer and the
  // header unit see a registered ready and wr_ready reaches only this module.
  logic         accept;
  logic [31:0]  offer_address;
  logic [255:0] offer_data;
  logic         output_free;

  assign tile_sector_ready = !skid_valid;
  assign header_sector_take = header_sector_valid & !tile_sector_valid & !skid_valid;
  assign accept = (tile_sector_valid | header_sector_valid) & !skid_valid;
  assign offer_address = tile_sector_valid ? tile_sector_address : header_sector_address;
  assign offer_data = tile_sector_valid ? tile_sector_data : header_sector_data;
  assign output_free = !output_valid | wr_ready;

  // output register and skid buffer
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        output_valid <= skid_valid | accept;
        skid_valid <= 1'b0;
      end else if (accept) begin
        skid_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (output_free & (skid_valid | accept)) begin
      output_address <= skid_valid ? skid_address : offer_address;
      output_data <= skid_valid ? skid_data : offer_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept & !output_free) begin
      skid_address <= offer_address;
      skid_data <= offer_data;
    end
  end

  assign wr_valid = output_valid & rst_n;
  assign wr_addr = output_address;
  assign wr_data = output_data;

  assign back_idle = compress_idle & pack_idle & header_idle & !output_valid & !skid_valid;

endmodule
