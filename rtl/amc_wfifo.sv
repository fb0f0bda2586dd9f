// ==========================================================================
// amc_wfifo.sv : dual-clock write FIFO, 512 x 128
// ==========================================================================

// Four 512 x 32 SRAMs hold one 128-bit word per address, lane i in
// wr_data[32i +: 32]. Port 0 is written on aclk_g, port 1 read on mclk_g.
// Pointers are 10 bits (one wrap bit) and cross as Gray codes through
// two-flop synchronisers (specification, section 8). The read pointer's
// synchroniser and the full flag run on free aclk, so full follows the
// reads while the acquisition gate is closed.
module amc_wfifo
  import amc_pkg::*;
(
  // write side, free and gated aclk
  input  logic               aclk,
  input  logic               aclk_g,
  input  logic               rst_an,
  input  logic               wr_en,
  input  logic [127:0]       wr_data,
  output logic               full,

  // read side, gated mclk
  input  logic               mclk_g,
  input  logic               rst_mn,
  input  logic               rd_en,
  output logic [127:0]       rd_data,
  output logic [FIFO_AW:0]   wptr_m,
  output logic               empty
);

  localparam int PTR_W = FIFO_AW + 1;

  // The ingress decides a word one cycle before it reaches the FIFO, so
  // one more word may follow the cycle where full rises: 511 + 1 = 512.
  localparam logic [PTR_W-1:0] FULL_LEVEL = PTR_W'((1 << FIFO_AW) - 1);

  // Write side state
  logic [PTR_W-1:0] wptr;
  logic [PTR_W-1:0] wptr_held;
  logic [PTR_W-1:0] wptr_gray;
  logic [PTR_W-1:0] rptr_gray_a;
  logic [PTR_W-1:0] rptr_a;

  // Read side state
  logic [PTR_W-1:0] rptr;
  logic [PTR_W-1:0] rptr_gray;
  logic [PTR_W-1:0] wptr_gray_m;

  // Binary to Gray
  function automatic logic [PTR_W-1:0] to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Gray to binary
  function automatic logic [PTR_W-1:0] from_gray(input logic [PTR_W-1:0] code);
    logic [PTR_W-1:0] value;
    value[PTR_W-1] = code[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  // --------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------
  // An instance array, so the macros are u_ram[i].u_macro; element i
  // takes the i-th 32-bit slice of each vector, lane 0 in bits [31:0].
  amc_sram_512x32 u_ram [3:0] (
    .clk0   (aclk_g),
    .csb0   (~wr_en),
    .web0   (~wr_en),
    .wmask0 (4'hf),
    .addr0  (wptr[FIFO_AW-1:0]),
    .din0   (wr_data),
    .clk1   (mclk_g),
    .csb1   (~rd_en),
    .addr1  (rptr[FIFO_AW-1:0]),
    .dout1  (rd_data)
  );

  // --------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------

  // Write pointer, advanced at the SRAM capture edge
  always_ff @(posedge aclk_g or negedge rst_an) begin
    if (!rst_an) begin
      wptr <= '0;
    end else if (wr_en) begin
      wptr <= wptr + PTR_W'(1);
    end
  end

  // The Gray pointer is published two edges after the capture edge, one
  // edge later than the event FIFO's, so mclk never sees a word before
  // its event (specification, section 5.4).
  always_ff @(posedge aclk_g or negedge rst_an) begin
    if (!rst_an) begin
      wptr_held <= '0;
      wptr_gray <= '0;
    end else begin
      wptr_held <= wptr;
      wptr_gray <= to_gray(wptr_held);
    end
  end

  // Read pointer into free aclk
  amc_sync #(.WIDTH(PTR_W)) u_sync_rptr (
    .clk   (aclk),
    .rst_n (rst_an),
    .d     (rptr_gray),
    .q     (rptr_gray_a)
  );

  // The read pointer is converted from Gray into a register, off the path
  // of the full flag
  always_ff @(posedge aclk or negedge rst_an) begin
    if (!rst_an) begin
      rptr_a <= '0;
    end else begin
      rptr_a <= from_gray(rptr_gray_a);
    end
  end

  // Full level, registered: the flag after each edge is the level of the
  // pointers after that edge, with the read pointer of the edge before.
  // A read pointer two edges older than the synchroniser's only makes
  // full more cautious, so the contract holds, and the ingress's word
  // decision starts at a flop. The gate closes only after wr_en has been 0
  // for five edges, so while it is closed the free edges see the level
  // of the stored words alone.
  logic [PTR_W-1:0] wptr_next;

  assign wptr_next = wptr + PTR_W'(wr_en);

  always_ff @(posedge aclk or negedge rst_an) begin
    if (!rst_an) begin
      full <= 1'b0;
    end else begin
      full <= (wptr_next - rptr_a) >= FULL_LEVEL;
    end
  end

  // --------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------

  // Read pointer and its Gray code
  always_ff @(posedge mclk_g or negedge rst_mn) begin
    if (!rst_mn) begin
      rptr      <= '0;
      rptr_gray <= '0;
    end else if (rd_en) begin
      rptr      <= rptr + PTR_W'(1);
      rptr_gray <= to_gray(rptr + PTR_W'(1));
    end
  end

  // Write pointer into mclk
  amc_sync #(.WIDTH(PTR_W)) u_sync_wptr (
    .clk   (mclk_g),
    .rst_n (rst_mn),
    .d     (wptr_gray),
    .q     (wptr_gray_m)
  );

  // The write pointer is converted from Gray into a register, so the
  // record manager's run offer and the empty flag start at flops. The
  // words appear one cycle later; their events are not delayed, so an
  // event is still seen no later than its word.
  always_ff @(posedge mclk_g or negedge rst_mn) begin
    if (!rst_mn) begin
      wptr_m <= '0;
    end else begin
      wptr_m <= from_gray(wptr_gray_m);
    end
  end

  assign empty = (wptr_m == rptr);

endmodule
