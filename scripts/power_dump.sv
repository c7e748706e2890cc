`timescale 1ns/1ps
module power_dump;

  `BENCH_TOP bench ();

  real from_ns;
  real to_ns;
  string path;

  // The bench writes no files, so the activity of one power window is dumped from here, and the run ends with the window.
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("power_vcd=%s", path)) begin
      #(from_ns);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER WINDOW END %0t", $realtime);
      $finish;
    end
  end

endmodule
