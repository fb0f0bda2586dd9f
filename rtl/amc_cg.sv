// ==========================================================================
// amc_cg.sv : clock gate around the library's gating cell
// ==========================================================================

module amc_cg (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  // Latch-based gate; scan_en forces the clock on for shifting
  sky130_fd_sc_hd__sdlclkp_4 u_icg (
    .CLK  (clk),
    .GATE (en),
    .SCE  (scan_en),
    .GCLK (gclk)
  );

endmodule
