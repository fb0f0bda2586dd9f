// ==========================================================================
// amc_evfifo.sv : segment event FIFO, 8 entries, two clocks
// ==========================================================================

// Entries are flops written on aclk_g and read on free mclk by index.
// An entry is read only behind the synchronised write pointer, and is not
// overwritten before the synchronised release pointer has passed it, so
// the data need no synchroniser (specification, section 8: held, read
// behind the pointer). Pointers are 4 bits, modulo 16. The release
// pointer's synchroniser runs on free aclk, so full follows the releases
// while the acquisition gate is closed.
module amc_evfifo
  import amc_pkg::*;
(
  // write side, free and gated aclk
  input  logic            aclk,
  input  logic            aclk_g,
  input  logic            rst_an,
  input  logic            wr_en,
  input  logic [EV_W-1:0] wr_data,
  output logic            full,

  // read side, free mclk
  input  logic            mclk,
  input  logic            rst_mn,
  output logic [3:0]      wptr_m,
  // The wrap bit of a read pointer selects no entry
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]      rd_ptr0,
  input  logic [3:0]      rd_ptr1,
  // verilator lint_on UNUSEDSIGNAL
  output logic [EV_W-1:0] rd_data0,
  output logic [EV_W-1:0] rd_data1,
  input  logic [3:0]      rel_ptr
);

  localparam int DEPTH = 8;

  // One event may sit in the ingress's output register when full rises,
  // so full asserts at 7 entries to keep the eighth for it.
  localparam logic [3:0] FULL_LEVEL = 4'd7;

  logic [EV_W-1:0] entry [DEPTH];

  // Write side state
  logic [3:0] wptr;
  logic [3:0] wptr_gray;
  logic [3:0] rel_gray_a;
  logic [3:0] rel_a;

  // Read side state
  logic [3:0] rel_step;
  logic [3:0] rel_gray;
  logic [3:0] wptr_gray_m;

  // Binary to Gray
  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // Gray to binary
  function automatic logic [3:0] from_gray(input logic [3:0] code);
    logic [3:0] value;
    value[3] = code[3];
    for (int i = 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  // --------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------

  // Entry storage
  always_ff @(posedge aclk_g) begin
    if (wr_en) begin
      entry[wptr[2:0]] <= wr_data;
    end
  end

  // Write pointer
  always_ff @(posedge aclk_g or negedge rst_an) begin
    if (!rst_an) begin
      wptr <= '0;
    end else if (wr_en) begin
      wptr <= wptr + 4'd1;
    end
  end

  // Gray pointer, published one edge after the write
  always_ff @(posedge aclk_g or negedge rst_an) begin
    if (!rst_an) begin
      wptr_gray <= '0;
    end else begin
      wptr_gray <= to_gray(wptr);
    end
  end

  // Release pointer into free aclk
  amc_sync #(.WIDTH(4)) u_sync_rel (
    .clk   (aclk),
    .rst_n (rst_an),
    .d     (rel_gray),
    .q     (rel_gray_a)
  );

  assign rel_a = from_gray(rel_gray_a);

  // Full level
  assign full = (wptr - rel_a) >= FULL_LEVEL;

  // --------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------

  // The published release pointer follows rel_ptr one count per edge, so
  // its Gray code changes one bit at a time even if rel_ptr jumps.
  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      rel_step <= '0;
      rel_gray <= '0;
    end else if (rel_step != rel_ptr) begin
      rel_step <= rel_step + 4'd1;
      rel_gray <= to_gray(rel_step + 4'd1);
    end
  end

  // Write pointer into mclk
  amc_sync #(.WIDTH(4)) u_sync_wptr (
    .clk   (mclk),
    .rst_n (rst_mn),
    .d     (wptr_gray),
    .q     (wptr_gray_m)
  );

  assign wptr_m = from_gray(wptr_gray_m);

  // Entry reads by index
  assign rd_data0 = entry[rd_ptr0[2:0]];
  assign rd_data1 = entry[rd_ptr1[2:0]];

endmodule
