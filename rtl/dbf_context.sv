module dbf_context (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         picture_start,
  input  logic         front_busy,

  // registered beat
  input  logic         beat_valid,
  input  logic [159:0] beat_data,
  input  logic [1:0]   beat_comp,
  input  logic [1:0]   beat_column,
  input  logic [2:0]   beat_block,

  // luma slot in RD
  input  logic         rd_luma_active,
  input  logic [3:0]   rd_luma_slot,
  input  logic [1:0]   rd_luma_column,
  input  logic [8:0]   rd_luma_beta,
  input  logic [6:0]   rd_luma_tc,
  input  logic         rd_luma_filter_on,

  // chroma slot in RD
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
  input  logic         lb_store_left,
  input  logic [3:0]   lb_store_word,
  output logic [239:0] lb_store_data,

  // edges of held tiles from the tile store
  input  logic         edge_load_valid,
  input  logic [2:0]   edge_load_target,
  input  logic [159:0] edge_load_data,

  // copies, from the hand-off queue and from the flush queue
  input  logic [6:0]   collect_copy,
  input  logic [6:0]   flush_copy,

  // tile and edge read ports, next-state values
  input  logic [4:0]   tile_select,
  output logic [639:0] tile_data,
  input  logic [3:0]   edge_select,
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
      gate_enable <= picture_start | front_busy;
    end
  end

  dbf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable | picture_start | !rst_n),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // luma 4x4 blocks are raster order, sample 4*row+column; chroma quarters
  // are 2x2, sample 2*row+column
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

  // next-state values and write enables
  logic [159:0] luma_above_next [4][4];
  logic [159:0] luma_unit_next [4][8];
  logic [159:0] edge_above_next;
  logic [159:0] edge_upper_next;
  logic [159:0] edge_lower_next;
  logic [39:0]  chroma_rows_next [4][16];
  logic [39:0]  chroma_above_next [2][16];
  logic [39:0]  chroma_edge_above_next [2][2];
  logic [39:0]  chroma_edge_next [4][2];

  logic         luma_above_load [4][4];
  logic         luma_unit_load [4][8];
  logic         edge_above_load;
  logic         edge_upper_load;
  logic         edge_lower_load;
  logic         chroma_rows_load [4][16];
  logic         chroma_above_load [2][16];
  logic         chroma_edge_above_load [2][2];
  logic         chroma_edge_load [4][2];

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

  // luma RD
  logic [159:0] luma_p_block;
  logic [159:0] luma_q_block;
  logic         luma_horizontal;

  always_comb begin
    logic [1:0] g;
    logic [1:0] left;
    logic [1:0] m;
    g = rd_luma_column;
    left = g - 2'd1;
    m = 2'(rd_luma_slot - 4'd5);
    luma_horizontal = rd_luma_slot >= 4'd4;
    case (rd_luma_slot)
      4'd0: begin
        luma_p_block = (g == 2'd0) ? edge_upper_next : luma_unit_next[left][6];
        luma_q_block = luma_unit_next[g][0];
      end
      4'd1: begin
        luma_p_block = (g == 2'd0) ? edge_lower_next : luma_unit_next[left][7];
        luma_q_block = luma_unit_next[g][1];
      end
      4'd2: begin
        luma_p_block = luma_unit_next[g][2];
        luma_q_block = luma_unit_next[g][4];
      end
      4'd3: begin
        luma_p_block = luma_unit_next[g][3];
        luma_q_block = luma_unit_next[g][5];
      end
      4'd4: begin
        luma_p_block = (g == 2'd0) ? edge_above_next : luma_above_next[left][3];
        luma_q_block = (g == 2'd0) ? edge_upper_next : luma_unit_next[left][6];
      end
      default: begin
        luma_p_block = luma_above_next[g][m];
        luma_q_block = luma_unit_next[g][{m, 1'b0}];
      end
    endcase
  end

  // chroma RD
  logic [79:0] chroma_p_pair;
  logic [79:0] chroma_q_pair;
  logic        chroma_horizontal;

  always_comb begin
    logic       g;
    logic       cr;
    logic [3:0] base;
    logic [1:0] m;
    g = rd_chroma_column;
    cr = rd_chroma_cr;
    base = g ? 4'd8 : 4'd0;
    m = 2'(rd_chroma_slot - 4'd5);
    chroma_horizontal = rd_chroma_slot >= 4'd4;
    case (rd_chroma_slot)
      4'd0: begin
        chroma_p_pair = g ? {chroma_rows_next[1][7], chroma_rows_next[0][7]}
                          : {chroma_edge_next[1][1], chroma_edge_next[0][1]};
        chroma_q_pair = {chroma_rows_next[1][base], chroma_rows_next[0][base]};
      end
      4'd1: begin
        chroma_p_pair = g ? {chroma_rows_next[3][7], chroma_rows_next[2][7]}
                          : {chroma_edge_next[3][1], chroma_edge_next[2][1]};
        chroma_q_pair = {chroma_rows_next[3][base], chroma_rows_next[2][base]};
      end
      4'd2: begin
        chroma_p_pair = {chroma_rows_next[1][base + 4'd3], chroma_rows_next[0][base + 4'd3]};
        chroma_q_pair = {chroma_rows_next[1][base + 4'd4], chroma_rows_next[0][base + 4'd4]};
      end
      4'd3: begin
        chroma_p_pair = {chroma_rows_next[3][base + 4'd3], chroma_rows_next[2][base + 4'd3]};
        chroma_q_pair = {chroma_rows_next[3][base + 4'd4], chroma_rows_next[2][base + 4'd4]};
      end
      4'd4: begin
        chroma_p_pair = g ? {chroma_above_next[cr][7], chroma_above_next[cr][6]}
                          : {chroma_edge_above_next[cr][1], chroma_edge_above_next[cr][0]};
        chroma_q_pair = g ? {chroma_rows_next[0][7], chroma_rows_next[0][6]}
                          : {chroma_edge_next[0][1], chroma_edge_next[0][0]};
      end
      default: begin
        chroma_p_pair = {chroma_above_next[cr][base + {m, 1'b1}], chroma_above_next[cr][base + {m, 1'b0}]};
        chroma_q_pair = {chroma_rows_next[0][base + {m, 1'b1}], chroma_rows_next[0][base + {m, 1'b0}]};
      end
    endcase
  end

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

  // write register
  logic         wr_luma_valid;
  logic [3:0]   wr_luma_slot;
  logic [1:0]   wr_luma_column;
  logic [159:0] wr_luma_p;
  logic [159:0] wr_luma_q;
  logic         wr_chroma_valid;
  logic [3:0]   wr_chroma_slot;
  logic         wr_chroma_column;
  logic         wr_chroma_cr;
  logic [79:0]  wr_chroma_p;
  logic [79:0]  wr_chroma_q;

  always_ff @(posedge gated_clk) begin
    if (!rst_n | picture_start) begin
      wr_luma_valid <= 1'b0;
      wr_chroma_valid <= 1'b0;
    end else begin
      wr_luma_valid <= luma_out_valid;
      wr_chroma_valid <= chroma_out_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (luma_out_valid) begin
      wr_luma_slot <= luma_out_tag[5:2];
      wr_luma_column <= luma_out_tag[1:0];
      wr_luma_p <= luma_block_p(luma_p_out, luma_out_tag[5:2] >= 4'd4);
      wr_luma_q <= luma_block_q(luma_q_out, luma_out_tag[5:2] >= 4'd4);
    end
    if (chroma_out_valid) begin
      wr_chroma_slot <= chroma_out_tag[5:2];
      wr_chroma_column <= chroma_out_tag[1];
      wr_chroma_cr <= chroma_out_tag[0];
      wr_chroma_p <= chroma_pair_p(chroma_p_out, chroma_out_tag[5:2] >= 4'd4);
      wr_chroma_q <= chroma_pair_q(chroma_q_out, chroma_out_tag[5:2] >= 4'd4);
    end
  end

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

  // luma write sources: beat, write-back, line buffer, copies
  logic [1:0] wr_m;
  logic [1:0] wr_left;

  assign wr_m = 2'(wr_luma_slot - 4'd5);
  assign wr_left = wr_luma_column - 2'd1;

  always_comb begin
    logic       lower_copy [4];
    logic [1:0] g;
    for (int c = 0; c < 4; c++) begin
      lower_copy[c] = (copy_is(0, COPY_LOWER) & (copy_argument[0] == 2'(c)))
                    | (copy_is(1, COPY_LOWER) & (copy_argument[1] == 2'(c)));
    end
    g = wr_luma_column;

    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 8; b++) begin
        luma_unit_load[c][b] = 1'b0;
        luma_unit_next[c][b] = luma_unit[c][b];
        if (beat_valid & (beat_comp == 2'd0) & (beat_column == 2'(c)) & (beat_block == 3'(b))) begin
          luma_unit_load[c][b] = 1'b1;
          luma_unit_next[c][b] = beat_data;
        end
      end
      for (int m = 0; m < 4; m++) begin
        luma_above_load[c][m] = 1'b0;
        luma_above_next[c][m] = luma_above[c][m];
        if (lb_load_valid & !lb_load_left & (lb_load_word == 4'(4 * c + m))) begin
          luma_above_load[c][m] = 1'b1;
          luma_above_next[c][m] = lb_load_data[159:0];
        end
        if (lower_copy[c]) begin
          luma_above_load[c][m] = 1'b1;
          luma_above_next[c][m] = luma_unit[c][2 * m + 1];
        end
      end
    end

    edge_above_load = 1'b0;
    edge_above_next = edge_above;
    edge_upper_load = 1'b0;
    edge_upper_next = edge_upper;
    edge_lower_load = 1'b0;
    edge_lower_next = edge_lower;
    if (lb_load_valid & lb_load_left & (lb_load_word == 4'd15)) begin
      edge_above_load = 1'b1;
      edge_above_next = lb_load_data[159:0];
    end
    if (copy_is(0, COPY_EDGE_LUMA)) begin
      edge_above_load = 1'b1;
      edge_above_next = edge_lower;
    end
    if (edge_load_valid & (edge_load_target == 3'd0)) begin
      edge_upper_load = 1'b1;
      edge_upper_next = edge_load_data;
    end
    if (edge_load_valid & (edge_load_target == 3'd1)) begin
      edge_lower_load = 1'b1;
      edge_lower_next = edge_load_data;
    end
    if (copy_is(1, LOAD_CORNER_LUMA)) begin
      edge_lower_load = 1'b1;
      edge_lower_next = corner_luma;
    end

    if (wr_luma_valid) begin
      case (wr_luma_slot)
        4'd0, 4'd1: begin
          if (g == 2'd0) begin
            if (wr_luma_slot == 4'd0) begin
              edge_upper_load = 1'b1;
              edge_upper_next = wr_luma_p;
            end else begin
              edge_lower_load = 1'b1;
              edge_lower_next = wr_luma_p;
            end
          end else begin
            luma_unit_load[wr_left][{2'b11, wr_luma_slot[0]}] = 1'b1;
            luma_unit_next[wr_left][{2'b11, wr_luma_slot[0]}] = wr_luma_p;
          end
          luma_unit_load[g][{2'b00, wr_luma_slot[0]}] = 1'b1;
          luma_unit_next[g][{2'b00, wr_luma_slot[0]}] = wr_luma_q;
        end
        4'd2, 4'd3: begin
          luma_unit_load[g][{2'b01, wr_luma_slot[0]}] = 1'b1;
          luma_unit_next[g][{2'b01, wr_luma_slot[0]}] = wr_luma_p;
          luma_unit_load[g][{2'b10, wr_luma_slot[0]}] = 1'b1;
          luma_unit_next[g][{2'b10, wr_luma_slot[0]}] = wr_luma_q;
        end
        4'd4: begin
          if (g == 2'd0) begin
            edge_above_load = 1'b1;
            edge_above_next = wr_luma_p;
            edge_upper_load = 1'b1;
            edge_upper_next = wr_luma_q;
          end else begin
            luma_above_load[wr_left][3] = 1'b1;
            luma_above_next[wr_left][3] = wr_luma_p;
            luma_unit_load[wr_left][6] = 1'b1;
            luma_unit_next[wr_left][6] = wr_luma_q;
          end
        end
        default: begin
          luma_above_load[g][wr_m] = 1'b1;
          luma_above_next[g][wr_m] = wr_luma_p;
          luma_unit_load[g][{wr_m, 1'b0}] = 1'b1;
          luma_unit_next[g][{wr_m, 1'b0}] = wr_luma_q;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < 8; b++) begin
        if (luma_unit_load[c][b]) begin
          luma_unit[c][b] <= luma_unit_next[c][b];
        end
      end
      for (int m = 0; m < 4; m++) begin
        if (luma_above_load[c][m]) begin
          luma_above[c][m] <= luma_above_next[c][m];
        end
      end
    end
    if (edge_above_load) begin
      edge_above <= edge_above_next;
    end
    if (edge_upper_load) begin
      edge_upper <= edge_upper_next;
    end
    if (edge_lower_load) begin
      edge_lower <= edge_lower_next;
    end
    if (copy_is(1, CAPTURE_CORNER_LUMA)) begin
      corner_luma <= luma_unit[3][7];
    end
  end

  // chroma write sources
  logic [39:0] beat_quarter [4];

  // quarters of a beat: rows 0 and 1 left, right, then rows 2 and 3 left, right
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

  always_comb begin
    logic       g;
    logic [3:0] base;
    logic [3:0] m2;
    logic       cr;
    logic       beat_row_pair;
    logic [2:0] beat_group;
    logic [1:0] upper;
    g = wr_chroma_column;
    cr = wr_chroma_cr;
    base = g ? 4'd8 : 4'd0;
    m2 = {wr_chroma_slot[2:0] - 3'd5, 1'b0};
    beat_row_pair = beat_block[0];
    beat_group = {beat_column[0], beat_block[2:1]};
    upper = wr_chroma_slot[0] ? 2'd2 : 2'd0;

    for (int t = 0; t < 4; t++) begin
      for (int q = 0; q < 16; q++) begin
        chroma_rows_load[t][q] = 1'b0;
        chroma_rows_next[t][q] = chroma_rows[t][q];
        if (beat_valid & (beat_comp != 2'd0) & (t / 2 == int'(beat_row_pair)) & (q / 2 == int'(beat_group))) begin
          chroma_rows_load[t][q] = 1'b1;
          chroma_rows_next[t][q] = beat_quarter[2 * (t % 2) + (q % 2)];
        end
      end
      for (int side = 0; side < 2; side++) begin
        chroma_edge_load[t][side] = 1'b0;
        chroma_edge_next[t][side] = chroma_edge[t][side];
        if (edge_load_valid & (edge_load_target == 3'(2 + t))) begin
          chroma_edge_load[t][side] = 1'b1;
          chroma_edge_next[t][side] = edge_quarter(edge_load_data[79:0], side);
        end
      end
    end

    for (int k = 0; k < 2; k++) begin
      for (int q = 0; q < 16; q++) begin
        chroma_above_load[k][q] = 1'b0;
        chroma_above_next[k][q] = chroma_above[k][q];
        if (lb_load_valid & !lb_load_left & (lb_load_word == 4'(q))) begin
          chroma_above_load[k][q] = 1'b1;
          chroma_above_next[k][q] = lb_load_data[160 + 40 * k +: 40];
        end
        if ((copy_is(0, COPY_ROWS) & (copy_argument[0][0] == 1'(k))) | (copy_is(1, COPY_ROWS) & (copy_argument[1][0] == 1'(k)))) begin
          chroma_above_load[k][q] = 1'b1;
          chroma_above_next[k][q] = chroma_rows[3][q];
        end
      end
      for (int side = 0; side < 2; side++) begin
        chroma_edge_above_load[k][side] = 1'b0;
        chroma_edge_above_next[k][side] = chroma_edge_above[k][side];
        if (lb_load_valid & lb_load_left & (lb_load_word == 4'(14 + side))) begin
          chroma_edge_above_load[k][side] = 1'b1;
          chroma_edge_above_next[k][side] = lb_load_data[160 + 40 * k +: 40];
        end
        if (copy_is(0, COPY_EDGE_CHROMA) & (copy_argument[0][0] == 1'(k))) begin
          chroma_edge_above_load[k][side] = 1'b1;
          chroma_edge_above_next[k][side] = chroma_edge[3][side];
        end
      end
    end

    for (int side = 0; side < 2; side++) begin
      if (copy_is(1, LOAD_CORNER_CHROMA)) begin
        chroma_edge_load[3][side] = 1'b1;
        chroma_edge_next[3][side] = corner_chroma[copy_argument[1][0]][side];
      end
    end

    if (wr_chroma_valid) begin
      case (wr_chroma_slot)
        4'd0, 4'd1: begin
          if (g) begin
            chroma_rows_load[upper][7] = 1'b1;
            chroma_rows_next[upper][7] = wr_chroma_p[39:0];
            chroma_rows_load[upper + 2'd1][7] = 1'b1;
            chroma_rows_next[upper + 2'd1][7] = wr_chroma_p[79:40];
          end else begin
            chroma_edge_load[upper][1] = 1'b1;
            chroma_edge_next[upper][1] = wr_chroma_p[39:0];
            chroma_edge_load[upper + 2'd1][1] = 1'b1;
            chroma_edge_next[upper + 2'd1][1] = wr_chroma_p[79:40];
          end
          chroma_rows_load[upper][base] = 1'b1;
          chroma_rows_next[upper][base] = wr_chroma_q[39:0];
          chroma_rows_load[upper + 2'd1][base] = 1'b1;
          chroma_rows_next[upper + 2'd1][base] = wr_chroma_q[79:40];
        end
        4'd2, 4'd3: begin
          chroma_rows_load[upper][base + 4'd3] = 1'b1;
          chroma_rows_next[upper][base + 4'd3] = wr_chroma_p[39:0];
          chroma_rows_load[upper + 2'd1][base + 4'd3] = 1'b1;
          chroma_rows_next[upper + 2'd1][base + 4'd3] = wr_chroma_p[79:40];
          chroma_rows_load[upper][base + 4'd4] = 1'b1;
          chroma_rows_next[upper][base + 4'd4] = wr_chroma_q[39:0];
          chroma_rows_load[upper + 2'd1][base + 4'd4] = 1'b1;
          chroma_rows_next[upper + 2'd1][base + 4'd4] = wr_chroma_q[79:40];
        end
        4'd4: begin
          if (g) begin
            chroma_above_load[cr][6] = 1'b1;
            chroma_above_next[cr][6] = wr_chroma_p[39:0];
            chroma_above_load[cr][7] = 1'b1;
            chroma_above_next[cr][7] = wr_chroma_p[79:40];
            chroma_rows_load[0][6] = 1'b1;
            chroma_rows_next[0][6] = wr_chroma_q[39:0];
            chroma_rows_load[0][7] = 1'b1;
            chroma_rows_next[0][7] = wr_chroma_q[79:40];
          end else begin
            chroma_edge_above_load[cr][0] = 1'b1;
            chroma_edge_above_next[cr][0] = wr_chroma_p[39:0];
            chroma_edge_above_load[cr][1] = 1'b1;
            chroma_edge_above_next[cr][1] = wr_chroma_p[79:40];
            chroma_edge_load[0][0] = 1'b1;
            chroma_edge_next[0][0] = wr_chroma_q[39:0];
            chroma_edge_load[0][1] = 1'b1;
            chroma_edge_next[0][1] = wr_chroma_q[79:40];
          end
        end
        default: begin
          chroma_above_load[cr][base + m2] = 1'b1;
          chroma_above_next[cr][base + m2] = wr_chroma_p[39:0];
          chroma_above_load[cr][base + m2 + 4'd1] = 1'b1;
          chroma_above_next[cr][base + m2 + 4'd1] = wr_chroma_p[79:40];
          chroma_rows_load[0][base + m2] = 1'b1;
          chroma_rows_next[0][base + m2] = wr_chroma_q[39:0];
          chroma_rows_load[0][base + m2 + 4'd1] = 1'b1;
          chroma_rows_next[0][base + m2 + 4'd1] = wr_chroma_q[79:40];
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int q = 0; q < 16; q++) begin
        if (chroma_rows_load[t][q]) begin
          chroma_rows[t][q] <= chroma_rows_next[t][q];
        end
      end
      for (int side = 0; side < 2; side++) begin
        if (chroma_edge_load[t][side]) begin
          chroma_edge[t][side] <= chroma_edge_next[t][side];
        end
      end
    end
    for (int k = 0; k < 2; k++) begin
      for (int q = 0; q < 16; q++) begin
        if (chroma_above_load[k][q]) begin
          chroma_above[k][q] <= chroma_above_next[k][q];
        end
      end
      for (int side = 0; side < 2; side++) begin
        if (chroma_edge_above_load[k][side]) begin
          chroma_edge_above[k][side] <= chroma_edge_above_next[k][side];
        end
      end
      if (copy_is(1, CAPTURE_CORNER_CHROMA) & (copy_argument[1][0] == 1'(k))) begin
        corner_chroma[k][0] <= chroma_rows[3][14];
        corner_chroma[k][1] <= chroma_rows[3][15];
      end
    end
  end

  // line-buffer words
  always_comb begin
    if (lb_store_left) begin
      lb_store_data = {chroma_edge_above[1][1], chroma_edge_above[0][1], edge_above};
    end else begin
      lb_store_data = {chroma_above[1][lb_store_word], chroma_above[0][lb_store_word],
                       luma_above[lb_store_word[3:2]][lb_store_word[1:0]]};
    end
  end

  // tile read port: 0 to 3 luma above, 4 to 7 upper halves, 8 to 11 lower
  // halves, 12 and 13 chroma above, 14 to 17 chroma rows
  always_comb begin
    tile_data = '0;
    if (tile_select < 5'd12) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 16; c++) begin
          logic [159:0] block;
          case (tile_select[3:2])
            2'd0: block = luma_above_next[tile_select[1:0]][c / 4];
            2'd1: block = luma_unit_next[tile_select[1:0]][2 * (c / 4)];
            default: block = luma_unit_next[tile_select[1:0]][2 * (c / 4) + 1];
          endcase
          tile_data[10 * (16 * r + c) +: 10] = block[10 * (4 * r + c % 4) +: 10];
        end
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < 32; c++) begin
          logic [39:0] quarter;
          case (tile_select)
            5'd12: quarter = chroma_above_next[0][c / 2];
            5'd13: quarter = chroma_above_next[1][c / 2];
            5'd14: quarter = chroma_rows_next[0][c / 2];
            5'd15: quarter = chroma_rows_next[1][c / 2];
            5'd16: quarter = chroma_rows_next[2][c / 2];
            default: quarter = chroma_rows_next[3][c / 2];
          endcase
          tile_data[10 * (32 * r + c) +: 10] = quarter[10 * (2 * r + c % 2) +: 10];
        end
      end
    end
  end

  // edge read port: 0 EA, 1 EU, 2 EL, 3 and 4 chroma above edge, 5 to 8 chroma
  // edges; chroma edges come back as row 0 then row 1, four samples each
  always_comb begin
    logic [39:0] left_quarter;
    logic [39:0] right_quarter;
    edge_data = '0;
    left_quarter = '0;
    right_quarter = '0;
    case (edge_select)
      4'd0: edge_data = edge_above_next;
      4'd1: edge_data = edge_upper_next;
      4'd2: edge_data = edge_lower_next;
      4'd3, 4'd4: begin
        left_quarter = chroma_edge_above_next[edge_select == 4'd4][0];
        right_quarter = chroma_edge_above_next[edge_select == 4'd4][1];
      end
      default: begin
        left_quarter = chroma_edge_next[2'(edge_select - 4'd5)][0];
        right_quarter = chroma_edge_next[2'(edge_select - 4'd5)][1];
      end
    endcase
    if (edge_select >= 4'd3) begin
      edge_data[79:0] = {right_quarter[39:20], left_quarter[39:20], right_quarter[19:0], left_quarter[19:0]};
    end
  end

endmodule
