// ==========================================================================
// sky130_fd_sc_hd__udp_dlatch_p.sv : storage of the kit's clock-gate latches
// ==========================================================================

// Stands in for the kit's primitive of the same name in the netlist runs,
// so that every storage primitive of the netlist has a project model. The
// latch is open while GATE is high. In a clock gate it closes on the
// clock's rising edge, before the flip-flops' nonblocking updates can
// change its data.
module sky130_fd_sc_hd__udp_dlatch$P (
  output logic Q,
  input  logic D,
  input  logic GATE
);

  always_latch begin
    if (GATE) begin
      Q = D;
    end
  end

endmodule
