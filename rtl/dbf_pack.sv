module dbf_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         chunk_valid,
  input  logic [1:0]   chunk_number,
  input  logic [191:0] chunk_codes,
  input  logic [31:0]  chunk_offsets,
  input  logic [7:0]   chunk_end,
  input  logic [159:0] chunk_samples,
  input  logic [31:0]  chunk_address,
  input  logic [6:0]   chunk_index,
  input  logic [12:0]  chunk_ctu,
  input  logic [6:0]   chunk_slot,
  input  logic         chunk_closes_ctu,
  output logic         advance,

  output logic         tile_sector_valid,
  input  logic         tile_sector_ready,
  output logic [255:0] tile_sector_data,
  output logic [31:0]  tile_sector_address,

  output logic         merge_valid,
  input  logic         merge_ready,
  output logic         merge_pending,
  output logic [6:0]   merge_index,
  output logic [12:0]  merge_ctu,
  output logic [6:0]   merge_slot,
  output logic         merge_closes_ctu,
  output logic [1:0]   merge_header,

  output logic         pack_idle
);

  logic         gated_clk;

  logic [511:0] packed_code;
  logic [639:0] raw_code;
  logic         finished_valid;
  logic [1:0]   finished_sectors;
  logic [1:0]   finished_sector;
  logic [31:0]  finished_address;

  // clock gate
  dbf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (!rst_n | chunk_valid | finished_valid),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // hazards against the finished tile
  // a chunk may overwrite only sectors of the finished tile that the writer
  // has taken or takes in this cycle. Chunk 0 stays in sector 0 and the other
  // chunks write up to nibble 127, which fixes the sector that each waits for.
  logic take;
  logic final_sector;
  logic sector0_busy;
  logic sector1_busy;
  logic tile_busy;
  logic last_chunk;
  logic blocked;
  logic write;

  assign take = finished_valid & tile_sector_ready;
  assign final_sector = finished_sector == finished_sectors - 2'd1;
  assign sector0_busy = finished_valid & (finished_sector == 2'd0) & !take;
  assign sector1_busy = finished_valid & ((finished_sector == 2'd0) | ((finished_sector == 2'd1) & !take));
  assign tile_busy = finished_valid & !(final_sector & take);
  assign last_chunk = chunk_number == 2'd3;

  always_comb begin
    case (chunk_number)
      2'd0:    blocked = sector0_busy;
      2'd3:    blocked = tile_busy | !merge_ready;
      default: blocked = sector1_busy;
    endcase
  end

  assign advance = !(chunk_valid & blocked);
  assign write = chunk_valid & !blocked;

  // group placement
  // a chunk spans at most 48 nibbles, so each group code is rotated into a
  // 64-nibble ring by the low six bits of its offset, first by 0 to 7 nibbles
  // and then by 0 to 7 steps of 8. Both halves of the buffer are written from
  // the ring.
  logic [255:0] ring;

  always_comb begin
    ring = 256'd0;
    for (int group = 0; group < 4; group++) begin
      logic [5:0]   amount;
      logic [255:0] fine;
      logic [255:0] turned;
      amount = chunk_offsets[8 * group +: 6];
      fine = 256'd0;
      for (int step = 0; step < 8; step++) begin
        fine = fine | ({256{amount[2:0] == 3'(step)}} & (256'(chunk_codes[48 * group +: 48]) << (4 * step)));
      end
      turned = 256'd0;
      for (int step = 0; step < 8; step++) begin
        turned = turned | ({256{amount[5:3] == 3'(step)}} & ((fine << (32 * step)) | (fine >> (256 - 32 * step))));
      end
      ring = ring | turned;
    end
  end

  // every chunk writes from its first nibble to nibble 127, zeros after its
  // code, and the next chunk writes over the zeros. Chunk 0 stops at nibble 63
  // because sector 1 of the finished tile can still be waiting.
  logic [127:0] from_base;

  always_comb begin
    for (int nibble = 0; nibble < 128; nibble++) begin
      from_base[nibble] = 8'(nibble) >= chunk_offsets[7:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int nibble = 0; nibble < 64; nibble++) begin
      if (write & from_base[nibble]) begin
        packed_code[4 * nibble +: 4] <= ring[4 * nibble +: 4];
      end
      if (write & from_base[nibble + 64] & (chunk_number != 2'd0)) begin
        packed_code[4 * nibble + 256 +: 4] <= ring[4 * nibble +: 4] & {4{!from_base[nibble]}};
      end
    end
  end

  // raw copy
  always_ff @(posedge gated_clk) begin
    for (int part = 0; part < 4; part++) begin
      if (write & (chunk_number == 2'(part))) begin
        raw_code[160 * part +: 160] <= chunk_samples;
      end
    end
  end

  // finished tile
  logic [1:0] sectors;

  always_comb begin
    if (chunk_end <= 8'd64) begin
      sectors = 2'd1;
    end else if (chunk_end <= 8'd128) begin
      sectors = 2'd2;
    end else begin
      sectors = 2'd3;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      finished_valid <= 1'b0;
      finished_sectors <= 2'd1;
      finished_sector <= 2'd0;
    end else if (write & last_chunk) begin
      finished_valid <= 1'b1;
      finished_sectors <= sectors;
      finished_sector <= 2'd0;
    end else if (take) begin
      finished_valid <= !final_sector;
      finished_sector <= finished_sector + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (write & last_chunk) begin
      finished_address <= chunk_address;
    end else if (take) begin
      finished_address <= finished_address + 32'd1;
    end
  end

  // sector output
  logic raw;
  logic packed0;
  logic packed1;
  logic raw0;
  logic raw1;
  logic raw2;

  assign raw = finished_sectors == 2'd3;
  assign packed0 = !raw & (finished_sector == 2'd0);
  assign packed1 = !raw & (finished_sector == 2'd1);
  assign raw0 = raw & (finished_sector == 2'd0);
  assign raw1 = raw & (finished_sector == 2'd1);
  assign raw2 = finished_sector[1];

  assign tile_sector_data = ({256{packed0}} & packed_code[255:0])
                          | ({256{packed1}} & packed_code[511:256])
                          | ({256{raw0}} & raw_code[255:0])
                          | ({256{raw1}} & raw_code[511:256])
                          | ({256{raw2}} & {128'd0, raw_code[639:512]});

  assign tile_sector_valid = finished_valid;
  assign tile_sector_address = finished_address;

  // header merge request
  assign merge_valid = write & last_chunk;
  assign merge_pending = chunk_valid & last_chunk;
  assign merge_index = chunk_index;
  assign merge_ctu = chunk_ctu;
  assign merge_slot = chunk_slot;
  assign merge_closes_ctu = chunk_closes_ctu;
  assign merge_header = sectors;

  assign pack_idle = !finished_valid;

endmodule
