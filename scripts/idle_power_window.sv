// Workload of the testbench with the design's activity dumped over one window.
module idle_power_window;

  mrc_tb bench ();

  real   from_ns;
  real   to_ns;
  string file;

  initial begin
    if (!$value$plusargs("from_ns=%f", from_ns)) $fatal(1, "idle_power_window: +from_ns is missing");
    if (!$value$plusargs("to_ns=%f", to_ns)) $fatal(1, "idle_power_window: +to_ns is missing");
    if (!$value$plusargs("vcd_file=%s", file)) $fatal(1, "idle_power_window: +vcd_file is missing");
    #(from_ns * 1.0ns);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    #((to_ns - from_ns) * 1.0ns);
    $dumpflush;
    $display("WINDOW %0.1f to %0.1f ns dumped", from_ns, to_ns);
    $finish;
  end

endmodule
