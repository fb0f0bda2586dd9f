// ==========================================================================
// amc_tb_src.sv : sample and trigger source on aclk
// ==========================================================================

module amc_tb_src
  import amc_tb_pkg::*;
(
  input  logic         aclk,
  output logic [255:0] samp_data,
  output logic         samp_valid,
  output logic         trig_strobe,
  output logic [4:0]   trig_offset
);

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    samp_data = '0;
    samp_valid = 1'b0;
    trig_strobe = 1'b0;
    trig_offset = 5'd0;
  end

  // Random filler for cycles without a word
  function automatic logic [255:0] junk();
    logic [255:0] v;
    for (int i = 0; i < 8; i++) begin
      v[32*i +: 32] = $urandom();
    end
    return v;
  endfunction

  // Each edge decides the word of the next cycle and logs it
  always @(posedge aclk) begin
    int unsigned pat;
    bit strobe;
    logic [4:0] off;
    if (src_enable && src_count < src_limit &&
        (src_valid_pct >= 100 || $urandom_range(99) < src_valid_pct)) begin
      pat = src_base + src_count;
      strobe = src_sched.exists(int'(src_count));
      off = src_sched.exists(int'(src_count)) ? 5'(src_sched[int'(src_count)]) : 5'($urandom_range(31));
      log_strobe[pat] = strobe;
      log_offset[pat] = byte'(off);
      log_hold[pat] = byte'(hold_code);
      log_hold_seg[pat] = byte'(hold_seg);
      src_count++;
      samp_data <= #1 sample_word(pat);
      samp_valid <= #1 1'b1;
      trig_strobe <= #1 strobe;
      trig_offset <= #1 off;
    end else begin
      samp_data <= #1 junk();
      samp_valid <= #1 src_junk_valid;
      trig_strobe <= #1 src_noise ? 1'($urandom_range(1)) : 1'b0;
      trig_offset <= #1 5'($urandom_range(31));
    end
  end

endmodule
