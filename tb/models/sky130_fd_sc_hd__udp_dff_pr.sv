// ==========================================================================
// sky130_fd_sc_hd__udp_dff_pr.sv : storage of the kit's reset flip-flops
// ==========================================================================

// Stands in for the kit's primitive of the same name in the netlist runs,
// for the reason given in the model of the plain flip-flop: a nonblocking
// update keeps every flip-flop of an edge on the data from before it.
// RESET is active high and asynchronous, as in the kit's primitive.
module sky130_fd_sc_hd__udp_dff$PR (
  output logic Q,
  input  logic D,
  input  logic CLK,
  input  logic RESET
);

  // Hazard: the simulator has two states, so a reset that is active from
  // time 0 makes no edge, and a flip-flop on a stopped clock would keep its
  // random start. powered rises once, 1 ps after time 0, when the start
  // values have settled through the logic, and applies such a reset. At
  // time 0 itself the reset net may not have settled yet.
  logic powered = 1'b0;
  logic reset_now;

  initial begin
    #1ps powered = 1'b1;
  end

  assign reset_now = RESET & powered;

  always_ff @(posedge CLK or posedge reset_now) begin
    if (reset_now) begin
      Q <= 1'b0;
    end else begin
      Q <= D;
    end
  end

endmodule
