module dbf_schedule (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         picture_start,
  input  logic [4:0]   cb_qp_offset,
  input  logic [4:0]   cr_qp_offset,

  // registered beat
  input  logic         beat_valid,
  input  logic [1:0]   beat_bs_v,
  input  logic [1:0]   beat_bs_h,
  input  logic [6:0]   beat_qp,
  input  logic [7:0]   beat_offsets,
  input  logic [1:0]   beat_comp,
  input  logic [1:0]   beat_column,
  input  logic [2:0]   beat_row,
  input  logic [2:0]   beat_block,
  input  logic         beat_unit_start,
  input  logic         beat_first_column,
  input  logic         beat_last_column,
  input  logic         beat_first_row,
  input  logic         beat_bottom,
  input  logic         beat_cut,
  input  logic         beat_ctu_last_row,
  input  logic [12:0]  beat_ctu,
  input  logic [6:0]   beat_slot,

  // QpY to and from the line buffer
  input  logic         lb_qp_load,
  input  logic         lb_qp_left,
  input  logic [2:0]   lb_qp_column,
  input  logic [6:0]   lb_qp_value,
  input  logic         lb_qp_store_left,
  input  logic [2:0]   lb_qp_store_column,
  output logic [6:0]   lb_qp_store_value,

  // luma slot in IS and RD
  output logic         is_luma_issue,
  output logic [3:0]   is_luma_slot,
  output logic [1:0]   is_luma_column,
  output logic         rd_luma_active,
  output logic [3:0]   rd_luma_slot,
  output logic [1:0]   rd_luma_column,
  output logic [8:0]   rd_luma_beta,
  output logic [6:0]   rd_luma_tc,
  output logic         rd_luma_filter_on,

  // chroma slot in IS and RD
  output logic         is_chroma_issue,
  output logic [3:0]   is_chroma_slot,
  output logic         is_chroma_column,
  output logic         is_chroma_cr,
  output logic         rd_chroma_active,
  output logic [3:0]   rd_chroma_slot,
  output logic         rd_chroma_column,
  output logic         rd_chroma_cr,
  output logic [6:0]   rd_chroma_tc,
  output logic         rd_chroma_filter_on,

  // tile records in S3, for the hand-off queue and the flush queue
  output logic         luma_hand_off_valid,
  output logic [32:0]  luma_hand_off,
  output logic         chroma_hand_off_valid,
  output logic [32:0]  chroma_hand_off,
  output logic         luma_flush_valid,
  output logic [21:0]  luma_flush,
  output logic         chroma_flush_valid,
  output logic [21:0]  chroma_flush,

  output logic         luma_lane_space,
  output logic         chroma_lane_space,
  output logic         schedule_idle
);

  localparam logic [3:0] KIND_NONE = 4'd0;
  localparam logic [3:0] KIND_LUMA_LOWER = 4'd1;
  localparam logic [3:0] KIND_LUMA_PAIR = 4'd2;
  localparam logic [3:0] KIND_LUMA_ROW_END = 4'd3;
  localparam logic [3:0] KIND_CHROMA_HELD_1 = 4'd4;
  localparam logic [3:0] KIND_CHROMA_HELD_2 = 4'd5;
  localparam logic [3:0] KIND_CHROMA_HELD_PAIR = 4'd6;
  localparam logic [3:0] KIND_CHROMA_ROW_END_1 = 4'd7;
  localparam logic [3:0] KIND_CHROMA_ROW_END = 4'd8;
  localparam logic [3:0] KIND_LUMA_FLUSH = 4'd9;
  localparam logic [3:0] KIND_CHROMA_FLUSH = 4'd10;

  logic gated_clk;
  logic gate_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= beat_valid | !schedule_idle;
    end
  end

  dbf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable | beat_valid | lb_qp_load | picture_start | !rst_n),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // unit queues, lane 0 luma and lane 1 chroma
  typedef struct packed {
    logic [1:0]  comp;
    logic [1:0]  column;
    logic [2:0]  row;
    logic        first_column;
    logic        last_column;
    logic        first_row;
    logic        bottom;
    logic        cut;
    logic        ctu_last_row;
  } unit_t;

  unit_t      units [2][2];
  logic [7:0] arrived [2][2];
  logic [1:0] unit_count [2];
  logic       head_index [2];
  logic [3:0] slot_pointer [2];

  logic       beat_lane;
  logic       beat_push [2];
  logic       beat_mark [2];
  logic       tail_index [2];

  assign beat_lane = beat_comp != 2'd0;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_input
    assign beat_push[lane] = beat_valid & beat_unit_start & (beat_lane == 1'(lane));
    assign beat_mark[lane] = beat_valid & (beat_lane == 1'(lane));
    assign tail_index[lane] = head_index[lane] ^ (unit_count[lane] == 2'd2);
  end

  // a lane takes a new unit only when the unit ahead of it has reached H(-4),
  // so that the new unit's slots start no later than three cycles after its
  // block (0,0) and the hand-off times stay as the admission forecasts them
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_space
    logic space;
    assign space = (unit_count[lane] == 2'd0)
                 | ((unit_count[lane] == 2'd1) & !beat_push[lane] & (slot_pointer[lane] >= 4'd4));
    if (lane == 0) begin : g_luma
      assign luma_lane_space = space;
    end else begin : g_chroma
      assign chroma_lane_space = space;
    end
  end

  // slot readiness of each lane's head unit
  unit_t      head [2];
  unit_t      queued_head [2];
  logic [1:0] head_column [2];
  logic       head_cr [2];
  logic [7:0] head_arrived [2];
  logic       head_valid [2];
  logic       slot_ready [2];
  logic       slot_last [2];
  logic       issue [2];
  logic       head_row_end [2];
  logic       head_row_end_flush [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_ready
    logic [7:0] present;
    logic [7:0] beat_bit;
    logic       beat_in_head;

    // an empty lane takes a unit as its head in the cycle its first block is
    // written, so that V0 can issue one cycle after block (0,0) is accepted
    unit_t incoming;
    assign incoming = {beat_comp, beat_column, beat_row, beat_first_column, beat_last_column,
                       beat_first_row, beat_bottom, beat_cut, beat_ctu_last_row};

    unit_t current;
    assign current = (unit_count[lane] == 2'd0) ? incoming : queued_head[lane];
    assign head[lane] = current;
    assign head_valid[lane] = (unit_count[lane] != 2'd0) | beat_push[lane];
    assign beat_in_head = beat_mark[lane] & !beat_push[lane] & (unit_count[lane] == 2'd1);
    assign beat_bit = 8'd1 << beat_block;
    assign head_arrived[lane] = (unit_count[lane] == 2'd0) ? 8'd0 : arrived[lane][head_index[lane]];
    assign present = head_arrived[lane] | ((beat_in_head | (beat_push[lane] & (unit_count[lane] == 2'd0))) ? beat_bit : 8'd0);
    assign head_row_end[lane] = current.last_column & (current.column == ((lane == 0) ? 2'd3 : 2'd1));
    assign head_row_end_flush[lane] = !current.last_column & (current.column == ((lane == 0) ? 2'd3 : 2'd1));

    always_comb begin
      case (slot_pointer[lane])
        4'd0: slot_ready[lane] = present[0];
        4'd1: slot_ready[lane] = current.cut | present[1];
        4'd2: slot_ready[lane] = current.cut
                                 ? (present[2] & present[4] & (!(lane == 1 && head_row_end[lane]) | present[6]))
                                 : (present[2] & present[4]);
        4'd3: slot_ready[lane] = current.cut
                                 | (present[3] & present[5] & (!(lane == 1 && head_row_end[lane]) | present[6]));
        4'd4: slot_ready[lane] = 1'b1;
        4'd5: slot_ready[lane] = present[0];
        4'd6: slot_ready[lane] = present[2];
        // the last unit's H8 flushes tiles that hold blocks (3,0) and (3,1)
        4'd7: slot_ready[lane] = present[4] & (!head_row_end_flush[lane] | (present[6] & (current.cut | present[7])));
        default: slot_ready[lane] = present[6] & (current.cut | present[7]);
      endcase
    end

    assign slot_last[lane] = head_row_end[lane] ? (slot_pointer[lane] == 4'd8) : (slot_pointer[lane] == 4'd7);
    assign issue[lane] = head_valid[lane] & slot_ready[lane];

    // copy of the queued head unit, so that the side data of a slot is
    // selected without the unit queue's read mux
    logic pop;
    assign pop = issue[lane] & slot_last[lane];

    always_ff @(posedge gated_clk) begin
      if (pop & (unit_count[lane] == 2'd2)) begin
        queued_head[lane] <= units[lane][!head_index[lane]];
      end else if (beat_push[lane] & ((unit_count[lane] == 2'd0) | (pop & (unit_count[lane] == 2'd1)))) begin
        queued_head[lane] <= incoming;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n | picture_start) begin
      for (int lane = 0; lane < 2; lane++) begin
        unit_count[lane] <= 2'd0;
        head_index[lane] <= 1'b0;
        slot_pointer[lane] <= 4'd0;
      end
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        logic pop;
        pop = issue[lane] & slot_last[lane];
        if (issue[lane]) begin
          slot_pointer[lane] <= pop ? 4'd0 : slot_pointer[lane] + 4'd1;
        end
        if (pop) begin
          head_index[lane] <= !head_index[lane];
        end
        unit_count[lane] <= unit_count[lane] + (beat_push[lane] ? 2'd1 : 2'd0) - (pop ? 2'd1 : 2'd0);
      end
    end
  end

  // unit descriptors and arrival masks
  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (beat_push[lane]) begin
        logic slot_index;
        slot_index = (unit_count[lane] == 2'd0) ? head_index[lane] : !head_index[lane];
        units[lane][slot_index] <= {beat_comp, beat_column, beat_row, beat_first_column, beat_last_column,
                                    beat_first_row, beat_bottom, beat_cut, beat_ctu_last_row};
        arrived[lane][slot_index] <= 8'd1 << beat_block;
      end else if (beat_mark[lane]) begin
        arrived[lane][tail_index[lane]] <= arrived[lane][tail_index[lane]] | (8'd1 << beat_block);
      end
    end
  end

  // CTU of each lane's latest unit, which all of the lane's records in flight
  // belong to, because the next CTU starts only when both lanes are empty
  logic [12:0] lane_ctu [2];
  logic [6:0]  lane_slot [2];

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (beat_push[lane]) begin
        lane_ctu[lane] <= beat_ctu;
        lane_slot[lane] <= beat_slot;
      end
    end
  end

  // side data of the unit row, by unit column and block (2*column + row),
  // strengths only where the grid has an edge, luma QpY for each 8x8
  logic [1:0] luma_bs_v [4][4];
  logic [1:0] luma_bs_h [4][4];
  logic [6:0] luma_qp [4][2];
  logic [7:0] luma_offsets [4][8];
  logic [6:0] luma_qp_above [4][2];
  logic [1:0] chroma_bs_v [2][4];
  logic [1:0] chroma_bs_h [2][4];
  logic [6:0] chroma_qp [2][8];
  logic [7:0] chroma_offsets [2][8];
  logic [6:0] chroma_qp_above [2][4];

  // side data as seen by a slot in IS, with the beat in the input register
  // already in place, because a slot may issue in the cycle its last block
  // is written
  function automatic logic beat_at(input logic lane, input logic [1:0] g, input logic [2:0] b);
    return beat_valid & (beat_lane == lane) & (beat_column == g) & (beat_block == b);
  endfunction

  function automatic logic [1:0] luma_bs_v_at(input logic [1:0] g, input logic [2:0] b);
    return beat_at(1'b0, g, b) ? beat_bs_v : luma_bs_v[g][{b[2], b[0]}];
  endfunction

  function automatic logic [1:0] luma_bs_h_at(input logic [1:0] g, input logic [2:0] b);
    return beat_at(1'b0, g, b) ? beat_bs_h : luma_bs_h[g][b[2:1]];
  endfunction

  function automatic logic [6:0] luma_qp_at(input logic [1:0] g, input logic [2:0] b);
    return beat_at(1'b0, g, b) ? beat_qp : luma_qp[g][b[2]];
  endfunction

  function automatic logic [7:0] luma_offsets_at(input logic [1:0] g, input logic [2:0] b);
    return beat_at(1'b0, g, b) ? beat_offsets : luma_offsets[g][b];
  endfunction

  function automatic logic [1:0] chroma_bs_v_at(input logic g, input logic [2:0] b);
    return beat_at(1'b1, {1'b0, g}, b) ? beat_bs_v : chroma_bs_v[g][{b[2], b[0]}];
  endfunction

  function automatic logic [1:0] chroma_bs_h_at(input logic g, input logic [2:0] b);
    return beat_at(1'b1, {1'b0, g}, b) ? beat_bs_h : chroma_bs_h[g][b[2:1]];
  endfunction

  function automatic logic [6:0] chroma_qp_at(input logic g, input logic [2:0] b);
    return beat_at(1'b1, {1'b0, g}, b) ? beat_qp : chroma_qp[g][b];
  endfunction

  function automatic logic [7:0] chroma_offsets_at(input logic g, input logic [2:0] b);
    return beat_at(1'b1, {1'b0, g}, b) ? beat_offsets : chroma_offsets[g][b];
  endfunction

  // rows 56 to 63 of the CTU above, and the above-left 8x8
  logic [6:0] top_qp [8];
  logic [6:0] above_left_qp;
  logic [6:0] corner_qp;

  // deferred segments of the previous CTU, one entry per unit row
  typedef struct packed {
    logic [6:0] qp_upper;
    logic [6:0] qp_lower;
    logic [1:0] bs_h;
    logic [7:0] offsets;
  } deferred_t;

  logic [6:0] luma_deferred_qp_upper [8];
  logic [6:0] luma_deferred_qp_lower [8];
  logic [1:0] luma_deferred_bs_h [8];
  logic [7:0] luma_deferred_offsets [8];
  logic [6:0] chroma_deferred_qp_upper [2][4];
  logic [6:0] chroma_deferred_qp_lower [2][4];
  logic [1:0] chroma_deferred_bs_h [2][4];
  logic [7:0] chroma_deferred_offsets [2][4];
  logic [6:0] deferred_above_use [2];
  logic [6:0] deferred_above_next [2];

  always_ff @(posedge gated_clk) begin
    if (beat_valid & !beat_lane) begin
      if (!beat_block[1]) begin
        luma_bs_v[beat_column][{beat_block[2], beat_block[0]}] <= beat_bs_v;
      end
      if (!beat_block[0]) begin
        luma_bs_h[beat_column][beat_block[2:1]] <= beat_bs_h;
      end
      luma_qp[beat_column][beat_block[2]] <= beat_qp;
      luma_offsets[beat_column][beat_block] <= beat_offsets;
    end
    if (beat_valid & beat_lane) begin
      if (!beat_block[1]) begin
        chroma_bs_v[beat_column[0]][{beat_block[2], beat_block[0]}] <= beat_bs_v;
      end
      if (!beat_block[0]) begin
        chroma_bs_h[beat_column[0]][beat_block[2:1]] <= beat_bs_h;
      end
      chroma_qp[beat_column[0]][beat_block] <= beat_qp;
      chroma_offsets[beat_column[0]][beat_block] <= beat_offsets;
    end

    // QpY above, taken when the unit starts and before its own blocks replace it
    if (beat_push[0]) begin
      for (int h = 0; h < 2; h++) begin
        luma_qp_above[beat_column][h] <= (beat_row == 3'd0) ? top_qp[2 * beat_column + h] : luma_qp[beat_column][h];
      end
    end
    if (beat_push[1]) begin
      for (int b = 0; b < 4; b++) begin
        chroma_qp_above[beat_column[0]][b] <= (beat_row == 3'd0) ? top_qp[4 * beat_column[0] + b]
                                                                   : chroma_qp[beat_column[0]][2 * b + 1];
      end
    end

    // deferred side data from the last unit of each unit row
    if (beat_valid & !beat_lane & (beat_column == 2'd3)) begin
      if (beat_block == 3'd6) begin
        luma_deferred_qp_upper[beat_row] <= beat_qp;
        luma_deferred_bs_h[beat_row] <= beat_bs_h;
        luma_deferred_offsets[beat_row] <= beat_offsets;
        if (beat_row == 3'd7) begin
          corner_qp <= luma_deferred_qp_upper[7];
        end
      end
      if (beat_block == 3'd7) begin
        luma_deferred_qp_lower[beat_row] <= beat_qp;
      end
    end
    if (beat_valid & beat_lane & (beat_column == 2'd1)) begin
      if (beat_block == 3'd6) begin
        chroma_deferred_qp_upper[beat_comp[1]][beat_row[1:0]] <= beat_qp;
        chroma_deferred_bs_h[beat_comp[1]][beat_row[1:0]] <= beat_bs_h;
        chroma_deferred_offsets[beat_comp[1]][beat_row[1:0]] <= beat_offsets;
      end
      if (beat_block == 3'd7) begin
        chroma_deferred_qp_lower[beat_comp[1]][beat_row[1:0]] <= beat_qp;
      end
    end

    // QpY above the deferred segment, kept before the entry is replaced
    if (beat_push[0] & (beat_column == 2'd0)) begin
      deferred_above_use[0] <= (beat_row == 3'd0) ? above_left_qp : deferred_above_next[0];
      deferred_above_next[0] <= luma_deferred_qp_lower[beat_row];
    end
    if (beat_push[1] & (beat_column == 2'd0)) begin
      deferred_above_use[1] <= (beat_row == 3'd0) ? above_left_qp : deferred_above_next[1];
      deferred_above_next[1] <= chroma_deferred_qp_lower[beat_comp[1]][beat_row[1:0]];
    end

    // line buffer loads
    if (lb_qp_load) begin
      if (lb_qp_left) begin
        above_left_qp <= lb_qp_value;
      end else begin
        top_qp[lb_qp_column] <= lb_qp_value;
      end
    end
  end

  // QpY for a line-buffer word of the previous CTU
  always_comb begin
    if (lb_qp_store_left) begin
      lb_qp_store_value = corner_qp;
    end else begin
      lb_qp_store_value = luma_qp[lb_qp_store_column[2:1]][lb_qp_store_column[0]];
    end
  end

  // side data of the slot to issue
  logic [1:0] issue_bs [2];
  logic [6:0] issue_qp_p [2];
  logic [6:0] issue_qp_q [2];
  logic [7:0] issue_offsets [2];
  logic       issue_active [2];
  logic [3:0] issue_kind [2];
  logic [1:0] luma_issue_bs;
  logic [6:0] luma_issue_qp_p;
  logic [6:0] luma_issue_qp_q;
  logic [7:0] luma_issue_offsets;
  logic       luma_issue_exists;
  logic       luma_issue_active;
  logic [3:0] luma_issue_kind;
  logic [1:0] chroma_issue_bs;
  logic [6:0] chroma_issue_qp_p;
  logic [6:0] chroma_issue_qp_q;
  logic [7:0] chroma_issue_offsets;
  logic       chroma_issue_exists;
  logic       chroma_issue_active;
  logic [3:0] chroma_issue_kind;

  assign issue_bs[0] = luma_issue_bs;
  assign issue_qp_p[0] = luma_issue_qp_p;
  assign issue_qp_q[0] = luma_issue_qp_q;
  assign issue_offsets[0] = luma_issue_offsets;
  assign issue_active[0] = luma_issue_active;
  assign issue_kind[0] = luma_issue_kind;
  assign issue_bs[1] = chroma_issue_bs;
  assign issue_qp_p[1] = chroma_issue_qp_p;
  assign issue_qp_q[1] = chroma_issue_qp_q;
  assign issue_offsets[1] = chroma_issue_offsets;
  assign issue_active[1] = chroma_issue_active;
  assign issue_kind[1] = chroma_issue_kind;

  unit_t luma_queued;
  unit_t chroma_queued;

  assign luma_queued = queued_head[0];
  assign chroma_queued = queued_head[1];

  // each slot names one block for its Q-side fields, and chroma one source
  // for QpP, and the arrays are read once, to keep the bypass of the input
  // register short in front of the edge parameters
  logic [1:0] luma_q_column;
  logic [2:0] luma_q_block;
  logic       luma_q_vertical;
  logic       luma_q_deferred;

  localparam logic [2:0] SOURCE_ARRAY = 3'd0;
  localparam logic [2:0] SOURCE_UPPER = 3'd1;
  localparam logic [2:0] SOURCE_LOWER = 3'd2;
  localparam logic [2:0] SOURCE_CORNER = 3'd3;
  localparam logic [2:0] SOURCE_ABOVE = 3'd4;

  always_comb begin
    logic [1:0] g;
    logic [1:0] left;
    logic       left_edge;
    logic       top_edge;
    logic [1:0] m;
    g = luma_queued.column;
    left = g - 2'd1;
    left_edge = (g == 2'd0) & luma_queued.first_column;
    top_edge = (luma_queued.row == 3'd0) & luma_queued.first_row;
    m = 2'(slot_pointer[0] - 4'd5);
    luma_q_column = g;
    luma_q_block = 3'd0;
    luma_q_vertical = 1'b0;
    luma_q_deferred = 1'b0;
    luma_issue_exists = 1'b1;
    luma_issue_kind = KIND_NONE;
    case (slot_pointer[0])
      4'd0, 4'd1: begin
        luma_q_block = {2'd0, slot_pointer[0][0]};
        luma_q_vertical = 1'b1;
        luma_issue_exists = !left_edge;
        if (slot_pointer[0] == 4'd1 && luma_queued.bottom && !left_edge) begin
          luma_issue_kind = KIND_LUMA_LOWER;
        end
      end
      4'd2, 4'd3: begin
        luma_q_block = {2'b10, slot_pointer[0][0]};
        luma_q_vertical = 1'b1;
      end
      4'd4: begin
        luma_q_column = left;
        luma_q_block = 3'd6;
        luma_q_deferred = g == 2'd0;
        luma_issue_exists = !left_edge & !top_edge;
        if (!left_edge) begin
          luma_issue_kind = KIND_LUMA_PAIR;
        end
      end
      default: begin
        luma_q_block = {m, 1'b0};
        luma_issue_exists = !top_edge;
        if (slot_pointer[0] == 4'd7 && g == 2'd3 && !luma_queued.last_column) begin
          luma_issue_kind = KIND_LUMA_FLUSH;
        end
        if (slot_pointer[0] == 4'd8) begin
          luma_issue_kind = KIND_LUMA_ROW_END;
        end
      end
    endcase
    if (unit_count[0] == 2'd0) begin
      luma_issue_exists = !((beat_column == 2'd0) & beat_first_column);
      luma_issue_kind = KIND_NONE;
    end
  end

  // the luma QpP candidates come from the unit alone and the slot picks one
  // at the end, which keeps the slot decode out of the array reads. QpP has
  // no bypass of the input register, because every P-side block arrives
  // before the last block that its slot waits for.
  always_comb begin
    deferred_t  deferred;
    logic [1:0] g;
    logic [1:0] left;
    logic [6:0] qp_vertical_outer;
    logic [6:0] qp_vertical_inner;
    logic [6:0] qp_corner;
    deferred = {luma_deferred_qp_upper[luma_queued.row], luma_deferred_qp_lower[luma_queued.row],
                luma_deferred_bs_h[luma_queued.row], luma_deferred_offsets[luma_queued.row]};
    g = luma_queued.column;
    left = g - 2'd1;
    if (luma_q_deferred) begin
      luma_issue_bs = deferred.bs_h;
      luma_issue_qp_q = deferred.qp_upper;
      luma_issue_offsets = deferred.offsets;
    end else begin
      luma_issue_bs = luma_q_vertical ? luma_bs_v_at(luma_q_column, luma_q_block) : luma_bs_h_at(luma_q_column, luma_q_block);
      luma_issue_qp_q = luma_qp_at(luma_q_column, luma_q_block);
      luma_issue_offsets = luma_offsets_at(luma_q_column, luma_q_block);
    end

    if (g == 2'd0) begin
      qp_vertical_outer = slot_pointer[0][0] ? deferred.qp_lower : deferred.qp_upper;
      qp_corner = deferred_above_use[0];
    end else begin
      qp_vertical_outer = luma_qp[left][1];
      qp_corner = luma_qp_above[left][1];
    end
    qp_vertical_inner = luma_qp[g][0];
    case (slot_pointer[0])
      4'd0, 4'd1: luma_issue_qp_p = qp_vertical_outer;
      4'd2, 4'd3: luma_issue_qp_p = qp_vertical_inner;
      4'd4: luma_issue_qp_p = qp_corner;
      4'd5, 4'd6: luma_issue_qp_p = luma_qp_above[g][0];
      default: luma_issue_qp_p = luma_qp_above[g][1];
    endcase

    // an empty lane issues V0 of the unit whose block (0,0) is in the input register
    if (unit_count[0] == 2'd0) begin
      luma_issue_bs = beat_bs_v;
      luma_issue_qp_q = beat_qp;
      luma_issue_offsets = beat_offsets;
      luma_issue_qp_p = (beat_column == 2'd0) ? luma_deferred_qp_upper[beat_row] : luma_qp[beat_column - 2'd1][1];
    end
    luma_issue_active = luma_issue_exists & (luma_issue_bs != 2'd0);
  end

  logic       chroma_q_column;
  logic [2:0] chroma_q_block;
  logic       chroma_q_vertical;
  logic       chroma_q_deferred;
  logic       chroma_p_column;
  logic [2:0] chroma_p_block;
  logic [2:0] chroma_p_source;
  logic       chroma_above_column;
  logic [1:0] chroma_above_block;

  always_comb begin
    logic       g;
    logic       left_edge;
    logic       top_edge;
    logic [1:0] m;
    g = chroma_queued.column[0];
    left_edge = !g & chroma_queued.first_column;
    top_edge = (chroma_queued.row == 3'd0) & chroma_queued.first_row;
    m = 2'(slot_pointer[1] - 4'd5);
    chroma_q_column = g;
    chroma_q_block = 3'd0;
    chroma_q_vertical = 1'b0;
    chroma_q_deferred = 1'b0;
    chroma_p_column = g;
    chroma_p_block = 3'd0;
    chroma_p_source = SOURCE_ARRAY;
    chroma_above_column = g;
    chroma_above_block = m;
    chroma_issue_exists = 1'b1;
    chroma_issue_kind = KIND_NONE;
    case (slot_pointer[1])
      4'd0, 4'd1: begin
        chroma_q_block = {2'd0, slot_pointer[1][0]};
        chroma_q_vertical = 1'b1;
        chroma_p_column = 1'b0;
        chroma_p_block = {2'b11, slot_pointer[1][0]};
        if (!g) begin
          chroma_p_source = slot_pointer[1][0] ? SOURCE_LOWER : SOURCE_UPPER;
        end
        chroma_issue_exists = !left_edge & !(slot_pointer[1] == 4'd1 && chroma_queued.cut);
        if (!g && !chroma_queued.first_column && slot_pointer[1] == 4'd0) begin
          chroma_issue_kind = KIND_CHROMA_HELD_1;
        end
        if (!g && !chroma_queued.first_column && slot_pointer[1] == 4'd1 && !chroma_queued.cut) begin
          chroma_issue_kind = KIND_CHROMA_HELD_2;
        end
      end
      4'd2, 4'd3: begin
        chroma_q_block = {2'b10, slot_pointer[1][0]};
        chroma_q_vertical = 1'b1;
        chroma_p_block = {2'b01, slot_pointer[1][0]};
        chroma_issue_exists = !(slot_pointer[1] == 4'd3 && chroma_queued.cut);
        if (g && chroma_queued.last_column && (slot_pointer[1] == (chroma_queued.cut ? 4'd2 : 4'd3))) begin
          chroma_issue_kind = KIND_CHROMA_ROW_END_1;
        end
      end
      4'd4: begin
        chroma_q_column = 1'b0;
        chroma_q_block = 3'd6;
        chroma_above_column = 1'b0;
        chroma_above_block = 2'd3;
        chroma_q_deferred = !g;
        chroma_p_source = g ? SOURCE_ABOVE : SOURCE_CORNER;
        chroma_issue_exists = !left_edge & !top_edge;
        if (!left_edge && !g) begin
          chroma_issue_kind = KIND_CHROMA_HELD_PAIR;
        end
      end
      default: begin
        chroma_q_block = {m, 1'b0};
        chroma_p_source = SOURCE_ABOVE;
        chroma_issue_exists = !top_edge;
        if (slot_pointer[1] == 4'd7 && g && !chroma_queued.last_column) begin
          chroma_issue_kind = KIND_CHROMA_FLUSH;
        end
        if (slot_pointer[1] == 4'd8) begin
          chroma_issue_kind = KIND_CHROMA_ROW_END;
        end
      end
    endcase
    if (unit_count[1] == 2'd0) begin
      chroma_issue_exists = !(!beat_column[0] & beat_first_column);
      chroma_issue_kind = (!beat_column[0] & !beat_first_column) ? KIND_CHROMA_HELD_1 : KIND_NONE;
    end
  end

  always_comb begin
    deferred_t deferred;
    deferred = {chroma_deferred_qp_upper[chroma_queued.comp[1]][chroma_queued.row[1:0]],
                chroma_deferred_qp_lower[chroma_queued.comp[1]][chroma_queued.row[1:0]],
                chroma_deferred_bs_h[chroma_queued.comp[1]][chroma_queued.row[1:0]],
                chroma_deferred_offsets[chroma_queued.comp[1]][chroma_queued.row[1:0]]};
    if (chroma_q_deferred) begin
      chroma_issue_bs = deferred.bs_h;
      chroma_issue_qp_q = deferred.qp_upper;
      chroma_issue_offsets = deferred.offsets;
    end else begin
      chroma_issue_bs = chroma_q_vertical ? chroma_bs_v_at(chroma_q_column, chroma_q_block)
                                          : chroma_bs_h_at(chroma_q_column, chroma_q_block);
      chroma_issue_qp_q = chroma_qp_at(chroma_q_column, chroma_q_block);
      chroma_issue_offsets = chroma_offsets_at(chroma_q_column, chroma_q_block);
    end
    case (chroma_p_source)
      SOURCE_UPPER: chroma_issue_qp_p = deferred.qp_upper;
      SOURCE_LOWER: chroma_issue_qp_p = deferred.qp_lower;
      SOURCE_CORNER: chroma_issue_qp_p = deferred_above_use[1];
      SOURCE_ABOVE: chroma_issue_qp_p = chroma_qp_above[chroma_above_column][chroma_above_block];
      default: chroma_issue_qp_p = chroma_qp_at(chroma_p_column, chroma_p_block);
    endcase

    if (unit_count[1] == 2'd0) begin
      chroma_issue_bs = beat_bs_v;
      chroma_issue_qp_q = beat_qp;
      chroma_issue_offsets = beat_offsets;
      chroma_issue_qp_p = beat_column[0] ? chroma_qp[0][6] : chroma_deferred_qp_upper[beat_comp[1]][beat_row[1:0]];
    end
    chroma_issue_active = chroma_issue_exists & chroma_issue_bs[1];
  end

  // edge parameters, registered into RD
  dbf_edge_params #(.CHROMA(1'b0)) u_luma_params (
    .clk             (gated_clk),
    .enable          (issue[0] & issue_active[0]),
    .bs              (issue_bs[0]),
    .qp_p            (issue_qp_p[0]),
    .qp_q            (issue_qp_q[0]),
    .beta_offset     (issue_offsets[0][7:4]),
    .tc_offset       (issue_offsets[0][3:0]),
    .chroma_qp_offset(5'd0),
    .beta            (rd_luma_beta),
    .tc              (rd_luma_tc),
    .filter_on       (rd_luma_filter_on)
  );

  // chroma has no beta
  /* verilator lint_off PINCONNECTEMPTY */
  dbf_edge_params #(.CHROMA(1'b1)) u_chroma_params (
    .clk             (gated_clk),
    .enable          (issue[1] & issue_active[1]),
    .bs              (issue_bs[1]),
    .qp_p            (issue_qp_p[1]),
    .qp_q            (issue_qp_q[1]),
    .beta_offset     (issue_offsets[1][7:4]),
    .tc_offset       (issue_offsets[1][3:0]),
    .chroma_qp_offset(head_cr[1] ? cr_qp_offset : cb_qp_offset),
    .beta            (),
    .tc              (rd_chroma_tc),
    .filter_on       (rd_chroma_filter_on)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // slot pipeline from IS to S3
  typedef struct packed {
    logic [3:0]  kind;
    logic [1:0]  comp;
    logic [1:0]  column;
    logic [2:0]  row;
    logic        above;
    logic        bottom;
    logic        cut;
    logic        ctu_last_row;
  } record_t;

  record_t    issue_record [2];
  logic       stage_valid [2][4];
  record_t    stage_record [2][4];
  logic [3:0] rd_slot [2];
  logic [1:0] rd_column [2];
  logic       rd_active [2];
  logic       rd_cr;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_record
    unit_t unit;
    assign unit = head[lane];
    assign head_column[lane] = unit.column;
    assign head_cr[lane] = unit.comp[1];
    assign issue_record[lane] = {issue_kind[lane], unit.comp, unit.column, unit.row,
                                 (unit.row != 3'd0) | !unit.first_row,
                                 unit.bottom, unit.cut, unit.ctu_last_row};
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n | picture_start) begin
      for (int lane = 0; lane < 2; lane++) begin
        for (int s = 0; s < 4; s++) begin
          stage_valid[lane][s] <= 1'b0;
        end
      end
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        stage_valid[lane][0] <= issue[lane];
        for (int s = 1; s < 4; s++) begin
          stage_valid[lane][s] <= stage_valid[lane][s-1];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (issue[lane]) begin
        stage_record[lane][0] <= issue_record[lane];
        rd_slot[lane] <= slot_pointer[lane];
        rd_column[lane] <= head_column[lane];
        rd_active[lane] <= issue_active[lane];
      end
      for (int s = 1; s < 4; s++) begin
        if (stage_valid[lane][s-1]) begin
          stage_record[lane][s] <= stage_record[lane][s-1];
        end
      end
    end
    if (issue[1]) begin
      rd_cr <= head_cr[1];
    end
  end

  assign is_luma_issue = issue[0];
  assign is_luma_slot = slot_pointer[0];
  assign is_luma_column = head_column[0];
  assign is_chroma_issue = issue[1];
  assign is_chroma_slot = slot_pointer[1];
  assign is_chroma_column = head_column[1][0];
  assign is_chroma_cr = head_cr[1];

  assign rd_luma_active = stage_valid[0][0] & rd_active[0];
  assign rd_luma_slot = rd_slot[0];
  assign rd_luma_column = rd_column[0];
  assign rd_chroma_active = stage_valid[1][0] & rd_active[1];
  assign rd_chroma_slot = rd_slot[1];
  assign rd_chroma_column = rd_column[1][0];
  assign rd_chroma_cr = rd_cr;

  logic [32:0] hand_off [2];
  logic [21:0] flush [2];
  logic        hand_off_valid [2];
  logic        flush_valid [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane_out
    record_t r;
    assign r = stage_record[lane][3];
    assign hand_off_valid[lane] = stage_valid[lane][3] & (r.kind != KIND_NONE) & (r.kind < KIND_LUMA_FLUSH);
    assign flush_valid[lane] = stage_valid[lane][3] & (r.kind >= KIND_LUMA_FLUSH);
    assign hand_off[lane] = {r.kind, r.comp[1], r.column, r.row, r.above, r.bottom, r.cut, lane_ctu[lane], lane_slot[lane]};
    assign flush[lane] = {r.kind == KIND_CHROMA_FLUSH, r.comp[1], r.row, r.above, r.bottom, r.cut, r.ctu_last_row, lane_ctu[lane]};
  end

  assign luma_hand_off_valid = hand_off_valid[0];
  assign luma_hand_off = hand_off[0];
  assign chroma_hand_off_valid = hand_off_valid[1];
  assign chroma_hand_off = hand_off[1];
  assign luma_flush_valid = flush_valid[0];
  assign luma_flush = flush[0];
  assign chroma_flush_valid = flush_valid[1];
  assign chroma_flush = flush[1];

  logic pipeline_busy;
  always_comb begin
    pipeline_busy = 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      for (int s = 0; s < 4; s++) begin
        pipeline_busy = pipeline_busy | stage_valid[lane][s];
      end
    end
  end

  // the write-back of the last slot happens two cycles after S3
  logic [1:0] drain;
  always_ff @(posedge gated_clk) begin
    if (!rst_n | picture_start) begin
      drain <= 2'd0;
    end else begin
      drain <= {drain[0], pipeline_busy};
    end
  end

  assign schedule_idle = (unit_count[0] == 2'd0) & (unit_count[1] == 2'd0) & !pipeline_busy & (drain == 2'd0);

endmodule
