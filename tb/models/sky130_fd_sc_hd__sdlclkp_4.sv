// ==========================================================================
// sky130_fd_sc_hd__sdlclkp_4.sv : model of the clock-gating cell
// ==========================================================================

// The enable latch is transparent while CLK is low, so GCLK never glitches.
module sky130_fd_sc_hd__sdlclkp_4 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_latch;

  // Enable latch, open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
