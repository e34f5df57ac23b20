// ============================================================================
// power_dump.sv
// Value changes of the design over one window of a bench run
// ============================================================================

`timescale 1ns/1ps

module power_dump;

  serow_tb bench ();

  real   from_ns;
  real   to_ns;
  string file_name;

  // The dump starts at the window, so that its first time is the window's
  initial begin
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
        || !$value$plusargs("dump_file=%s", file_name) || to_ns <= from_ns) begin
      $error("power_dump: +dump_from_ns, +dump_to_ns and +dump_file are needed");
      $finish;
    end
    #(from_ns);
    $dumpfile(file_name);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("power_dump: %0.1f to %0.1f ns in %s", from_ns, to_ns, file_name);
    $finish;
  end
endmodule
