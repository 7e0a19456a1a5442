`timescale 1ns/1ps

module back_end_tb;

  localparam int MAX_TILES = 13000;
  localparam int MAX_WRITES = 22000;
  localparam int BUDGET = 8;
  localparam int TABLE_SIZE = 65536;

  typedef enum int {
    ISOLATED,
    BURST,
    STALLS,
    HEAVY_STALLS
  } traffic_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #0.5 clk = ~clk;

  // design
  logic         picture_start;
  logic [31:0]  tile_base;
  logic [31:0]  header_base;

  logic         tile_valid;
  logic         tile_ready;
  logic [639:0] tile_samples;
  logic [6:0]   tile_index;
  logic [12:0]  tile_ctu;
  logic [6:0]   tile_slot;
  logic         tile_closes_ctu;

  logic         advance;
  logic         chunk_valid;
  logic [1:0]   chunk_number;
  logic [191:0] chunk_codes;
  logic [31:0]  chunk_offsets;
  logic [7:0]   chunk_end;
  logic [159:0] chunk_samples;
  logic [31:0]  chunk_address;
  logic [6:0]   chunk_index;
  logic [12:0]  chunk_ctu;
  logic [6:0]   chunk_slot;
  logic         chunk_closes_ctu;

  logic         tile_sector_valid;
  logic         tile_sector_ready;
  logic [255:0] tile_sector_data;
  logic [31:0]  tile_sector_address;

  logic         merge_valid;
  logic         merge_ready;
  logic         merge_pending;
  logic [6:0]   merge_index;
  logic [12:0]  merge_ctu;
  logic [6:0]   merge_slot;
  logic         merge_closes_ctu;
  logic [1:0]   merge_header;

  logic         header_sector_valid;
  logic         header_sector_take;
  logic [255:0] header_sector_data;
  logic [31:0]  header_sector_address;

  logic         compress_idle;
  logic         pack_idle;
  logic         header_idle;
  logic         back_idle;

  logic         wr_valid;
  logic         wr_ready;
  logic [31:0]  wr_addr;
  logic [255:0] wr_data;

  dbf_compress u_compress (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .tile_base       (tile_base),
    .tile_valid      (tile_valid),
    .tile_ready      (tile_ready),
    .tile_samples    (tile_samples),
    .tile_index      (tile_index),
    .tile_ctu        (tile_ctu),
    .tile_slot       (tile_slot),
    .tile_closes_ctu (tile_closes_ctu),
    .advance         (advance),
    .chunk_valid     (chunk_valid),
    .chunk_number    (chunk_number),
    .chunk_codes     (chunk_codes),
    .chunk_offsets   (chunk_offsets),
    .chunk_end       (chunk_end),
    .chunk_samples   (chunk_samples),
    .chunk_address   (chunk_address),
    .chunk_index     (chunk_index),
    .chunk_ctu       (chunk_ctu),
    .chunk_slot      (chunk_slot),
    .chunk_closes_ctu(chunk_closes_ctu),
    .compress_idle   (compress_idle)
  );

  dbf_pack u_pack (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .chunk_valid        (chunk_valid),
    .chunk_number       (chunk_number),
    .chunk_codes        (chunk_codes),
    .chunk_offsets      (chunk_offsets),
    .chunk_end          (chunk_end),
    .chunk_samples      (chunk_samples),
    .chunk_address      (chunk_address),
    .chunk_index        (chunk_index),
    .chunk_ctu          (chunk_ctu),
    .chunk_slot         (chunk_slot),
    .chunk_closes_ctu   (chunk_closes_ctu),
    .advance            (advance),
    .tile_sector_valid  (tile_sector_valid),
    .tile_sector_ready  (tile_sector_ready),
    .tile_sector_data   (tile_sector_data),
    .tile_sector_address(tile_sector_address),
    .merge_valid        (merge_valid),
    .merge_ready        (merge_ready),
    .merge_pending      (merge_pending),
    .merge_index        (merge_index),
    .merge_ctu          (merge_ctu),
    .merge_slot         (merge_slot),
    .merge_closes_ctu   (merge_closes_ctu),
    .merge_header       (merge_header),
    .pack_idle          (pack_idle)
  );

  dbf_header u_header (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .picture_start        (picture_start),
    .header_base          (header_base),
    .merge_valid          (merge_valid),
    .merge_ready          (merge_ready),
    .merge_pending        (merge_pending),
    .merge_index          (merge_index),
    .merge_ctu            (merge_ctu),
    .merge_slot           (merge_slot),
    .merge_closes_ctu     (merge_closes_ctu),
    .merge_header         (merge_header),
    .header_sector_valid  (header_sector_valid),
    .header_sector_take   (header_sector_take),
    .header_sector_data   (header_sector_data),
    .header_sector_address(header_sector_address),
    .header_idle          (header_idle)
  );

  dbf_writer u_writer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (test_mode),
    .tile_sector_valid    (tile_sector_valid),
    .tile_sector_ready    (tile_sector_ready),
    .tile_sector_data     (tile_sector_data),
    .tile_sector_address  (tile_sector_address),
    .header_sector_valid  (header_sector_valid),
    .header_sector_take   (header_sector_take),
    .header_sector_data   (header_sector_data),
    .header_sector_address(header_sector_address),
    .compress_idle        (compress_idle),
    .pack_idle            (pack_idle),
    .header_idle          (header_idle),
    .back_idle            (back_idle),
    .wr_valid             (wr_valid),
    .wr_ready             (wr_ready),
    .wr_addr              (wr_addr),
    .wr_data              (wr_data)
  );

  // case files
  logic [667:0] tile_lines [MAX_TILES];
  logic [291:0] write_lines [MAX_WRITES];
  logic [31:0]  config_lines [2];
  logic [31:0]  size_lines [2];
  int           tile_count;
  int           write_count;

  // expected writes by address, in an open-addressing table
  int           table_line [TABLE_SIZE];
  bit           line_seen [MAX_WRITES];
  longint       accepted_at [MAX_WRITES];
  int           writes_seen;

  function automatic int find_line(input logic [31:0] address);
    int slot;
    slot = int'((address ^ (address >> 16)) & 32'(TABLE_SIZE - 1));
    while (table_line[slot] >= 0) begin
      if (write_lines[table_line[slot]][287:256] == address) begin
        return table_line[slot];
      end
      slot = (slot + 1) % TABLE_SIZE;
    end
    return -1;
  endfunction

  function automatic int line_kind(input int line);
    return int'(write_lines[line][291:288]);
  endfunction

  // run state
  longint   cycle = 0;
  traffic_t traffic;
  bit       checking = 1'b0;
  bit       measuring = 1'b0;
  int       errors = 0;
  int       corrupt_line = -1;
  int       picture_number = 0;
  int       latency_max = 0;
  int       latency_min = 1 << 30;
  int       latency_count = 0;
  int       burst_intervals = 0;
  int       stall_cycles = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // write stream
  always @(posedge clk) begin
    if (checking & wr_valid & wr_ready) begin
      int line;
      line = find_line(wr_addr);
      writes_seen++;
      if (line < 0) begin
        fail($sformatf("write to unexpected address %08x", wr_addr));
      end else begin
        if (line_seen[line]) begin
          fail($sformatf("second write to %08x", wr_addr));
        end
        if (wr_data !== write_lines[line][255:0]) begin
          fail($sformatf("data at %08x (kind %0d)\n  got      %064x\n  expected %064x",
                         wr_addr, line_kind(line), wr_data, write_lines[line][255:0]));
        end
        if ((line_kind(line) == 1) | (line_kind(line) == 2)) begin
          int below;
          below = find_line(wr_addr - 32'd1);
          if ((below < 0) || !line_seen[below]) begin
            fail($sformatf("sector %0d at %08x before the sector below it", line_kind(line), wr_addr));
          end
        end
        if ((line_kind(line) == 0) & measuring) begin
          int latency;
          latency = int'(cycle - accepted_at[line]);
          latency_count++;
          if (latency > latency_max) latency_max = latency;
          if (latency < latency_min) latency_min = latency;
          if (latency > BUDGET) begin
            fail($sformatf("tile at %08x written %0d cycles after acceptance", wr_addr, latency));
          end
        end
        line_seen[line] = 1'b1;
      end
    end
  end

  // output stability and reset
  logic         held_valid = 1'b0;
  logic [31:0]  held_address;
  logic [255:0] held_data;

  always @(posedge clk) begin
    if (held_valid & rst_n) begin
      if (!wr_valid | (wr_addr !== held_address) | (wr_data !== held_data)) begin
        fail("write stream changed while wr_ready was low");
      end
    end
    held_valid <= wr_valid & !wr_ready;
    held_address <= wr_addr;
    held_data <= wr_data;
    if (!rst_n & (wr_valid | tile_ready)) begin
      fail("wr_valid or tile_ready high in reset");
    end
    if (rst_n && ((^{wr_valid, tile_ready, back_idle, advance, tile_sector_valid, header_sector_valid, merge_ready}) === 1'bx)) begin
      fail("unknown control output after reset");
    end
    if (wr_valid & !wr_ready) begin
      stall_cycles++;
    end
  end

  // write stream backpressure
  // the testbench drives every input on the falling edge, so nothing it does
  // races the rising edge at which the design samples.
  int ready_run = 0;

  always @(negedge clk) begin
    if ((traffic == STALLS) | (traffic == HEAVY_STALLS)) begin
      if (ready_run > 0) begin
        ready_run = ready_run - 1;
      end else begin
        int percent;
        percent = (traffic == HEAVY_STALLS) ? 60 : 30;
        wr_ready = ($urandom_range(99) >= percent);
        ready_run = $urandom_range(5);
      end
    end else begin
      wr_ready = 1'b1;
    end
  end

  // case loading
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/unit_back_end/", name, "/"};
    $readmemh({folder, "sizes.hex"}, size_lines);
    $readmemh({folder, "config.hex"}, config_lines);
    tile_count = int'(size_lines[0]);
    write_count = int'(size_lines[1]);
    $readmemh({folder, "tiles.hex"}, tile_lines, 0, tile_count - 1);
    $readmemh({folder, "writes.hex"}, write_lines, 0, write_count - 1);
    for (int slot = 0; slot < TABLE_SIZE; slot++) begin
      table_line[slot] = -1;
    end
    for (int line = 0; line < write_count; line++) begin
      int slot;
      logic [31:0] address;
      if ((picture_number == 0) & (line == corrupt_line)) begin
        write_lines[line][0] = !write_lines[line][0];
        $display("expected data at %08x altered on purpose", write_lines[line][287:256]);
      end
      address = write_lines[line][287:256];
      slot = int'((address ^ (address >> 16)) & 32'(TABLE_SIZE - 1));
      while (table_line[slot] >= 0) begin
        slot = (slot + 1) % TABLE_SIZE;
      end
      table_line[slot] = line;
      line_seen[line] = 1'b0;
      accepted_at[line] = 0;
    end
    writes_seen = 0;
  endtask

  function automatic logic [31:0] first_address(input logic [12:0] ctu, input logic [6:0] index);
    return tile_base + 32'(3 * (96 * int'(ctu) + int'(index)));
  endfunction

  // tile stream
  task automatic run_picture(input string name, input traffic_t mode, input int abort_after);
    int     watchdog;
    int     last_line;
    longint last_accept;
    bit     held;
    load_case(name);
    traffic = mode;
    @(negedge clk);
    tile_base = config_lines[0];
    header_base = config_lines[1];
    picture_start = 1'b1;
    @(negedge clk);
    picture_start = 1'b0;
    checking = 1'b1;
    measuring = (mode == ISOLATED) | (mode == BURST);
    last_accept = -1;
    held = 1'b0;

    last_line = (abort_after >= 0) ? abort_after : tile_count;
    for (int line = 0; line < last_line; line++) begin
      logic [667:0] fields;
      fields = tile_lines[line];

      // pacing
      if ((mode == ISOLATED) & (line < 96)) begin
        while (!back_idle) @(negedge clk);
        repeat ($urandom_range(3)) @(negedge clk);
      end else if ((mode == STALLS) | (mode == HEAVY_STALLS)) begin
        repeat ($urandom_range(4) == 0 ? $urandom_range(6) : 0) @(negedge clk);
      end

      tile_samples = fields[639:0];
      tile_index = fields[646:640];
      tile_ctu = fields[659:647];
      tile_slot = fields[666:660];
      tile_closes_ctu = fields[667];
      tile_valid = 1'b1;
      while (!tile_ready) @(negedge clk);
      accepted_at[find_line(first_address(fields[659:647], fields[646:640]))] = cycle;

      // one tile every four cycles while the bus stays full
      if (measuring & held & (last_accept >= 0)) begin
        burst_intervals++;
        if (cycle - last_accept != 4) begin
          fail($sformatf("tile accepted %0d cycles after the one before", cycle - last_accept));
        end
      end
      last_accept = cycle;
      held = (mode == BURST) | ((mode == ISOLATED) & (line >= 95));
      @(negedge clk);
      if (!held) begin
        tile_valid = 1'b0;
      end
    end
    tile_valid = 1'b0;
    if (abort_after >= 0) begin
      return;
    end

    // completion
    watchdog = 0;
    while (!back_idle & (watchdog <= 100000)) begin
      @(negedge clk);
      watchdog++;
    end
    if (!back_idle) begin
      fail($sformatf("%s: back end not idle after the last tile", name));
    end
    if (writes_seen != write_count) begin
      fail($sformatf("%s: back_idle with %0d of %0d writes done", name, writes_seen, write_count));
    end
    for (int line = 0; line < write_count; line++) begin
      if (!line_seen[line]) begin
        fail($sformatf("%s: no write to %08x (kind %0d)", name, write_lines[line][287:256], line_kind(line)));
      end
    end
    checking = 1'b0;
    $display("%-8s %-12s %6d tiles %6d writes, done at cycle %0d", name, mode.name(), tile_count, writes_seen, cycle);
    picture_number++;
  endtask

  task automatic reset_for(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    tile_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("corrupt=%d", corrupt_line));
    picture_start = 1'b0;
    tile_valid = 1'b0;
    tile_base = 32'd0;
    header_base = 32'd0;
    traffic = BURST;
    wr_ready = 1'b1;

    reset_for(6);
    repeat (2) @(negedge clk);

    // +short leaves out the ring, for slow simulators
    run_picture("latency", ISOLATED, -1);
    if (!$test$plusargs("short")) begin
      run_picture("ring", BURST, -1);
    end
    run_picture("small", STALLS, -1);
    if (!$test$plusargs("short")) begin
      run_picture("ring", STALLS, -1);
    end
    run_picture("forms", HEAVY_STALLS, -1);
    run_picture("closing", HEAVY_STALLS, -1);

    // core reset in mid-traffic, then a fresh picture on the same slot
    run_picture("forms", STALLS, 70);
    repeat (5) @(negedge clk);
    checking = 1'b0;
    reset_for(4);
    run_picture("small", STALLS, -1);

    $display("tile latency %0d to %0d cycles over %0d tiles at zero backpressure, %0d intervals of four checked",
             latency_min, latency_max, latency_count, burst_intervals);
    $display("%0d cycles of wr_ready low with wr_valid high", stall_cycles);
    if (errors != 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
