module dbf_compress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [31:0]  tile_base,

  input  logic         tile_valid,
  output logic         tile_ready,
  input  logic [639:0] tile_samples,
  input  logic [6:0]   tile_index,
  input  logic [12:0]  tile_ctu,
  input  logic [6:0]   tile_slot,
  input  logic         tile_closes_ctu,

  input  logic         advance,

  output logic         chunk_valid,
  output logic [1:0]   chunk_number,
  output logic [191:0] chunk_codes,
  output logic [31:0]  chunk_offsets,
  output logic [7:0]   chunk_end,
  output logic [159:0] chunk_samples,
  output logic [31:0]  chunk_address,
  output logic [6:0]   chunk_index,
  output logic [12:0]  chunk_ctu,
  output logic [6:0]   chunk_slot,
  output logic         chunk_closes_ctu,

  output logic         compress_idle
);

  logic         gated_clk;

  logic         store_empty;
  logic [1:0]   chunk;
  logic [4:0]   row_select;
  logic [3:0]   above_select;
  logic [639:0] stored_samples;
  logic [6:0]   stored_index;
  logic [12:0]  stored_ctu;
  logic [6:0]   stored_slot;
  logic         stored_closes_ctu;

  logic         s1_valid;
  logic [1:0]   s1_chunk;
  logic [159:0] s1_samples;
  logic [159:0] s1_predictions;
  logic [19:0]  s1_tile_number;
  logic [6:0]   s1_index;
  logic [12:0]  s1_ctu;
  logic [6:0]   s1_slot;
  logic         s1_closes_ctu;

  logic         s2_valid;
  logic [1:0]   s2_chunk;
  logic [175:0] s2_mapped;
  logic [15:0]  s2_widths;
  logic [159:0] s2_samples;
  logic [21:0]  s2_tile_offset;
  logic [6:0]   s2_index;
  logic [12:0]  s2_ctu;
  logic [6:0]   s2_slot;
  logic         s2_closes_ctu;

  // clock gate
  logic busy;

  assign busy = !store_empty | s1_valid | s2_valid | chunk_valid;

  dbf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (!rst_n | tile_valid | busy),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // tile acceptance
  logic       from_bus;
  logic       accept;
  logic       feed;
  logic [1:0] next_chunk;
  logic [1:0] next_above;
  logic       next_luma;

  assign from_bus = store_empty;
  assign tile_ready = store_empty & rst_n;
  assign accept = tile_valid & tile_ready;
  assign feed = advance & (accept | !store_empty);

  // a tile that arrives while the pipeline is held waits whole in the store,
  // and its first chunk is then taken from there. The row selects are kept in
  // flops because they fan out to every lane of the prediction.
  assign next_chunk = accept ? {1'b0, advance} : chunk + 2'd1;
  assign next_luma = accept ? !tile_index[6] : !stored_index[6];
  assign next_above = next_luma ? next_chunk - 2'd1 : next_chunk - 2'd2;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      store_empty <= 1'b1;
      chunk <= 2'd0;
      row_select <= 5'b10000;
      above_select <= 4'b0001;
    end else if (accept | feed) begin
      store_empty <= !accept & (chunk == 2'd3);
      chunk <= next_chunk;
      if (!accept & (chunk == 2'd3)) begin
        row_select <= 5'b10000;
      end else begin
        row_select <= {1'b0, 4'b0001 << next_chunk};
      end
      above_select <= 4'b0001 << next_above;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      stored_samples <= tile_samples;
      stored_index <= tile_index;
      stored_ctu <= tile_ctu;
      stored_slot <= tile_slot;
      stored_closes_ctu <= tile_closes_ctu;
    end
  end

  // neighbour rows
  logic [159:0] above_row;
  logic [159:0] current_row;
  logic         luma;
  logic [9:0]   left_edge;
  logic [9:0]   corner_edge;
  logic         first_row;
  logic         first_column;

  // the first chunk of a tile is a first row in both shapes, so the stored
  // index serves even while the chunk comes straight from the bus.
  assign luma = !stored_index[6];

  always_comb begin
    current_row = {160{row_select[4]}} & tile_samples[159:0];
    above_row = 160'd0;
    for (int part = 0; part < 4; part++) begin
      current_row = current_row | ({160{row_select[part]}} & stored_samples[160 * part +: 160]);
      above_row = above_row | ({160{above_select[part]}} & stored_samples[160 * part +: 160]);
    end
  end

  // a chroma row is two chunks long, so lane 0 of an odd chunk has its left
  // neighbour in the chunk before, and in chunk 3 also its upper-left one.
  assign left_edge = chunk[1] ? stored_samples[479:470] : stored_samples[159:150];
  assign corner_edge = stored_samples[159:150];

  assign first_row = luma ? (chunk == 2'd0) : !chunk[1];
  assign first_column = luma | !chunk[0];

  // median edge prediction
  logic [169:0] left_row;
  logic [169:0] corner_row;
  logic [159:0] predictions;

  assign left_row = {current_row, left_edge};
  assign corner_row = {above_row, corner_edge};

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [9:0]  left;
      logic [9:0]  above;
      logic [9:0]  corner;
      logic [9:0]  gradient;
      logic        left_above;
      logic        corner_over;
      logic        corner_under;
      logic [9:0]  median;

      left = left_row[10 * lane +: 10];
      above = above_row[10 * lane +: 10];
      corner = corner_row[10 * lane +: 10];

      left_above = left >= above;
      corner_over = (corner >= left) & (corner >= above);
      corner_under = (corner <= left) & (corner <= above);
      gradient = left + above - corner;

      if (corner_over) begin
        median = left_above ? above : left;
      end else if (corner_under) begin
        median = left_above ? left : above;
      end else begin
        median = gradient;
      end

      if (first_row & first_column & (lane == 0)) begin
        predictions[10 * lane +: 10] = 10'd512;
      end else if (first_row) begin
        predictions[10 * lane +: 10] = left;
      end else if (first_column & (lane == 0)) begin
        predictions[10 * lane +: 10] = above;
      end else begin
        predictions[10 * lane +: 10] = median;
      end
    end
  end

  // stage 1 registers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= accept | !from_bus;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (feed) begin
      s1_chunk <= chunk;
      s1_samples <= current_row;
      s1_predictions <= predictions;
      if (from_bus) begin
        s1_tile_number <= 20'({tile_ctu, 6'd0}) + 20'({tile_ctu, 5'd0}) + 20'(tile_index);
        s1_index <= tile_index;
        s1_ctu <= tile_ctu;
        s1_slot <= tile_slot;
        s1_closes_ctu <= tile_closes_ctu;
      end else begin
        s1_tile_number <= 20'({stored_ctu, 6'd0}) + 20'({stored_ctu, 5'd0}) + 20'(stored_index);
        s1_index <= stored_index;
        s1_ctu <= stored_ctu;
        s1_slot <= stored_slot;
        s1_closes_ctu <= stored_closes_ctu;
      end
    end
  end

  // residuals, zig-zag mapping and group widths
  logic [175:0] mapped;
  logic [15:0]  widths;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [10:0] residual;
      residual = 11'(s1_samples[10 * lane +: 10]) - 11'(s1_predictions[10 * lane +: 10]);
      mapped[11 * lane +: 11] = {residual[9:0], 1'b0} ^ {11{residual[10]}};
    end
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic [10:0] largest;
      largest = mapped[44 * group +: 11] | mapped[44 * group + 11 +: 11]
              | mapped[44 * group + 22 +: 11] | mapped[44 * group + 33 +: 11];
      widths[4 * group +: 4] = 4'd0;
      for (int bit_index = 0; bit_index < 11; bit_index++) begin
        if (largest[bit_index]) begin
          widths[4 * group +: 4] = 4'(bit_index + 1);
        end
      end
    end
  end

  // stage 2 registers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance & s1_valid) begin
      s2_chunk <= s1_chunk;
      s2_mapped <= mapped;
      s2_widths <= widths;
      s2_samples <= s1_samples;
      s2_tile_offset <= 22'(s1_tile_number) + 22'({s1_tile_number, 1'b0});
      s2_index <= s1_index;
      s2_ctu <= s1_ctu;
      s2_slot <= s1_slot;
      s2_closes_ctu <= s1_closes_ctu;
    end
  end

  // group codes
  logic [191:0] codes;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      logic [3:0]  width;
      logic [21:0] low_pair;
      logic [21:0] high_pair;
      width = s2_widths[4 * group +: 4];
      low_pair = 22'(s2_mapped[44 * group +: 11]) | (22'(s2_mapped[44 * group + 11 +: 11]) << width);
      high_pair = 22'(s2_mapped[44 * group + 22 +: 11]) | (22'(s2_mapped[44 * group + 33 +: 11]) << width);
      codes[48 * group +: 48] = 48'(width) | (48'(low_pair) << 4) | ((48'(high_pair) << {width, 1'b0}) << 4);
    end
  end

  // group offsets in nibbles
  logic [7:0] base;
  logic [5:0] local_offset1;
  logic [5:0] local_offset2;
  logic [5:0] local_offset3;
  logic [5:0] local_end;
  logic [31:0] offsets;
  logic [7:0]  end_offset;

  assign base = (s2_chunk == 2'd0) ? 8'd0 : chunk_end;
  assign local_offset1 = 6'(s2_widths[3:0]) + 6'd1;
  assign local_offset2 = 6'(s2_widths[3:0]) + 6'(s2_widths[7:4]) + 6'd2;
  assign local_offset3 = 6'(s2_widths[3:0]) + 6'(s2_widths[7:4]) + 6'(s2_widths[11:8]) + 6'd3;
  assign local_end = 6'(s2_widths[3:0]) + 6'(s2_widths[7:4]) + 6'(s2_widths[11:8]) + 6'(s2_widths[15:12]) + 6'd4;

  assign offsets[7:0] = base;
  assign offsets[15:8] = base + 8'(local_offset1);
  assign offsets[23:16] = base + 8'(local_offset2);
  assign offsets[31:24] = base + 8'(local_offset3);
  assign end_offset = base + 8'(local_end);

  // stage 3 registers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else if (advance) begin
      chunk_valid <= s2_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance & s2_valid) begin
      chunk_number <= s2_chunk;
      chunk_codes <= codes;
      chunk_offsets <= offsets;
      chunk_end <= end_offset;
      chunk_samples <= s2_samples;
      chunk_address <= tile_base + 32'(s2_tile_offset);
      chunk_index <= s2_index;
      chunk_ctu <= s2_ctu;
      chunk_slot <= s2_slot;
      chunk_closes_ctu <= s2_closes_ctu;
    end
  end

  assign compress_idle = !tile_valid & !busy;

endmodule
