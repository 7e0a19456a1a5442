`timescale 1ns / 1ps

module filter_tb;

  localparam int MAX_PARAMS = 16384;
  localparam int MAX_LUMA = 8192;
  localparam int MAX_CHROMA = 8192;
  localparam int TAG_WIDTH = 16;
  localparam int WATCHDOG_CYCLES = 100000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  longint edges = 0;
  int errors = 0;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // vectors
  logic [51:0]  params_vectors [MAX_PARAMS];
  logic [671:0] luma_vectors [MAX_LUMA];
  logic [351:0] chroma_vectors [MAX_CHROMA];
  int           params_count;
  int           luma_count;
  int           chroma_count;

  // sweep of dbf_edge_params alone
  logic       sweep_enable = 1'b0;
  logic [1:0] sweep_bs;
  logic [6:0] sweep_qp_p;
  logic [6:0] sweep_qp_q;
  logic [3:0] sweep_beta_offset;
  logic [3:0] sweep_tc_offset;
  logic       sweep_chroma;
  logic [4:0] sweep_chroma_qp_offset;
  logic [8:0] sweep_beta;
  logic [6:0] sweep_tc;
  logic       sweep_on;

  // the unit takes luma or chroma at elaboration, so the sweep drives one
  // instance of each and reads the one that its held flag names
  logic [8:0] sweep_luma_beta;
  logic [6:0] sweep_luma_tc;
  logic       sweep_luma_on;
  logic [6:0] sweep_chroma_tc;
  logic       sweep_chroma_on;
  logic       sweep_chroma_held = 1'b0;

  dbf_edge_params #(.CHROMA(1'b0)) u_sweep_luma_params (
    .clk             (clk),
    .enable          (sweep_enable),
    .bs              (sweep_bs),
    .qp_p            (sweep_qp_p),
    .qp_q            (sweep_qp_q),
    .beta_offset     (sweep_beta_offset),
    .tc_offset       (sweep_tc_offset),
    .chroma_qp_offset(sweep_chroma_qp_offset),
    .beta            (sweep_luma_beta),
    .tc              (sweep_luma_tc),
    .filter_on       (sweep_luma_on)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  dbf_edge_params #(.CHROMA(1'b1)) u_sweep_chroma_params (
    .clk             (clk),
    .enable          (sweep_enable),
    .bs              (sweep_bs),
    .qp_p            (sweep_qp_p),
    .qp_q            (sweep_qp_q),
    .beta_offset     (sweep_beta_offset),
    .tc_offset       (sweep_tc_offset),
    .chroma_qp_offset(sweep_chroma_qp_offset),
    .beta            (),
    .tc              (sweep_chroma_tc),
    .filter_on       (sweep_chroma_on)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always @(posedge clk) begin
    if (sweep_enable) begin
      sweep_chroma_held <= sweep_chroma;
    end
  end

  // chroma has no beta, so the sweep reads beta from the luma instance
  assign sweep_beta = sweep_luma_beta;
  assign sweep_tc = sweep_chroma_held ? sweep_chroma_tc : sweep_luma_tc;
  assign sweep_on = sweep_chroma_held ? sweep_chroma_on : sweep_luma_on;
  // luma path, parameters one cycle ahead of the samples as in the front end
  logic                 luma_params_enable = 1'b0;
  logic [23:0]          luma_params;
  logic [8:0]           luma_beta;
  logic [6:0]           luma_tc;
  logic                 luma_on;
  logic                 luma_in_valid = 1'b0;
  logic [TAG_WIDTH-1:0] luma_in_tag;
  logic [159:0]         luma_p_in;
  logic [159:0]         luma_q_in;
  logic                 luma_out_valid;
  logic [TAG_WIDTH-1:0] luma_out_tag;
  logic [159:0]         luma_p_out;
  logic [159:0]         luma_q_out;

  dbf_edge_params #(.CHROMA(1'b0)) u_luma_params (
    .clk             (clk),
    .enable          (luma_params_enable),
    .bs              (luma_params[1:0]),
    .qp_p            (luma_params[8:2]),
    .qp_q            (luma_params[15:9]),
    .beta_offset     (luma_params[19:16]),
    .tc_offset       (luma_params[23:20]),
    .chroma_qp_offset(5'd0),
    .beta            (luma_beta),
    .tc              (luma_tc),
    .filter_on       (luma_on)
  );

  dbf_luma_filter #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_luma (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .in_valid (luma_in_valid),
    .in_tag   (luma_in_tag),
    .p_in     (luma_p_in),
    .q_in     (luma_q_in),
    .beta     (luma_beta),
    .tc       (luma_tc),
    .filter_on(luma_on),
    .out_valid(luma_out_valid),
    .out_tag  (luma_out_tag),
    .p_out    (luma_p_out),
    .q_out    (luma_q_out)
  );

  // chroma path
  logic                 chroma_params_enable = 1'b0;
  logic [28:0]          chroma_params;
  logic [8:0]           chroma_beta;
  logic [6:0]           chroma_tc;
  logic                 chroma_on;
  logic                 chroma_in_valid = 1'b0;
  logic [TAG_WIDTH-1:0] chroma_in_tag;
  logic [79:0]          chroma_p_in;
  logic [79:0]          chroma_q_in;
  logic                 chroma_out_valid;
  logic [TAG_WIDTH-1:0] chroma_out_tag;
  logic [79:0]          chroma_p_out;
  logic [79:0]          chroma_q_out;

  dbf_edge_params #(.CHROMA(1'b1)) u_chroma_params (
    .clk             (clk),
    .enable          (chroma_params_enable),
    .bs              (chroma_params[1:0]),
    .qp_p            (chroma_params[8:2]),
    .qp_q            (chroma_params[15:9]),
    .beta_offset     (chroma_params[19:16]),
    .tc_offset       (chroma_params[23:20]),
    .chroma_qp_offset(chroma_params[28:24]),
    .beta            (chroma_beta),
    .tc              (chroma_tc),
    .filter_on       (chroma_on)
  );

  dbf_chroma_filter #(
    .TAG_WIDTH(TAG_WIDTH)
  ) u_chroma (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .in_valid (chroma_in_valid),
    .in_tag   (chroma_in_tag),
    .p_in     (chroma_p_in),
    .q_in     (chroma_q_in),
    .tc       (chroma_tc),
    .filter_on(chroma_on),
    .out_valid(chroma_out_valid),
    .out_tag  (chroma_out_tag),
    .p_out    (chroma_p_out),
    .q_out    (chroma_q_out)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at edge %0d: %s", edges, message);
    end
  endtask

  // stimulus, changed after each rising edge
  int    sweep_next = 0;
  int    luma_next = 0;
  int    chroma_next = 0;
  int    luma_staged;
  int    chroma_staged;
  int    idle_percent = 20;
  bit    streaming = 1'b0;

  always @(posedge clk) begin
    if (streaming) begin
      // parameter sweep
      sweep_enable <= 1'b0;
      {sweep_chroma_qp_offset, sweep_chroma, sweep_tc_offset, sweep_beta_offset, sweep_qp_q, sweep_qp_p, sweep_bs} <= 30'($urandom);
      if (sweep_next < params_count && $urandom_range(99) >= idle_percent) begin
        sweep_enable <= 1'b1;
        {sweep_chroma_qp_offset, sweep_chroma, sweep_tc_offset, sweep_beta_offset, sweep_qp_q, sweep_qp_p, sweep_bs} <= params_vectors[sweep_next][29:0];
        sweep_next <= sweep_next + 1;
      end

      // luma: parameters now, samples a cycle later
      luma_params_enable <= 1'b0;
      luma_params <= 24'($urandom);
      if (luma_next < luma_count && $urandom_range(99) >= idle_percent) begin
        luma_params_enable <= 1'b1;
        luma_params <= luma_vectors[luma_next][663:640];
        luma_staged <= luma_next;
        luma_next <= luma_next + 1;
      end
      luma_in_valid <= luma_params_enable;
      luma_in_tag <= luma_params_enable ? TAG_WIDTH'(luma_staged) : TAG_WIDTH'($urandom);
      luma_p_in <= luma_params_enable ? luma_vectors[luma_staged][159:0] : {5{$urandom}};
      luma_q_in <= luma_params_enable ? luma_vectors[luma_staged][319:160] : {5{$urandom}};

      // chroma
      chroma_params_enable <= 1'b0;
      chroma_params <= 29'($urandom);
      if (chroma_next < chroma_count && $urandom_range(99) >= idle_percent) begin
        chroma_params_enable <= 1'b1;
        chroma_params <= chroma_vectors[chroma_next][348:320];
        chroma_staged <= chroma_next;
        chroma_next <= chroma_next + 1;
      end
      chroma_in_valid <= chroma_params_enable;
      chroma_in_tag <= chroma_params_enable ? TAG_WIDTH'(chroma_staged) : TAG_WIDTH'($urandom);
      chroma_p_in <= chroma_params_enable ? chroma_vectors[chroma_staged][79:0] : 80'({3{$urandom}});
      chroma_q_in <= chroma_params_enable ? chroma_vectors[chroma_staged][159:80] : 80'({3{$urandom}});
    end
  end

  // checks, in the middle of each cycle
  longint luma_sampled_at [MAX_LUMA];
  longint chroma_sampled_at [MAX_CHROMA];
  int     luma_done = 0;
  int     chroma_done = 0;
  int     sweep_done = 0;
  logic   sweep_expected_valid = 1'b0;
  logic [16:0] sweep_expected;
  int     class_count [16];
  bit     luma_seen = 1'b0;
  bit     chroma_seen = 1'b0;
  logic [TAG_WIDTH+319:0] luma_last;
  logic [TAG_WIDTH+159:0] chroma_last;

  always @(negedge clk) begin
    if (luma_in_valid) begin
      luma_sampled_at[luma_in_tag[12:0]] = edges + 1;
    end
    if (chroma_in_valid) begin
      chroma_sampled_at[chroma_in_tag[12:0]] = edges + 1;
    end

    // edge parameters: new outputs after an enabled cycle, held otherwise
    if (sweep_expected_valid) begin
      if ({sweep_on, sweep_tc, sweep_beta} !== sweep_expected) begin
        fail($sformatf("params vector %0d: beta %0d tc %0d on %0d, expected beta %0d tc %0d on %0d",
                       sweep_done - 1, sweep_beta, sweep_tc, sweep_on,
                       sweep_expected[8:0], sweep_expected[15:9], sweep_expected[16]));
      end
    end
    if (sweep_enable) begin
      sweep_expected = params_vectors[sweep_next - 1][48:32];
      sweep_expected_valid = 1'b1;
      sweep_done++;
    end

    // luma outputs, in order and exactly three cycles after the inputs
    if (rst_n && luma_out_valid !== 1'b0) begin
      if (luma_out_valid !== 1'b1) begin
        fail("luma out_valid unknown");
      end else if (int'(luma_out_tag) != luma_done) begin
        fail($sformatf("luma tag %0d, expected %0d", luma_out_tag, luma_done));
        luma_done++;
      end else begin
        if (edges != luma_sampled_at[luma_done] + 2) begin
          fail($sformatf("luma vector %0d out after %0d edges", luma_done, edges - luma_sampled_at[luma_done] + 1));
        end
        if ({luma_q_out, luma_p_out} !== luma_vectors[luma_done][639:320]) begin
          fail($sformatf("luma vector %0d: p_out %h q_out %h, expected p_out %h q_out %h", luma_done,
                         luma_p_out, luma_q_out, luma_vectors[luma_done][479:320], luma_vectors[luma_done][639:480]));
        end
        class_count[luma_vectors[luma_done][667:664]]++;
        luma_done++;
      end
      luma_last = {luma_out_tag, luma_q_out, luma_p_out};
      luma_seen = 1'b1;
    end else if (luma_seen && {luma_out_tag, luma_q_out, luma_p_out} !== luma_last) begin
      fail("luma outputs changed while out_valid was low");
    end

    // chroma outputs
    if (rst_n && chroma_out_valid !== 1'b0) begin
      if (chroma_out_valid !== 1'b1) begin
        fail("chroma out_valid unknown");
      end else if (int'(chroma_out_tag) != chroma_done) begin
        fail($sformatf("chroma tag %0d, expected %0d", chroma_out_tag, chroma_done));
        chroma_done++;
      end else begin
        if (edges != chroma_sampled_at[chroma_done] + 2) begin
          fail($sformatf("chroma vector %0d out after %0d edges", chroma_done, edges - chroma_sampled_at[chroma_done] + 1));
        end
        if ({chroma_q_out, chroma_p_out} !== chroma_vectors[chroma_done][319:160]) begin
          fail($sformatf("chroma vector %0d: p_out %h q_out %h, expected p_out %h q_out %h", chroma_done,
                         chroma_p_out, chroma_q_out, chroma_vectors[chroma_done][239:160], chroma_vectors[chroma_done][319:240]));
        end
        chroma_done++;
      end
      chroma_last = {chroma_out_tag, chroma_q_out, chroma_p_out};
      chroma_seen = 1'b1;
    end else if (chroma_seen && {chroma_out_tag, chroma_q_out, chroma_p_out} !== chroma_last) begin
      fail("chroma outputs changed while out_valid was low");
    end
  end

  // one vector a line, lines starting with a slash skipped
  task automatic read_vectors(input string path, output int count, input int limit, input int which);
    int           file;
    string        line;
    logic [671:0] word;

    count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $fatal(1);
    end
    while (count < limit && $fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "/") begin
        continue;
      end
      if ($sscanf(line, "%h", word) != 1) begin
        $display("BENCH FAIL: unreadable line in %s: %s", path, line);
        $fatal(1);
      end
      case (which)
        0: params_vectors[count] = word[51:0];
        1: luma_vectors[count] = word;
        default: chroma_vectors[count] = word[351:0];
      endcase
      count++;
    end
    $fclose(file);
  endtask

  initial begin
    string vectors;
    int    seed;

    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "tests/cases/unit_filter";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    read_vectors({vectors, "/params.hex"}, params_count, MAX_PARAMS, 0);
    read_vectors({vectors, "/luma.hex"}, luma_count, MAX_LUMA, 1);
    read_vectors({vectors, "/chroma.hex"}, chroma_count, MAX_CHROMA, 2);
    if (params_count == 0 || luma_count == 0 || chroma_count == 0) begin
      $display("BENCH FAIL: no vectors in %s", vectors);
      $fatal(1);
    end

    // reset with segments in flight: none may come out
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    luma_in_valid = 1'b1;
    luma_in_tag = '0;
    chroma_in_valid = 1'b1;
    chroma_in_tag = '0;
    @(negedge clk);
    luma_in_valid = 1'b0;
    chroma_in_valid = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (6) begin
      @(negedge clk);
      if (luma_out_valid !== 1'b0 || chroma_out_valid !== 1'b0) begin
        fail("a segment in flight at reset came out");
      end
    end

    // all three streams with random idle cycles, then back to back
    streaming = 1'b1;
    wait (luma_next >= luma_count / 2);
    idle_percent = 0;
    fork
      begin
        wait (sweep_done >= params_count && luma_done >= luma_count && chroma_done >= chroma_count);
        repeat (4) @(posedge clk);
      end
      begin
        repeat (WATCHDOG_CYCLES) @(posedge clk);
        fail("watchdog: outputs missing");
      end
    join_any

    $display("params vectors %0d, luma segments %0d, chroma segments %0d", sweep_done, luma_done, chroma_done);
    $display("luma off %0d, weak %0d (dEp %0d, dEq %0d), strong %0d",
             class_count[0],
             class_count[1] + class_count[5] + class_count[9] + class_count[13],
             class_count[5] + class_count[13], class_count[9] + class_count[13],
             class_count[14]);
    if (errors != 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
