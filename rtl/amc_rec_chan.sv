// ==========================================================================
// amc_rec_chan.sv : write-run address generator of one channel
// ==========================================================================

module amc_rec_chan
  import amc_pkg::*;
(
  input  logic              mclk,
  input  logic              rst_mn,

  // record geometry and control
  input  logic              rec_start,
  input  logic              flush,
  input  logic [7:0]        seg_last,
  input  logic [ADDR_W-1:0] seg_step,
  // Bits [1:0] of the mask are always 1 (k is at least 5)
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ADDR_W-1:0] pos_mask,
  // verilator lint_on UNUSEDSIGNAL

  // write FIFO and event FIFO views
  input  logic [FIFO_AW:0]  wptr_m,
  input  logic [3:0]        ev_wptr_m,
  input  logic [EV_W-1:0]   ev_data,
  output logic [3:0]        ev_rd_ptr,

  // scheduler: write runs
  output logic              run_valid,
  output logic [ADDR_W-1:0] run_addr,
  output logic [2:0]        run_len,
  input  logic              claim,
  input  logic [2:0]        claim_len,

  // applied event, for the segment table
  output logic              ev_applied,
  output logic [7:0]        ev_seg,
  output logic [ADDR_W-1:0] ev_trig_addr,
  output logic [4:0]        ev_trig_byte
);

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------
  logic [FIFO_AW:0]  claim_ptr;
  logic [15:0]       word_index;
  logic [7:0]        seg;
  logic [ADDR_W-1:0] seg_base;
  logic [ADDR_W-3:0] bank;
  logic [1:0]        word;
  logic              run_seg_end;
  logic [7:0]        seg_next;
  logic [ADDR_W-1:0] seg_base_next;
  logic [ADDR_W-3:0] bank_next;

  // ------------------------------------------------------------------------
  // Offer from one view of both FIFOs
  // ------------------------------------------------------------------------
  // The head event is read only while its pointer shows it written; its
  // word index is then compared with the words of the run.
  logic [FIFO_AW:0] avail;
  logic             ev_visible;
  logic [15:0]      ev_dist;
  logic [2:0]       bank_room;
  logic             ev_in_run;
  logic [2:0]       len_full;
  logic             short;
  logic [2:0]       len_now;
  logic             valid_now;
  logic             seg_end_now;

  assign avail      = wptr_m - claim_ptr;
  assign ev_visible = (ev_wptr_m != ev_rd_ptr);
  assign ev_dist    = ev_data[15:0] - word_index;
  assign bank_room  = 3'd4 - {1'b0, word};
  assign ev_in_run  = ev_visible & (ev_dist[15:2] == '0) & ({1'b0, ev_dist[1:0]} < bank_room);
  assign len_full   = ev_in_run ? {1'b0, ev_dist[1:0]} + 3'd1 : bank_room;
  assign short      = (avail < {7'd0, len_full});
  assign len_now    = short ? avail[2:0] : len_full;
  assign valid_now  = ~short | (flush & (avail != '0));
  assign seg_end_now = ev_in_run & ~short;

  // offer registers; stale for one cycle after a claim
  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      run_valid   <= 1'b0;
      run_addr    <= '0;
      run_len     <= '0;
      run_seg_end <= 1'b0;
    end else begin
      run_valid   <= valid_now & ~claim & ~rec_start;
      run_addr    <= seg_base | {bank, word};
      run_len     <= len_now;
      run_seg_end <= seg_end_now;
    end
  end

  // head event fields, sampled only behind the event pointer
  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      ev_seg       <= '0;
      ev_trig_addr <= '0;
      ev_trig_byte <= '0;
    end else if (ev_visible) begin
      ev_seg       <= ev_data[23:16];
      ev_trig_addr <= ev_data[47:24];
      ev_trig_byte <= ev_data[52:48];
    end
  end

  assign ev_applied = claim & run_seg_end;

  // ------------------------------------------------------------------------
  // Next segment and next bank, one cycle ahead
  // ------------------------------------------------------------------------
  // Claims are at least two cycles apart, and the first comes two cycles
  // after a record start, since the offer is invalid in the cycle after
  // either. The registered values are therefore current at every claim.
  // The position is kept inside the segment (q mod 2^k, section 5.2), as a
  // bank index and a word in the bank. The next segment's base is the
  // segment number + 1 shifted to the segment size.
  logic [7:0]        seg_inc;
  logic [ADDR_W-1:0] base_inc;
  // The carry out of the bank index is dropped, as the mask drops it
  // verilator lint_off UNUSEDSIGNAL
  logic [ADDR_W:0]   bank_count;
  // verilator lint_on UNUSEDSIGNAL

  always_comb begin
    seg_inc  = seg + 8'd1;
    base_inc = '0;
    for (int b = 0; b < 8; b++) begin
      if (seg_inc[b]) begin
        base_inc = base_inc | (seg_step << b);
      end
    end
  end

  assign bank_count = count_up({3'b000, bank});

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      seg_next      <= '0;
      seg_base_next <= '0;
      bank_next     <= '0;
    end else begin
      seg_next      <= (seg == seg_last) ? 8'd0 : seg_inc;
      seg_base_next <= (seg == seg_last) ? '0 : base_inc;
      bank_next     <= bank_count[ADDR_W-3:0] & pos_mask[ADDR_W-1:2];
    end
  end

  // ------------------------------------------------------------------------
  // Claim: advance pointer, index and position
  // ------------------------------------------------------------------------
  // A run never crosses a bank, so the word sum reaches 4 only at the bank
  // boundary; a segment end also moves to the next bank (section 5.2).
  logic [2:0] word_sum;

  assign word_sum = {1'b0, word} + claim_len;

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      claim_ptr  <= '0;
      ev_rd_ptr  <= '0;
      word_index <= '0;
      seg        <= '0;
      seg_base   <= '0;
      bank       <= '0;
      word       <= '0;
    end else if (rec_start) begin
      word_index <= '0;
      seg        <= '0;
      seg_base   <= '0;
      bank       <= '0;
      word       <= '0;
    end else if (claim) begin
      claim_ptr  <= claim_ptr + {7'd0, claim_len};
      word_index <= word_index + {13'd0, claim_len};

      // segment end: the run stops on the event's word
      if (run_seg_end) begin
        ev_rd_ptr <= ev_rd_ptr + 4'd1;
        seg       <= seg_next;
        seg_base  <= seg_base_next;
      end

      // next word, or the next bank
      if (run_seg_end || word_sum[2]) begin
        bank <= bank_next;
        word <= 2'b00;
      end else begin
        word <= word_sum[1:0];
      end
    end
  end

endmodule
