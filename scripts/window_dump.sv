// ============================================================================
// window_dump.sv
// Value changes of the design over the workload window
// ============================================================================

`timescale 1ns/1ps

module window_dump;

  serow_tb bench ();

  string file_name;

  // The dump opens at the first transfer of the window and closes at its
  // last, and the run then goes on to its own verdict
  initial begin
    if (!$value$plusargs("dump_file=%s", file_name)) begin
      $error("window_dump: +dump_file is needed");
      $finish;
    end
    wait (bench.peak_window);
    $dumpfile(file_name);
    $dumpvars(0, bench.dut);
    $display("window_dump: from %0.1f ns", $realtime);
    wait (!bench.peak_window);
    $dumpoff;
    $dumpflush;
    $display("window_dump: to %0.1f ns in %s", $realtime, file_name);
  end
endmodule
