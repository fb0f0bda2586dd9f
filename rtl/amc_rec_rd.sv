// ==========================================================================
// amc_rec_rd.sv : read-run address generator of one channel
// ==========================================================================

module amc_rec_rd
  import amc_pkg::*;
(
  input  logic              mclk,
  input  logic              rst_mn,

  // readback start
  input  logic              load,
  input  logic [ADDR_W-1:0] seg_base,
  // Bits [1:0] of the mask are always 1 (k is at least 5)
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ADDR_W-1:0] pos_mask,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [ADDR_W-1:0] start_pos,
  input  logic [ADDR_W:0]   count,

  // scheduler: read runs
  output logic              run_valid,
  output logic [ADDR_W-1:0] run_addr,
  output logic [2:0]        run_len,
  input  logic              claim,
  input  logic [2:0]        claim_len,
  output logic              done
);

  // The in-segment position is kept as a bank index (bits [23:2]) and a
  // word in the bank (bits [1:0]); a run never crosses a bank, so a claim
  // either stays in the bank or moves to the next one.
  logic [ADDR_W-1:0] base;
  logic [ADDR_W-3:0] bank;
  logic [1:0]        word;
  logic [ADDR_W-3:0] bank_next;
  logic [ADDR_W:0]   left;
  logic [2:0]        bank_room;
  logic [2:0]        len_now;
  logic [2:0]        word_sum;
  // Bit 2 of the low difference is the sign's copy, and the high bits
  // have two spare bits of the 25-bit counter
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0]        left_low;
  logic [ADDR_W:0]   left_high_less;
  // verilator lint_on UNUSEDSIGNAL

  // ------------------------------------------------------------------------
  // Offer: up to the bank boundary or the words left
  // ------------------------------------------------------------------------
  // A segment holds a whole number of banks, so the bank boundary is also
  // the wrap point of the segment.
  assign bank_room = 3'd4 - {1'b0, word};
  assign len_now   = (left < {22'd0, bank_room}) ? left[2:0] : bank_room;
  assign done      = (left == '0);

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      run_valid <= 1'b0;
      run_addr  <= '0;
      run_len   <= '0;
    end else begin
      run_valid <= ~done & ~claim & ~load;
      run_addr  <= base | {bank, word};
      run_len   <= len_now;
    end
  end

  // ------------------------------------------------------------------------
  // Next bank, one cycle ahead
  // ------------------------------------------------------------------------
  // Claims are at least two cycles apart, and the first comes two cycles
  // after a load, since the offer is invalid in the cycle after either.
  // The registered next bank is therefore current at every claim.
  // The carry out of the bank index is dropped, as the mask drops it
  // verilator lint_off UNUSEDSIGNAL
  logic [ADDR_W:0] bank_count;
  // verilator lint_on UNUSEDSIGNAL

  assign bank_count = count_up({3'b000, bank});

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      bank_next <= '0;
    end else begin
      bank_next <= bank_count[ADDR_W-3:0] & pos_mask[ADDR_W-1:2];
    end
  end

  // ------------------------------------------------------------------------
  // Claim: advance within the segment
  // ------------------------------------------------------------------------
  // A claim never exceeds the offer, so the word sum reaches 4 only at the
  // bank boundary.
  assign word_sum = {1'b0, word} + claim_len;

  // Words left after a claim of 1 to 4: the two low bits minus the claim,
  // and a borrow from the high bits by the lookahead counter
  logic [ADDR_W:0] left_less;

  assign left_low       = {2'b00, left[1:0]} - {1'b0, claim_len};
  assign left_high_less = count_down({2'b00, left[ADDR_W:2]});
  assign left_less      = left_low[3] ? {left_high_less[ADDR_W-2:0], left_low[1:0]}
                                      : {left[ADDR_W:2], left_low[1:0]};

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      base <= '0;
      bank <= '0;
      word <= '0;
      left <= '0;
    end else if (load) begin
      base <= seg_base;
      bank <= start_pos[ADDR_W-1:2];
      word <= start_pos[1:0];
      left <= count;
    end else if (claim) begin
      if (word_sum[2]) begin
        bank <= bank_next;
        word <= 2'b00;
      end else begin
        word <= word_sum[1:0];
      end
      left <= left_less;
    end
  end

endmodule
