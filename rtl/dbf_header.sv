module dbf_header (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         picture_start,
  input  logic [31:0]  header_base,

  input  logic         merge_valid,
  output logic         merge_ready,
  input  logic         merge_pending,
  input  logic [6:0]   merge_index,
  input  logic [12:0]  merge_ctu,
  input  logic [6:0]   merge_slot,
  input  logic         merge_closes_ctu,
  input  logic [1:0]   merge_header,

  output logic         header_sector_valid,
  input  logic         header_sector_take,
  output logic [255:0] header_sector_data,
  output logic [31:0]  header_sector_address,

  output logic         header_idle
);

  localparam int SLOTS = 122;
  localparam int DEPTH = 4;

  typedef enum logic [2:0] {
    IDLE,
    MERGE_WAIT,
    DUMP_HOLD,
    MERGE_WRITE,
    CLEAR_OTHER
  } state_t;

  logic         gated_clk;

  state_t       state;
  logic [2:0]   count;
  logic [DEPTH-1:0] write_pointer;
  logic [DEPTH-1:0] read_pointer;
  logic [6:0]   queue_index [DEPTH];
  logic [12:0]  queue_ctu [DEPTH];
  logic [6:0]   queue_slot [DEPTH];
  logic         queue_closes_ctu [DEPTH];
  logic [1:0]   queue_header [DEPTH];

  logic [SLOTS-1:0] slot_written;
  logic         fresh;
  logic         own_chroma;
  logic [127:0] read_fields;

  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [255:0] memory_write_data;
  logic [255:0] memory_read_data;

  logic         dump_valid;
  logic         dump_second;
  logic [127:0] dump_sector;
  logic [63:0]  dump_chroma;
  logic [12:0]  dump_ctu;
  logic         spare_valid;
  logic [127:0] spare_luma;
  logic [63:0]  spare_chroma;
  logic [12:0]  spare_ctu;

  // clock gate
  logic busy;

  assign busy = (count != 3'd0) | (state != IDLE) | dump_valid;

  dbf_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (!rst_n | picture_start | merge_pending | busy),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // merge queue
  logic       pop;
  logic [6:0] head_index;
  logic [12:0] head_ctu;
  logic [6:0] head_slot;
  logic       head_closes_ctu;
  logic [1:0] head_header;

  assign merge_ready = !count[2];

  always_comb begin
    head_index = 7'd0;
    head_ctu = 13'd0;
    head_slot = 7'd0;
    head_closes_ctu = 1'b0;
    head_header = 2'd0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_index = head_index | ({7{read_pointer[entry]}} & queue_index[entry]);
      head_ctu = head_ctu | ({13{read_pointer[entry]}} & queue_ctu[entry]);
      head_slot = head_slot | ({7{read_pointer[entry]}} & queue_slot[entry]);
      head_closes_ctu = head_closes_ctu | (read_pointer[entry] & queue_closes_ctu[entry]);
      head_header = head_header | ({2{read_pointer[entry]}} & queue_header[entry]);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (merge_valid & write_pointer[entry]) begin
        queue_index[entry] <= merge_index;
        queue_ctu[entry] <= merge_ctu;
        queue_slot[entry] <= merge_slot;
        queue_closes_ctu[entry] <= merge_closes_ctu;
        queue_header[entry] <= merge_header;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      write_pointer <= DEPTH'(1);
      read_pointer <= DEPTH'(1);
    end else begin
      count <= count + 3'(merge_valid) - 3'(pop);
      if (merge_valid) begin
        write_pointer <= {write_pointer[DEPTH-2:0], write_pointer[DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[DEPTH-2:0], read_pointer[DEPTH-1]};
      end
    end
  end

  // sequencer
  // a closing merge reads the slot's other word while its own word is
  // registered, and both words go to the dump buffer as the merge writes.
  // It waits in DUMP_HOLD while the spare entry is taken, judged from the
  // flag alone, so that header_sector_take stays off the memory enable.
  state_t next_state;
  logic   dump_room;
  logic   dump_push;
  logic   dump_pop;

  assign dump_pop = dump_valid & dump_second & header_sector_take;
  assign dump_room = !spare_valid;
  assign dump_push = (state == MERGE_WRITE) & head_closes_ctu;

  always_comb begin
    next_state = state;
    pop = 1'b0;
    case (state)
      IDLE: begin
        if (count != 3'd0) begin
          next_state = MERGE_WAIT;
        end
      end
      MERGE_WAIT: begin
        if (head_closes_ctu & !dump_room) begin
          next_state = DUMP_HOLD;
        end else begin
          next_state = MERGE_WRITE;
        end
      end
      DUMP_HOLD: begin
        if (dump_room) begin
          next_state = MERGE_WRITE;
        end
      end
      MERGE_WRITE: begin
        if (fresh & !head_closes_ctu) begin
          next_state = CLEAR_OTHER;
        end else begin
          next_state = IDLE;
          pop = 1'b1;
        end
      end
      CLEAR_OTHER: begin
        next_state = IDLE;
        pop = 1'b1;
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= next_state;
    end
  end

  // header word update
  // every merge reads the word first, because the first merge of a slot is
  // only known once the flag has been looked up, off the memory's input path.
  // The same path writes the zeros of the other word, with no header inserted.
  // Only the low two bits of each nibble are kept, since every header is 0
  // to 3 and a slot's words hold zeros elsewhere from its first merge on.
  logic [127:0] merged_fields;
  logic [127:0] other_fields;
  logic [255:0] merged_word;
  logic         insert;
  logic         keep;

  assign insert = state == MERGE_WRITE;
  assign keep = !fresh & (state == MERGE_WRITE);

  always_comb begin
    for (int nibble = 0; nibble < 64; nibble++) begin
      logic here;
      here = insert & (head_index[5:0] == 6'(nibble));
      merged_fields[2 * nibble +: 2] = ({2{here}} & head_header)
                                     | ({2{keep & !here}} & read_fields[2 * nibble +: 2]);
      merged_word[4 * nibble +: 4] = {2'd0, merged_fields[2 * nibble +: 2]};
      other_fields[2 * nibble +: 2] = {2{!fresh}} & memory_read_data[4 * nibble +: 2];
    end
  end

  always_comb begin
    memory_enable = 1'b0;
    memory_write = 1'b0;
    memory_address = {head_slot, head_index[6]};
    memory_write_data = merged_word;
    case (state)
      IDLE: begin
        memory_enable = count != 3'd0;
      end
      MERGE_WAIT, DUMP_HOLD: begin
        memory_enable = head_closes_ctu & dump_room;
        memory_address = {head_slot, !head_index[6]};
      end
      MERGE_WRITE: begin
        memory_enable = 1'b1;
        memory_write = 1'b1;
      end
      CLEAR_OTHER: begin
        memory_enable = 1'b1;
        memory_write = 1'b1;
        memory_address = {head_slot, !head_index[6]};
      end
      default: begin
      end
    endcase
  end

  dbf_sram_256x256 u_memory (
    .clk         (clk),
    .test_enable (test_mode),
    .chip_enable (memory_enable),
    .write_enable(memory_write),
    .address     (memory_address),
    .write_data  (memory_write_data),
    .read_data   (memory_read_data)
  );

  always_ff @(posedge gated_clk) begin
    if (state == MERGE_WAIT) begin
      for (int nibble = 0; nibble < 64; nibble++) begin
        read_fields[2 * nibble +: 2] <= memory_read_data[4 * nibble +: 2];
      end
    end
  end

  // slot flags
  logic [SLOTS-1:0] head_slot_select;
  logic             head_written;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      head_slot_select[slot] = head_slot == 7'(slot);
    end
  end

  assign head_written = |(slot_written & head_slot_select);

  always_ff @(posedge gated_clk) begin
    if (state == MERGE_WAIT) begin
      fresh <= !head_written;
      own_chroma <= head_index[6];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_written <= '0;
    end else if (picture_start) begin
      slot_written <= '0;
    end else if (dump_push) begin
      slot_written <= slot_written & ~head_slot_select;
    end else if ((state == MERGE_WRITE) & fresh) begin
      slot_written <= slot_written | head_slot_select;
    end
  end

  // dump buffer
  // two written-out CTUs, the one on offer and a spare. The sector on offer
  // is always dump_sector, and the chroma fields move into it once the luma
  // sector has been taken, so the writer sees flops only.
  logic [127:0] push_luma;
  logic [63:0]  push_chroma;
  logic         from_spare;

  assign push_luma = own_chroma ? other_fields : merged_fields;
  assign push_chroma = own_chroma ? merged_fields[63:0] : other_fields[63:0];
  assign from_spare = dump_pop & spare_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_second <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (dump_pop) begin
        dump_valid <= spare_valid | dump_push;
        dump_second <= 1'b0;
        spare_valid <= spare_valid & dump_push;
      end else begin
        if (dump_valid & header_sector_take) begin
          dump_second <= 1'b1;
        end
        if (dump_push) begin
          dump_valid <= 1'b1;
          spare_valid <= dump_valid;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (from_spare) begin
      dump_sector <= spare_luma;
      dump_chroma <= spare_chroma;
      dump_ctu <= spare_ctu;
    end else if (dump_push & (!dump_valid | dump_pop)) begin
      dump_sector <= push_luma;
      dump_chroma <= push_chroma;
      dump_ctu <= head_ctu;
    end else if (dump_valid & !dump_second & header_sector_take) begin
      dump_sector <= {64'd0, dump_chroma};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (dump_push & dump_valid & (!dump_pop | spare_valid)) begin
      spare_luma <= push_luma;
      spare_chroma <= push_chroma;
      spare_ctu <= head_ctu;
    end
  end

  // header sectors
  // 2n is even, so sector h of CTU n is at HEADER_BASE + {n, h}
  always_comb begin
    for (int nibble = 0; nibble < 64; nibble++) begin
      header_sector_data[4 * nibble +: 4] = {2'd0, dump_sector[2 * nibble +: 2]};
    end
  end

  assign header_sector_valid = dump_valid;
  assign header_sector_address = header_base + {18'd0, dump_ctu, dump_second};

  assign header_idle = !busy;

endmodule
