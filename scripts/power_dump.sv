`timescale 1ns/1ps

// bound into the testbench at build time. with +dump_file it records the
// activity from the start of the run and ends the run at +dump_to_ns
module power_dump;

  string file;
  real to_ns;

  initial begin
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_to_ns=%f", to_ns))
        $fatal(1, "power_dump needs +dump_to_ns");
      $dumpfile(file);
      $dumpvars(0, modra_dbf_tb.dut);
      #(to_ns);
      $dumpflush;
      $display("DUMPED %0.1f", $realtime);
      $finish;
    end
  end

endmodule

bind modra_dbf_tb power_dump u_power_dump ();
