// ==========================================================================
// amc_power_trace.sv : top-level bench with an activity dump
// ==========================================================================

// The bench writes no files, so the dump for the power measurement is
// added here, around it, and only in the power measurement's build.
module amc_power_trace;

  timeunit 1ns;
  timeprecision 1ps;

  valerian_amc_tb tb ();

  // Dump of the design's own nets, from time 0 to the bench's end.
  // The simulator takes the depth from its --trace-depth option instead.
  initial begin
    string path;
    if ($value$plusargs("trace=%s", path)) begin
      $dumpfile(path);
      $dumpvars(1, tb.dut);
    end
  end

endmodule
