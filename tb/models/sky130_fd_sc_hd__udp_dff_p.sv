// ==========================================================================
// sky130_fd_sc_hd__udp_dff_p.sv : storage of the kit's plain flip-flops
// ==========================================================================

// Stands in for the kit's primitive of the same name in the netlist runs.
// The simulator evaluates the kit's primitive as soon as its clock net
// changes, so a flip-flop at the end of a clock tree can take data that
// another flip-flop has already changed on the same edge. A nonblocking
// update keeps every flip-flop of an edge on the data from before it.
module sky130_fd_sc_hd__udp_dff$P (
  output logic Q,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    Q <= D;
  end

endmodule
