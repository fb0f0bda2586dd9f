// ==========================================================================
// amc_pkg.sv : block-wide sizes and DRAM command codes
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

endpackage
