module dbf_line_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         picture_start,
  input  logic         front_busy,

  // program at a CTU start
  input  logic         lb_start,
  input  logic         lb_write,
  input  logic [6:0]   lb_write_column,
  input  logic         lb_write_last_column,
  input  logic         lb_read,
  input  logic [6:0]   lb_read_column,
  input  logic         lb_read_last_column,
  output logic         lb_done,

  // words to store, from the context and the schedule
  output logic         lb_store_left,
  output logic [3:0]   lb_store_word,
  input  logic [239:0] lb_store_data,
  input  logic [6:0]   lb_qp_store_value,

  // words read, registered
  output logic         lb_load_valid,
  output logic         lb_load_left,
  output logic [3:0]   lb_load_word,
  output logic [255:0] lb_load_data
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

  // the program walks up to 34 entries, the previous CTU's words to write,
  // then the next CTU's words to read: entry i < 16 is word i of the written
  // CTU, 16 its left neighbour's word 15, 17 the read CTU's left neighbour's
  // word 15 and 18 + i word i of the read CTU
  logic [5:0] entry;
  logic       running;
  logic       entry_applies;
  logic       entry_write;
  logic       entry_left;
  logic [3:0] entry_word;
  logic [6:0] entry_column;

  always_comb begin
    entry_write = entry < 6'd17;
    entry_applies = 1'b0;
    entry_left = 1'b0;
    entry_word = 4'd0;
    entry_column = lb_write_column;
    if (entry < 6'd16) begin
      entry_word = entry[3:0];
      entry_applies = lb_write & ((entry < 6'd15) | lb_write_last_column);
    end else if (entry == 6'd16) begin
      entry_word = 4'd15;
      entry_left = 1'b1;
      entry_column = lb_write_column - 7'd1;
      entry_applies = lb_write & (lb_write_column != 7'd0);
    end else if (entry == 6'd17) begin
      // the read CTU's left neighbour's word 14 is not read, as its left
      // neighbour has replaced it by now
      entry_word = 4'd15;
      entry_left = 1'b1;
      entry_column = lb_read_column - 7'd1;
      entry_applies = lb_read & (lb_read_column != 7'd0);
    end else begin
      entry_word = 4'(entry - 6'd18);
      entry_column = lb_read_column;
      entry_applies = lb_read & ((entry < 6'd33) | lb_read_last_column);
    end
  end

  logic access;
  logic finish;

  assign access = running & entry_applies;
  assign finish = running & (entry == 6'd33);

  always_ff @(posedge gated_clk) begin
    if (!rst_n | picture_start) begin
      running <= 1'b0;
      entry <= 6'd0;
    end else if (lb_start) begin
      running <= 1'b1;
      entry <= 6'd0;
    end else if (running) begin
      entry <= entry + 6'd1;
      if (finish) begin
        running <= 1'b0;
      end
    end
  end

  // every access leaves from registers in the cycle after its entry, so the
  // SRAM pins and their clock gates see flops only
  logic [7:0]   access_banks;
  logic         access_write;
  logic [7:0]   access_address;
  logic [255:0] write_register;

  assign lb_store_left = entry_left;
  assign lb_store_word = entry_word;

  always_ff @(posedge gated_clk) begin
    if (!rst_n | picture_start) begin
      access_banks <= 8'd0;
    end else begin
      access_banks <= access ? (8'd1 << entry_word[2:0]) : 8'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (access) begin
      access_write <= entry_write;
      access_address <= {entry_column, entry_word[3]};
    end
    if (access & entry_write) begin
      write_register <= {9'd0, lb_qp_store_value, lb_store_data};
    end
  end

  logic [255:0] bank_read_data [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    dbf_sram_256x256 u_sram (
      .clk         (clk),
      .test_enable (test_mode),
      .chip_enable (access_banks[b]),
      .write_enable(access_write),
      .address     (access_address),
      .write_data  (write_register),
      .read_data   (bank_read_data[b])
    );
  end

  // read path: access, then the bank's data is registered in the channel
  logic       read_access;
  logic [2:0] read_access_bank;
  logic       read_access_left;
  logic [3:0] read_access_word;
  logic       read_pending;
  logic [2:0] read_pending_bank;
  logic       read_pending_left;
  logic [3:0] read_pending_word;

  always_ff @(posedge gated_clk) begin
    if (!rst_n | picture_start) begin
      read_access <= 1'b0;
      read_pending <= 1'b0;
      lb_load_valid <= 1'b0;
    end else begin
      read_access <= access & !entry_write;
      read_pending <= read_access;
      lb_load_valid <= read_pending;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (access & !entry_write) begin
      read_access_bank <= entry_word[2:0];
      read_access_left <= entry_left;
      read_access_word <= entry_word;
    end
    if (read_access) begin
      read_pending_bank <= read_access_bank;
      read_pending_left <= read_access_left;
      read_pending_word <= read_access_word;
    end
    if (read_pending) begin
      lb_load_data <= bank_read_data[read_pending_bank];
      lb_load_left <= read_pending_left;
      lb_load_word <= read_pending_word;
    end
  end

  // done once the last word read has been loaded
  logic [2:0] drain;

  always_ff @(posedge gated_clk) begin
    if (!rst_n | picture_start) begin
      drain <= 3'd0;
      lb_done <= 1'b0;
    end else begin
      drain <= {drain[1:0], finish};
      lb_done <= drain[2];
    end
  end

endmodule
