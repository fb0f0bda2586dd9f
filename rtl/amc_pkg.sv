// ==========================================================================
// amc_pkg.sv : block-wide sizes, command codes, fast counters
// ==========================================================================

package amc_pkg;

  // Sizes
  localparam int RB_DEPTH   = 28;            // readback buffer entries of 64 bits
  localparam int G          = RB_DEPTH / 4;  // words in a read group
  localparam int GW         = 3;             // bits of a read-group index
  localparam int ADDR_W     = 24;            // DRAM word address
  localparam int FIFO_AW    = 9;             // write FIFO: 512 words
  localparam int EV_W       = 53;            // event: word 16, segment 8, address 24, byte 5
  localparam int ROW_W      = 14;
  localparam int BANK_W     = 3;

  // Command codes {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_DESELECT = 4'b1111;
  localparam logic [3:0] CMD_ACT      = 4'b0011;
  localparam logic [3:0] CMD_RD       = 4'b0101;
  localparam logic [3:0] CMD_WR       = 4'b0100;
  localparam logic [3:0] CMD_REF      = 4'b0001;
  localparam logic [3:0] CMD_PRE      = 4'b0010;

  // Command phases within a slot
  localparam int PH_WR  = 0;
  localparam int PH_RD  = 1;
  localparam int PH_REF = 2;
  localparam int PH_ACT = 3;

  // Count + 1 with carry lookahead. Synthesis maps '+' on a wide counter
  // to a ripple chain of about 0.5 ns a bit, which misses the 12 ns mclk
  // at 20 bits or more. Here each carry is the AND of all-ones flags of
  // 4-bit groups and of the lower bits of its own group, a few gates deep.
  function automatic logic [24:0] count_up(input logic [24:0] value);
    logic [27:0] padded;
    logic [6:0]  group_ones;
    logic [6:0]  group_carry;
    logic [27:0] carry;

    padded = {3'b000, value};

    // all-ones flag of each group
    for (int g = 0; g < 7; g++) begin
      group_ones[g] = &padded[4*g +: 4];
    end

    // carry into each group
    for (int g = 0; g < 7; g++) begin
      group_carry[g] = 1'b1;
      for (int h = 0; h < g; h++) begin
        group_carry[g] = group_carry[g] & group_ones[h];
      end
    end

    // carry into each bit
    for (int g = 0; g < 7; g++) begin
      for (int b = 0; b < 4; b++) begin
        carry[4*g + b] = group_carry[g];
        for (int c = 0; c < b; c++) begin
          carry[4*g + b] = carry[4*g + b] & padded[4*g + c];
        end
      end
    end

    return value ^ carry[24:0];
  endfunction

  // Count - 1, by the same lookahead on the complement
  function automatic logic [24:0] count_down(input logic [24:0] value);
    return ~count_up(~value);
  endfunction

endpackage
