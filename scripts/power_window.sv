`timescale 1ns/1ps

// the SAIF trace opens at +saif_from_ns, and the run ends at +saif_to_ns,
// which writes the file
module power_window;

  string file;
  real from_ns;
  real to_ns;

  initial begin
    if ($value$plusargs("saif_file=%s", file)
        && $value$plusargs("saif_from_ns=%f", from_ns)
        && $value$plusargs("saif_to_ns=%f", to_ns)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars;
      #(to_ns - from_ns);
      $finish;
    end
  end

endmodule

bind modra_dbf power_window u_power_window ();
