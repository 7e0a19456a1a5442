module dbf_edge_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         picture_start,
  input  logic         schedule_idle,
  input  logic         collect_idle,
  input  logic [6:0]   width_ctus_minus1,
  input  logic [9:0]   height_rows8_minus1,

  // flush records from S3
  input  logic         luma_flush_valid,
  input  logic [21:0]  luma_flush,
  input  logic         chroma_flush_valid,
  input  logic [21:0]  chroma_flush,

  // tile read port of the context, through the hand-off queue
  output logic [7:0][17:0] flush_port_select,
  input  logic         tile_port_claim,
  input  logic [639:0] tile_data,

  // read-ahead buffers
  input  logic [1:0]   staging_select,
  output logic [639:0] staging_data,
  output logic [3:0]   staging_valid,
  input  logic [3:0]   staging_release,
  input  logic         luma_edges_release,
  input  logic         chroma_edges_release,

  // edges and copies into the context
  output logic         edge_load_valid,
  output logic [2:0]   edge_load_target,
  output logic [159:0] edge_load_data,
  output logic [6:0]   flush_copy,

  output logic         held_program_done,
  output logic         flush_column_release,
  output logic         flush_rows_release,
  output logic         flush_idle
);

  localparam logic [3:0] COPY_LOWER = 4'd1;
  localparam logic [3:0] COPY_ROWS = 4'd4;
  localparam logic [3:0] CAPTURE_CORNER_LUMA = 4'd5;
  localparam logic [3:0] CAPTURE_CORNER_CHROMA = 4'd6;
  localparam logic [3:0] LOAD_CORNER_LUMA = 4'd7;
  localparam logic [3:0] LOAD_CORNER_CHROMA = 4'd8;

  typedef struct packed {
    logic        chroma;
    logic        cr;
    logic [2:0]  row;
    logic        above;
    logic        bottom;
    logic        cut;
    logic        ctu_last_row;
    logic [12:0] ctu;
  } record_t;

  typedef struct packed {
    logic       chroma;
    logic       cr;
    logic [2:0] row;
    logic       above;
    logic       bottom;
    logic       cut;
    logic       ctu_last_row;
  } flush_step_t;

  logic gated_clk;

  // tile store port
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data;

  dbf_sram_256x128 u_store (
    .clk         (clk),
    .test_enable (test_mode),
    .chip_enable (sram_enable),
    .write_enable(sram_write),
    .address     (sram_address),
    .write_data  (sram_write_data),
    .read_data   (sram_read_data)
  );

  // read programs, one per unit row of a CTU with a left neighbour
  logic [6:0]  program_column;
  logic [6:0]  program_row;
  logic [12:0] program_ctu;
  logic [1:0]  program_comp;
  logic [2:0]  program_unit_row;
  logic [2:0]  program_step;
  logic [9:0]  program_rows8_left;
  logic        program_finished;
  logic [3:0]  program_rows8;
  logic        program_last_row;
  logic [2:0]  program_unit_rows_minus1;
  logic        program_bottom;
  logic        program_cut;
  logic        program_above;
  logic        program_ctu_last_row;
  logic        program_ready;

  assign program_last_row = program_rows8_left <= 10'd8;
  assign program_rows8 = program_last_row ? program_rows8_left[3:0] : 4'd8;
  assign program_unit_rows_minus1 = (program_comp == 2'd0) ? 3'(program_rows8 - 4'd1) : 3'((program_rows8 - 4'd1) >> 1);
  assign program_ctu_last_row = program_unit_row == program_unit_rows_minus1;
  assign program_bottom = program_last_row & program_ctu_last_row;
  assign program_cut = (program_comp != 2'd0) & program_rows8[0] & program_ctu_last_row;
  assign program_above = (program_unit_row != 3'd0) | (program_row != 7'd0);

  logic [3:0] staging_busy;
  logic       luma_edges_busy;
  logic       chroma_edges_busy;
  logic       edges_owned;

  // a step reads a tile into a buffer, reads a tile's edge only, loads the
  // corner edge kept from the previous CTU, or counts the program as done
  logic       step_applies;
  logic       step_tile;
  logic       step_edge_only;
  logic       step_corner;
  logic       step_count;
  logic       step_last;
  logic [1:0] step_staging;
  logic       step_has_edge;
  logic [2:0] step_edge_target;
  logic [3:0] step_tile_row;

  always_comb begin
    logic [3:0] j2;
    logic [3:0] j4;
    j2 = {program_unit_row, 1'b0};
    j4 = {program_unit_row[1:0], 2'b00};
    step_applies = 1'b0;
    step_tile = 1'b0;
    step_edge_only = 1'b0;
    step_corner = 1'b0;
    step_count = 1'b0;
    step_last = 1'b0;
    step_staging = 2'd0;
    step_has_edge = 1'b0;
    step_edge_target = 3'd0;
    step_tile_row = 4'd0;
    if (program_comp == 2'd0) begin
      case (program_step)
        3'd0: begin
          step_applies = program_above;
          step_tile = 1'b1;
          step_staging = 2'd0;
          step_tile_row = j2 - 4'd1;
        end
        3'd1: begin
          step_applies = 1'b1;
          step_tile = 1'b1;
          step_staging = 2'd1;
          step_has_edge = 1'b1;
          step_edge_target = 3'd0;
          step_tile_row = j2;
        end
        3'd2: begin
          step_applies = 1'b1;
          step_tile_row = j2 + 4'd1;
          step_has_edge = 1'b1;
          step_edge_target = 3'd1;
          if (program_bottom) begin
            step_tile = 1'b1;
            step_staging = 2'd2;
          end else if (program_ctu_last_row) begin
            step_corner = 1'b1;
          end else begin
            step_edge_only = 1'b1;
          end
        end
        default: begin
          step_applies = 1'b1;
          step_count = 1'b1;
          step_last = 1'b1;
        end
      endcase
    end else begin
      case (program_step)
        3'd0: begin
          step_applies = program_above;
          step_tile = 1'b1;
          step_staging = 2'd0;
          step_tile_row = j4 - 4'd1;
          // the tile of the CTU above also gives columns 28 and 29 of the
          // edge above, which the line buffer no longer holds
          step_has_edge = program_unit_row == 3'd0;
          step_edge_target = program_comp[1] ? 3'd7 : 3'd6;
        end
        3'd1, 3'd2: begin
          step_applies = 1'b1;
          step_tile = 1'b1;
          step_staging = 2'(program_step);
          step_has_edge = 1'b1;
          step_edge_target = 3'(program_step + 3'd1);
          step_tile_row = j4 + 4'(program_step - 3'd1);
        end
        3'd3: begin
          step_applies = !program_cut;
          step_tile = 1'b1;
          step_staging = 2'd3;
          step_has_edge = 1'b1;
          step_edge_target = 3'd4;
          step_tile_row = j4 + 4'd2;
        end
        3'd4: begin
          step_applies = !program_cut;
          step_has_edge = 1'b1;
          step_edge_target = 3'd5;
          step_tile_row = j4 + 4'd3;
          if (program_ctu_last_row & !program_bottom) begin
            step_corner = 1'b1;
          end else begin
            step_edge_only = 1'b1;
          end
        end
        3'd5: begin
          step_applies = 1'b1;
          step_count = 1'b1;
        end
        default: begin
          // the fifth held tile of a bottom row waits for buffer 2 to empty
          step_applies = program_bottom & !program_cut;
          step_tile = 1'b1;
          step_staging = 2'd2;
          step_tile_row = j4 + 4'd3;
          step_last = 1'b1;
        end
      endcase
    end
  end

  // tile k of a component starts at word 5k of its 80-word area, and the
  // tile of the CTU above (rows 60 to 63, or chroma rows 30 and 31) has its own
  // five words at 240, 245 and 250, because the CTU that holds it also holds
  // its own tile 15 for the next CTU when it is in the picture's last row
  logic [7:0] step_base;
  assign step_base = (program_step == 3'd0 && program_unit_row == 3'd0)
                   ? 8'd240 + 8'({program_comp, 2'b00}) + 8'(program_comp)
                   : ((program_comp == 2'd0) ? 8'd0 : ((program_comp == 2'd1) ? 8'd80 : 8'd160))
                     + 8'({step_tile_row, 2'b00}) + 8'(step_tile_row);

  // the previous CTU must have flushed every tile that the program reads.
  // The CTU after the flushed one is kept, so the compare has no subtractor
  // in front of the port select.
  logic        flushed_valid;
  logic [12:0] flushed_next_ctu;
  logic        reading;
  logic [2:0]  read_word;
  logic        read_finish;
  logic        edges_busy;
  logic        step_can_start;
  logic        step_move;
  logic        program_advance;

  assign program_ready = !program_finished & (program_column != 7'd0) & flushed_valid
                       & (flushed_next_ctu == program_ctu);
  assign edges_busy = (program_comp == 2'd0) ? luma_edges_busy : chroma_edges_busy;
  assign step_can_start = program_ready & step_applies & !reading
                        & !(step_tile & staging_busy[step_staging])
                        & !(step_has_edge & edges_busy & !edges_owned);

  always_comb begin
    step_move = 1'b0;
    if (program_ready & !reading) begin
      if (!step_applies | step_count) begin
        step_move = 1'b1;
      end else if (step_corner & step_can_start) begin
        step_move = 1'b1;
      end
    end
    if (read_finish) begin
      step_move = 1'b1;
    end
  end

  assign program_advance = !program_finished & ((program_column == 7'd0) | (step_move & step_last));

  always_ff @(posedge gated_clk) begin
    if (!rst_n | picture_start) begin
      program_column <= 7'd0;
      program_row <= 7'd0;
      program_ctu <= 13'd0;
      program_comp <= 2'd0;
      program_unit_row <= 3'd0;
      program_step <= 3'd0;
      program_finished <= 1'b0;
      held_program_done <= 1'b0;
      edges_owned <= 1'b0;
    end else begin
      held_program_done <= program_ready & !reading & step_applies & step_count;
      if (step_can_start & step_has_edge) begin
        edges_owned <= 1'b1;
      end
      if (program_advance) begin
        edges_owned <= 1'b0;
        program_step <= 3'd0;
        program_unit_row <= program_unit_row + 3'd1;
        if (program_ctu_last_row) begin
          program_unit_row <= 3'd0;
          program_comp <= program_comp + 2'd1;
          if (program_comp == 2'd2) begin
            program_comp <= 2'd0;
            program_ctu <= program_ctu + 13'd1;
            program_column <= program_column + 7'd1;
            if (program_column == width_ctus_minus1) begin
              program_column <= 7'd0;
              program_row <= program_row + 7'd1;
              if (program_last_row) begin
                program_finished <= 1'b1;
              end
            end
          end
        end
      end else if (step_move) begin
        program_step <= program_step + 3'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (picture_start) begin
      program_rows8_left <= height_rows8_minus1 + 10'd1;
    end else if (program_advance & program_ctu_last_row & (program_comp == 2'd2)
                 & (program_column == width_ctus_minus1)) begin
      program_rows8_left <= program_rows8_left - 10'd8;
    end
  end

  // flush records
  record_t     flush_queue [2][4];
  logic [1:0]  flush_read [2];
  logic [2:0]  flush_count [2];
  logic        flush_push [2];
  record_t     flush_incoming [2];
  flush_step_t flush_head;
  record_t     flush_head_record;
  logic [12:0] flush_head_ctu;
  logic        flush_head_valid;
  logic        flush_head_lane;
  logic        flush_pop;

  assign flush_push[0] = luma_flush_valid;
  assign flush_push[1] = chroma_flush_valid;
  assign flush_incoming[0] = luma_flush;
  assign flush_incoming[1] = chroma_flush;
  assign flush_head_valid = (flush_count[0] != 3'd0) | (flush_count[1] != 3'd0);

  // icarus 13 aborts on a member select of an element of a two-dimensional
  // array, so the head record is taken whole and its field read after
  assign flush_head_record = flush_queue[flush_head_lane][flush_read[flush_head_lane]];
  assign flush_head_ctu = flush_head_record.ctu;

  // the head record and its lane are registered from the next pointers, so
  // that the action decode starts at flops and not behind the queue's mux.
  // Both outcomes of the pop are prepared and the pop picks one.
  flush_step_t lane_stay [2];
  flush_step_t lane_leave [2];
  flush_step_t head_after [2];
  logic        lane_after [2];
  logic        valid_after [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_stay[lane] = (flush_push[lane] & (flush_count[lane][1:0] == 2'd0))
                      ? flush_incoming[lane][21:13] : flush_queue[lane][flush_read[lane]][21:13];
      lane_leave[lane] = (flush_push[lane] & (flush_count[lane][1:0] == 2'd1))
                       ? flush_incoming[lane][21:13] : flush_queue[lane][2'(flush_read[lane] + 2'd1)][21:13];
    end
    for (int pop = 0; pop < 2; pop++) begin
      logic       leave [2];
      logic [2:0] count_next [2];
      for (int lane = 0; lane < 2; lane++) begin
        leave[lane] = (pop == 1) & (flush_head_lane == 1'(lane));
        count_next[lane] = flush_count[lane] + (flush_push[lane] ? 3'd1 : 3'd0) - (leave[lane] ? 3'd1 : 3'd0);
      end
      lane_after[pop] = count_next[0] == 3'd0;
      valid_after[pop] = (count_next[0] != 3'd0) | (count_next[1] != 3'd0);
      head_after[pop] = leave[lane_after[pop]] ? lane_leave[lane_after[pop]] : lane_stay[lane_after[pop]];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n | picture_start) begin
      for (int lane = 0; lane < 2; lane++) begin
        flush_read[lane] <= 2'd0;
        flush_count[lane] <= 3'd0;
      end
      flush_head_lane <= 1'b1;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        logic leave;
        leave = flush_pop & (flush_head_lane == 1'(lane));
        if (leave) begin
          flush_read[lane] <= flush_read[lane] + 2'd1;
        end
        flush_count[lane] <= flush_count[lane] + (flush_push[lane] ? 3'd1 : 3'd0) - (leave ? 3'd1 : 3'd0);
      end
      flush_head_lane <= flush_pop ? lane_after[1] : lane_after[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    flush_head <= flush_pop ? head_after[1] : head_after[0];
  end

  always_ff @(posedge gated_clk) begin
    if (flush_push[0]) begin
      flush_queue[0][2'(flush_read[0] + flush_count[0][1:0])] <= luma_flush;
    end
    if (flush_push[1]) begin
      flush_queue[1][2'(flush_read[1] + flush_count[1][1:0])] <= chroma_flush;
    end
  end

  // flush actions: write a tile to the store, or copy and release
  typedef struct packed {
    logic       applies;
    logic       tile;
    logic [4:0] source;
    logic [7:0] base;
    logic       chroma;
    logic [6:0] copy;
    logic       column;
    logic       rows;
  } flush_action_t;

  function automatic flush_action_t flush_action_of(input flush_step_t r, input int step);
    flush_action_t a;
    logic [3:0]    j2;
    logic [3:0]    j4;
    logic          cr;
    logic [7:0]    chroma_base;
    a = '0;
    j2 = {r.row, 1'b0};
    j4 = {r.row[1:0], 2'b00};
    cr = r.cr;
    chroma_base = cr ? 8'd160 : 8'd80;
    if (!r.chroma) begin
      case (step)
        0: begin
          a.applies = r.above;
          a.tile = 1'b1;
          a.source = 5'd3;
          a.base = (r.row == 3'd0) ? 8'd240 : 8'(5 * int'(4'(j2 - 4'd1)));
        end
        1: begin
          a.applies = 1'b1;
          a.tile = 1'b1;
          a.source = 5'd7;
          a.base = 8'(5 * int'(j2));
        end
        2: begin
          a.applies = r.bottom;
          a.tile = 1'b1;
          a.source = 5'd11;
          a.base = 8'(5 * int'(4'(j2 + 4'd1)));
        end
        3: begin
          a.applies = r.ctu_last_row & !r.bottom;
          a.copy = {1'b1, CAPTURE_CORNER_LUMA, 2'd0};
        end
        4: begin
          a.applies = 1'b1;
          a.copy = {1'b1, COPY_LOWER, 2'd3};
          a.column = 1'b1;
        end
        default: begin
        end
      endcase
    end else begin
      a.chroma = 1'b1;
      case (step)
        0: begin
          a.applies = r.above;
          a.tile = 1'b1;
          a.source = cr ? 5'd13 : 5'd12;
          a.base = (r.row == 3'd0) ? (cr ? 8'd250 : 8'd245) : chroma_base + 8'(5 * int'(4'(j4 - 4'd1)));
        end
        1, 2: begin
          a.applies = 1'b1;
          a.tile = 1'b1;
          a.source = 5'(13 + step);
          a.base = chroma_base + 8'(5 * (int'(j4) + step - 1));
        end
        3: begin
          a.applies = !r.cut;
          a.tile = 1'b1;
          a.source = 5'd16;
          a.base = chroma_base + 8'(5 * int'(4'(j4 + 4'd2)));
        end
        4: begin
          a.applies = r.bottom & !r.cut;
          a.tile = 1'b1;
          a.source = 5'd17;
          a.base = chroma_base + 8'(5 * int'(4'(j4 + 4'd3)));
        end
        5: begin
          a.applies = r.ctu_last_row & !r.bottom;
          a.copy = {1'b1, CAPTURE_CORNER_CHROMA, 1'b0, cr};
        end
        6: begin
          a.applies = 1'b1;
          if (!r.bottom) begin
            a.copy = {1'b1, COPY_ROWS, 1'b0, cr};
          end
          a.rows = 1'b1;
        end
        default: begin
        end
      endcase
    end
    return a;
  endfunction

  // icarus 13 does not accept a member select of a function result, so the
  // action is taken into a variable first
  function automatic logic [6:0] flush_applies(input flush_step_t r);
    logic [6:0]    mask;
    flush_action_t a;
    for (int s = 0; s < 7; s++) begin
      a = flush_action_of(r, s);
      mask[s] = a.applies;
    end
    return mask;
  endfunction

  function automatic logic [6:0] lowest_step(input logic [6:0] steps);
    logic [6:0] first;
    logic       seen;
    seen = 1'b0;
    for (int s = 0; s < 7; s++) begin
      first[s] = steps[s] & !seen;
      seen = seen | steps[s];
    end
    return first;
  endfunction

  function automatic flush_action_t flush_action_at(input flush_step_t r, input logic [6:0] step);
    flush_action_t a;
    a = '0;
    for (int s = 0; s < 7; s++) begin
      if (step[s]) begin
        a = a | flush_action_of(r, s);
      end
    end
    return a;
  endfunction

  // port select of a one-hot step, source 0 when the step is a copy or none
  function automatic logic [17:0] flush_select_at(input flush_step_t r, input logic [6:0] step);
    logic [17:0]   select;
    flush_action_t a;
    select = (step == 7'd0) ? 18'd1 : 18'd0;
    for (int s = 0; s < 7; s++) begin
      if (step[s]) begin
        a = flush_action_of(r, s);
        select = select | (18'd1 << a.source);
      end
    end
    return select;
  endfunction

  // the current action is held as a one-hot step and the record's later
  // actions as a mask, both loaded from the next head and flush_step. The
  // values for a pop, an advance and a wait are built in parallel and picked
  // last, because the pop and the advance settle late in the cycle.
  logic [2:0]    flush_step;
  logic [6:0]    flush_current_onehot;
  logic [6:0]    flush_remaining;
  logic [6:0]    flush_following_onehot;
  flush_action_t flush_current;
  flush_action_t flush_following;
  logic          following_chroma;
  logic [2:0]    flush_current_step;
  logic          flush_current_valid;
  logic          flush_last_action;

  assign flush_current_valid = flush_current_onehot != 7'd0;
  assign flush_last_action = flush_remaining == 7'd0;
  assign flush_following_onehot = lowest_step(flush_remaining);
  assign flush_current = flush_action_at(flush_head, flush_current_onehot);
  assign flush_following = flush_action_at(flush_head, flush_following_onehot);
  assign following_chroma = flush_following.chroma;

  always_comb begin
    flush_current_step = 3'd0;
    for (int s = 0; s < 7; s++) begin
      if (flush_current_onehot[s]) begin
        flush_current_step = flush_current_step | 3'(s);
      end
    end
  end

  logic [6:0] pending_pop;
  logic [6:0] pending_wait;
  logic [6:0] pending_advance;

  always_comb begin
    logic [6:0] from_step;
    logic [6:0] after_current;
    logic [6:0] applies_kept;
    logic       passed;
    passed = 1'b0;
    for (int s = 0; s < 7; s++) begin
      from_step[s] = 3'(s) >= flush_step;
      after_current[s] = passed;
      passed = passed | flush_current_onehot[s];
    end
    applies_kept = flush_applies(head_after[0]) & {7{valid_after[0]}};
    pending_pop = flush_applies(head_after[1]) & {7{valid_after[1]}};
    pending_wait = applies_kept & from_step;
    pending_advance = applies_kept & after_current;
  end

  logic corner_load;
  assign corner_load = step_corner & step_can_start;

  // a flushed tile holds the context's port for one cycle a 128-bit word,
  // in stored order, and each word is written in the cycle after its own
  logic [2:0]   flush_word;
  logic         flush_take;
  logic         flush_advance;
  logic         write_pending;
  logic [7:0]   write_address;
  logic [2:0]   write_word;
  logic [639:0] flush_tile;
  logic         flush_tile_chroma;
  logic         flush_capture;
  logic [639:0] tile_stored;

  // build both orders with constant indices and select at the end. An index
  // that depends on chroma becomes a shifter per sample, which Yosys writes
  // back as a part-select partly out of range, and Verilator reads that as zero.
  function automatic logic [639:0] stored_order(input logic [639:0] raster, input logic chroma);
    logic [639:0] luma_stored;
    logic [639:0] chroma_stored;
    for (int s = 0; s < 64; s++) begin
      int r;
      int c;
      int p;
      r = s / 16;
      c = s % 16;
      p = (c < 12) ? 12 * r + c : 48 + 4 * r + c - 12;
      luma_stored[10 * p +: 10] = raster[10 * s +: 10];

      r = s / 32;
      c = s % 32;
      p = (c < 28) ? 28 * r + c : 56 + 4 * r + c - 28;
      chroma_stored[10 * p +: 10] = raster[10 * s +: 10];
    end
    return chroma ? chroma_stored : luma_stored;
  endfunction

  // the context's tile mux takes its select from a register, so a flushed
  // tile waits one cycle when a new record reaches the head. The register is
  // cleared when the hand-off queue claims the port, and the port owner has
  // its own flop here, so that neither reaches the write register from the
  // tile collector. The select is kept as eight equal copies, one per slice
  // of the tile mux, and their process carries the keep attribute, because
  // synthesis merges equal registers otherwise.
  logic [17:0] flush_next_source;
  logic [7:0][17:0] flush_source;
  logic        flush_chroma;
  logic        flush_owner;
  logic        flush_settled;
  logic        read_wanted;
  logic        flush_port_request;

  always_ff @(posedge gated_clk) begin
    if (!rst_n | picture_start) begin
      flush_settled <= 1'b0;
    end else begin
      flush_settled <= flush_head_valid & !flush_pop & !(flush_push[0] & (flush_count[0] == 3'd0));
    end
  end

  always_comb begin
    if (flush_advance & !flush_last_action) begin
      flush_next_source = tile_port_claim ? 18'd0 : flush_select_at(flush_head, flush_following_onehot);
    end else begin
      flush_next_source = tile_port_claim ? 18'd0 : flush_select_at(flush_head, flush_current_onehot);
    end
  end

  (* keep *) always_ff @(posedge gated_clk) begin
    flush_source <= {8{flush_next_source}};
  end

  always_ff @(posedge gated_clk) begin
    flush_owner <= !tile_port_claim;
    if (flush_advance & !flush_last_action) begin
      flush_chroma <= following_chroma;
    end else begin
      flush_chroma <= flush_current.chroma;
    end
  end

  // in the picture's last unit row a chroma tile 4j+3 goes to the words that
  // the program's last step has yet to read for the previous CTU, and that
  // step waits for the tile bus, so the flush waits for the step
  logic flush_behind_program;
  assign flush_behind_program = flush_head.chroma & flush_current_onehot[4]
                              & (program_comp == {flush_head.cr, !flush_head.cr}) & (program_step == 3'd6);

  assign flush_port_request = flush_current_valid & flush_current.tile & flush_settled & !reading & !read_wanted
                            & !flush_behind_program;
  assign flush_port_select = flush_source;
  assign flush_take = flush_port_request & flush_owner;
  assign flush_advance = flush_current_valid & (flush_current.tile ? (flush_take & (flush_word == 3'd4)) : !corner_load);
  assign flush_pop = flush_head_valid & (!flush_current_valid | (flush_advance & flush_last_action));

  always_ff @(posedge gated_clk) begin
    if (!rst_n | picture_start) begin
      flush_step <= 3'd0;
      flush_word <= 3'd0;
      write_pending <= 1'b0;
    end else begin
      if (flush_pop) begin
        flush_step <= 3'd0;
      end else if (flush_advance) begin
        flush_step <= flush_current_step + 3'd1;
      end
      if (flush_take) begin
        flush_word <= (flush_word == 3'd4) ? 3'd0 : flush_word + 3'd1;
      end
      write_pending <= flush_take;
    end
  end

  always_ff @(posedge gated_clk) begin
    logic [6:0] pending;
    if (!rst_n | picture_start) begin
      flush_current_onehot <= 7'd0;
      flush_remaining <= 7'd0;
    end else begin
      pending = flush_pop ? pending_pop : (flush_advance ? pending_advance : pending_wait);
      flush_current_onehot <= lowest_step(pending);
      flush_remaining <= pending & ~lowest_step(pending);
    end
  end

  // the whole tile is taken from the port with its first word and the
  // words are written from this register, so that the context's tile mux
  // ends at a flop and not in a word multiplexer. The enable uses flops only
  // and may also fire in waiting cycles, which is harmless because the
  // register is never loaded between the first and the last word.
  assign flush_capture = flush_owner & flush_settled & !reading & (flush_word == 3'd0);

  always_ff @(posedge gated_clk) begin
    if (flush_capture) begin
      flush_tile <= tile_data;
      flush_tile_chroma <= flush_chroma;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (flush_take) begin
      write_word <= flush_word;
      write_address <= flush_current.base + 8'(flush_word);
    end
  end

  assign tile_stored = stored_order(flush_tile, flush_tile_chroma);

  always_ff @(posedge gated_clk) begin
    if (!rst_n | picture_start) begin
      flushed_valid <= 1'b0;
    end else if (flush_pop & flush_head.chroma & flush_head.cr & flush_head.ctu_last_row) begin
      flushed_valid <= 1'b1;
      flushed_next_ctu <= flush_head_ctu + 13'd1;
    end
  end

  // a copy reaches the context a cycle after its action, from a register,
  // because its enable fans out to whole register files; the release that
  // goes with it stays early, as new samples arrive three cycles later at
  // the soonest
  logic flush_act;
  assign flush_act = flush_advance & !flush_current.tile;
  assign flush_column_release = flush_act & flush_current.column;
  assign flush_rows_release = flush_act & flush_current.rows;

  always_ff @(posedge gated_clk) begin
    if (!rst_n | picture_start) begin
      flush_copy <= 7'd0;
    end else begin
      flush_copy <= corner_load ? ((program_comp == 2'd0) ? {1'b1, LOAD_CORNER_LUMA, 2'd0}
                                                          : {1'b1, LOAD_CORNER_CHROMA, 1'b0, program_comp[1]})
                                : (flush_act ? flush_current.copy : 7'd0);
    end
  end

  // port: reads of the programs first, then flush writes
  logic       read_start;
  logic [7:0] read_address;
  logic [1:0] read_staging;
  logic       read_to_staging;
  logic       read_has_edge;
  logic [2:0] read_edge_target;
  logic       read_chroma;

  assign read_wanted = step_can_start & (step_tile | step_edge_only);
  assign read_start = read_wanted & !write_pending;

  always_ff @(posedge gated_clk) begin
    if (!rst_n | picture_start) begin
      reading <= 1'b0;
      read_word <= 3'd0;
    end else if (read_start) begin
      reading <= 1'b1;
      read_word <= step_tile ? 3'd0 : ((program_comp == 2'd0) ? 3'd3 : 3'd4);
    end else if (reading) begin
      read_word <= read_word + 3'd1;
      if (read_word == 3'd4) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_start) begin
      read_address <= step_base + (step_tile ? 8'd0 : ((program_comp == 2'd0) ? 8'd3 : 8'd4));
    end else if (reading) begin
      read_address <= read_address + 8'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_start) begin
      read_staging <= step_staging;
      read_to_staging <= step_tile;
      read_has_edge <= step_has_edge;
      read_edge_target <= step_edge_target;
      read_chroma <= program_comp != 2'd0;
    end
  end

  assign read_finish = reading & (read_word == 3'd4);

  assign sram_enable = reading | write_pending;
  assign sram_write = write_pending;
  assign sram_address = write_pending ? write_address : read_address;
  assign sram_write_data = tile_stored[128 * write_word +: 128];

  // read data: registered, then written into the buffer or the edge
  logic       read_valid_1;
  logic       read_valid_2;
  logic [2:0] read_word_1;
  logic [2:0] read_word_2;
  logic [127:0] read_register;
  logic [1:0] read_staging_2;
  logic       read_to_staging_2;
  logic       read_has_edge_2;
  logic [2:0] read_edge_target_2;
  logic       read_chroma_2;
  logic [1:0] read_staging_1;
  logic       read_to_staging_1;
  logic       read_has_edge_1;
  logic [2:0] read_edge_target_1;
  logic       read_chroma_1;
  logic [31:0] edge_low;

  always_ff @(posedge gated_clk) begin
    if (!rst_n | picture_start) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= reading;
      read_valid_2 <= read_valid_1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reading) begin
      read_word_1 <= read_word;
      read_staging_1 <= read_staging;
      read_to_staging_1 <= read_to_staging;
      read_has_edge_1 <= read_has_edge;
      read_edge_target_1 <= read_edge_target;
      read_chroma_1 <= read_chroma;
    end
    if (read_valid_1) begin
      read_register <= sram_read_data;
      read_word_2 <= read_word_1;
      read_staging_2 <= read_staging_1;
      read_to_staging_2 <= read_to_staging_1;
      read_has_edge_2 <= read_has_edge_1;
      read_edge_target_2 <= read_edge_target_1;
      read_chroma_2 <= read_chroma_1;
    end
    if (read_valid_2 & (read_word_2 == 3'd3)) begin
      edge_low <= read_register[127:96];
    end
  end

  logic [639:0] staging [4];

  // one constant slice a word, for the same reason as in stored_order
  always_ff @(posedge gated_clk) begin
    for (int w = 0; w < 5; w++) begin
      if (read_valid_2 & read_to_staging_2 & (read_word_2 == 3'(w))) begin
        staging[read_staging_2][128 * w +: 128] <= read_register;
      end
    end
  end

  assign edge_load_valid = read_valid_2 & read_has_edge_2 & (read_word_2 == 3'd4);
  assign edge_load_target = read_edge_target_2;
  assign edge_load_data = read_chroma_2 ? {80'd0, read_register[127:48]} : {read_register, edge_low};

  assign staging_data = staging[staging_select];

  // buffer and edge ownership
  always_ff @(posedge gated_clk) begin
    if (!rst_n | picture_start) begin
      staging_busy <= 4'd0;
      staging_valid <= 4'd0;
      luma_edges_busy <= 1'b0;
      chroma_edges_busy <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (read_start & step_tile & (step_staging == 2'(s))) begin
          staging_busy[s] <= 1'b1;
          staging_valid[s] <= 1'b0;
        end else if (staging_release[s]) begin
          staging_busy[s] <= 1'b0;
          staging_valid[s] <= 1'b0;
        end
        if (read_valid_2 & read_to_staging_2 & (read_staging_2 == 2'(s)) & (read_word_2 == 3'd4)) begin
          staging_valid[s] <= 1'b1;
        end
      end
      if (step_has_edge & step_can_start & (program_comp == 2'd0)) begin
        luma_edges_busy <= 1'b1;
      end else if (luma_edges_release) begin
        luma_edges_busy <= 1'b0;
      end
      if (step_has_edge & step_can_start & (program_comp != 2'd0)) begin
        chroma_edges_busy <= 1'b1;
      end else if (chroma_edges_release) begin
        chroma_edges_busy <= 1'b0;
      end
    end
  end

  assign flush_idle = (flush_count[0] == 3'd0) & (flush_count[1] == 3'd0) & !write_pending & !flush_copy[6];

  // coarse clock gate
  // flush records, port claims and releases come only while the schedule or
  // the collector is busy, so their idle flags open the gate in time a cycle
  // late
  logic program_busy;
  logic gate_enable;

  assign program_busy = step_move | program_advance | read_start | (step_can_start & step_has_edge)
                      | reading | read_valid_1 | read_valid_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= picture_start | !schedule_idle | !collect_idle | !flush_idle | program_busy;
    end
  end

  dbf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (gate_enable | picture_start | !rst_n),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

endmodule
