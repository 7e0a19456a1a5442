`timescale 1ns/1ps

// bound into the netlist at build time, one instance for each slice of its
// nets. every net is sampled 0.2 ns after each core_clk edge, when the logic
// has settled, and transitions and samples spent high are counted between
// +count_from_ns and +count_to_ns
module power_counter #(
  parameter int FIRST = 0,
  parameter int WIDTH = 4096
) (
  input logic             clock,
  input logic [WIDTH-1:0] nets
);

  localparam int WORDS = WIDTH / 64;

  string file;
  real from_ns;
  real to_ns;
  bit counting = 1'b0;
  logic [WIDTH-1:0] last;
  int unsigned toggles [WIDTH];
  longint unsigned high [WIDTH];
  longint unsigned rose [WIDTH];
  longint unsigned samples = 0;

  initial begin
    counting = $value$plusargs("count_file=%s", file)
             && $value$plusargs("count_from_ns=%f", from_ns)
             && $value$plusargs("count_to_ns=%f", to_ns);
  end

  always @(clock) begin
    if (counting) begin
      #0.2;
      if ($realtime >= from_ns && $realtime <= to_ns)
        sample();
    end
  end

  task automatic sample();
    logic [63:0] change;
    int index;
    if (samples > 0) begin
      for (int word = 0; word < WORDS; word++) begin
        change = nets[word * 64 +: 64] ^ last[word * 64 +: 64];
        if (change != 0) begin
          for (int bit_index = 0; bit_index < 64; bit_index++) begin
            if (change[bit_index]) begin
              index = word * 64 + bit_index;
              toggles[index]++;
              if (last[index])
                high[index] += samples - rose[index];
              else
                rose[index] = samples;
            end
          end
        end
      end
    end
    last = nets;
    samples++;
  endtask

  final begin
    int handle;
    if (counting && samples > 0) begin
      handle = $fopen(file, "a");
      for (int i = 0; i < WIDTH; i++) begin
        if (last[i])
          high[i] += samples - rose[i];
        $fdisplay(handle, "%0d %0d %0d %0d", FIRST + i, toggles[i], high[i], samples);
      end
      $fclose(handle);
    end
  end

endmodule

// ends the run at +count_to_ns, which writes the counts
module power_window;

  real to_ns;

  initial begin
    if ($value$plusargs("count_to_ns=%f", to_ns)) begin
      #(to_ns + 0.5);
      $finish;
    end
  end

endmodule
