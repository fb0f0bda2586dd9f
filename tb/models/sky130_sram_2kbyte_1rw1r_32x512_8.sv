// ==========================================================================
// sky130_sram_2kbyte_1rw1r_32x512_8.sv : model of the 512 x 32 SRAM macro
// ==========================================================================

// Timing follows the macro's behaviour, without delays:
// - all inputs are registered at the rising edge of their port clock;
// - a write (csb0 = 0, web0 = 0) lands at the falling edge, per byte lane;
// - a read's data appear at the falling edge of the same cycle and hold
//   until the next read on that port.
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  // port 0: read and write
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,

  // port 1: read
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] mem [512];

  // A scan test has no use for the stored words: +sram_zero starts them at
  // zero, so that a capture from an unwritten word is not unknown
  initial begin
    if ($test$plusargs("sram_zero")) begin
      for (int word = 0; word < 512; word++) begin
        mem[word] = '0;
      end
    end
  end

  logic        csb0_q;
  logic        web0_q;
  logic [3:0]  wmask0_q;
  logic [8:0]  addr0_q;
  logic [31:0] din0_q;
  logic        csb1_q;
  logic [8:0]  addr1_q;

  // Port 0 input registers
  always_ff @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  // Port 1 input registers
  always_ff @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // Port 0 write, per byte lane
  always_ff @(negedge clk0) begin
    if (!csb0_q && !web0_q) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (wmask0_q[lane]) begin
          mem[addr0_q][8*lane +: 8] <= din0_q[8*lane +: 8];
        end
      end
    end
  end

  // Port 0 read
  always_ff @(negedge clk0) begin
    if (!csb0_q && web0_q) begin
      dout0 <= mem[addr0_q];
    end
  end

  // Port 1 read
  always_ff @(negedge clk1) begin
    if (!csb1_q) begin
      dout1 <= mem[addr1_q];
    end
  end

endmodule
