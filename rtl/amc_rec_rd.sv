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
  input  logic [ADDR_W-1:0] pos_mask,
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

  logic [ADDR_W-1:0] base;
  logic [ADDR_W-1:0] pos;
  logic [ADDR_W:0]   left;
  logic [2:0]        bank_room;
  logic [2:0]        len_now;

  // ------------------------------------------------------------------------
  // Offer: up to the bank boundary or the words left
  // ------------------------------------------------------------------------
  // A segment holds a whole number of banks, so the bank boundary is also
  // the wrap point of the segment.
  assign bank_room = 3'd4 - {1'b0, pos[1:0]};
  assign len_now   = (left < {22'd0, bank_room}) ? left[2:0] : bank_room;
  assign done      = (left == '0);

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      run_valid <= 1'b0;
      run_addr  <= '0;
      run_len   <= '0;
    end else begin
      run_valid <= ~done & ~claim & ~load;
      run_addr  <= base | pos;
      run_len   <= len_now;
    end
  end

  // ------------------------------------------------------------------------
  // Claim: advance within the segment
  // ------------------------------------------------------------------------
  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      base <= '0;
      pos  <= '0;
      left <= '0;
    end else if (load) begin
      base <= seg_base;
      pos  <= start_pos;
      left <= count;
    end else if (claim) begin
      pos  <= (pos + {21'd0, claim_len}) & pos_mask;
      left <= left - {22'd0, claim_len};
    end
  end

endmodule
