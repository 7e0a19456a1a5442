module dbf_context (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         picture_start,
  input  logic         schedule_idle,
  input  logic         collect_idle,

  // registered beat
  input  logic         beat_valid,
  input  logic [159:0] beat_data,
  input  logic [3:0][7:0] beat_luma_block,
  input  logic [1:0][7:0] beat_chroma_quarters,

  // luma slot in IS and RD
  input  logic         is_luma_issue,
  input  logic [3:0]   is_luma_slot,
  input  logic [1:0]   is_luma_column,
  input  logic         rd_luma_active,
  input  logic [3:0]   rd_luma_slot,
  input  logic [1:0]   rd_luma_column,
  input  logic [8:0]   rd_luma_beta,
  input  logic [6:0]   rd_luma_tc,
  input  logic         rd_luma_filter_on,

  // chroma slot in IS and RD
  input  logic         is_chroma_issue,
  input  logic [3:0]   is_chroma_slot,
  input  logic         is_chroma_column,
  input  logic         is_chroma_cr,
  input  logic         rd_chroma_active,
  input  logic [3:0]   rd_chroma_slot,
  input  logic         rd_chroma_column,
  input  logic         rd_chroma_cr,
  input  logic [6:0]   rd_chroma_tc,
  input  logic         rd_chroma_filter_on,

  // line buffer
  input  logic         lb_load_valid,
  input  logic         lb_load_left,
  input  logic [3:0]   lb_load_word,
  input  logic [255:0] lb_load_data,
  input  logic [3:0][16:0] lb_store_select,
  output logic [239:0] lb_store_data,

  // edges of held tiles from the tile store
  input  logic         edge_load_valid,
  input  logic [2:0]   edge_load_target,
  input  logic [159:0] edge_load_data,

  // copies, from the hand-off queue and from the flush queue
  input  logic [6:0]   collect_copy,
  input  logic [6:0]   flush_copy,

  // tile and edge read ports
  input  logic [15:0][17:0] tile_select,
  output logic [639:0] tile_data,
  input  logic [3:0][8:0]  edge_select,
  output logic [159:0] edge_data
);

  localparam logic [3:0] COPY_LOWER = 4'd1;
  localparam logic [3:0] COPY_EDGE_LUMA = 4'd2;
  localparam logic [3:0] COPY_EDGE_CHROMA = 4'd3;
  localparam logic [3:0] COPY_ROWS = 4'd4;
  localparam logic [3:0] CAPTURE_CORNER_LUMA = 4'd5;
  localparam logic [3:0] CAPTURE_CORNER_CHROMA = 4'd6;
  localparam logic [3:0] LOAD_CORNER_LUMA = 4'd7;
  localparam logic [3:0] LOAD_CORNER_CHROMA = 4'd8;

  logic gated_clk;
  logic gate_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= beat_valid | !schedule_idle | !collect_idle;
    end
  end

  dbf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable | beat_valid | lb_load_valid | edge_load_valid | flush_copy[6] | !rst_n),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // luma 4x4 blocks are raster order, sample 4*row+column, and chroma
  // quarters are 2x2, sample 2*row+column
  logic [159:0] luma_above [4][4];
  logic [159:0] luma_unit [4][8];
  logic [159:0] edge_above;
  logic [159:0] edge_upper;
  logic [159:0] edge_lower;
  logic [159:0] corner_luma;
  logic [39:0]  chroma_rows [4][16];
  logic [39:0]  chroma_above [2][16];
  logic [39:0]  chroma_edge_above [2][2];
  logic [39:0]  chroma_edge [4][2];
  logic [39:0]  corner_chroma [2][2];

  // register numbers for the write-back bypass are, for luma, unit block
  // 8g+b, above block 32+4g+m, EA 48, EU 49 and EL 50, and for chroma
  // quarters, row tile t quarter q 16t+q, above 64+16k+q, edge 96+2t+s and
  // edge above 104+2k+s
  localparam logic [5:0] LUMA_EA = 6'd48;
  localparam logic [5:0] LUMA_EU = 6'd49;
  localparam logic [5:0] LUMA_EL = 6'd50;

  function automatic logic [5:0] luma_unit_id(input logic [1:0] g, input logic [2:0] b);
    return {1'b0, g, b};
  endfunction

  function automatic logic [5:0] luma_above_id(input logic [1:0] g, input logic [1:0] m);
    return {2'b10, g, m};
  endfunction

  // P and Q registers of a luma slot
  function automatic logic [11:0] luma_slot_ids(input logic [3:0] slot, input logic [1:0] g);
    logic [1:0] left;
    logic [1:0] m;
    logic [5:0] p_id;
    logic [5:0] q_id;
    left = g - 2'd1;
    m = 2'(slot - 4'd5);
    case (slot)
      4'd0, 4'd1: begin
        p_id = (g == 2'd0) ? ((slot == 4'd0) ? LUMA_EU : LUMA_EL) : luma_unit_id(left, {2'b11, slot[0]});
        q_id = luma_unit_id(g, {2'b00, slot[0]});
      end
      4'd2, 4'd3: begin
        p_id = luma_unit_id(g, {2'b01, slot[0]});
        q_id = luma_unit_id(g, {2'b10, slot[0]});
      end
      4'd4: begin
        p_id = (g == 2'd0) ? LUMA_EA : luma_above_id(left, 2'd3);
        q_id = (g == 2'd0) ? LUMA_EU : luma_unit_id(left, 3'd6);
      end
      default: begin
        p_id = luma_above_id(g, m);
        q_id = luma_unit_id(g, {m, 1'b0});
      end
    endcase
    return {p_id, q_id};
  endfunction

  // P and Q quarters of a chroma slot: first and second quarter of each
  function automatic logic [27:0] chroma_slot_ids(input logic [3:0] slot, input logic g, input logic cr);
    logic [3:0] base;
    logic [3:0] m2;
    logic [6:0] p0;
    logic [6:0] p1;
    logic [6:0] q0;
    logic [6:0] q1;
    logic [1:0] upper;
    base = g ? 4'd8 : 4'd0;
    m2 = {slot[2:0] - 3'd5, 1'b0};
    upper = slot[0] ? 2'd2 : 2'd0;
    case (slot)
      4'd0, 4'd1: begin
        p0 = g ? {1'b0, upper, 4'd7} : 7'(96 + 2 * int'(upper) + 1);
        p1 = g ? {1'b0, upper + 2'd1, 4'd7} : 7'(96 + 2 * int'(upper) + 3);
        q0 = {1'b0, upper, base};
        q1 = {1'b0, upper + 2'd1, base};
      end
      4'd2, 4'd3: begin
        p0 = {1'b0, upper, base + 4'd3};
        p1 = {1'b0, upper + 2'd1, base + 4'd3};
        q0 = {1'b0, upper, base + 4'd4};
        q1 = {1'b0, upper + 2'd1, base + 4'd4};
      end
      4'd4: begin
        p0 = g ? {2'b10, cr, 4'd6} : 7'(104 + 2 * int'(cr));
        p1 = g ? {2'b10, cr, 4'd7} : 7'(105 + 2 * int'(cr));
        q0 = g ? {3'b000, 4'd6} : 7'd96;
        q1 = g ? {3'b000, 4'd7} : 7'd97;
      end
      default: begin
        p0 = {2'b10, cr, base + m2};
        p1 = {2'b10, cr, base + m2 + 4'd1};
        q0 = {3'b000, base + m2};
        q1 = {3'b000, base + m2 + 4'd1};
      end
    endcase
    return {p0, p1, q0, q1};
  endfunction

  // registers that each operand can name, over every slot, column and
  // component value, so unused select and map bits are left out
  function automatic logic [50:0] luma_sources(input logic p_side);
    logic [50:0] sources;
    logic [11:0] ids;
    sources = '0;
    for (int slot = 0; slot < 16; slot++) begin
      for (int g = 0; g < 4; g++) begin
        ids = luma_slot_ids(4'(slot), 2'(g));
        sources[p_side ? ids[11:6] : ids[5:0]] = 1'b1;
      end
    end
    return sources;
  endfunction

  function automatic logic [107:0] chroma_sources(input int quarter);
    logic [107:0] sources;
    logic [27:0]  ids;
    sources = '0;
    for (int slot = 0; slot < 16; slot++) begin
      for (int g = 0; g < 2; g++) begin
        for (int cr = 0; cr < 2; cr++) begin
          ids = chroma_slot_ids(4'(slot), 1'(g), 1'(cr));
          sources[ids[27-7*quarter -: 7]] = 1'b1;
        end
      end
    end
    return sources;
  endfunction

  localparam logic [50:0] LUMA_P_SOURCES = luma_sources(1'b1);
  localparam logic [50:0] LUMA_Q_SOURCES = luma_sources(1'b0);
  localparam logic [431:0] CHROMA_SOURCES = {chroma_sources(3), chroma_sources(2), chroma_sources(1), chroma_sources(0)};

  // orientation between raster blocks and filter lines
  function automatic logic [159:0] luma_lines_p(input logic [159:0] block, input logic horizontal);
    logic [159:0] lines;
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 4; k++) begin
        lines[10*(4*l+k) +: 10] = horizontal ? block[10*(4*(3-k)+l) +: 10] : block[10*(4*l+3-k) +: 10];
      end
    end
    return lines;
  endfunction

  function automatic logic [159:0] luma_lines_q(input logic [159:0] block, input logic horizontal);
    logic [159:0] lines;
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 4; k++) begin
        lines[10*(4*l+k) +: 10] = horizontal ? block[10*(4*k+l) +: 10] : block[10*(4*l+k) +: 10];
      end
    end
    return lines;
  endfunction

  function automatic logic [159:0] luma_block_p(input logic [159:0] lines, input logic horizontal);
    logic [159:0] block;
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 4; k++) begin
        if (horizontal) begin
          block[10*(4*(3-k)+l) +: 10] = lines[10*(4*l+k) +: 10];
        end else begin
          block[10*(4*l+3-k) +: 10] = lines[10*(4*l+k) +: 10];
        end
      end
    end
    return block;
  endfunction

  function automatic logic [159:0] luma_block_q(input logic [159:0] lines, input logic horizontal);
    logic [159:0] block;
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 4; k++) begin
        if (horizontal) begin
          block[10*(4*k+l) +: 10] = lines[10*(4*l+k) +: 10];
        end else begin
          block[10*(4*l+k) +: 10] = lines[10*(4*l+k) +: 10];
        end
      end
    end
    return block;
  endfunction

  // a chroma operand is two quarters: the upper and lower quarter of a
  // vertical segment, or the left and right quarter of a horizontal one
  function automatic logic [79:0] chroma_lines_p(input logic [79:0] pair, input logic horizontal);
    logic [79:0] lines;
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 2; k++) begin
        if (horizontal) begin
          lines[10*(2*l+k) +: 10] = pair[40*(l/2) + 10*(2*(1-k)+(l%2)) +: 10];
        end else begin
          lines[10*(2*l+k) +: 10] = pair[40*(l/2) + 10*(2*(l%2)+1-k) +: 10];
        end
      end
    end
    return lines;
  endfunction

  function automatic logic [79:0] chroma_lines_q(input logic [79:0] pair, input logic horizontal);
    logic [79:0] lines;
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 2; k++) begin
        if (horizontal) begin
          lines[10*(2*l+k) +: 10] = pair[40*(l/2) + 10*(2*k+(l%2)) +: 10];
        end else begin
          lines[10*(2*l+k) +: 10] = pair[40*(l/2) + 10*(2*(l%2)+k) +: 10];
        end
      end
    end
    return lines;
  endfunction

  function automatic logic [79:0] chroma_pair_p(input logic [79:0] lines, input logic horizontal);
    logic [79:0] pair;
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 2; k++) begin
        if (horizontal) begin
          pair[40*(l/2) + 10*(2*(1-k)+(l%2)) +: 10] = lines[10*(2*l+k) +: 10];
        end else begin
          pair[40*(l/2) + 10*(2*(l%2)+1-k) +: 10] = lines[10*(2*l+k) +: 10];
        end
      end
    end
    return pair;
  endfunction

  function automatic logic [79:0] chroma_pair_q(input logic [79:0] lines, input logic horizontal);
    logic [79:0] pair;
    for (int l = 0; l < 4; l++) begin
      for (int k = 0; k < 2; k++) begin
        if (horizontal) begin
          pair[40*(l/2) + 10*(2*k+(l%2)) +: 10] = lines[10*(2*l+k) +: 10];
        end else begin
          pair[40*(l/2) + 10*(2*(l%2)+k) +: 10] = lines[10*(2*l+k) +: 10];
        end
      end
    end
    return pair;
  endfunction

  // source lists in register-number order
  logic [159:0] luma_source [51];
  logic [39:0]  chroma_source [108];

  for (genvar g = 0; g < 4; g++) begin : g_luma_source
    for (genvar b = 0; b < 8; b++) begin : g_unit
      assign luma_source[8*g+b] = luma_unit[g][b];
    end
    for (genvar m = 0; m < 4; m++) begin : g_above
      assign luma_source[32+4*g+m] = luma_above[g][m];
    end
  end
  assign luma_source[LUMA_EA] = edge_above;
  assign luma_source[LUMA_EU] = edge_upper;
  assign luma_source[LUMA_EL] = edge_lower;

  for (genvar q = 0; q < 16; q++) begin : g_chroma_source
    for (genvar t = 0; t < 4; t++) begin : g_rows
      assign chroma_source[16*t+q] = chroma_rows[t][q];
    end
    for (genvar k = 0; k < 2; k++) begin : g_above
      assign chroma_source[64+16*k+q] = chroma_above[k][q];
    end
  end
  for (genvar s = 0; s < 2; s++) begin : g_chroma_edge_source
    for (genvar t = 0; t < 4; t++) begin : g_edge
      assign chroma_source[96+2*t+s] = chroma_edge[t][s];
    end
    for (genvar k = 0; k < 2; k++) begin : g_edge_above
      assign chroma_source[104+2*k+s] = chroma_edge_above[k][s];
    end
  end

  // RD operands
  logic [3:0][50:0] luma_p_select;
  logic [3:0][50:0] luma_q_select;
  logic [3:0][1:0]  luma_p_write_hit;
  logic [3:0][1:0]  luma_q_write_hit;
  logic         luma_horizontal;
  logic [107:0] chroma_select [4];
  logic [3:0]   chroma_write_hit [4];
  logic         chroma_horizontal;
  logic [159:0] luma_p_block;
  logic [159:0] luma_q_block;
  logic [79:0]  chroma_p_pair;
  logic [79:0]  chroma_q_pair;

  // filter datapath
  logic         luma_out_valid;
  logic [5:0]   luma_out_tag;
  logic [159:0] luma_p_out;
  logic [159:0] luma_q_out;
  logic         chroma_out_valid;
  logic [5:0]   chroma_out_tag;
  logic [79:0]  chroma_p_out;
  logic [79:0]  chroma_q_out;

  dbf_luma_filter #(
    .TAG_WIDTH(6)
  ) u_luma_filter (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .in_valid (rd_luma_active),
    .in_tag   ({rd_luma_slot, rd_luma_column}),
    .p_in     (luma_lines_p(luma_p_block, luma_horizontal)),
    .q_in     (luma_lines_q(luma_q_block, luma_horizontal)),
    .beta     (rd_luma_beta),
    .tc       (rd_luma_tc),
    .filter_on(rd_luma_filter_on),
    .out_valid(luma_out_valid),
    .out_tag  (luma_out_tag),
    .p_out    (luma_p_out),
    .q_out    (luma_q_out)
  );

  dbf_chroma_filter #(
    .TAG_WIDTH(6)
  ) u_chroma_filter (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .in_valid (rd_chroma_active),
    .in_tag   ({rd_chroma_slot, rd_chroma_column, rd_chroma_cr}),
    .p_in     (chroma_lines_p(chroma_p_pair, chroma_horizontal)),
    .q_in     (chroma_lines_q(chroma_q_pair, chroma_horizontal)),
    .tc       (rd_chroma_tc),
    .filter_on(rd_chroma_filter_on),
    .out_valid(chroma_out_valid),
    .out_tag  (chroma_out_tag),
    .p_out    (chroma_p_out),
    .q_out    (chroma_q_out)
  );

  // RD selects
  // one-hot selects and bypass matches are registered at the issue, which
  // keeps the slot decode and the id compares out of the read multiplexers,
  // and the match is made against the slot leaving S3 because that slot is
  // in WR when this one reaches RD
  function automatic logic [1:0] luma_match(input logic valid, input logic [5:0] id, input logic [11:0] wr_ids);
    logic from_p;
    from_p = valid & (id == wr_ids[11:6]);
    return {valid & !from_p & (id == wr_ids[5:0]), from_p};
  endfunction

  // a quarter is only compared with the result quarters that can name one
  // of its own registers (6 of the 16 pairs)
  function automatic logic [3:0] chroma_match(input logic valid, input int quarter, input logic [6:0] id, input logic [27:0] wr_ids);
    logic [3:0] match;
    match = 4'd0;
    for (int i = 0; i < 4; i++) begin
      if (valid & ((CHROMA_SOURCES[108 * quarter +: 108] & CHROMA_SOURCES[108 * i +: 108]) != 108'd0) & (id == wr_ids[27-7*i -: 7])) begin
        match = 4'd1 << i;
      end
    end
    return match;
  endfunction

  logic [11:0] is_luma_ids;
  logic [11:0] next_luma_ids;
  logic        next_luma_valid;
  logic [1:0]  is_luma_p_match;
  logic [1:0]  is_luma_q_match;
  logic [27:0] is_chroma_ids;
  logic [27:0] next_chroma_ids;
  logic        next_chroma_valid;
  logic [3:0]  is_chroma_match [4];

  assign is_luma_ids = luma_slot_ids(is_luma_slot, is_luma_column);
  assign next_luma_ids = luma_slot_ids(luma_out_tag[5:2], luma_out_tag[1:0]);
  assign next_luma_valid = rst_n & !picture_start & luma_out_valid;
  assign is_luma_p_match = luma_match(next_luma_valid, is_luma_ids[11:6], next_luma_ids);
  assign is_luma_q_match = luma_match(next_luma_valid, is_luma_ids[5:0], next_luma_ids);

  assign is_chroma_ids = chroma_slot_ids(is_chroma_slot, is_chroma_column, is_chroma_cr);
  assign next_chroma_ids = chroma_slot_ids(chroma_out_tag[5:2], chroma_out_tag[1], chroma_out_tag[0]);
  assign next_chroma_valid = rst_n & !picture_start & chroma_out_valid;

  for (genvar i = 0; i < 4; i++) begin : g_chroma_match
    assign is_chroma_match[i] = chroma_match(next_chroma_valid, i, is_chroma_ids[27-7*i -: 7], next_chroma_ids);
  end

  // The luma selects and write hits are kept as four equal copies, one for
  // each 40-bit slice of the RD multiplexers. A single copy drove 160 loads
  // spread over the context and left the S1 registers 35 ps short at
  // placement. Their process carries the keep attribute, because synthesis
  // merges equal registers otherwise.
  (* keep *) always_ff @(posedge gated_clk) begin
    if (is_luma_issue) begin
      luma_p_write_hit <= {4{is_luma_p_match}};
      luma_q_write_hit <= {4{is_luma_q_match}};
      luma_p_select <= {4{((is_luma_p_match != 2'd0) ? 51'd0 : 51'd1 << is_luma_ids[11:6]) & LUMA_P_SOURCES}};
      luma_q_select <= {4{((is_luma_q_match != 2'd0) ? 51'd0 : 51'd1 << is_luma_ids[5:0]) & LUMA_Q_SOURCES}};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (is_luma_issue) begin
      luma_horizontal <= is_luma_slot >= 4'd4;
    end
    if (is_chroma_issue) begin
      for (int i = 0; i < 4; i++) begin
        chroma_write_hit[i] <= is_chroma_match[i];
        chroma_select[i] <= ((is_chroma_match[i] != 4'd0) ? 108'd0 : 108'd1 << is_chroma_ids[27-7*i -: 7]) & CHROMA_SOURCES[108*i +: 108];
      end
      chroma_horizontal <= is_chroma_slot >= 4'd4;
    end
  end

  // write register
  logic         luma_swap;
  logic [159:0] wr_luma_p;
  logic [159:0] wr_luma_q;
  logic         chroma_vertical;
  logic [79:0]  wr_chroma_p;
  logic [79:0]  wr_chroma_q;
  logic [50:0]  wr_luma_p_map;
  logic [50:0]  wr_luma_q_map;
  logic [107:0] wr_chroma_map [4];

  // the write maps hold one bit for each register that WR writes, so the WR
  // enables and the bypass of the tile and edge ports test one flop each
  logic [50:0]  wr_luma_p_map_next;
  logic [50:0]  wr_luma_q_map_next;

  assign wr_luma_p_map_next = (next_luma_valid ? 51'd1 << next_luma_ids[11:6] : 51'd0) & LUMA_P_SOURCES;
  assign wr_luma_q_map_next = (next_luma_valid ? 51'd1 << next_luma_ids[5:0] : 51'd0) & LUMA_Q_SOURCES;

  always_ff @(posedge gated_clk) begin
    wr_luma_p_map <= wr_luma_p_map_next;
    wr_luma_q_map <= wr_luma_q_map_next;
    for (int i = 0; i < 4; i++) begin
      wr_chroma_map[i] <= (next_chroma_valid ? 108'd1 << next_chroma_ids[27-7*i -: 7] : 108'd0) & CHROMA_SOURCES[108*i +: 108];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (luma_out_valid) begin
      luma_swap <= (luma_out_tag[5:2] == 4'd4) | (luma_out_tag[5:2] == 4'd6) | (luma_out_tag[5:2] == 4'd8);
      wr_luma_p <= luma_block_p(luma_p_out, luma_out_tag[5:2] >= 4'd4);
      wr_luma_q <= luma_block_q(luma_q_out, luma_out_tag[5:2] >= 4'd4);
    end
    if (chroma_out_valid) begin
      chroma_vertical <= chroma_out_tag[5:2] < 4'd4;
      wr_chroma_p <= chroma_pair_p(chroma_p_out, chroma_out_tag[5:2] >= 4'd4);
      wr_chroma_q <= chroma_pair_q(chroma_q_out, chroma_out_tag[5:2] >= 4'd4);
    end
  end

  // RD read multiplexers
  logic [39:0] wr_chroma_quarters [4];

  assign wr_chroma_quarters[0] = wr_chroma_p[39:0];
  assign wr_chroma_quarters[1] = wr_chroma_p[79:40];
  assign wr_chroma_quarters[2] = wr_chroma_q[39:0];
  assign wr_chroma_quarters[3] = wr_chroma_q[79:40];

  function automatic logic [39:0] chroma_bypass(input logic [6:0] id, input logic [39:0] stored);
    logic [39:0] value;
    value = stored;
    for (int i = 0; i < 4; i++) begin
      if (wr_chroma_map[i][id]) begin
        value = wr_chroma_quarters[i];
      end
    end
    return value;
  endfunction

  logic [39:0] chroma_quarter [4];

  // icarus 13 rejects a bit select behind a variable index into a packed
  // array, so the rows of these packed arrays are read into variables first
  always_comb begin
    logic [1:0]  p_hit;
    logic [1:0]  q_hit;
    logic [50:0] p_select;
    logic [50:0] q_select;
    for (int k = 0; k < 4; k++) begin
      p_hit = luma_p_write_hit[k];
      q_hit = luma_q_write_hit[k];
      p_select = luma_p_select[k];
      q_select = luma_q_select[k];
      luma_p_block[40 * k +: 40] = ({40{p_hit[0]}} & wr_luma_p[40 * k +: 40])
                                 | ({40{p_hit[1]}} & wr_luma_q[40 * k +: 40]);
      luma_q_block[40 * k +: 40] = ({40{q_hit[0]}} & wr_luma_p[40 * k +: 40])
                                 | ({40{q_hit[1]}} & wr_luma_q[40 * k +: 40]);
      for (int i = 0; i < 51; i++) begin
        luma_p_block[40 * k +: 40] = luma_p_block[40 * k +: 40] | ({40{p_select[i]}} & luma_source[i][40 * k +: 40]);
        luma_q_block[40 * k +: 40] = luma_q_block[40 * k +: 40] | ({40{q_select[i]}} & luma_source[i][40 * k +: 40]);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      chroma_quarter[j] = '0;
      for (int i = 0; i < 4; i++) begin
        chroma_quarter[j] = chroma_quarter[j] | ({40{chroma_write_hit[j][i]}} & wr_chroma_quarters[i]);
      end
      for (int i = 0; i < 108; i++) begin
        chroma_quarter[j] = chroma_quarter[j] | ({40{chroma_select[j][i]}} & chroma_source[i]);
      end
    end
  end

  assign chroma_p_pair = {chroma_quarter[1], chroma_quarter[0]};
  assign chroma_q_pair = {chroma_quarter[3], chroma_quarter[2]};

  // copy commands
  logic [3:0] copy_kind [2];
  logic [1:0] copy_argument [2];
  logic       copy_valid [2];

  assign copy_valid[0] = collect_copy[6];
  assign copy_kind[0] = collect_copy[5:2];
  assign copy_argument[0] = collect_copy[1:0];
  assign copy_valid[1] = flush_copy[6];
  assign copy_kind[1] = flush_copy[5:2];
  assign copy_argument[1] = flush_copy[1:0];

  function automatic logic copy_is(input logic port, input logic [3:0] kind);
    return copy_valid[port] & (copy_kind[port] == kind);
  endfunction

  // every register takes its results from one fixed write-back bus: luma
  // odd block columns, EU and EL take bus O, even block columns take bus E,
  // and above blocks take the opposite of their column's parity
  logic [159:0] luma_bus_even;
  logic [159:0] luma_bus_odd;

  assign luma_bus_even = luma_swap ? wr_luma_p : wr_luma_q;
  assign luma_bus_odd = luma_swap ? wr_luma_q : wr_luma_p;

  // luma registers
  always_ff @(posedge gated_clk) begin
    logic       lower_copy [4];
    logic [7:0] block_selects;
    for (int c = 0; c < 4; c++) begin
      lower_copy[c] = (copy_is(0, COPY_LOWER) & (copy_argument[0] == 2'(c)))
                    | (copy_is(1, COPY_LOWER) & (copy_argument[1] == 2'(c)));
    end

    for (int c = 0; c < 4; c++) begin
      block_selects = beat_luma_block[c];
      for (int b = 0; b < 8; b++) begin
        if (beat_valid & block_selects[b]) begin
          luma_unit[c][b] <= beat_data;
        end else if (wr_luma_p_map[luma_unit_id(2'(c), 3'(b))] | wr_luma_q_map[luma_unit_id(2'(c), 3'(b))]) begin
          luma_unit[c][b] <= (b / 2 % 2 == 1) ? luma_bus_odd : luma_bus_even;
        end
      end
      for (int m = 0; m < 4; m++) begin
        if (lb_load_valid & !lb_load_left & (lb_load_word == 4'(4 * c + m))) begin
          luma_above[c][m] <= lb_load_data[159:0];
        end else if (lower_copy[c]) begin
          luma_above[c][m] <= luma_unit[c][2 * m + 1];
        end else if (wr_luma_p_map[luma_above_id(2'(c), 2'(m))]) begin
          luma_above[c][m] <= (m % 2 == 1) ? luma_bus_even : luma_bus_odd;
        end
      end
    end

    if (lb_load_valid & lb_load_left) begin
      edge_above <= lb_load_data[159:0];
    end else if (copy_is(0, COPY_EDGE_LUMA)) begin
      edge_above <= edge_lower;
    end else if (wr_luma_p_map[LUMA_EA]) begin
      edge_above <= luma_bus_even;
    end

    if (edge_load_valid & (edge_load_target == 3'd0)) begin
      edge_upper <= edge_load_data;
    end else if (wr_luma_p_map[LUMA_EU] | wr_luma_q_map[LUMA_EU]) begin
      edge_upper <= luma_bus_odd;
    end

    if (edge_load_valid & (edge_load_target == 3'd1)) begin
      edge_lower <= edge_load_data;
    end else if (copy_is(1, LOAD_CORNER_LUMA)) begin
      edge_lower <= corner_luma;
    end else if (wr_luma_p_map[LUMA_EL]) begin
      edge_lower <= luma_bus_odd;
    end

    if (copy_is(1, CAPTURE_CORNER_LUMA)) begin
      corner_luma <= luma_unit[3][7];
    end
  end

  // chroma rows R0 and R2 take bus A, rows R1 and R3 and the above
  // registers take bus B, each split into even and odd quarters
  logic [39:0] chroma_bus_a_even;
  logic [39:0] chroma_bus_a_odd;
  logic [39:0] chroma_bus_b_even;
  logic [39:0] chroma_bus_b_odd;

  assign chroma_bus_a_even = wr_chroma_q[39:0];
  assign chroma_bus_a_odd = chroma_vertical ? wr_chroma_p[39:0] : wr_chroma_q[79:40];
  assign chroma_bus_b_even = chroma_vertical ? wr_chroma_q[79:40] : wr_chroma_p[39:0];
  assign chroma_bus_b_odd = wr_chroma_p[79:40];

  function automatic logic chroma_written(input logic [6:0] id);
    logic hit;
    hit = 1'b0;
    for (int i = 0; i < 4; i++) begin
      hit = hit | wr_chroma_map[i][id];
    end
    return hit;
  endfunction

  // quarters of a beat: rows 0 and 1 left, right, then rows 2 and 3 left, right
  logic [39:0] beat_quarter [4];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int side = 0; side < 2; side++) begin
        for (int r = 0; r < 2; r++) begin
          for (int c = 0; c < 2; c++) begin
            beat_quarter[2 * h + side][10 * (2 * r + c) +: 10] = beat_data[10 * (4 * (2 * h + r) + 2 * side + c) +: 10];
          end
        end
      end
    end
  end

  function automatic logic [39:0] edge_quarter(input logic [79:0] edge_samples, input int side);
    logic [39:0] quarter;
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 2; c++) begin
        quarter[10 * (2 * r + c) +: 10] = edge_samples[10 * (4 * r + 2 * side + c) +: 10];
      end
    end
    return quarter;
  endfunction

  // chroma registers
  always_ff @(posedge gated_clk) begin
    logic [7:0] quarter_selects;
    for (int t = 0; t < 4; t++) begin
      quarter_selects = beat_chroma_quarters[t / 2];
      for (int q = 0; q < 16; q++) begin
        if (beat_valid & quarter_selects[q / 2]) begin
          chroma_rows[t][q] <= beat_quarter[2 * (t % 2) + (q % 2)];
        end else if (chroma_written(7'(16 * t + q))) begin
          chroma_rows[t][q] <= (t % 2 == 0) ? ((q % 2 == 0) ? chroma_bus_a_even : chroma_bus_a_odd)
                                            : ((q % 2 == 0) ? chroma_bus_b_even : chroma_bus_b_odd);
        end
      end
      for (int side = 0; side < 2; side++) begin
        if (edge_load_valid & (edge_load_target == 3'(2 + t))) begin
          chroma_edge[t][side] <= edge_quarter(edge_load_data[79:0], side);
        end else if ((t == 3) & copy_is(1, LOAD_CORNER_CHROMA)) begin
          chroma_edge[t][side] <= corner_chroma[copy_argument[1][0]][side];
        end else if (chroma_written(7'(96 + 2 * t + side))) begin
          chroma_edge[t][side] <= (t % 2 == 0) ? ((side == 0) ? chroma_bus_a_even : chroma_bus_a_odd)
                                               : ((side == 0) ? chroma_bus_b_even : chroma_bus_b_odd);
        end
      end
    end

    for (int k = 0; k < 2; k++) begin
      for (int q = 0; q < 16; q++) begin
        if (lb_load_valid & !lb_load_left & (lb_load_word == 4'(q))) begin
          chroma_above[k][q] <= lb_load_data[160 + 40 * k +: 40];
        end else if ((copy_is(0, COPY_ROWS) & (copy_argument[0][0] == 1'(k))) | (copy_is(1, COPY_ROWS) & (copy_argument[1][0] == 1'(k)))) begin
          chroma_above[k][q] <= chroma_rows[3][q];
        end else if (chroma_written(7'(64 + 16 * k + q))) begin
          chroma_above[k][q] <= (q % 2 == 0) ? chroma_bus_b_even : chroma_bus_b_odd;
        end
      end
      for (int side = 0; side < 2; side++) begin
        if ((side == 1) & lb_load_valid & lb_load_left) begin
          chroma_edge_above[k][side] <= lb_load_data[160 + 40 * k +: 40];
        end else if ((side == 0) & edge_load_valid & (edge_load_target == 3'(6 + k))) begin
          chroma_edge_above[k][side] <= edge_quarter(edge_load_data[79:0], 0);
        end else if (copy_is(0, COPY_EDGE_CHROMA) & (copy_argument[0][0] == 1'(k))) begin
          chroma_edge_above[k][side] <= chroma_edge[3][side];
        end else if (chroma_written(7'(104 + 2 * k + side))) begin
          chroma_edge_above[k][side] <= (side == 0) ? chroma_bus_b_even : chroma_bus_b_odd;
        end
      end
      if (copy_is(1, CAPTURE_CORNER_CHROMA) & (copy_argument[1][0] == 1'(k))) begin
        corner_chroma[k][0] <= chroma_rows[3][14];
        corner_chroma[k][1] <= chroma_rows[3][15];
      end
    end
  end

  // line-buffer words
  // one select copy for each half of the luma word and for each chroma
  // component, bit 16 for the left edge word
  always_comb begin
    lb_store_data[79:0] = {80{lb_store_select[0][16]}} & edge_above[79:0];
    lb_store_data[159:80] = {80{lb_store_select[1][16]}} & edge_above[159:80];
    lb_store_data[199:160] = {40{lb_store_select[2][16]}} & chroma_edge_above[0][1];
    lb_store_data[239:200] = {40{lb_store_select[3][16]}} & chroma_edge_above[1][1];
    for (int q = 0; q < 16; q++) begin
      lb_store_data[79:0] = lb_store_data[79:0] | ({80{lb_store_select[0][q]}} & luma_above[q / 4][q % 4][79:0]);
      lb_store_data[159:80] = lb_store_data[159:80] | ({80{lb_store_select[1][q]}} & luma_above[q / 4][q % 4][159:80]);
      lb_store_data[199:160] = lb_store_data[199:160] | ({40{lb_store_select[2][q]}} & chroma_above[0][q]);
      lb_store_data[239:200] = lb_store_data[239:200] | ({40{lb_store_select[3][q]}} & chroma_above[1][q]);
    end
  end

  // tile read port: 0 to 3 luma above, 4 to 7 upper halves, 8 to 11 lower
  // halves, 12 and 13 chroma above, 14 to 17 chroma rows, read as early as
  // the cycle its last result is in WR
  // the select is one-hot and meets only the final AND-OR of each block, and
  // the bypass matches of every source come from the write maps. Select copy
  // k drives row k mod 4 of luma block k / 4 and chroma quarter k, so each
  // select bit meets 40 bits.
  function automatic logic [1:0] map_match(input logic [5:0] id);
    return {wr_luma_q_map[id] & !wr_luma_p_map[id], wr_luma_p_map[id]};
  endfunction

  function automatic logic [3:0] chroma_map_match(input logic [6:0] id);
    return {wr_chroma_map[3][id], wr_chroma_map[2][id], wr_chroma_map[1][id], wr_chroma_map[0][id]};
  endfunction

  logic [39:0] tile_row_stored [16];
  logic [1:0]  tile_row_hit [16];
  logic [39:0] tile_quarter_stored [16];
  logic [3:0]  tile_quarter_hit [16];

  for (genvar k = 0; k < 16; k++) begin : g_tile_row
    logic [17:0] select;

    assign select = tile_select[k];

    always_comb begin
      tile_row_stored[k] = '0;
      tile_row_hit[k] = 2'd0;
      for (int g = 0; g < 4; g++) begin
        tile_row_stored[k] = tile_row_stored[k]
                           | ({40{select[g]}} & luma_above[g][k / 4][40 * (k % 4) +: 40])
                           | ({40{select[4 + g]}} & luma_unit[g][k / 4 * 2][40 * (k % 4) +: 40])
                           | ({40{select[8 + g]}} & luma_unit[g][k / 4 * 2 + 1][40 * (k % 4) +: 40]);
        tile_row_hit[k] = tile_row_hit[k]
                        | ({2{select[g]}} & map_match(luma_above_id(2'(g), 2'(k / 4))))
                        | ({2{select[4 + g]}} & map_match(luma_unit_id(2'(g), 3'(k / 4 * 2))))
                        | ({2{select[8 + g]}} & map_match(luma_unit_id(2'(g), 3'(k / 4 * 2 + 1))));
      end
    end
  end

  for (genvar q = 0; q < 16; q++) begin : g_tile_quarter
    logic [17:0] select;

    assign select = tile_select[q];

    always_comb begin
      tile_quarter_stored[q] = '0;
      tile_quarter_hit[q] = 4'd0;
      for (int k = 0; k < 2; k++) begin
        tile_quarter_stored[q] = tile_quarter_stored[q] | ({40{select[12 + k]}} & chroma_above[k][q]);
        tile_quarter_hit[q] = tile_quarter_hit[q]
                            | ({4{select[12 + k]}} & chroma_map_match(7'(64 + 16 * k + q)));
      end
      for (int t = 0; t < 4; t++) begin
        tile_quarter_stored[q] = tile_quarter_stored[q] | ({40{select[14 + t]}} & chroma_rows[t][q]);
        tile_quarter_hit[q] = tile_quarter_hit[q]
                            | ({4{select[14 + t]}} & chroma_map_match(7'(16 * t + q)));
      end
    end
  end

  // a source of the other component reads as zero, so both halves are ORed
  always_comb begin
    tile_data = '0;
    for (int k = 0; k < 16; k++) begin
      logic [39:0] row;
      row = tile_row_hit[k][0] ? wr_luma_p[40 * (k % 4) +: 40]
          : (tile_row_hit[k][1] ? wr_luma_q[40 * (k % 4) +: 40] : tile_row_stored[k]);
      tile_data[10 * (16 * (k % 4) + 4 * (k / 4)) +: 40] = row;
    end
    for (int q = 0; q < 16; q++) begin
      logic [39:0] quarter;
      quarter = tile_quarter_stored[q];
      for (int i = 0; i < 4; i++) begin
        if (tile_quarter_hit[q][i]) begin
          quarter = wr_chroma_quarters[i];
        end
      end
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < 2; c++) begin
          tile_data[10 * (32 * r + 2 * q + c) +: 10] = tile_data[10 * (32 * r + 2 * q + c) +: 10] | quarter[10 * (2 * r + c) +: 10];
        end
      end
    end
  end

  // edge read port: 0 EA, 1 EU, 2 EL, 3 and 4 chroma above edge, 5 to 8
  // chroma edges, which come back as row 0 then row 1, four samples each.
  // The select is one-hot, and copy e drives bits 40e to 40e + 39. Decoded
  // here from a 4-bit source, it left tile_samples 162 ps short at the
  // placement of the retimed collector.
  // The map bits of EA, EU and EL are kept as four copies as well, one per
  // slice, so that no map flop drives all 160 bits. Each copy is a 4-bit
  // element (P of EA, EU and EL, Q of EU, since no Q operand names EA or EL),
  // because synthesis merges equal bits of one vector in spite of the keep
  // attribute.
  logic [3:0][3:0] edge_map;

  (* keep *) always_ff @(posedge gated_clk) begin
    for (int e = 0; e < 4; e++) begin
      edge_map[e] <= {wr_luma_q_map_next[LUMA_EU], wr_luma_p_map_next[LUMA_EL], wr_luma_p_map_next[LUMA_EU], wr_luma_p_map_next[LUMA_EA]};
    end
  end

  function automatic logic [159:0] edge_word(input logic [8:0] select, input logic [3:0] map);
    logic [159:0] word;
    logic [39:0]  left_quarter;
    logic [39:0]  right_quarter;
    word = ({160{select[0]}} & (map[0] ? wr_luma_p : edge_above))
         | ({160{select[1]}} & (map[1] ? wr_luma_p : (map[3] ? wr_luma_q : edge_upper)))
         | ({160{select[2]}} & (map[2] ? wr_luma_p : edge_lower));
    for (int k = 0; k < 2; k++) begin
      left_quarter = chroma_bypass(7'(104 + 2 * k), chroma_edge_above[k][0]);
      right_quarter = chroma_bypass(7'(105 + 2 * k), chroma_edge_above[k][1]);
      word[79:0] = word[79:0] | ({80{select[3 + k]}} & {right_quarter[39:20], left_quarter[39:20], right_quarter[19:0], left_quarter[19:0]});
    end
    for (int k = 0; k < 4; k++) begin
      left_quarter = chroma_bypass(7'(96 + 2 * k), chroma_edge[k][0]);
      right_quarter = chroma_bypass(7'(97 + 2 * k), chroma_edge[k][1]);
      word[79:0] = word[79:0] | ({80{select[5 + k]}} & {right_quarter[39:20], left_quarter[39:20], right_quarter[19:0], left_quarter[19:0]});
    end
    return word;
  endfunction

  for (genvar e = 0; e < 4; e++) begin : g_edge_slice
    logic [159:0] word;

    assign word = edge_word(edge_select[e], edge_map[e]);
    assign edge_data[40 * e +: 40] = word[40 * e +: 40];
  end

endmodule
