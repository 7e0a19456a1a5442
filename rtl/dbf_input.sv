module dbf_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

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

  // line buffer program at a CTU start
  output logic         lb_start,
  output logic         lb_write,
  output logic [6:0]   lb_write_column,
  output logic         lb_write_last_column,
  output logic         lb_read,
  output logic [6:0]   lb_read_column,
  output logic         lb_read_last_column,

  output logic         front_busy,
  output logic         front_done
);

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
  logic ready;
  logic pending_boundary;
  logic boundary_started;
  logic picture_open;

  assign in_ready = ready & rst_n;
  assign accepting = in_valid & in_ready;

  // unit class of the next beat
  logic        top;
  logic        bottom;
  logic        held;
  logic        row_end;
  logic [5:0]  group_ready [3];
  logic [2:0]  group_count [3];
  logic [5:0]  backlog_limit;
  logic [3:0]  pause_block;
  logic [3:0]  pause_gap;
  logic [4:0]  unit_tiles;

  assign top = (unit_row == 3'd0) & (row == 7'd0);
  assign bottom = last_row & last_unit_row;
  assign held = (unit_column == 2'd0) & (column != 7'd0);
  assign row_end = last_column & last_unit_column;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      group_ready[i] = 6'd0;
      group_count[i] = 3'd0;
    end
    backlog_limit = 6'd63;
    pause_block = 4'd8;
    pause_gap = 4'd0;

    if (comp == 2'd0) begin
      if (row_end & bottom) begin
        group_ready[0] = 6'd10;
        group_count[0] = 3'd1;
        group_ready[1] = 6'd13;
        group_count[1] = top ? 3'd1 : 3'd2;
        group_ready[2] = 6'd17;
        group_count[2] = top ? 3'd2 : 3'd3;
        backlog_limit = top ? 6'd16 : 6'd10;
        pause_block = 4'd6;
        pause_gap = 4'd9;
      end else if (row_end) begin
        group_ready[0] = 6'd13;
        group_count[0] = top ? 3'd1 : 3'd2;
        group_ready[1] = 6'd17;
        group_count[1] = top ? 3'd1 : 3'd2;
        backlog_limit = top ? 6'd20 : 6'd14;
      end else if (!(held == 1'b0 & unit_column == 2'd0)) begin
        if (bottom) begin
          group_ready[0] = 6'd10;
          group_count[0] = 3'd1;
          group_ready[1] = 6'd13;
          group_count[1] = top ? 3'd1 : 3'd2;
          backlog_limit = top ? 6'd16 : 6'd12;
        end else begin
          group_ready[0] = 6'd13;
          group_count[0] = top ? 3'd1 : 3'd2;
          backlog_limit = top ? 6'd20 : 6'd16;
        end
      end
    end else if (held) begin
      if (cut) begin
        group_ready[0] = 6'd7;
        group_count[0] = 3'd1;
        group_ready[1] = 6'd11;
        group_count[1] = top ? 3'd1 : 3'd2;
        backlog_limit = top ? 6'd16 : 6'd12;
      end else if (bottom) begin
        group_ready[0] = 6'd7;
        group_count[0] = 3'd1;
        group_ready[1] = 6'd10;
        group_count[1] = 3'd1;
        group_ready[2] = 6'd15;
        group_count[2] = top ? 3'd2 : 3'd3;
        backlog_limit = top ? 6'd11 : 6'd7;
        pause_block = 4'd1;
        pause_gap = 4'd3;
      end else begin
        group_ready[0] = 6'd7;
        group_count[0] = 3'd1;
        group_ready[1] = 6'd8;
        group_count[1] = 3'd1;
        group_ready[2] = 6'd13;
        group_count[2] = top ? 3'd1 : 3'd2;
        backlog_limit = top ? 6'd12 : 6'd8;
      end
    end else if (row_end) begin
      if (cut) begin
        group_ready[0] = 6'd11;
        group_count[0] = 3'd1;
        group_ready[1] = 6'd17;
        group_count[1] = top ? 3'd1 : 3'd2;
        backlog_limit = top ? 6'd19 : 6'd15;
      end else if (bottom) begin
        group_ready[0] = 6'd13;
        group_count[0] = 3'd1;
        group_ready[1] = 6'd18;
        group_count[1] = top ? 3'd3 : 3'd4;
        backlog_limit = top ? 6'd18 : 6'd14;
        pause_block = 4'd7;
        pause_gap = 4'd10;
      end else begin
        group_ready[0] = 6'd13;
        group_count[0] = 3'd1;
        group_ready[1] = 6'd18;
        group_count[1] = top ? 3'd2 : 3'd3;
        backlog_limit = top ? 6'd19 : 6'd15;
      end
    end
  end

  assign unit_tiles = 5'(group_count[0]) + 5'(group_count[1]) + 5'(group_count[2]);

  // compressor backlog forecast
  logic [5:0] backlog;
  logic [5:0] backlog_after_unit;
  logic [5:0] backlog_step [4];
  logic [4:0] tiles_open;
  logic [4:0] tiles_open_next;
  logic [5:0] backlog_floor;
  logic [5:0] backlog_next;
  logic [3:0] gap;
  logic       unit_accept;

  assign backlog_step[0] = backlog;
  for (genvar i = 0; i < 3; i++) begin : g_group
    logic [5:0] start;
    assign start = (backlog_step[i] > group_ready[i]) ? backlog_step[i] : group_ready[i];
    assign backlog_step[i+1] = (group_count[i] == 3'd0) ? backlog_step[i] : 6'(start + {1'b0, group_count[i], 2'b00});
  end
  assign backlog_after_unit = backlog_step[3];

  assign unit_accept = accepting & (arrival == 3'd0);
  assign tiles_open_next = tiles_open + (unit_accept ? unit_tiles : 5'd0) - (tile_taken ? 5'd1 : 5'd0);
  assign backlog_floor = (tiles_open_next == 5'd0) ? 6'd0 : 6'({tiles_open_next - 5'd1, 2'b00});

  always_comb begin
    logic [5:0] base;
    base = unit_accept ? backlog_after_unit : backlog;
    base = (base == 6'd0) ? 6'd0 : base - 6'd1;
    backlog_next = (base > backlog_floor) ? base : backlog_floor;
  end

  // admission rules for a candidate position
  logic [3:0] column_free;
  logic       rows_free;
  logic [1:0] held_ready;
  logic       boundary_done;

  function automatic logic admit(
    input logic       valid_position,
    input logic [2:0] at_arrival,
    input logic [1:0] at_comp,
    input logic [1:0] at_unit_column,
    input logic       at_held,
    input logic       at_first_ctu_unit,
    input logic [5:0] at_backlog,
    input logic [5:0] at_limit,
    input logic [3:0] at_pause_block,
    input logic [3:0] at_pause_gap,
    input logic [3:0] at_gap,
    input logic       at_boundary_done,
    input logic [1:0] at_held_ready
  );
    logic allowed;
    allowed = valid_position;
    if (at_arrival == 3'd0) begin
      if (at_comp == 2'd0) begin
        allowed = allowed & luma_lane_space & column_free[at_unit_column];
      end else begin
        allowed = allowed & chroma_lane_space;
        if (at_unit_column == 2'd0) begin
          allowed = allowed & rows_free;
        end
      end
      if (at_held) begin
        allowed = allowed & (at_held_ready != 2'd0);
      end
      if (at_first_ctu_unit) begin
        allowed = allowed & at_boundary_done;
      end
      allowed = allowed & (at_backlog <= at_limit);
    end else if ({1'b0, at_arrival} == at_pause_block) begin
      allowed = allowed & (at_gap >= at_pause_gap);
    end
    return allowed;
  endfunction

  // next position after an accepted beat
  logic [6:0] column_step;
  logic [6:0] row_step;
  logic [1:0] comp_step;
  logic [2:0] unit_row_step;
  logic [1:0] unit_column_step;
  logic [2:0] arrival_step;
  logic       ctu_step;
  logic       row_wrap;

  always_comb begin
    column_step = column;
    row_step = row;
    comp_step = comp;
    unit_row_step = unit_row;
    unit_column_step = unit_column;
    arrival_step = arrival + 3'd1;
    ctu_step = 1'b0;
    row_wrap = 1'b0;
    if (last_block) begin
      arrival_step = 3'd0;
      unit_column_step = unit_column + 2'd1;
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
  end

  // class of the position after the step, for the candidate that accepts now
  logic       step_held;
  logic       step_first_ctu_unit;
  logic [5:0] step_limit;
  logic [3:0] step_pause_block;
  logic [3:0] step_pause_gap;
  logic       step_valid;
  logic       admit_if_accept;
  logic       admit_if_hold;
  logic [3:0] gap_next;

  // the unit after a finished unit is always a unit start, so its class is
  // recomputed from the stepped position in the next cycle; only its start
  // rules are needed here
  logic       step_last_column;
  logic       step_cut;
  logic       step_bottom;
  logic       step_top;
  logic       step_row_end;
  logic [2:0] step_unit_rows_minus1;
  logic [3:0] step_rows8;
  logic       step_last_row;

  assign step_rows8 = row_wrap ? ((rows8_left - 10'd8 <= 10'd8) ? 4'(rows8_left - 10'd8) : 4'd8) : rows8;
  assign step_last_row = row_wrap ? (rows8_left - 10'd8 <= 10'd8) : last_row;
  assign step_last_column = column_step == width_ctus_minus1;
  assign step_unit_rows_minus1 = (comp_step == 2'd0) ? 3'(step_rows8 - 4'd1) : 3'((step_rows8 - 4'd1) >> 1);
  assign step_cut = (comp_step != 2'd0) & step_rows8[0] & (unit_row_step == step_unit_rows_minus1);
  assign step_bottom = step_last_row & (unit_row_step == step_unit_rows_minus1);
  assign step_top = (unit_row_step == 3'd0) & (row_step == 7'd0);
  assign step_row_end = step_last_column & (unit_column_step == ((comp_step == 2'd0) ? 2'd3 : 2'd1));
  assign step_held = (unit_column_step == 2'd0) & (column_step != 7'd0);
  assign step_first_ctu_unit = ctu_step;
  assign step_valid = !(last_ctu & last_comp & last_unit_row & last_unit_column & last_block);

  // The stepped unit's backlog limit is only needed when the step starts a
  // unit; a pause inside a unit keeps its own class.
  logic [5:0] limit_of_step;
  always_comb begin
    limit_of_step = 6'd63;
    if (comp_step == 2'd0) begin
      if (step_row_end & step_bottom) begin
        limit_of_step = step_top ? 6'd16 : 6'd10;
      end else if (step_row_end) begin
        limit_of_step = step_top ? 6'd20 : 6'd14;
      end else if (!(unit_column_step == 2'd0 & column_step == 7'd0)) begin
        if (step_bottom) begin
          limit_of_step = step_top ? 6'd16 : 6'd12;
        end else begin
          limit_of_step = step_top ? 6'd20 : 6'd16;
        end
      end
    end else if (step_held) begin
      if (step_cut) begin
        limit_of_step = step_top ? 6'd16 : 6'd12;
      end else if (step_bottom) begin
        limit_of_step = step_top ? 6'd11 : 6'd7;
      end else begin
        limit_of_step = step_top ? 6'd12 : 6'd8;
      end
    end else if (step_row_end) begin
      if (step_cut) begin
        limit_of_step = step_top ? 6'd19 : 6'd15;
      end else if (step_bottom) begin
        limit_of_step = step_top ? 6'd18 : 6'd14;
      end else begin
        limit_of_step = step_top ? 6'd19 : 6'd15;
      end
    end
  end

  assign step_limit = last_block ? limit_of_step : backlog_limit;
  assign step_pause_block = last_block ? 4'd8 : pause_block;
  assign step_pause_gap = pause_gap;
  assign gap_next = (arrival == 3'd0 & accepting) ? 4'd1 : ((gap == 4'd15) ? gap : gap + 4'd1);

  logic [1:0] held_ready_if_accept;
  logic [1:0] held_ready_if_hold;
  logic [1:0] held_ready_base;
  logic       held_start;

  assign held_start = accepting & (arrival == 3'd0) & held;
  assign held_ready_base = held_ready + (held_program_done ? 2'd1 : 2'd0);
  assign held_ready_if_accept = held_ready_base - (held_start ? 2'd1 : 2'd0);
  assign held_ready_if_hold = held_ready_base;

  assign admit_if_accept = admit(step_valid, arrival_step, comp_step, unit_column_step, step_held,
                                 step_first_ctu_unit, backlog_next, step_limit, step_pause_block,
                                 step_pause_gap, gap_next, 1'b0, held_ready_if_accept);
  assign admit_if_hold = admit(picture_open, arrival, comp, unit_column, held,
                               pending_boundary, backlog_next, backlog_limit, pause_block,
                               pause_gap, gap_next, boundary_done | lb_done, held_ready_if_hold);

  // position and counters
  always_ff @(posedge gated_clk) begin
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
      backlog <= 6'd0;
      tiles_open <= 5'd0;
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
      backlog <= 6'd0;
      tiles_open <= 5'd0;
      gap <= 4'd15;
      held_ready <= 2'd0;
      all_beats_accepted <= 1'b0;
    end else begin
      ready <= accepting ? admit_if_accept : admit_if_hold;
      backlog <= backlog_next;
      tiles_open <= tiles_open_next;
      gap <= gap_next;
      held_ready <= accepting ? held_ready_if_accept : held_ready_if_hold;
      if (accepting) begin
        column <= column_step;
        row <= row_step;
        comp <= comp_step;
        unit_row <= unit_row_step;
        unit_column <= unit_column_step;
        arrival <= arrival_step;
        if (ctu_step) begin
          ctu <= ctu + 13'd1;
          slot <= (slot == 7'd121) ? 7'd0 : slot + 7'd1;
        end
        if (!step_valid) begin
          picture_open <= 1'b0;
          all_beats_accepted <= 1'b1;
        end
      end
      if (all_beats_accepted & schedule_idle & collect_idle & flush_idle) begin
        front_busy <= 1'b0;
      end
    end
  end

  // rows of 8 in the current CTU row
  always_ff @(posedge gated_clk) begin
    if (picture_start) begin
      rows8_left <= height_rows8_minus1 + 10'd1;
      rows8 <= (height_rows8_minus1 < 10'd8) ? 4'(height_rows8_minus1 + 10'd1) : 4'd8;
    end else if (accepting & row_wrap) begin
      rows8_left <= rows8_left - 10'd8;
      rows8 <= step_rows8;
    end
  end

  // column and chroma row releases
  always_ff @(posedge gated_clk) begin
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
  // buffer and the next CTU's rows above are read, before the next CTU starts
  logic lb_needed;
  logic [6:0] previous_column;
  logic       previous_last_column;
  logic       previous_writes;

  always_ff @(posedge gated_clk) begin
    if (!rst_n | picture_start) begin
      pending_boundary <= 1'b0;
      boundary_started <= 1'b0;
      boundary_done <= 1'b0;
      lb_start <= 1'b0;
    end else begin
      lb_start <= 1'b0;
      if (accepting & ctu_step & step_valid) begin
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
      if (accepting & (arrival == 3'd0) & pending_boundary) begin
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
  always_ff @(posedge gated_clk) begin
    if (!rst_n | picture_start) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accepting;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accepting) begin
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

endmodule
