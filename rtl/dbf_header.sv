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

  typedef enum logic [3:0] {
    IDLE,
    MERGE_WAIT,
    MERGE_WRITE,
    CLEAR_OTHER,
    DUMP_READ0,
    DUMP_WAIT0,
    DUMP_SEND0,
    DUMP_WAIT1,
    DUMP_SEND1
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
  logic [255:0] read_word;

  logic         memory_enable;
  logic         memory_write;
  logic [7:0]   memory_address;
  logic [255:0] memory_write_data;
  logic [255:0] memory_read_data;

  // clock gate
  logic busy;

  assign busy = (count != 3'd0) | (state != IDLE);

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
  state_t next_state;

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
        next_state = MERGE_WRITE;
      end
      MERGE_WRITE: begin
        if (fresh) begin
          next_state = CLEAR_OTHER;
        end else if (head_closes_ctu) begin
          next_state = DUMP_READ0;
        end else begin
          next_state = IDLE;
          pop = 1'b1;
        end
      end
      CLEAR_OTHER: begin
        if (head_closes_ctu) begin
          next_state = DUMP_READ0;
        end else begin
          next_state = IDLE;
          pop = 1'b1;
        end
      end
      DUMP_READ0: begin
        next_state = DUMP_WAIT0;
      end
      DUMP_WAIT0: begin
        next_state = DUMP_SEND0;
      end
      DUMP_SEND0: begin
        if (header_sector_take) begin
          next_state = DUMP_WAIT1;
        end
      end
      DUMP_WAIT1: begin
        next_state = DUMP_SEND1;
      end
      DUMP_SEND1: begin
        if (header_sector_take) begin
          next_state = IDLE;
          pop = 1'b1;
        end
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
  logic [255:0] merged_word;
  logic         insert;
  logic         keep;

  assign insert = state == MERGE_WRITE;
  assign keep = !fresh & (state == MERGE_WRITE);

  always_comb begin
    for (int nibble = 0; nibble < 64; nibble++) begin
      logic here;
      here = insert & (head_index[5:0] == 6'(nibble));
      merged_word[4 * nibble +: 4] = ({4{here}} & {2'd0, head_header})
                                   | ({4{keep & !here}} & read_word[4 * nibble +: 4]);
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
      MERGE_WRITE: begin
        memory_enable = 1'b1;
        memory_write = 1'b1;
      end
      CLEAR_OTHER: begin
        memory_enable = 1'b1;
        memory_write = 1'b1;
        memory_address = {head_slot, !head_index[6]};
      end
      DUMP_READ0: begin
        memory_enable = 1'b1;
        memory_address = {head_slot, 1'b0};
      end
      DUMP_SEND0: begin
        memory_enable = header_sector_take;
        memory_address = {head_slot, 1'b1};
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
    if ((state == MERGE_WAIT) | (state == DUMP_WAIT0) | (state == DUMP_WAIT1)) begin
      read_word <= memory_read_data;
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
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      slot_written <= '0;
    end else if (picture_start) begin
      slot_written <= '0;
    end else if ((state == MERGE_WRITE) & fresh) begin
      slot_written <= slot_written | head_slot_select;
    end else if ((state == DUMP_SEND1) & header_sector_take) begin
      slot_written <= slot_written & ~head_slot_select;
    end
  end

  // header sectors
  // bits 255 to 128 of the chroma word are zero from the first merge of its
  // slot on, so both sectors are sent as read. 2n is even, so sector h is at
  // HEADER_BASE + {n, h}.
  assign header_sector_valid = (state == DUMP_SEND0) | (state == DUMP_SEND1);
  assign header_sector_data = read_word;
  assign header_sector_address = header_base + {18'd0, head_ctu, state == DUMP_SEND1};

  assign header_idle = !busy;

endmodule
