// ==========================================================================
// amc_scan_flush_tb.sv : scan chain flush of the layout netlist
// ==========================================================================

// The bench drives the netlist as a tester does in the scan shift mode
// (specification, section 2.1): test_mode = 1, scan_en = 1, rst_n
// released, and aclk, mclk and dclk in phase at 40 ns. Every flop of the
// netlist takes its clock on the rising edge, so each chain delays its scan
// input by exactly its length in shift clocks. The lengths come from the
// plusarg +lengths=L0,...,L7, which the run script reads from the chain
// list.
//
// Shift cycle, 40 ns: scan_out is sampled and scan_in driven at 10 ns,
// the clocks rise at 20 ns and fall at 40 ns.
//
// Table clear: the segment-table macro feeds its read data straight into
// 30 flops of the record manager, and a word never written is unknown. So
// the bench first resets the design with scan_en = 0 and lets the clear
// sweep that follows reset (specification, section 5.6) write every word.
// The plusarg +no_table_clear leaves it out, and shows the unknown words
// in the capture. The write FIFOs' SRAMs cannot be cleared that way, and
// their read data load the DFI path's capture flops when a shifted-in
// state enables them, so the run script starts the SRAM models at zero
// (+sram_zero); a tester masks those flops instead.
//
// Flush, per chain of length L, over 4 * (longest L) + 4 shift clocks:
//   0 .. L-1      zeros, which push out the start state
//   L             a walking 1, which must leave the chain after L clocks
//   L+1 .. 2L-1   zeros
//   2L ..         0110 repeated, every flop holds and passes 0 and 1
// From clock L on every scan_out sample must equal the bit sent L clocks
// before. Then one capture clock with scan_en = 0, and a shift-out of every
// chain, in which no scan_out bit may be unknown.

`timescale 1ns/1ps

module amc_scan_flush_tb;

  localparam int unsigned CHAINS = 8;
  localparam int unsigned MAX_LENGTH = 4096;
  localparam realtime QUARTER_NS = 10.0;
  localparam realtime HALF_NS = 20.0;

  // The clear sweep takes 256 mclk cycles; 8 more cover its pipeline
  localparam int unsigned CLEAR_CLOCKS = 264;

  // Unknown bits named per chain in the log
  localparam int unsigned REPORT_LIMIT = 20;

  // Watchdog: 640 ns of simulated time per flop of the longest chain the
  // bench takes (2.6 ms), over three times the five 40 ns shift clocks
  // that each flop of the longest chain needs
  localparam realtime WATCHDOG_NS_PER_FLOP = 640.0;

  // Clocks, reset and test controls
  logic aclk = 1'b0;
  logic mclk = 1'b0;
  logic dclk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;
  logic [7:0] scan_in = '0;

  // Functional inputs held low
  logic [255:0] samp_data = '0;
  logic         samp_valid = 1'b0;
  logic         trig_strobe = 1'b0;
  logic [4:0]   trig_offset = '0;
  logic [127:0] dfi0_rddata = '0;
  logic [3:0]   dfi0_rddata_valid = '0;
  logic         dfi0_init_complete = 1'b0;
  logic [127:0] dfi1_rddata = '0;
  logic [3:0]   dfi1_rddata_valid = '0;
  logic         dfi1_init_complete = 1'b0;
  logic         rb_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;

  // Outputs
  logic [55:0]  dfi0_address;
  logic [11:0]  dfi0_bank;
  logic [3:0]   dfi0_ras_n;
  logic [3:0]   dfi0_cas_n;
  logic [3:0]   dfi0_we_n;
  logic [3:0]   dfi0_cs_n;
  logic [3:0]   dfi0_cke;
  logic [3:0]   dfi0_odt;
  logic [3:0]   dfi0_reset_n;
  logic [3:0]   dfi0_wrdata_en;
  logic [127:0] dfi0_wrdata;
  logic [15:0]  dfi0_wrdata_mask;
  logic [3:0]   dfi0_rddata_en;
  logic         dfi0_init_start;
  logic [55:0]  dfi1_address;
  logic [11:0]  dfi1_bank;
  logic [3:0]   dfi1_ras_n;
  logic [3:0]   dfi1_cas_n;
  logic [3:0]   dfi1_we_n;
  logic [3:0]   dfi1_cs_n;
  logic [3:0]   dfi1_cke;
  logic [3:0]   dfi1_odt;
  logic [3:0]   dfi1_reset_n;
  logic [3:0]   dfi1_wrdata_en;
  logic [127:0] dfi1_wrdata;
  logic [15:0]  dfi1_wrdata_mask;
  logic [3:0]   dfi1_rddata_en;
  logic         dfi1_init_start;
  logic [63:0]  rb_data;
  logic         rb_valid;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic [7:0]   scan_out;

  // Netlist of the layout
  valerian_amc dut (
    .aclk               (aclk),
    .samp_data          (samp_data),
    .samp_valid         (samp_valid),
    .trig_strobe        (trig_strobe),
    .trig_offset        (trig_offset),
    .mclk               (mclk),
    .dfi0_address       (dfi0_address),
    .dfi0_bank          (dfi0_bank),
    .dfi0_ras_n         (dfi0_ras_n),
    .dfi0_cas_n         (dfi0_cas_n),
    .dfi0_we_n          (dfi0_we_n),
    .dfi0_cs_n          (dfi0_cs_n),
    .dfi0_cke           (dfi0_cke),
    .dfi0_odt           (dfi0_odt),
    .dfi0_reset_n       (dfi0_reset_n),
    .dfi0_wrdata_en     (dfi0_wrdata_en),
    .dfi0_wrdata        (dfi0_wrdata),
    .dfi0_wrdata_mask   (dfi0_wrdata_mask),
    .dfi0_rddata_en     (dfi0_rddata_en),
    .dfi0_rddata        (dfi0_rddata),
    .dfi0_rddata_valid  (dfi0_rddata_valid),
    .dfi0_init_start    (dfi0_init_start),
    .dfi0_init_complete (dfi0_init_complete),
    .dfi1_address       (dfi1_address),
    .dfi1_bank          (dfi1_bank),
    .dfi1_ras_n         (dfi1_ras_n),
    .dfi1_cas_n         (dfi1_cas_n),
    .dfi1_we_n          (dfi1_we_n),
    .dfi1_cs_n          (dfi1_cs_n),
    .dfi1_cke           (dfi1_cke),
    .dfi1_odt           (dfi1_odt),
    .dfi1_reset_n       (dfi1_reset_n),
    .dfi1_wrdata_en     (dfi1_wrdata_en),
    .dfi1_wrdata        (dfi1_wrdata),
    .dfi1_wrdata_mask   (dfi1_wrdata_mask),
    .dfi1_rddata_en     (dfi1_rddata_en),
    .dfi1_rddata        (dfi1_rddata),
    .dfi1_rddata_valid  (dfi1_rddata_valid),
    .dfi1_init_start    (dfi1_init_start),
    .dfi1_init_complete (dfi1_init_complete),
    .dclk               (dclk),
    .rb_data            (rb_data),
    .rb_valid           (rb_valid),
    .rb_ready           (rb_ready),
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .reg_ack            (reg_ack),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // Chain lengths and results
  int unsigned length [CHAINS];
  int unsigned longest;
  int unsigned checked [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned unknown_flush [CHAINS];
  int unsigned unknown_capture [CHAINS];
  int          walking_one_at [CHAINS];
  int          first_mismatch [CHAINS];

  // Scoreboard: the bits sent and not yet due at scan_out
  bit sent [CHAINS][$];

  // Bit that chain c receives at shift clock t
  function automatic bit flush_bit(int unsigned c, int unsigned t);
    int unsigned chain_length;
    chain_length = length[c];
    if (t < chain_length) begin
      return 1'b0;
    end
    if (t == chain_length) begin
      return 1'b1;
    end
    if (t < 2 * chain_length) begin
      return 1'b0;
    end
    return ((t - 2 * chain_length) % 4 == 1) || ((t - 2 * chain_length) % 4 == 2);
  endfunction

  // Clocks of all three domains in phase
  task automatic clock_edge(logic level);
    aclk = level;
    mclk = level;
    dclk = level;
  endtask

  // Rest of a shift clock after the 10 ns sample point
  task automatic finish_cycle();
    #(QUARTER_NS);
    clock_edge(1'b1);
    #(HALF_NS);
    clock_edge(1'b0);
  endtask

  // Plusarg of the chain lengths
  task automatic read_lengths(output bit ok);
    string text;
    int fields;
    ok = 1'b0;
    if (!$value$plusargs("lengths=%s", text)) begin
      $display("ERROR no +lengths=L0,...,L7 plusarg");
      return;
    end
    fields = $sscanf(text, "%d,%d,%d,%d,%d,%d,%d,%d", length[0], length[1], length[2],
                     length[3], length[4], length[5], length[6], length[7]);
    if (fields != CHAINS) begin
      $display("ERROR +lengths holds %0d numbers, %0d expected", fields, CHAINS);
      return;
    end
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0 || length[c] > MAX_LENGTH) begin
        $display("ERROR chain %0d length %0d out of range", c, length[c]);
        return;
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
    ok = 1'b1;
  endtask

  // Check of one scan_out sample against the scoreboard
  task automatic check_flush(int unsigned c, int unsigned t);
    logic observed;
    bit expected;
    observed = scan_out[c];
    if (sent[c].size() < length[c]) begin
      return;
    end
    expected = sent[c].pop_front();
    checked[c]++;
    if ($isunknown(observed)) begin
      unknown_flush[c]++;
    end
    if (observed !== expected) begin
      mismatches[c]++;
      if (first_mismatch[c] < 0) begin
        first_mismatch[c] = t;
        $display("MISMATCH chain %0d at shift clock %0d: scan_out %b, sent %b at clock %0d",
                 c, t, observed, expected, t - length[c]);
      end
    end
    if (observed === 1'b1 && walking_one_at[c] < 0 && t < 3 * length[c]) begin
      walking_one_at[c] = t - length[c];
    end
  endtask

  // Reset for one clock, then release: test_mode takes rst_n straight
  // to the flops. With the table clear the clocks then run in the
  // functional mode until the sweep has written every table word.
  task automatic reset_and_clear(bit table_clear);
    #(QUARTER_NS);
    finish_cycle();
    rst_n = 1'b1;
    if (table_clear) begin
      for (int unsigned t = 0; t < CLEAR_CLOCKS; t++) begin
        #(QUARTER_NS);
        finish_cycle();
      end
    end
  endtask

  // Flush: shift the pattern through every chain and compare
  task automatic flush(int unsigned cycles);
    for (int unsigned t = 0; t < cycles; t++) begin
      #(QUARTER_NS);
      scan_en = 1'b1;
      for (int unsigned c = 0; c < CHAINS; c++) begin
        check_flush(c, t);
        scan_in[c] = flush_bit(c, t);
        sent[c].push_back(scan_in[c]);
      end
      finish_cycle();
    end
  endtask

  // Capture: one clock with scan_en low
  task automatic capture();
    #(QUARTER_NS);
    scan_en = 1'b0;
    finish_cycle();
  endtask

  // Shift-out of the captured state: no bit may be unknown
  task automatic shift_out();
    for (int unsigned t = 0; t < longest; t++) begin
      #(QUARTER_NS);
      scan_en = 1'b1;
      for (int unsigned c = 0; c < CHAINS; c++) begin
        if (t < length[c] && $isunknown(scan_out[c])) begin
          unknown_capture[c]++;
          if (unknown_capture[c] <= REPORT_LIMIT) begin
            $display("UNKNOWN chain %0d flop %0d after capture", c, length[c] - 1 - t);
          end
        end
        scan_in[c] = 1'b0;
      end
      finish_cycle();
    end
  endtask

  // Latency of the walking 1, as the result line gives it
  function automatic string walking_one_text(int unsigned c);
    if (walking_one_at[c] < 0) begin
      return "walking 1 not seen";
    end
    return $sformatf("walking 1 after %0d clocks", walking_one_at[c]);
  endfunction

  // Verdict line of one chain
  function automatic bit chain_passes(int unsigned c);
    return mismatches[c] == 0 && unknown_flush[c] == 0 && unknown_capture[c] == 0
           && walking_one_at[c] == int'(length[c]) && checked[c] > 3 * length[c];
  endfunction

  // Stimulus and verdict
  initial begin
    bit ok;
    bit pass;
    bit table_clear;
    read_lengths(ok);
    if (!ok) begin
      $display("BENCH FAIL");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      checked[c] = 0;
      mismatches[c] = 0;
      unknown_flush[c] = 0;
      unknown_capture[c] = 0;
      walking_one_at[c] = -1;
      first_mismatch[c] = -1;
    end

    table_clear = !$test$plusargs("no_table_clear");
    reset_and_clear(table_clear);
    flush(4 * longest + 4);
    capture();
    shift_out();

    pass = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      $display("CHAIN %0d length %0d: %0d bits checked, %0d mismatches, %0d unknown, %s, %0d unknown after capture",
               c, length[c], checked[c], mismatches[c], unknown_flush[c],
               walking_one_text(c), unknown_capture[c]);
      if (!chain_passes(c)) begin
        pass = 1'b0;
        $display("CHAIN %0d FAIL", c);
      end
    end
    $display("FIGURE shift clocks %0d, capture clocks 1, simulated time %0d ns",
             4 * longest + 4 + longest, $time);
    if (pass) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS_PER_FLOP * MAX_LENGTH);
    $display("WATCHDOG no verdict after %0t", $time);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
