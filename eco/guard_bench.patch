--- a/tb/amc_tb_pkg.sv
+++ b/tb/amc_tb_pkg.sv
@@ -26,7 +26,7 @@
   localparam logic [7:0] R_DCMD     = 8'h44;
 
   // Reset values, DDR3-800 at tCK 3 ns
-  localparam logic [31:0] ID_VALUE     = 32'h414D_4301;
+  localparam logic [31:0] ID_VALUE     = 32'h414D_4321;
   localparam logic [31:0] T0_RESET     = 32'h120D_5555;
   localparam logic [31:0] T1_RESET     = 32'h1104_4405;
   localparam logic [31:0] T2_RESET     = 32'h0A28_0036;
@@ -53,6 +53,7 @@
   localparam int ST_RB_REFUSED = 5;
   localparam int ST_RB_UNCAPT  = 6;
   localparam int ST_DCMD_BUSY  = 9;
+  localparam int ST_TIMING_IGN = 10;
 
   // Hold states seen by a sample word
   localparam int HOLD_NONE   = 0;
@@ -121,6 +122,7 @@
   logic [31:0] m_dfit    = DFIT_RESET;
   logic [31:0] m_dfictrl = 32'h0;
   realtime     m_dfictrl_time;
+  bit          m_timing_ignored;
   real         mclk_period = 12.0;
 
   function automatic int t_cl();       return int'(m_t0[3:0]);    endfunction
@@ -169,15 +171,26 @@
     m_dfit    = DFIT_RESET;
     m_dfictrl = 32'h0;
     m_dfictrl_time = $realtime;
+    m_timing_ignored = 0;
     dcmd_q0.delete();
     dcmd_q1.delete();
     dcmd_exact = 0;
   endfunction
 
-  // Effect of an acknowledged write on the mirror
+  function automatic bit timing_reg(logic [7:0] addr);
+    return addr == R_T0 || addr == R_T1 || addr == R_T2 || addr == R_DFIT;
+  endfunction
+
+  // Effect of an acknowledged write on the mirror. A timing write that
+  // acts with sched_en = 1 changes nothing and sets timing_ignored, which
+  // the next DFI_CTRL write clears.
   function automatic void mirror_write(logic [7:0] addr, logic [31:0] data);
     dcmd_t d;
     bit    pending;
+    if (timing_reg(addr) && sched_en()) begin
+      m_timing_ignored = 1;
+      return;
+    end
     case (addr)
       R_T0:      m_t0 = data & T0_MASK;
       R_T1:      m_t1 = data & T1_MASK;
@@ -186,6 +199,7 @@
       R_DFICTRL: begin
         m_dfictrl = data & DFICTRL_MASK;
         m_dfictrl_time = $realtime;
+        m_timing_ignored = 0;
       end
       R_DCMD: begin
         if (!sched_en()) begin
--- a/tb/amc_tb_regs.sv
+++ b/tb/amc_tb_regs.sv
@@ -94,6 +94,11 @@
         if (!taken_we && taken_addr == R_STATUS && reg_rdata[ST_STOPPED] === 1'b1) begin
           stopped_idle_check();
         end
+        if (!taken_we && taken_addr == R_STATUS) begin
+          check(reg_rdata[ST_TIMING_IGN] === m_timing_ignored,
+                $sformatf("STATUS %h: timing_ignored %b, the writes so far leave %b",
+                          reg_rdata, reg_rdata[ST_TIMING_IGN], m_timing_ignored));
+        end
       end else begin
         check(reg_ack === 1'b0, $sformatf("reg_ack outside cycle %0d after a taken request", reg_ack_cycle));
         check(reg_rdata === 32'h0, $sformatf("reg_rdata %h outside a read acknowledgement", reg_rdata));
--- a/tb/valerian_amc_tb.sv
+++ b/tb/valerian_amc_tb.sv
@@ -25,6 +25,7 @@
   logic    rst_n = 1'b1;
   real     a_period = 16.0;
   real     d_period = 20.0;
+  bit      aclk_run = 1;
   bit      dclk_run = 1;
   realtime m_edge;
   realtime a_edge;
@@ -242,6 +243,7 @@
   // +aclk_shift_ns delays aclk against the other clocks for a whole run.
   // Setting a_align stretches one low phase so that the next rising edge
   // comes a_lead ns before a rising mclk edge (after it, if negative).
+  // Clearing aclk_run stops aclk low without moving its phase.
   initial begin
     string text;
     real shift;
@@ -263,8 +265,10 @@
         a_align = 0;
       end
       #(half);
-      aclk = ~aclk;
-      if (aclk) a_edge = $realtime;
+      if (aclk_run || aclk) begin
+        aclk = ~aclk;
+        if (aclk) a_edge = $realtime;
+      end
     end
   end
 
@@ -283,6 +287,7 @@
   // ------------------------------------------------------------------
   // Run state
   // ------------------------------------------------------------------
+  string       test_list;
   string       test_name;
   int          reset_gen;
   bit          rec_running;
@@ -394,7 +399,7 @@
   endtask
 
   task automatic reset_release();
-    while (!(edge_clear(m_edge, mclk_period, 1) && edge_clear(a_edge, a_period, 1) &&
+    while (!(edge_clear(m_edge, mclk_period, 1) && edge_clear(a_edge, a_period, aclk_run) &&
              edge_clear(d_edge, d_period, dclk_run))) begin
       #(0.25);
     end
@@ -2560,10 +2565,324 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Run: timing writes while the scheduler runs
+  // ------------------------------------------------------------------
+  // A write to DRAM_T0 to DFI_T that acts with DFI_CTRL.sched_en = 1 is
+  // ignored and sets STATUS.timing_ignored until the next DFI_CTRL write
+  // (ports and registers document, section 6.2). A record runs on the
+  // set below while the reset values are written, with tREFI 100 and
+  // tRFC 30 in DRAM_T2. Taken, they would break the DDR3 checker's rules:
+  // WR would follow ACT after 5 tCK in place of 13, write data would come
+  // 2 tCK early and REF would come eight times as often.
+  // CL 5, CWL 5, tRCD 13, tRP 13, tRAS 20, tRC 33
+  localparam logic [31:0] GUARD_T0   = {2'b0, 6'd33, 2'b0, 6'd20, 4'd13, 4'd13, 4'd5, 4'd5};
+  // tWR 10, tWTR 6, tRTP 6, tRRD 6, tFAW 30
+  localparam logic [31:0] GUARD_T1   = {2'b0, 6'd30, 5'b0, 3'd6, 1'b0, 3'd6, 1'b0, 3'd6, 3'b0, 5'd10};
+  // tRFC 60, tREFI 800
+  localparam logic [31:0] GUARD_T2   = {16'd800, 16'd60};
+  // tphy_wrlat 10, trddata_en 6, tphy_rdlat 20
+  localparam logic [31:0] GUARD_DFIT = {11'b0, 5'd20, 3'b0, 5'd6, 3'b0, 5'd10};
+  // tRFC 30, tREFI 100
+  localparam logic [31:0] FAST_T2    = {16'd100, 16'd30};
+
+  logic [7:0] timing_addrs[4] = '{R_T0, R_T1, R_T2, R_DFIT};
+
+  function automatic string timing_name(input logic [7:0] addr);
+    case (addr)
+      R_T0:    return "DRAM_T0";
+      R_T1:    return "DRAM_T1";
+      R_T2:    return "DRAM_T2";
+      R_DFIT:  return "DFI_T";
+      default: return $sformatf("register %h", addr);
+    endcase
+  endfunction
+
+  function automatic logic [31:0] timing_mask(input logic [7:0] addr);
+    case (addr)
+      R_T0:    return T0_MASK;
+      R_T1:    return T1_MASK;
+      R_T2:    return T2_MASK;
+      default: return DFIT_MASK;
+    endcase
+  endfunction
+
+  function automatic logic [31:0] timing_reset(input logic [7:0] addr);
+    case (addr)
+      R_T0:    return T0_RESET;
+      R_T1:    return T1_RESET;
+      R_T2:    return T2_RESET;
+      default: return DFIT_RESET;
+    endcase
+  endfunction
+
+  task automatic flag_is(input bit want, input string what);
+    logic [31:0] st;
+    reg_rd(R_STATUS, st);
+    check(st[ST_TIMING_IGN] == want, $sformatf("%s: STATUS %h, timing_ignored %b expected", what, st, want));
+  endtask
+
+  task automatic reads(input logic [7:0] addr, input logic [31:0] want, input string what);
+    logic [31:0] value;
+    reg_rd(addr, value);
+    check(value == want, $sformatf("%s: %s reads %h, %h expected", what, timing_name(addr), value, want));
+  endtask
+
+  function automatic void release_tickets(input int unsigned first, input int unsigned last);
+    for (int unsigned t = first; t <= last; t++) begin
+      reg_result.delete(t);
+    end
+  endfunction
+
+  // Each timing register written with sched_en = 1, then with sched_en = 0.
+  // The old value is written again with the scheduler off after each
+  // ignored write, so a design that took the write fails here alone.
+  task automatic guard_single();
+    logic [31:0] old;
+    foreach (timing_addrs[i]) begin
+      reg_wr(R_DFICTRL, 32'h0B);
+      reg_rd(timing_addrs[i], old);
+      flag_is(0, $sformatf("sched_en set before the %s write", timing_name(timing_addrs[i])));
+      reg_wr(timing_addrs[i], ~old);
+      reads(timing_addrs[i], old, "written with sched_en = 1");
+      flag_is(1, $sformatf("%s written with sched_en = 1", timing_name(timing_addrs[i])));
+      reg_wr(R_DFICTRL, 32'h03);
+      flag_is(0, $sformatf("sched_en cleared after the ignored %s write", timing_name(timing_addrs[i])));
+      reg_wr(timing_addrs[i], old);
+    end
+
+    // Taken with the scheduler off, then restored before it runs again
+    foreach (timing_addrs[i]) begin
+      reg_rd(timing_addrs[i], old);
+      reg_wr(timing_addrs[i], ~old);
+      reads(timing_addrs[i], ~old & timing_mask(timing_addrs[i]), "written with sched_en = 0");
+      flag_is(0, $sformatf("%s written with sched_en = 0", timing_name(timing_addrs[i])));
+      reg_wr(timing_addrs[i], old);
+    end
+    reg_wr(R_DFICTRL, 32'h0B);
+  endtask
+
+  // Timing write in the access right after a DFI_CTRL write that sets
+  // sched_en, then right after one that clears it
+  task automatic guard_fastest();
+    logic [31:0] old;
+    logic [31:0] next;
+    int unsigned tickets[8];
+    string name;
+    dcmd_exact = 1;
+    foreach (timing_addrs[i]) begin
+      name = timing_name(timing_addrs[i]);
+      reg_wr(R_DFICTRL, 32'h03);
+      reg_rd(timing_addrs[i], old);
+      next = ~old & timing_mask(timing_addrs[i]);
+      tickets[0] = reg_post(1'b1, R_DFICTRL, 32'h0B);
+      tickets[1] = reg_post(1'b1, timing_addrs[i], next);
+      tickets[2] = reg_post(1'b0, timing_addrs[i], 32'h0);
+      tickets[3] = reg_post(1'b0, R_STATUS, 32'h0);
+      tickets[4] = reg_post(1'b1, R_DFICTRL, 32'h03);
+      tickets[5] = reg_post(1'b1, timing_addrs[i], next);
+      tickets[6] = reg_post(1'b0, timing_addrs[i], 32'h0);
+      tickets[7] = reg_post(1'b0, R_STATUS, 32'h0);
+      while (reg_done < tickets[7]) @(reg_done);
+      check_fastest(tickets[0], tickets[1], {"DFI_CTRL write setting sched_en and ", name, " write"});
+      check_fastest(tickets[4], tickets[5], {"DFI_CTRL write clearing sched_en and ", name, " write"});
+      check(reg_result[tickets[2]] == old,
+            $sformatf("%s written in the access after sched_en was set: reads %h, %h expected",
+                      name, reg_result[tickets[2]], old));
+      check(reg_result[tickets[3]][ST_TIMING_IGN] == 1'b1,
+            $sformatf("%s written in the access after sched_en was set: STATUS %h, timing_ignored 1 expected",
+                      name, reg_result[tickets[3]]));
+      check(reg_result[tickets[6]] == next,
+            $sformatf("%s written in the access after sched_en was cleared: reads %h, %h expected",
+                      name, reg_result[tickets[6]], next));
+      check(reg_result[tickets[7]][ST_TIMING_IGN] == 1'b0,
+            $sformatf("%s written in the access after sched_en was cleared: STATUS %h, timing_ignored 0 expected",
+                      name, reg_result[tickets[7]]));
+      release_tickets(tickets[0], tickets[7]);
+      reg_wr(timing_addrs[i], old);
+    end
+    reg_wr(R_DFICTRL, 32'h0B);
+    dcmd_exact = 0;
+    reg_acted.delete();
+  endtask
+
+  // Set and clear of the flag in consecutive accesses; the later decides
+  task automatic guard_consecutive();
+    logic [31:0] old1;
+    logic [31:0] old2;
+    int unsigned tickets[6];
+    reg_rd(R_T1, old1);
+    reg_rd(R_T2, old2);
+    reg_wr(R_T1, ~old1);
+    flag_is(1, "DRAM_T1 written with sched_en = 1");
+    dcmd_exact = 1;
+    tickets[0] = reg_post(1'b1, R_DFICTRL, 32'h0B);
+    tickets[1] = reg_post(1'b1, R_T1, ~old1);
+    tickets[2] = reg_post(1'b0, R_STATUS, 32'h0);
+    tickets[3] = reg_post(1'b1, R_T2, ~old2);
+    tickets[4] = reg_post(1'b1, R_DFICTRL, 32'h0B);
+    tickets[5] = reg_post(1'b0, R_STATUS, 32'h0);
+    while (reg_done < tickets[5]) @(reg_done);
+    check_fastest(tickets[0], tickets[1], "DFI_CTRL write and ignored DRAM_T1 write");
+    check_fastest(tickets[1], tickets[2], "ignored DRAM_T1 write and STATUS read");
+    check_fastest(tickets[3], tickets[4], "ignored DRAM_T2 write and DFI_CTRL write");
+    check_fastest(tickets[4], tickets[5], "DFI_CTRL write and STATUS read");
+    check(reg_result[tickets[2]][ST_TIMING_IGN] == 1'b1,
+          $sformatf("DFI_CTRL write, then ignored DRAM_T1 write: STATUS %h in the next access, timing_ignored 1 expected",
+                    reg_result[tickets[2]]));
+    check(reg_result[tickets[5]][ST_TIMING_IGN] == 1'b0,
+          $sformatf("ignored DRAM_T2 write, then DFI_CTRL write: STATUS %h in the next access, timing_ignored 0 expected",
+                    reg_result[tickets[5]]));
+    release_tickets(tickets[0], tickets[5]);
+    dcmd_exact = 0;
+    reg_acted.delete();
+    reads(R_T1, old1, "written after a DFI_CTRL write at the port's fastest rate");
+    reads(R_T2, old2, "written before a DFI_CTRL write at the port's fastest rate");
+    flag_is(0, "DFI_CTRL write after an ignored DRAM_T2 write");
+    reg_wr(R_DFICTRL, 32'h03);
+    reg_wr(R_T1, old1);
+    reg_wr(R_T2, old2);
+    reg_wr(R_DFICTRL, 32'h0B);
+  endtask
+
+  // Reads and other writes with sched_en = 1 leave the flag clear
+  task automatic guard_others();
+    logic [31:0] value;
+    foreach (timing_addrs[i]) begin
+      reg_rd(timing_addrs[i], value);
+    end
+    reg_wr(R_PRE, 32'd16);
+    reg_wr(R_DCMD, {6'b0, 2'b11, C_NOP, 1'b0, 3'd0, 2'b00, 14'h0000});
+    reg_wr(R_ID, 32'hFFFF_FFFF);
+    reg_wr(R_STATUS, 32'hFFFF_FFFF);
+    reg_wr(8'h2C, 32'hFFFF_FFFF);
+    reg_wr(8'h70, 32'hFFFF_FFFF);
+    reg_wr(8'hB0, 32'hFFFF_FFFF);
+    flag_is(0, "timing reads and other writes with sched_en = 1");
+  endtask
+
+  // Reset with the flag set and aclk and dclk stopped. The reads are
+  // posted in reset: the first is taken at the first mclk edge out of
+  // reset and the others follow at the port's fastest rate.
+  task automatic guard_reset();
+    logic [31:0] values[4] = '{GUARD_T0, GUARD_T1, GUARD_T2, GUARD_DFIT};
+    int unsigned tickets[7];
+    int first_rise;
+    realtime a_last;
+    realtime d_last;
+    reg_wr(R_DFICTRL, 32'h03);
+    foreach (timing_addrs[i]) begin
+      reg_wr(timing_addrs[i], values[i]);
+    end
+    reg_wr(R_DFICTRL, 32'h0B);
+    reg_wr(R_T0, T0_RESET);
+    flag_is(1, "DRAM_T0 written with sched_en = 1 before the reset");
+
+    aclk_run = 0;
+    dclk_run = 0;
+    #(100);
+    a_last = a_edge;
+    d_last = d_edge;
+    reset_assert();
+    dcmd_exact = 1;
+    #(200);
+    fork
+      begin
+        @(posedge mclk);
+        #1;
+        tickets[0] = reg_post(1'b0, R_STATUS, 32'h0);
+        tickets[1] = reg_post(1'b0, R_ID, 32'h0);
+        foreach (timing_addrs[i]) begin
+          tickets[2 + i] = reg_post(1'b0, timing_addrs[i], 32'h0);
+        end
+        tickets[6] = reg_post(1'b0, R_DFICTRL, 32'h0);
+        while (reg_done < tickets[0]) @(reg_done);
+        first_rise = u_regs.ack_rise;
+        while (reg_done < tickets[6]) @(reg_done);
+      end
+      begin
+        wait_m(2);
+        reset_release();
+      end
+    join
+    check(first_rise == 3 + reg_ack_cycle,
+          $sformatf("STATUS read held over the reset release acknowledged at edge %0d after release, expected edge %0d",
+                    first_rise, 3 + reg_ack_cycle));
+    for (int k = 0; k < 6; k++) begin
+      check_fastest(tickets[k], tickets[k + 1], "reads after the reset");
+    end
+    check(reg_result[tickets[0]][ST_TIMING_IGN] == 1'b0,
+          $sformatf("first read after a reset with timing_ignored set: STATUS %h", reg_result[tickets[0]]));
+    check(reg_result[tickets[1]] == ID_VALUE,
+          $sformatf("second read after reset: ID %h, %h expected", reg_result[tickets[1]], ID_VALUE));
+    foreach (timing_addrs[i]) begin
+      check(reg_result[tickets[2 + i]] == timing_reset(timing_addrs[i]),
+            $sformatf("read %0d after reset: %s %h, reset value %h", 3 + i, timing_name(timing_addrs[i]),
+                      reg_result[tickets[2 + i]], timing_reset(timing_addrs[i])));
+    end
+    check(reg_result[tickets[6]] == 32'h0, $sformatf("read 7 after reset: DFI_CTRL %h", reg_result[tickets[6]]));
+    release_tickets(tickets[0], tickets[6]);
+    dcmd_exact = 0;
+    reg_acted.delete();
+    check(a_edge == a_last && d_edge == d_last, "aclk or dclk ran through the reset with timing_ignored set");
+
+    aclk_run = 1;
+    dclk_run = 1;
+    wait_a(4);
+  endtask
+
+  // Reset timings written while a record runs on the slower set
+  task automatic guard_traffic();
+    logic [31:0] values[4] = '{GUARD_T0, GUARD_T1, GUARD_T2, GUARD_DFIT};
+    int unsigned earlier;
+    init_dram(GUARD_T0, GUARD_T1, GUARD_T2, GUARD_DFIT, 0);
+    start_record(4, 6, 8, 24, 32'h20_0000, 1, 0);
+    for (int i = 0; i < 24; i++) begin
+      src_sched[20 + 37 * i] = (5 * i + 2) % 32;
+    end
+    src_valid_pct = 85;
+    src_limit = 200;
+    src_enable = 1;
+    wait_sent(200, 20000.0);
+
+    reg_wr(R_T0, T0_RESET);
+    reg_wr(R_T1, T1_RESET);
+    reg_wr(R_T2, FAST_T2);
+    reg_wr(R_DFIT, DFIT_RESET);
+    earlier = trk[0].next_rel;
+    flag_is(1, "timing writes while a record runs");
+    foreach (timing_addrs[i]) begin
+      reads(timing_addrs[i], values[i], "written while a record runs");
+    end
+
+    src_limit = 900;
+    wait_sent(900, 40000.0);
+    stop_record(1);
+    check(trk[0].next_rel >= earlier + 500,
+          $sformatf("%0d words written after the ignored timing writes, 500 expected", trk[0].next_rel - earlier));
+    readback_auto(trk[0].hyps[0].ev.size() > 0 ? trk[0].hyps[0].ev[$].seg : 0, "after ignored timing writes");
+  endtask
+
+  task automatic run_guard();
+    logic [31:0] st;
+    logic [31:0] value;
+    poll(R_STATUS, 32'h5, 32'h1, 20000.0, "table clear after reset", st);
+    reg_rd(R_ID, value);
+    check(value == ID_VALUE, $sformatf("ID %h, %h expected", value, ID_VALUE));
+    check(st[ST_TIMING_IGN] == 1'b0, $sformatf("STATUS %h after reset", st));
+    init_default();
+    guard_single();
+    guard_fastest();
+    guard_consecutive();
+    guard_others();
+    guard_reset();
+    guard_traffic();
+  endtask
+
+  // ------------------------------------------------------------------
   // Watchdog and sequencer
   // ------------------------------------------------------------------
   task automatic finish_bench();
-    $display("[%0t] %s: %0d checks, %0d failed", $realtime, test_name, checks, errors);
+    $display("[%0t] %s: %0d checks, %0d failed", $realtime, test_list, checks, errors);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -2572,12 +2891,45 @@
     $finish;
   endtask
 
+  // +test= names one run or a comma-separated list run in order
+  function automatic void split_runs(input string list, output string names[$]);
+    int start;
+    names.delete();
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endfunction
+
+  // Settings that a run may leave changed, back at their defaults before
+  // the next run of a list
+  function automatic void run_defaults();
+    aclk_run = 1;
+    dclk_run = 1;
+    src_valid_pct = 100;
+    src_noise = 0;
+    src_steady = 0;
+    gap_pct = 0;
+    rd_lat = 12;
+    ready_pct = 100;
+    ret_slow = '{0, 0};
+  endfunction
+
+  // Each run of a list has its own budget
   initial begin
-    string name;
+    string list;
+    string names[$];
     real limit_us;
-    limit_us = 400.0;
-    if ($value$plusargs("test=%s", name) && (name == "counts" || name == "startfull")) begin
-      limit_us = 1600.0;
+    if (!$value$plusargs("test=%s", list)) begin
+      list = "workload";
+    end
+    split_runs(list, names);
+    limit_us = 0.0;
+    foreach (names[i]) begin
+      limit_us += (names[i] == "counts" || names[i] == "startfull") ? 1600.0 : 400.0;
     end
     #(limit_us * 1000.0);
     fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
@@ -2585,34 +2937,47 @@
   end
 
   initial begin
+    string names[$];
     $timeformat(-9, 1, " ns", 12);
     trk[0] = new(0);
     trk[1] = new(1);
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
+    if (!$value$plusargs("test=%s", test_list)) begin
+      test_list = "workload";
     end
-    $display("[%0t] run %s, mclk %0.2f ns, aclk %0.2f ns, dclk %0.2f ns", $realtime, test_name,
+    split_runs(test_list, names);
+    $display("[%0t] run %s, mclk %0.2f ns, aclk %0.2f ns, dclk %0.2f ns", $realtime, test_list,
              mclk_period, a_period, d_period);
 
     // Power-on reset, with a register read waiting through its release
     #(2);
     reset_with_probe(200.0);
 
-    case (test_name)
-      "workload":     run_workload();
-      "triggers":     run_triggers();
-      "refusals":     run_refusals();
-      "hold":         run_hold();
-      "backpressure": run_backpressure();
-      "restart":      run_restart();
-      "overflow":     run_overflow();
-      "registers":    run_registers();
-      "reset":        run_reset();
-      "model":        run_model();
-      "counts":       run_counts();
-      "startfull":    run_startfull();
-      default:        fail($sformatf("unknown run %s", test_name));
-    endcase
+    // Runs after the first start from a reset of their own
+    foreach (names[i]) begin
+      test_name = names[i];
+      if (i > 0) begin
+        wait_m(50);
+        run_defaults();
+        reset_with_probe(200.0);
+        $display("[%0t] run %s", $realtime, test_name);
+      end
+      case (test_name)
+        "workload":     run_workload();
+        "triggers":     run_triggers();
+        "refusals":     run_refusals();
+        "hold":         run_hold();
+        "backpressure": run_backpressure();
+        "restart":      run_restart();
+        "overflow":     run_overflow();
+        "registers":    run_registers();
+        "reset":        run_reset();
+        "model":        run_model();
+        "counts":       run_counts();
+        "startfull":    run_startfull();
+        "guard":        run_guard();
+        default:        fail($sformatf("unknown run %s", test_name));
+      endcase
+    end
     wait_m(50);
     finish_bench();
   end
