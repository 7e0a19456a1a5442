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
  logic [1:0]   above_select;
  logic [639:0] stored_samples;
  logic [6:0]   stored_index;
  logic [12:0]  stored_ctu;
  logic [6:0]   stored_slot;
  logic         stored_closes_ctu;

  logic         s1_valid;
  logic [1:0]   s1_chunk;
  logic [159:0] s1_samples;
  logic [159:0] s1_predictions;

  logic         s2_valid;
  logic [1:0]   s2_chunk;
  logic [175:0] s2_mapped;
  logic [15:0]  s2_widths;
  logic [159:0] s2_samples;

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
  logic       accept;
  logic       feed;
  logic [1:0] next_chunk;
  logic       next_luma;

  assign tile_ready = store_empty & rst_n;
  assign accept = tile_valid & tile_ready;
  assign feed = advance & (accept | !store_empty);

  // a tile that arrives while the pipeline is held waits whole in the store,
  // and its first chunk is then read from there. The row selects are flops
  // because they fan out to every lane.
  assign next_chunk = accept ? {1'b0, advance} : chunk + 2'd1;
  assign next_luma = accept ? !tile_index[6] : !stored_index[6];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      store_empty <= 1'b1;
      chunk <= 2'd0;
      row_select <= 5'b10000;
      above_select <= 2'b01;
    end else if (accept | feed) begin
      store_empty <= !accept & (chunk == 2'd3);
      chunk <= next_chunk;
      if (!accept & (chunk == 2'd3)) begin
        row_select <= 5'b10000;
      end else begin
        row_select <= {1'b0, 4'b0001 << next_chunk};
      end
      above_select <= {!next_luma, next_luma};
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
  // the row above is the chunk before in a luma tile and the chunk two before
  // in a chroma tile, so it is read from S1 or S2 instead of the store. Lane 0
  // of chroma chunks 1 and 3 finds its left neighbour at the end of S1, and in
  // chunk 3 its upper-left neighbour at the end of S3.
  logic [159:0] current_row;
  logic [159:0] above_row;
  logic         luma;
  logic         first_row;
  logic         first_column;

  // the stored index is stale while chunk 0 comes from the bus, but chunk 0
  // is a first row in both shapes
  assign luma = !stored_index[6];
  assign first_row = luma ? (chunk == 2'd0) : !chunk[1];
  assign first_column = luma | !chunk[0];

  always_comb begin
    current_row = {160{row_select[4]}} & tile_samples[159:0];
    for (int part = 0; part < 4; part++) begin
      current_row = current_row | ({160{row_select[part]}} & stored_samples[160 * part +: 160]);
    end
  end

  assign above_row = ({160{above_select[0]}} & s1_samples) | ({160{above_select[1]}} & s2_samples);

  // median edge prediction
  logic [169:0] left_row;
  logic [169:0] corner_row;
  logic [159:0] predictions;

  assign left_row = {current_row, s1_samples[159:150]};
  assign corner_row = {above_row, chunk_samples[159:150]};

  // the median of a, b and a + b - c follows from the signs of c - a, c - b
  // and a - b, and a + b - c is formed as a - (c - b).
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [9:0]  left;
      logic [9:0]  above;
      logic [9:0]  corner;
      logic [9:0]  gradient;
      logic        corner_below_left;
      logic [10:0] corner_above;
      logic        left_above;
      logic        mixed;
      logic        pick_above;
      logic        edge_lane;
      logic        use_start;
      logic        use_left;
      logic        use_above;
      logic        use_gradient;

      left = left_row[10 * lane +: 10];
      above = above_row[10 * lane +: 10];
      corner = corner_row[10 * lane +: 10];

      corner_below_left = 1'(({1'b0, corner} - {1'b0, left}) >> 10);
      corner_above = {1'b0, corner} - {1'b0, above};
      gradient = left - corner_above[9:0];
      left_above = left >= above;
      mixed = corner_below_left ^ corner_above[10];
      pick_above = left_above ~^ !corner_below_left;

      edge_lane = first_column & (lane == 0);
      use_start = first_row & edge_lane;
      use_left = first_row ? !edge_lane : (!edge_lane & !mixed & !pick_above);
      use_above = !first_row & (edge_lane | (!mixed & pick_above));
      use_gradient = !first_row & !edge_lane & mixed;

      predictions[10 * lane +: 10] = ({10{use_start}} & 10'd512)
                                   | ({10{use_left}} & left)
                                   | ({10{use_above}} & above)
                                   | ({10{use_gradient}} & gradient);
    end
  end

  // stage 1 registers
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= accept | !store_empty;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (feed) begin
      s1_chunk <= chunk;
      s1_samples <= current_row;
      s1_predictions <= predictions;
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
    end
  end

  // group codes
  // every value of a group is below 2^w, so the code data is the low w bits
  // of the four values side by side, selected by the decoded width
  logic [191:0] codes;

  for (genvar group = 0; group < 4; group++) begin : g_code
    logic [3:0]  width;
    logic [43:0] packed_values [1:11];
    logic [43:0] fields;

    assign width = s2_widths[4 * group +: 4];

    for (genvar size = 1; size <= 11; size++) begin : g_size
      assign packed_values[size] = 44'({s2_mapped[44 * group + 33 +: size], s2_mapped[44 * group + 22 +: size],
                                        s2_mapped[44 * group + 11 +: size], s2_mapped[44 * group +: size]});
    end

    always_comb begin
      fields = 44'd0;
      for (int size = 1; size <= 11; size++) begin
        fields = fields | ({44{width == 4'(size)}} & packed_values[size]);
      end
    end

    assign codes[48 * group +: 48] = {fields, width};
  end

  // group offsets in nibbles
  logic [7:0]  base;
  logic [5:0]  local_offset1;
  logic [5:0]  local_offset2;
  logic [5:0]  local_offset3;
  logic [5:0]  local_end;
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
    end
  end

  // tile fields
  // the fields are kept once a tile, loaded when chunk 3 leaves the store. The
  // packer reads them with chunk 3, which it writes before the next tile's
  // chunk 3 leaves the store.
  always_ff @(posedge gated_clk) begin
    if (feed & (chunk == 2'd3)) begin
      chunk_index <= stored_index;
      chunk_ctu <= stored_ctu;
      chunk_slot <= stored_slot;
      chunk_closes_ctu <= stored_closes_ctu;
    end
  end

  assign chunk_address = tile_base + 32'({chunk_ctu, 8'd0}) + 32'({chunk_ctu, 5'd0})
                       + 32'({chunk_index, 1'b0}) + 32'(chunk_index);

  assign compress_idle = !tile_valid & !busy;

endmodule
