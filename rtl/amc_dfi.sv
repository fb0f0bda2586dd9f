// ==========================================================================
// amc_dfi.sv : DFI write data, read enable and read return
// ==========================================================================

// Cycle s is the mclk cycle whose phase 0 carries the WR; a DRAM clock
// (tCK) c lies in cycle c / 4, phase c mod 4 (ports and registers document, section 5).
// - Write data: fetch in cycle s-2, SRAM data after the falling edge of
//   s-1, captured at the edge that ends s-1, WR in cycle s; chunks 0 to 3
//   on tCK 4s + tphy_wrlat to 4s + tphy_wrlat + 3.
// - Read enable: RD on tCK 4s + 1; rddata_en on tCK 4s + 1 + trddata_en
//   to 4s + 4 + trddata_en.
// - Read return: 32-bit chunks in order on any valid phases, packed into
//   128-bit words and queued in a return FIFO of G words.
module amc_dfi
  import amc_pkg::*;
(
  // clock and reset
  input  logic         mclk_g,
  input  logic         rst_mn,

  // settings: DFI_T
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  cfg_dfi_t,
  // verilator lint_on UNUSEDSIGNAL

  // scheduler
  input  logic         fetch,
  input  logic         wr_issue,
  input  logic         rd_issue,
  input  logic [127:0] fifo_rdata,

  // DFI write data
  output logic [127:0] dfi_wrdata,
  output logic [15:0]  dfi_wrdata_mask,
  output logic [3:0]   dfi_wrdata_en,

  // DFI read data
  output logic [3:0]   dfi_rddata_en,
  input  logic [127:0] dfi_rddata,
  input  logic [3:0]   dfi_rddata_valid,

  // return FIFO
  output logic         ret_valid,
  output logic [127:0] ret_data,
  input  logic         ret_pop,
  output logic         ret_room,
  output logic         busy
);

  // Write words wait at most 3 cycles: tphy_wrlat = 16 puts all four
  // chunks in cycle s + 4, which loads from the word of cycle s + 3.
  localparam int WR_DEPTH = 4;

  // Read issues wait at most 7 cycles: trddata_en = 31 puts the enable
  // on tCK 4s + 32, cycle s + 8, loaded from the issue of cycle s + 7.
  localparam int RD_DEPTH = 8;

  localparam int RET_IDX_W = $clog2(G);
  localparam int RET_CNT_W = $clog2(G + 1);

  localparam logic [RET_IDX_W-1:0] RET_LAST = RET_IDX_W'(G - 1);

  // --------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------
  logic [4:0] wr_lat;
  logic [2:0] wr_cycles;
  logic [1:0] wr_late_idx;
  logic [1:0] wr_phase;
  logic [5:0] rd_lat;
  logic [3:0] rd_cycles;
  logic [1:0] rd_phase;

  // Latencies split into whole cycles and a phase shift. Values outside
  // the supported range (tphy_wrlat 4 to 16, trddata_en 3 to 31) are
  // clamped: a smaller latency cannot be met from registered outputs.
  always_comb begin
    if (cfg_dfi_t[4:0] < 5'd4) begin
      wr_lat = 5'd4;
    end else if (cfg_dfi_t[4:0] > 5'd16) begin
      wr_lat = 5'd16;
    end else begin
      wr_lat = cfg_dfi_t[4:0];
    end
    if (cfg_dfi_t[12:8] < 5'd3) begin
      rd_lat = 6'd4;
    end else begin
      rd_lat = {1'b0, cfg_dfi_t[12:8]} + 6'd1;
    end
    wr_cycles   = wr_lat[4:2];
    wr_late_idx = 2'(wr_cycles - 3'd1);
    wr_phase    = wr_lat[1:0];
    rd_cycles   = rd_lat[5:2];
    rd_phase    = rd_lat[1:0];
  end

  // --------------------------------------------------------------------
  // Write data
  // --------------------------------------------------------------------
  logic                fetch_q;
  logic [127:0]        word_line  [WR_DEPTH];
  logic [WR_DEPTH-1:0] word_valid;
  logic [WR_DEPTH-1:1] word_valid_q;
  logic [127:0]        word_late;
  logic [127:0]        word_early;
  logic                valid_late;
  logic                valid_early;
  logic [255:0]        word_pair;
  logic [7:0]          valid_pair;
  logic [3:0]          wrdata_en_next;
  logic [127:0]        wrdata_next;

  // Fetch marks the cycle whose falling edge brings the SRAM data
  always_ff @(posedge mclk_g or negedge rst_mn) begin
    if (!rst_mn) begin
      fetch_q <= 1'b0;
    end else begin
      fetch_q <= fetch;
    end
  end

  // Entry 0 holds the word during its WR cycle s; entry i during s + i
  assign word_valid = {word_valid_q, wr_issue};

  always_ff @(posedge mclk_g or negedge rst_mn) begin
    if (!rst_mn) begin
      word_valid_q <= '0;
    end else begin
      word_valid_q <= word_valid[WR_DEPTH-2:0];
    end
  end

  // Word delay line, loaded only where a word moves
  always_ff @(posedge mclk_g) begin
    if (fetch_q) begin
      word_line[0] <= fifo_rdata;
    end
    for (int i = 1; i < WR_DEPTH; i++) begin
      if (word_valid[i-1]) begin
        word_line[i] <= word_line[i-1];
      end
    end
  end

  // The next cycle's phases p >= wr_phase carry the word issued
  // wr_cycles - 1 cycles ago (late), phases p < wr_phase the one issued
  // wr_cycles ago (early): both sit in one 256-bit window shifted by the
  // phase.
  always_comb begin
    word_late   = word_line[wr_late_idx];
    valid_late  = word_valid[wr_late_idx];
    word_early  = '0;
    valid_early = 1'b0;
    if (wr_cycles < 3'(WR_DEPTH)) begin
      word_early  = word_line[wr_cycles[1:0]];
      valid_early = word_valid[wr_cycles[1:0]];
    end
  end

  assign word_pair  = {word_late, word_early};
  assign valid_pair = {{4{valid_late}}, {4{valid_early}}};

  // Phase shift; idle phases carry zero. Each shift is a constant
  // part-select chosen by the phase, so no index can leave the window.
  always_comb begin
    wrdata_en_next = valid_pair[7:4];
    wrdata_next    = word_pair[255:128];
    for (int s = 1; s < 4; s++) begin
      if (wr_phase == 2'(s)) begin
        wrdata_en_next = valid_pair[(4 - s) +: 4];
        wrdata_next    = word_pair[(128 - 32 * s) +: 128];
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (!wrdata_en_next[p]) begin
        wrdata_next[32*p +: 32] = '0;
      end
    end
  end

  // Write data outputs
  always_ff @(posedge mclk_g or negedge rst_mn) begin
    if (!rst_mn) begin
      dfi_wrdata_en <= '0;
      dfi_wrdata    <= '0;
    end else begin
      dfi_wrdata_en <= wrdata_en_next;
      dfi_wrdata    <= wrdata_next;
    end
  end

  // No masked writes
  assign dfi_wrdata_mask = '0;

  // --------------------------------------------------------------------
  // Read enable
  // --------------------------------------------------------------------
  logic [15:0]         rd_line;
  logic [RD_DEPTH-1:1] rd_line_q;
  logic [7:0]          rd_pair;

  // Entry i is 1 i cycles after a RD; entries from RD_DEPTH up are 0 and
  // fill the index range of rd_cycles
  assign rd_line = {(16 - RD_DEPTH)'(0), rd_line_q, rd_issue};

  always_ff @(posedge mclk_g or negedge rst_mn) begin
    if (!rst_mn) begin
      rd_line_q <= '0;
    end else begin
      rd_line_q <= rd_line[RD_DEPTH-2:0];
    end
  end

  // Same late and early split as the write data, and the same constant
  // part-selects for the phase shift
  logic [3:0] rddata_en_next;

  assign rd_pair = {{4{rd_line[rd_cycles - 4'd1]}}, {4{rd_line[rd_cycles]}}};

  always_comb begin
    rddata_en_next = rd_pair[7:4];
    for (int s = 1; s < 4; s++) begin
      if (rd_phase == 2'(s)) begin
        rddata_en_next = rd_pair[(4 - s) +: 4];
      end
    end
  end

  always_ff @(posedge mclk_g or negedge rst_mn) begin
    if (!rst_mn) begin
      dfi_rddata_en <= '0;
    end else begin
      dfi_rddata_en <= rddata_en_next;
    end
  end

  // --------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------
  logic [127:0] rddata_q;
  logic [3:0]   rddata_valid_q;
  logic [31:0]  held_chunk [3];
  logic [1:0]   held_count;
  logic [31:0]  word_chunk [4];
  logic [31:0]  next_chunk [3];
  logic [2:0]   chunk_rank;
  logic         word_done;

  // Port registers
  always_ff @(posedge mclk_g or negedge rst_mn) begin
    if (!rst_mn) begin
      rddata_valid_q <= '0;
    end else begin
      rddata_valid_q <= dfi_rddata_valid;
    end
  end

  // Data load only with a valid phase, so idle PHY data do not toggle it
  always_ff @(posedge mclk_g) begin
    if (|dfi_rddata_valid) begin
      rddata_q <= dfi_rddata;
    end
  end

  // Aligner: each valid chunk takes the next free place, first in the
  // word being built, then in the next word. At most 3 + 4 chunks meet
  // in a cycle, so at most one word completes. The place of phase p is
  // the held count plus the valid phases below p; every select is a
  // function of these six flag bits, so it is a few gates deep.
  logic [2:0] place [4];

  always_comb begin
    place[0] = {1'b0, held_count};
    for (int p = 1; p < 4; p++) begin
      place[p] = place[p-1] + {2'b00, rddata_valid_q[p-1]};
    end
    chunk_rank = place[3] + {2'b00, rddata_valid_q[3]};
    word_done  = chunk_rank[2];
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      word_chunk[i] = '0;
      if (i < 3 && 2'(i) < held_count) begin
        word_chunk[i] = held_chunk[i % 3];
      end
      for (int p = 0; p < 4; p++) begin
        if (rddata_valid_q[p] && place[p] == 3'(i)) begin
          word_chunk[i] = word_chunk[i] | rddata_q[32*p +: 32];
        end
      end
    end
    for (int i = 0; i < 3; i++) begin
      next_chunk[i] = '0;
      for (int p = 0; p < 4; p++) begin
        if (rddata_valid_q[p] && place[p] == 3'(i + 4)) begin
          next_chunk[i] = next_chunk[i] | rddata_q[32*p +: 32];
        end
      end
    end
  end

  // Chunk count of the word being built
  always_ff @(posedge mclk_g or negedge rst_mn) begin
    if (!rst_mn) begin
      held_count <= '0;
    end else begin
      held_count <= chunk_rank[1:0];
    end
  end

  // Chunks of the word being built
  always_ff @(posedge mclk_g) begin
    for (int i = 0; i < 3; i++) begin
      if (word_done) begin
        held_chunk[i] <= next_chunk[i];
      end else begin
        held_chunk[i] <= word_chunk[i];
      end
    end
  end

  // --------------------------------------------------------------------
  // Return FIFO
  // --------------------------------------------------------------------
  logic [127:0]         ret_word [G];
  logic [RET_IDX_W-1:0] ret_wr_idx;
  logic [RET_IDX_W-1:0] ret_rd_idx;
  logic [RET_CNT_W-1:0] ret_count;
  logic [RET_CNT_W-1:0] rd_pending;
  logic                 ret_take;

  assign ret_take = ret_pop & ret_valid;

  // Storage
  always_ff @(posedge mclk_g) begin
    if (word_done) begin
      ret_word[ret_wr_idx] <= {word_chunk[3], word_chunk[2], word_chunk[1], word_chunk[0]};
    end
  end

  // Indices modulo G
  always_ff @(posedge mclk_g or negedge rst_mn) begin
    if (!rst_mn) begin
      ret_wr_idx <= '0;
      ret_rd_idx <= '0;
    end else begin
      if (word_done) begin
        ret_wr_idx <= (ret_wr_idx == RET_LAST) ? '0 : ret_wr_idx + RET_IDX_W'(1);
      end
      if (ret_take) begin
        ret_rd_idx <= (ret_rd_idx == RET_LAST) ? '0 : ret_rd_idx + RET_IDX_W'(1);
      end
    end
  end

  // Word count and reads not yet returned
  always_ff @(posedge mclk_g or negedge rst_mn) begin
    if (!rst_mn) begin
      ret_count  <= '0;
      rd_pending <= '0;
    end else begin
      ret_count  <= ret_count + RET_CNT_W'(word_done) - RET_CNT_W'(ret_take);
      rd_pending <= rd_pending + RET_CNT_W'(rd_issue) - RET_CNT_W'(word_done);
    end
  end

  assign ret_valid = (ret_count != '0);
  assign ret_room  = (ret_count == '0) && (rd_pending == '0);

  // Oldest word; G need not be a power of two, so the mux names each entry
  always_comb begin
    ret_data = '0;
    for (int i = 0; i < G; i++) begin
      if (ret_rd_idx == RET_IDX_W'(i)) begin
        ret_data = ret_word[i];
      end
    end
  end

  // --------------------------------------------------------------------
  // Activity
  // --------------------------------------------------------------------

  // Any fetched word not yet on the DFI, or any read on the DFI not yet
  // returned
  assign busy = fetch_q
              | (|word_valid)
              | (|dfi_wrdata_en)
              | rd_issue
              | (rd_pending != '0);

endmodule
