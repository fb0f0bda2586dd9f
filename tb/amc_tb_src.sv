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

  // Input budgets: samp_data and samp_valid arrive 6.4 ns (40%) after the
  // rising edge, trig_strobe and trig_offset 8.0 ns (50%) after it. Until
  // then each input carries changing garbage, from a 0.5 ns hold on, so a
  // capture on any other edge than the rising one sees wrong words.
  localparam real HOLD_NS = 0.5;
  localparam real SAMP_NS = 6.4;
  localparam real TRIG_NS = 8.0;

  // Garbage on every input in the arrival window
  task automatic garbage();
    samp_data   <= #(HOLD_NS) junk();
    samp_valid  <= #(HOLD_NS) 1'($urandom_range(1));
    trig_strobe <= #(HOLD_NS) 1'($urandom_range(1));
    trig_offset <= #(HOLD_NS) 5'($urandom_range(31));
    samp_data   <= #(HOLD_NS + 2.0) junk();
    trig_strobe <= #(HOLD_NS + 4.0) 1'($urandom_range(1));
    trig_offset <= #(HOLD_NS + 4.0) 5'($urandom_range(31));
  endtask

  // Each edge decides the word of the next cycle and logs it
  always @(posedge aclk) begin
    int unsigned pat;
    bit strobe;
    logic [4:0] off;
    if (!src_steady) garbage();
    if (src_enable && src_count < src_limit &&
        (src_valid_pct >= 100 || $urandom_range(99) < src_valid_pct)) begin
      pat = src_base + src_count;
      strobe = src_sched.exists(int'(src_count));
      off = src_sched.exists(int'(src_count)) ? 5'(src_sched[int'(src_count)]) : 5'($urandom_range(31));
      log_time[pat] = $realtime;
      log_strobe[pat] = strobe;
      log_offset[pat] = byte'(off);
      log_hold[pat] = byte'(hold_code);
      log_hold_seg[pat] = byte'(hold_seg);
      src_count++;
      samp_data <= #(SAMP_NS) sample_word(pat);
      samp_valid <= #(SAMP_NS) 1'b1;
      trig_strobe <= #(TRIG_NS) strobe;
      trig_offset <= #(TRIG_NS) off;
    end else begin
      samp_data <= #(SAMP_NS) junk();
      samp_valid <= #(SAMP_NS) src_junk_valid;
      trig_strobe <= #(TRIG_NS) src_noise ? 1'($urandom_range(1)) : 1'b0;
      trig_offset <= #(TRIG_NS) 5'($urandom_range(31));
    end
  end

endmodule
