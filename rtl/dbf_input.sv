module dbf_input (
  input  logic         clk,
  input  logic         rst_n,

  // picture configuration
  input  logic         picture_start,
  input  logic [6:0]   width_ctus_minus1,
  input  logic [9:0]   height_rows8_minus1,

  // input stream
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [159:0] in_data,
  input  logic [1:0]   in_bs_v,
  input  logic [1:0]   in_bs_h,
  input  logic [6:0]   in_qp,
  input  logic [3:0]   in_beta_offset,
  input  logic [3:0]   in_tc_offset,

  // admission status
  input  logic         luma_lane_space,
  input  logic         chroma_lane_space,
  input  logic [3:0]   collect_column_release,
  input  logic         flush_column_release,
  input  logic         collect_rows_release,
  input  logic         flush_rows_release,
  input  logic         held_program_done,
  input  logic         lb_done,
  input  logic         schedule_idle,
  input  logic         collect_idle,
  input  logic         flush_idle,
  input  logic         tile_taken,

  // registered beat
  output logic         beat_valid,
  output logic         context_beat_valid,
  output logic [159:0] beat_data,
  output logic [1:0]   beat_bs_v,
  output logic [1:0]   beat_bs_h,
  output logic [6:0]   beat_qp,
  output logic [7:0]   beat_offsets,
  output logic [1:0]   beat_comp,
  output logic [1:0]   beat_column,
  output logic [2:0]   beat_row,
  output logic [2:0]   beat_block,
  output logic         beat_unit_start,
  output logic         beat_first_column,
  output logic         beat_last_column,
  output logic         beat_first_row,
  output logic         beat_bottom,
  output logic         beat_cut,
  output logic         beat_ctu_last_row,
  output logic [12:0]  beat_ctu,
  output logic [6:0]   beat_slot,
  output logic [3:0][7:0] beat_luma_block,
  output logic [1:0][7:0] beat_chroma_quarters,

  // line buffer program at a CTU start
  output logic         lb_start,
  output logic         lb_write,
  output logic [6:0]   lb_write_column,
  output logic         lb_write_last_column,
  output logic         lb_read,
  output logic [6:0]   lb_read_column,
  output logic         lb_read_last_column,

  output logic         front_done
);

  // position of the next beat
  logic [6:0] column;
  logic [6:0] row;
  logic [1:0] comp;
  logic [2:0] unit_row;
  logic [1:0] unit_column;
  logic [2:0] arrival;
  logic [3:0] rows8;
  logic [9:0] rows8_left;
  logic [12:0] ctu;
  logic [6:0] slot;
  logic        accepting;
  logic        all_beats_accepted;

  logic       last_column;
  logic       last_row;
  logic [2:0] unit_rows_minus1;
  logic       cut_row;
  logic       cut;
  logic [1:0] unit_columns_minus1;
  logic [2:0] unit_blocks_minus1;
  logic       last_block;
  logic       last_unit_column;
  logic       last_unit_row;
  logic       last_comp;
  logic       last_ctu;
  logic [2:0] block;

  assign last_column = column == width_ctus_minus1;
  assign last_row = rows8_left <= 10'd8;
  assign unit_rows_minus1 = (comp == 2'd0) ? 3'(rows8 - 4'd1) : 3'((rows8 - 4'd1) >> 1);
  assign cut_row = (comp != 2'd0) & rows8[0];
  assign cut = cut_row & (unit_row == unit_rows_minus1);
  assign unit_columns_minus1 = (comp == 2'd0) ? 2'd3 : 2'd1;
  assign unit_blocks_minus1 = cut ? 3'd3 : 3'd7;
  assign last_block = arrival == unit_blocks_minus1;
  assign last_unit_column = unit_column == unit_columns_minus1;
  assign last_unit_row = unit_row == unit_rows_minus1;
  assign last_comp = comp == 2'd2;
  assign last_ctu = last_column & last_row;
  assign block = cut ? {arrival[1:0], 1'b0} : arrival;

  // beat acceptance
  // The CTU step of the position (column, row, rows of 8, CTU number and
  // slot) lands a cycle after the CTU's last block, to keep in_valid off
  // those counters. in_ready is low in that cycle, because the next CTU
  // waits for the line-buffer program.
  logic ctu_advance;
  logic boundary_advance;
  logic boundary_leave;
  logic ready;
  logic pending_boundary;
  logic boundary_started;
  logic picture_open;
  logic front_busy;

  assign in_ready = ready & rst_n;
  assign accepting = in_valid & in_ready;

  // unit classes: tile groups, backlog limit and pause
  typedef struct packed {
    logic [5:0] limit;
    logic [5:0] gain;
    logic [5:0] floor;
    logic [2:0] tiles;
    logic [2:0] pause_block;
    logic       pause;
    logic [3:0] pause_gap;
  } class_t;

  // a unit's tile groups (hand-off cycle r_i after block (0,0), n_i tiles)
  // set the forecast to max(F + 4n, r_1 + 4(n_1 + n_2 + n_3),
  // r_2 + 4(n_2 + n_3), r_3 + 4n_3), and as the update lands two cycles after
  // block (0,0), gain and floor are those sums minus one and two
  function automatic class_t class_of(
    input logic chroma,
    input logic column_zero,
    input logic first_ctu_column,
    input logic at_top,
    input logic at_bottom,
    input logic at_row_end,
    input logic at_cut
  );
    class_t k;
    k = '0;
    k.limit = 6'd63;
    if (!chroma) begin
      if (at_row_end & at_bottom) begin
        k.limit = at_top ? 6'd16 : 6'd10;
        k.tiles = at_top ? 3'd4 : 3'd6;
        k.gain = at_top ? 6'd15 : 6'd23;
        k.floor = at_top ? 6'd24 : 6'd32;
        k.pause = 1'b1;
        k.pause_block = 3'd6;
        k.pause_gap = 4'd9;
      end else if (at_row_end) begin
        k.limit = at_top ? 6'd20 : 6'd14;
        k.tiles = at_top ? 3'd2 : 3'd4;
        k.gain = at_top ? 6'd7 : 6'd15;
        k.floor = at_top ? 6'd19 : 6'd27;
      end else if (!(column_zero & first_ctu_column)) begin
        if (at_bottom) begin
          k.limit = at_top ? 6'd16 : 6'd12;
          k.tiles = at_top ? 3'd2 : 3'd3;
          k.gain = at_top ? 6'd7 : 6'd11;
          k.floor = at_top ? 6'd16 : 6'd20;
        end else begin
          k.limit = at_top ? 6'd20 : 6'd16;
          k.tiles = at_top ? 3'd1 : 3'd2;
          k.gain = at_top ? 6'd3 : 6'd7;
          k.floor = at_top ? 6'd15 : 6'd19;
        end
      end
    end else if (column_zero & !first_ctu_column) begin
      if (at_cut) begin
        k.limit = at_top ? 6'd16 : 6'd12;
        k.tiles = at_top ? 3'd2 : 3'd3;
        k.gain = at_top ? 6'd7 : 6'd11;
        k.floor = at_top ? 6'd13 : 6'd17;
      end else if (at_bottom) begin
        k.limit = at_top ? 6'd11 : 6'd7;
        k.tiles = at_top ? 3'd4 : 3'd5;
        k.gain = at_top ? 6'd15 : 6'd19;
        k.floor = at_top ? 6'd21 : 6'd25;
        k.pause = 1'b1;
        k.pause_block = 3'd1;
        k.pause_gap = 4'd3;
      end else begin
        k.limit = at_top ? 6'd12 : 6'd8;
        k.tiles = at_top ? 3'd3 : 3'd4;
        k.gain = at_top ? 6'd11 : 6'd15;
        k.floor = at_top ? 6'd17 : 6'd21;
      end
    end else if (at_row_end) begin
      if (at_cut) begin
        k.limit = at_top ? 6'd19 : 6'd15;
        k.tiles = at_top ? 3'd2 : 3'd3;
        k.gain = at_top ? 6'd7 : 6'd11;
        k.floor = at_top ? 6'd19 : 6'd23;
      end else if (at_bottom) begin
        k.limit = at_top ? 6'd18 : 6'd14;
        k.tiles = at_top ? 3'd4 : 3'd5;
        k.gain = at_top ? 6'd15 : 6'd19;
        k.floor = at_top ? 6'd28 : 6'd32;
        k.pause = 1'b1;
        k.pause_block = 3'd7;
        k.pause_gap = 4'd10;
      end else begin
        k.limit = at_top ? 6'd19 : 6'd15;
        k.tiles = at_top ? 3'd3 : 3'd4;
        k.gain = at_top ? 6'd11 : 6'd15;
        k.floor = at_top ? 6'd24 : 6'd28;
      end
    end
    return k;
  endfunction

  logic   top;
  logic   bottom;
  logic   held;
  logic   row_end;
  class_t unit_class;

  assign top = (unit_row == 3'd0) & (row == 7'd0);
  assign bottom = last_row & last_unit_row;
  assign held = (unit_column == 2'd0) & (column != 7'd0);
  assign row_end = last_column & last_unit_column;
  assign unit_class = class_of(comp != 2'd0, unit_column == 2'd0, column == 7'd0, top, bottom, row_end, cut);

  // position of the next unit
  logic [6:0] column_step;
  logic [6:0] row_step;
  logic [1:0] comp_step;
  logic [2:0] unit_row_step;
  logic [1:0] unit_column_step;
  logic       ctu_step;
  logic       row_wrap;

  always_comb begin
    column_step = column;
    row_step = row;
    comp_step = comp;
    unit_row_step = unit_row;
    unit_column_step = unit_column + 2'd1;
    ctu_step = 1'b0;
    row_wrap = 1'b0;
    if (last_unit_column) begin
      unit_column_step = 2'd0;
      unit_row_step = unit_row + 3'd1;
      if (last_unit_row) begin
        unit_row_step = 3'd0;
        comp_step = comp + 2'd1;
        if (last_comp) begin
          comp_step = 2'd0;
          ctu_step = 1'b1;
          column_step = column + 7'd1;
          if (last_column) begin
            column_step = 7'd0;
            row_step = row + 7'd1;
            row_wrap = 1'b1;
          end
        end
      end
    end
  end

  logic [3:0] step_rows8;
  logic       step_last_row;
  logic [2:0] step_unit_rows_minus1;
  logic       step_last_unit_row;

  assign step_rows8 = row_wrap ? ((rows8_left - 10'd8 <= 10'd8) ? 4'(rows8_left - 10'd8) : 4'd8) : rows8;
  assign step_last_row = row_wrap ? (rows8_left - 10'd8 <= 10'd8) : last_row;
  assign step_unit_rows_minus1 = (comp_step == 2'd0) ? 3'(step_rows8 - 4'd1) : 3'((step_rows8 - 4'd1) >> 1);
  assign step_last_unit_row = unit_row_step == step_unit_rows_minus1;

  // the next unit's rules are registered, because they are only needed when
  // the current unit's last block is accepted, at least three cycles after
  // the current unit's position was set
  logic   next_valid;
  logic   next_chroma;
  logic   next_column_zero;
  logic   next_held;
  logic   next_ctu_start;
  logic [1:0] next_column;
  logic [5:0] next_limit;
  class_t step_class;

  assign step_class = class_of(comp_step != 2'd0, unit_column_step == 2'd0, column_step == 7'd0,
                               (unit_row_step == 3'd0) & (row_step == 7'd0),
                               step_last_row & step_last_unit_row,
                               (column_step == width_ctus_minus1) & (unit_column_step == ((comp_step == 2'd0) ? 2'd3 : 2'd1)),
                               (comp_step != 2'd0) & step_rows8[0] & step_last_unit_row);

  always_ff @(posedge clk) begin
    next_valid <= !(last_ctu & last_comp & last_unit_row & last_unit_column);
    next_chroma <= comp_step != 2'd0;
    next_column_zero <= unit_column_step == 2'd0;
    next_held <= (unit_column_step == 2'd0) & (column_step != 7'd0);
    next_ctu_start <= ctu_step;
    next_column <= unit_column_step;
    next_limit <= step_class.limit;
  end

  // compressor backlog forecast, in cycles until the compressor can take a
  // new tile, with a floor of four cycles for each queued tile after the
  // first
  logic [5:0] backlog;
  logic [5:0] backlog_less;
  logic [4:0] tiles_open;
  logic [5:0] tiles_floor;
  logic       update_pending;
  logic [3:0] gap;
  logic       unit_accept;

  assign unit_accept = accepting & (arrival == 3'd0);

  // A unit's tiles, its backlog update and its use of a held read program
  // are booked a cycle after its block (0,0), from update_pending and
  // held_started, so that in_valid meets no adder. The unit's class is still
  // in place then, and none of these counts is read again before the unit's
  // last block.
  logic [4:0] tiles_open_held;
  logic       held_started;

  assign tiles_open_held = tiles_open - (tile_taken ? 5'd1 : 5'd0);
  assign backlog_less = (backlog == 6'd0) ? 6'd0 : backlog - 6'd1;

  function automatic logic backlog_fits(input logic [5:0] limit);
    return (backlog_less <= limit) & (tiles_floor <= limit);
  endfunction

  // unit admission rules
  logic [3:0] column_free;
  logic       rows_free;
  logic [1:0] held_ready;
  logic       boundary_done;
  logic [1:0] held_count;

  assign held_count = held_ready + (held_program_done ? 2'd1 : 2'd0);

  function automatic logic unit_fits(input logic chroma, input logic [1:0] g, input logic column_zero, input logic at_held);
    logic fits;
    fits = chroma ? (chroma_lane_space & (!column_zero | rows_free)) : (luma_lane_space & column_free[g]);
    if (at_held) begin
      fits = fits & (held_count != 2'd0);
    end
    return fits;
  endfunction

  // in_ready is computed for both outcomes of this cycle
  logic [3:0] gap_next;
  logic       pause_here;
  logic       pause_after;
  logic       admit_if_accept;
  logic       admit_if_hold;

  logic [3:0] gap_held;
  logic [3:0] gap_accepted;

  assign gap_held = (gap == 4'd15) ? gap : gap + 4'd1;
  assign gap_accepted = (arrival == 3'd0) ? 4'd1 : gap_held;
  assign gap_next = unit_accept ? 4'd1 : gap_held;
  assign pause_here = unit_class.pause & (arrival == unit_class.pause_block) & (gap_held < unit_class.pause_gap);
  assign pause_after = unit_class.pause & (arrival + 3'd1 == unit_class.pause_block) & (gap_accepted < unit_class.pause_gap);

  assign admit_if_accept = last_block ? (next_valid & !next_ctu_start & backlog_fits(next_limit)
                                         & unit_fits(next_chroma, next_column, next_column_zero, next_held))
                                      : !pause_after;
  assign admit_if_hold = picture_open & ((arrival == 3'd0)
                                         ? (backlog_fits(unit_class.limit)
                                            & unit_fits(comp != 2'd0, unit_column, unit_column == 2'd0, held)
                                            & (!pending_boundary | boundary_done | lb_done) & !boundary_advance)
                                         : !pause_here);

  // position and counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      picture_open <= 1'b0;
      front_busy <= 1'b0;
      column <= 7'd0;
      row <= 7'd0;
      comp <= 2'd0;
      unit_row <= 3'd0;
      unit_column <= 2'd0;
      arrival <= 3'd0;
      ctu <= 13'd0;
      slot <= 7'd0;
      ctu_advance <= 1'b0;
      backlog <= 6'd0;
      tiles_open <= 5'd0;
      update_pending <= 1'b0;
      held_started <= 1'b0;
      gap <= 4'd15;
      held_ready <= 2'd0;
      all_beats_accepted <= 1'b0;
    end else if (picture_start) begin
      ready <= 1'b1;
      picture_open <= 1'b1;
      front_busy <= 1'b1;
      column <= 7'd0;
      row <= 7'd0;
      comp <= 2'd0;
      unit_row <= 3'd0;
      unit_column <= 2'd0;
      arrival <= 3'd0;
      ctu <= 13'd0;
      slot <= 7'd0;
      ctu_advance <= 1'b0;
      backlog <= 6'd0;
      tiles_open <= 5'd0;
      update_pending <= 1'b0;
      held_started <= 1'b0;
      gap <= 4'd15;
      held_ready <= 2'd0;
      all_beats_accepted <= 1'b0;
    end else begin
      ready <= accepting ? admit_if_accept : admit_if_hold;
      gap <= gap_next;
      held_started <= unit_accept & held;
      held_ready <= held_count - (held_started ? 2'd1 : 2'd0);
      update_pending <= unit_accept & (unit_class.tiles != 3'd0);
      backlog <= update_pending ? ((backlog + unit_class.gain > unit_class.floor) ? backlog + unit_class.gain : unit_class.floor)
                                : backlog_less;
      tiles_open <= update_pending ? tiles_open_held + 5'(unit_class.tiles) : tiles_open_held;
      ctu_advance <= accepting & last_block & ctu_step;
      if (ctu_advance) begin
        column <= last_column ? 7'd0 : column + 7'd1;
        if (last_column) begin
          row <= row + 7'd1;
        end
        ctu <= ctu + 13'd1;
        slot <= (slot == 7'd121) ? 7'd0 : slot + 7'd1;
      end
      if (accepting) begin
        arrival <= last_block ? 3'd0 : arrival + 3'd1;
        if (last_block) begin
          comp <= comp_step;
          unit_row <= unit_row_step;
          unit_column <= unit_column_step;
          if (!next_valid) begin
            picture_open <= 1'b0;
            all_beats_accepted <= 1'b1;
          end
        end
      end
      if (all_beats_accepted & schedule_idle & collect_idle & flush_idle) begin
        front_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    tiles_floor <= (tiles_open == 5'd0) ? 6'd0 : 6'({tiles_open - 5'd1, 2'b00});
  end

  // rows of 8 in the current CTU row
  always_ff @(posedge clk) begin
    if (picture_start) begin
      rows8_left <= height_rows8_minus1 + 10'd1;
      rows8 <= (height_rows8_minus1 < 10'd8) ? 4'(height_rows8_minus1 + 10'd1) : 4'd8;
    end else if (ctu_advance & last_column) begin
      rows8_left <= rows8_left - 10'd8;
      rows8 <= (rows8_left - 10'd8 <= 10'd8) ? 4'(rows8_left - 10'd8) : 4'd8;
    end
  end

  // column and chroma row releases
  always_ff @(posedge clk) begin
    if (!rst_n | picture_start) begin
      column_free <= 4'b1111;
      rows_free <= 1'b1;
    end else begin
      for (int g = 0; g < 4; g++) begin
        if (accepting & (arrival == 3'd0) & (comp == 2'd0) & (unit_column == 2'(g))) begin
          column_free[g] <= 1'b0;
        end else if (collect_column_release[g] | (g == 3 && flush_column_release)) begin
          column_free[g] <= 1'b1;
        end
      end
      if (accepting & (arrival == 3'd0) & (comp != 2'd0) & (unit_column == 2'd0)) begin
        rows_free <= 1'b0;
      end else if (collect_rows_release | flush_rows_release) begin
        rows_free <= 1'b1;
      end
    end
  end

  // CTU boundary: the previous CTU's rows 60 to 63 are written to the line
  // buffer and the next CTU's rows above are read, before the next CTU starts.
  // The boundary is opened and left a cycle after the beats that cause it,
  // from registered flags, so in_valid stays off these registers.
  logic lb_needed;
  logic [6:0] previous_column;
  logic       previous_last_column;
  logic       previous_writes;

  always_ff @(posedge clk) begin
    if (!rst_n | picture_start) begin
      pending_boundary <= 1'b0;
      boundary_started <= 1'b0;
      boundary_done <= 1'b0;
      boundary_advance <= 1'b0;
      boundary_leave <= 1'b0;
      lb_start <= 1'b0;
    end else begin
      lb_start <= 1'b0;
      boundary_advance <= accepting & last_block & ctu_step & next_valid;
      boundary_leave <= accepting & (arrival == 3'd0) & pending_boundary;
      if (boundary_advance) begin
        pending_boundary <= 1'b1;
        boundary_started <= 1'b0;
        boundary_done <= 1'b0;
        previous_column <= column;
        previous_last_column <= last_column;
        previous_writes <= !last_row;
      end else if (pending_boundary & !boundary_started & !boundary_done & schedule_idle & collect_idle & flush_idle) begin
        if (lb_needed) begin
          boundary_started <= 1'b1;
          lb_start <= 1'b1;
        end else begin
          boundary_done <= 1'b1;
        end
      end else if (lb_done) begin
        boundary_done <= 1'b1;
      end
      if (boundary_leave) begin
        pending_boundary <= 1'b0;
        boundary_done <= 1'b0;
      end
    end
  end

  assign front_done = !front_busy;

  assign lb_needed = previous_writes | (row != 7'd0);
  assign lb_write = previous_writes;
  assign lb_write_column = previous_column;
  assign lb_write_last_column = previous_last_column;
  assign lb_read = row != 7'd0;
  assign lb_read_column = column;
  assign lb_read_last_column = last_column;

  // input register
  // The unit has no coarse clock gate, because a beat after a quiet spell
  // must be taken in the cycle in_valid rises, and a gate opened from the
  // port missed its gating check by 360 ps behind the tree's insertion
  // delay. The context takes its own copy of beat_valid, so that neither
  // copy's net spans the core.
  always_ff @(posedge clk) begin
    if (!rst_n | picture_start) begin
      beat_valid <= 1'b0;
      context_beat_valid <= 1'b0;
    end else begin
      beat_valid <= accepting;
      context_beat_valid <= accepting;
    end
  end

  // the input register loads whenever in_ready is high, so that in_valid
  // drives only beat_valid and the counters; every reader qualifies the
  // register with beat_valid
  always_ff @(posedge clk) begin
    if (in_ready) begin
      beat_data <= in_data;
      beat_bs_v <= in_bs_v;
      beat_bs_h <= in_bs_h;
      beat_qp <= in_qp;
      beat_offsets <= {in_beta_offset, in_tc_offset};
      beat_comp <= comp;
      beat_column <= unit_column;
      beat_row <= unit_row;
      beat_block <= block;
      beat_unit_start <= arrival == 3'd0;
      beat_first_column <= column == 7'd0;
      beat_last_column <= last_column;
      beat_first_row <= row == 7'd0;
      beat_bottom <= last_row & last_unit_row;
      beat_cut <= cut;
      beat_ctu_last_row <= last_unit_row;
      beat_ctu <= ctu;
      beat_slot <= slot;
    end
  end

  // context write selects
  // The context's luma blocks and chroma quarters take a beat through these
  // one-hot selects, decoded here from the position counters in the cycle
  // the beat is registered. Decoded in the context from the encoded fields,
  // they left the block registers' enables 80 ps short at placement.
  // Icarus 13 rejects a bit select behind a variable index into a packed
  // array, so each row is built in a variable and written whole.
  always_ff @(posedge clk) begin
    logic [7:0] blocks;
    logic [7:0] quarters;
    if (in_ready) begin
      for (int c = 0; c < 4; c++) begin
        for (int b = 0; b < 8; b++) begin
          blocks[b] = (comp == 2'd0) & (unit_column == 2'(c)) & (block == 3'(b));
        end
        beat_luma_block[c] <= blocks;
      end
      for (int p = 0; p < 2; p++) begin
        for (int g = 0; g < 8; g++) begin
          quarters[g] = (comp != 2'd0) & (block[0] == 1'(p)) & ({unit_column[0], block[2:1]} == 3'(g));
        end
        beat_chroma_quarters[p] <= quarters;
      end
    end
  end

endmodule
