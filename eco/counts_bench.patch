# ==========================================================================
# counts_bench.patch : directed run of DROPS and REFUSED at record starts
# ==========================================================================
# Applied with patch -p1 to a copy of tb/.
diff -ruN a/tb/amc_tb_pkg.sv b/tb/amc_tb_pkg.sv
--- a/tb/amc_tb_pkg.sv
+++ b/tb/amc_tb_pkg.sv
@@ -231,6 +231,7 @@
   int unsigned src_base;
   int unsigned src_count;
   int unsigned src_limit = 32'hFFFF_FFFF;
+  bit          src_steady;              // no garbage between arrivals
   int          src_sched[int];          // relative word index -> trigger byte
 
   bit          log_strobe[int];         // pattern index -> strobe
@@ -272,4 +273,9 @@
   // enables or read data
   realtime      dfi_owed_until[2] = '{-1.0e9, -1.0e9};
 
+  // Captures within the aperture of a synchroniser model, when the build
+  // has one in place of the RTL synchroniser; they stay 0 otherwise
+  int unsigned  meta_captures;
+  int unsigned  meta_wide;              // two or more bits within the aperture
+
 endpackage
diff -ruN a/tb/amc_tb_src.sv b/tb/amc_tb_src.sv
--- a/tb/amc_tb_src.sv
+++ b/tb/amc_tb_src.sv
@@ -55,7 +55,7 @@
     int unsigned pat;
     bit strobe;
     logic [4:0] off;
-    garbage();
+    if (!src_steady) garbage();
     if (src_enable && src_count < src_limit &&
         (src_valid_pct >= 100 || $urandom_range(99) < src_valid_pct)) begin
       pat = src_base + src_count;
diff -ruN a/tb/valerian_amc_tb.sv b/tb/valerian_amc_tb.sv
--- a/tb/valerian_amc_tb.sv
+++ b/tb/valerian_amc_tb.sv
@@ -29,6 +29,8 @@
   realtime m_edge;
   realtime a_edge;
   realtime d_edge;
+  int      m_count;
+  real     a_lead = -1.0;
 
   // ------------------------------------------------------------------
   // Ports of the design
@@ -229,14 +231,37 @@
     forever begin
       #(mclk_period / 2.0);
       mclk = ~mclk;
-      if (mclk) m_edge = $realtime;
+      if (mclk) begin
+        m_edge = $realtime;
+        m_count++;
+      end
     end
   end
 
+  // +aclk_shift_ns delays aclk against the other clocks for a whole run.
+  // Setting a_lead stretches one low phase so that the next rising edge
+  // comes a_lead ns before a rising mclk edge.
   initial begin
-    #(5.7);
+    string text;
+    real shift;
+    real half;
+    realtime rise;
+    realtime target;
+    shift = 0.0;
+    if ($value$plusargs("aclk_shift_ns=%s", text)) begin
+      shift = text.atoreal();
+    end
+    #(5.7 + shift);
     forever begin
-      #(a_period / 2.0);
+      half = a_period / 2.0;
+      if (!aclk && a_lead >= 0.0) begin
+        rise = $realtime + half;
+        target = m_edge - a_lead;
+        while (target < rise) target += mclk_period;
+        half += target - rise;
+        a_lead = -1.0;
+      end
+      #(half);
       aclk = ~aclk;
       if (aclk) a_edge = $realtime;
     end
@@ -541,6 +566,7 @@
     int unsigned n_stored1;
     realtime stop_time;
     bit refused_match;
+    longint lost;
     if (clean) begin
       src_enable = 0;
       wait_a(4);
@@ -574,7 +600,8 @@
     // Counters and last segment: a clean stop may end on dropped words
     reg_rd(R_DROPS, value);
     if (clean) begin
-      check(value == 32'(trk[0].drops) + src_count - trk[0].next_rel,
+      lost = longint'(trk[0].drops) + src_count - trk[0].next_rel;
+      check(value == ((lost > 32'hFFFF) ? 32'hFFFF : 32'(lost)),
             $sformatf("DROPS %0d, bench counted %0d lost words and %0d unwritten at the end",
                       value, trk[0].drops, src_count - trk[0].next_rel));
       check(trk[0].drops_ok || trk[0].next_rel == src_count,
@@ -2034,6 +2061,267 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Run: DROPS and REFUSED across record starts
+  // ------------------------------------------------------------------
+  // Records of 16 segments of 2^5 words, pre 0 and post 1, with the
+  // scheduler off: the write FIFO fills, so the words after it are
+  // dropped, and the event FIFO keeps the first seven events, so every
+  // later strobe on a stored word is refused. Most final counts have a
+  // Gray code of all ones in its low bits, so the clear at the next start
+  // changes many bits at once. The display clock is stopped and the
+  // source sends no garbage, since 0xFFFF drops take 1.05 ms.
+  localparam int COUNTS_STARTS = 16;
+  localparam int COUNTS_FILL   = 520;
+
+  int unsigned counts_in_aperture;
+  int unsigned counts_neither;
+  int unsigned counts_late;
+
+  // One register read and the mclk edge that took it
+  task automatic edge_rd(input logic [7:0] addr, output logic [31:0] data, output int taken);
+    reg_rd(addr, data);
+    taken = m_count - 1;
+  endtask
+
+  // Traffic of one record, then a clean stop with the scheduler back on
+  task automatic counts_traffic(input int drops, input int refused);
+    logic [31:0] value;
+    int unsigned want;
+    reg_wr(R_DFICTRL, 32'h3);
+    wait_m(8);
+    for (int i = 0; i < 7; i++) begin
+      src_sched[2 * i] = (5 * i + 2) % 32;
+    end
+    for (int i = 0; i < refused; i++) begin
+      src_sched[32 + i] = (3 * i + 1) % 32;
+    end
+    src_valid_pct = 100;
+    src_limit = COUNTS_FILL;
+    src_enable = 1;
+    wait_sent(COUNTS_FILL, 20000.0);
+    wait_a(8);
+
+    // The FIFO is full: every further word is dropped
+    reg_rd(R_DROPS, value);
+    check(value > 0 && value < drops, $sformatf("DROPS %0d after %0d words with the scheduler off", value, COUNTS_FILL));
+    src_limit = COUNTS_FILL + drops - value;
+    wait_sent(src_limit, 20.0 * src_limit + 2000.0);
+    wait_a(8);
+    want = (drops > 32'hFFFF) ? 32'hFFFF : drops;
+    reg_rd(R_DROPS, value);
+    check(value == want, $sformatf("DROPS %0d after %0d dropped words, %0d expected", value, drops, want));
+    reg_rd(R_REFUSED, value);
+    check(value == refused, $sformatf("REFUSED %0d after %0d strobes on a full event FIFO", value, refused));
+    src_enable = 0;
+    reg_wr(R_DFICTRL, 32'hB);
+    stop_record(1);
+    reg_wr(R_DFICTRL, 32'h3);
+    wait_m(8);
+  endtask
+
+  // Reads around one record start. The run write is taken at a chosen
+  // mclk edge after four reads of the final counts; STATUS is then read
+  // in turn with the counts until stopped = 0, which brackets the start
+  // edge, and the counts are read back to back after it.
+  task automatic counts_start(input int n, input logic [15:0] drops_old, input logic [15:0] refused_old,
+                              input real lead, input int phase, input bit parity);
+    logic [31:0] st;
+    logic [31:0] value;
+    logic [7:0]  addrs[$];
+    logic [31:0] values[$];
+    int          edges[$];
+    int          taken;
+    int          ref_edge;
+    int          write_edge;
+    int          before_edge;
+    int          after_edge;
+    int unsigned wide_then;
+    int unsigned base;
+    logic [15:0] old;
+    bit          seen_new[2];
+    int          neither;
+    int          late;
+    int          early;
+    int          back;
+    string       first_neither;
+    string       first_late;
+    string       first_early;
+    string       first_back;
+    string       name;
+    bit          in_aperture;
+    check(drops_old != 0 && refused_old != 0,
+          $sformatf("start %0d: final counts DROPS %0d, REFUSED %0d, both must be non-zero", n, drops_old, refused_old));
+
+    // Table clear now, so the run write starts the record in its own cycle
+    reg_wr(R_CTRL, 32'h1);
+    reg_wr(R_CTRL, 32'h0);
+    poll(R_STATUS, 32'h5, 32'h1, 20000.0, "table clear before a counted start", st);
+
+    // Bench state of the new record
+    base = 32'(n) * 32'h2_0000;
+    trk[0].start(16, 5, 0, 1, base, 1, 1, 0);
+    trk[1].start(16, 5, 0, 1, base, 1, 1, 0);
+    trk_valid = 1;
+    src_enable = 0;
+    src_junk_valid = 0;
+    src_base = base;
+    src_count = 0;
+    src_limit = 32'hFFFF_FFFF;
+    src_sched.delete();
+    after_stop = 0;
+
+    // One aclk edge in three now comes lead ns before an mclk edge; the
+    // run write moves by phase mclk edges against that pattern
+    wide_then = meta_wide;
+    a_lead = lead;
+    wait (a_lead < 0.0);
+    @(posedge aclk);
+    ref_edge = m_count + 1;
+    write_edge = ref_edge + 12 + phase;
+    while (m_count < write_edge - 9) @(posedge mclk);
+    #(0.5);
+
+    // Final counts, run write
+    for (int i = 0; i < 4; i++) begin
+      addrs.push_back((i % 2 == 1) ? R_REFUSED : R_DROPS);
+      edge_rd(addrs[$], value, taken);
+      values.push_back(value);
+      edges.push_back(taken);
+    end
+    reg_wr(R_CTRL, 32'h1);
+    taken = m_count - 1;
+    check(taken == write_edge, $sformatf("start %0d: run write taken at mclk edge %0d, planned for %0d",
+                                         n, taken, write_edge));
+    write_edge = taken;
+
+    // STATUS in turn with the counts until stopped falls
+    before_edge = write_edge;
+    after_edge = -1;
+    for (int i = 0; i < 16 && after_edge < 0; i++) begin
+      edge_rd(R_STATUS, st, taken);
+      if (st[ST_STOPPED]) begin
+        before_edge = taken;
+        addrs.push_back((i % 2 == 1) ? R_REFUSED : R_DROPS);
+        edge_rd(addrs[$], value, taken);
+        values.push_back(value);
+        edges.push_back(taken);
+      end else begin
+        after_edge = taken;
+      end
+    end
+    check(after_edge >= 0, $sformatf("start %0d: STATUS.stopped still 1 at edge %0d after the run write",
+                                     n, taken - write_edge));
+
+    // Back to back after the start edge; a gap of one edge moves the
+    // reads to the other parity
+    if (parity) #(2.0);
+    for (int i = 0; i < 24; i++) begin
+      addrs.push_back((i % 2 == 1) ? R_REFUSED : R_DROPS);
+      edge_rd(addrs[$], value, taken);
+      values.push_back(value);
+      edges.push_back(taken);
+    end
+
+    // Once STATUS shows running, one more of each
+    st = 32'h0;
+    for (int i = 0; i < 40 && !st[ST_RUNNING]; i++) begin
+      reg_rd(R_STATUS, st);
+    end
+    check(st[ST_RUNNING] == 1'b1, $sformatf("start %0d: STATUS.running not seen", n));
+    for (int i = 0; i < 2; i++) begin
+      addrs.push_back((i % 2 == 1) ? R_REFUSED : R_DROPS);
+      edge_rd(addrs[$], value, taken);
+      values.push_back(value);
+      edges.push_back(taken);
+    end
+    in_aperture = meta_wide != wide_then;
+
+    // Each read against the contract
+    neither = 0;
+    late = 0;
+    early = 0;
+    back = 0;
+    seen_new = '{0, 0};
+    foreach (addrs[i]) begin
+      int which;
+      which = (addrs[i] == R_DROPS) ? 0 : 1;
+      old = (which == 1) ? refused_old : drops_old;
+      name = (which == 1) ? "REFUSED" : "DROPS";
+      if (values[i] != 32'(old) && values[i] != 0) begin
+        if (neither == 0) first_neither = $sformatf("%s %h at edge %0d, final count %h", name, values[i],
+                                                    edges[i] - write_edge, old);
+        neither++;
+      end else if (values[i] == 0 && edges[i] <= before_edge) begin
+        if (early == 0) first_early = $sformatf("%s 0 at edge %0d, stopped = 1 read at %0d", name,
+                                                edges[i] - write_edge, before_edge - write_edge);
+        early++;
+      end else if (values[i] != 0 && edges[i] >= after_edge) begin
+        if (late == 0) first_late = $sformatf("%s %h at edge %0d, stopped = 0 read at %0d", name, values[i],
+                                              edges[i] - write_edge, after_edge - write_edge);
+        late++;
+      end
+      if (values[i] == 0) begin
+        seen_new[which] = 1;
+      end else if (seen_new[which]) begin
+        if (back == 0) first_back = $sformatf("%s %h at edge %0d", name, values[i], edges[i] - write_edge);
+        back++;
+      end
+    end
+    check(neither == 0, $sformatf("start %0d: %0d reads neither the final count nor 0, first %s", n, neither, first_neither));
+    check(early == 0, $sformatf("start %0d: %0d reads of 0 before the start edge, first %s", n, early, first_early));
+    check(late == 0, $sformatf("start %0d: %0d reads of the final count from the start edge on, first %s", n, late, first_late));
+    check(back == 0, $sformatf("start %0d: %0d reads back at the final count after a 0, first %s", n, back, first_back));
+    counts_neither += neither;
+    counts_late += late + back;
+    if (in_aperture) counts_in_aperture++;
+    $display("[%0t] start %0d: aclk %0.2f ns ahead, write phase %0d, parity %0d, DROPS %h and REFUSED %h before, start edge in (%0d, %0d], %0d reads, %0d neither, %0d late, clear in the aperture %0d",
+             $realtime, n, lead, phase, parity, drops_old, refused_old, before_edge - write_edge,
+             after_edge - write_edge, addrs.size(), neither, late + back, in_aperture);
+
+    // Record running as start_record leaves it
+    rec_running = 1;
+    wait_a(12);
+    reg_rd(R_LAST, value);
+    check(value == 0, $sformatf("start %0d: LAST_SEG %h at record start", n, value));
+  endtask
+
+  task automatic run_counts();
+    int drops[COUNTS_STARTS];
+    int refused[COUNTS_STARTS];
+    int pick;
+    int drop_set[8] = '{170, 21, 85, 42, 341, 21, 170, 42};
+    int refused_set[8] = '{341, 85, 170, 21, 42, 170, 85, 341};
+    init_default();
+    dclk_run = 0;
+    src_steady = 1;
+
+    // The first record saturates DROPS
+    drops[0] = 32'hFFFF + 64;
+    refused[0] = 341;
+    for (int n = 1; n < COUNTS_STARTS; n++) begin
+      drops[n] = drop_set[(n - 1) % 8];
+      refused[n] = refused_set[(n - 1) % 8];
+    end
+    start_record(16, 5, 0, 1, 0, 1, 1);
+    counts_traffic(drops[0], refused[0]);
+
+    // Starts with the phases and parities in turn
+    for (int n = 1; n <= COUNTS_STARTS; n++) begin
+      pick = n - 1;
+      counts_start(n, (drops[n - 1] > 32'hFFFF) ? 16'hFFFF : 16'(drops[n - 1]), 16'(refused[n - 1]),
+                   0.25 + 0.3 * ((pick / 8) % 3), pick % 4, bit'((pick / 4) % 2));
+      if (n < COUNTS_STARTS) begin
+        counts_traffic(drops[n], refused[n]);
+      end
+    end
+    stop_record(1);
+    $display("FIGURE counts_starts %0d", COUNTS_STARTS);
+    $display("FIGURE counts_clear_in_aperture %0d", counts_in_aperture);
+    $display("FIGURE counts_reads_neither %0d", counts_neither);
+    $display("FIGURE counts_reads_late %0d", counts_late);
+  endtask
+
+  // ------------------------------------------------------------------
   // Watchdog and sequencer
   // ------------------------------------------------------------------
   task automatic finish_bench();
@@ -2049,7 +2337,9 @@
   initial begin
     real limit_us;
     limit_us = 400.0;
-    #(limit_us * 1000.0);
+    wait (test_name != "");
+    if (test_name == "counts") limit_us = 1600.0;
+    #(limit_us * 1000.0 - $realtime);
     fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
     finish_bench();
   end
@@ -2080,6 +2370,7 @@
       "reset":        run_reset();
       "dclk_stop":    run_dclk_stop();
       "model":        run_model();
+      "counts":       run_counts();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
     wait_m(50);
