// ==========================================================================
// amc_sched_tb.sv : scheduler unit bench, DDR3 rules and frame
// ==========================================================================
//
// Drives amc_sched alone. A model of the record manager offers write runs
// (section 5.2 addresses, runs of section 10.2) and read runs; a fixed
// latency model answers ret_room, and a data path model dfi_busy. A DDR3
// command checker holds every command on the bus to the programmed timing
// registers, direct commands to the rules of a DCMD, and a scoreboard
// checks that each offered word is written once, in order, and each read
// word read once, in order. Scenarios run one after another, each from
// reset, and the bench ends with one BENCH PASS or BENCH FAIL line.

module amc_sched_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import amc_pkg::*;

  // ------------------------------------------------------------------------
  // Settings
  // ------------------------------------------------------------------------

  localparam real MCLK_NS     = 12.0;
  localparam int  MAX_WORDS   = 40000;
  localparam int  MAX_READS   = 8192;
  localparam int  RET_LATENCY = 10;      // mclk from RD to data: (8 + 24) / 4 + 2
  localparam int  STALL_LIMIT = 3000;    // mclk without a column while work waits
  localparam int  MAX_ERRORS  = 20;
  localparam int  STRESS_REFI = 64;      // tREFI near tRFC: refreshes fall behind, the forced path runs
  localparam int  WRLAT       = 8;       // tphy_wrlat of the data path model, tCK
  localparam int  DCMD_LIMIT  = 400;     // mclk a direct command may wait

  // DRAM timing set, in tCK
  typedef struct {
    longint cl;
    longint cwl;
    longint trcd;
    longint trp;
    longint tras;
    longint trc;
    longint twr;
    longint twtr;
    longint trtp;
    longint trrd;
    longint tfaw;
    longint trfc;
    longint trefi;
  } timing_t;

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------

  logic              mclk;
  logic              rst_mn;
  logic              cfg_sched_en;
  logic              cfg_odt_en;
  logic [31:0]       cfg_t0;
  logic [31:0]       cfg_t1;
  logic [31:0]       cfg_t2;
  logic              cfg_t_chg;
  logic [95:0]       cfg_t_last;
  logic              dcmd_valid;
  logic [23:0]       dcmd_word;
  logic              dcmd_busy;
  logic              wr_run_valid;
  logic [ADDR_W-1:0] wr_run_addr;
  logic [2:0]        wr_run_len;
  logic              wr_claim;
  logic [2:0]        wr_claim_len;
  logic              rb_active;
  logic              rd_run_valid;
  logic [ADDR_W-1:0] rd_run_addr;
  logic [2:0]        rd_run_len;
  logic              rd_claim;
  logic [2:0]        rd_claim_len;
  logic              ret_room;
  logic              dfi_busy;
  logic              fetch;
  logic              wr_issue;
  logic              rd_issue;
  logic              busy;
  logic [55:0]       dfi_address;
  logic [11:0]       dfi_bank;
  logic [3:0]        dfi_ras_n;
  logic [3:0]        dfi_cas_n;
  logic [3:0]        dfi_we_n;
  logic [3:0]        dfi_cs_n;
  logic [3:0]        dfi_odt;

  // The register file flags a change of the timing words in the cycle in
  // which the new words show; here any change of them is flagged so
  assign cfg_t_chg = ({cfg_t0, cfg_t1, cfg_t2} != cfg_t_last);

  always_ff @(posedge mclk) begin
    cfg_t_last <= {cfg_t0, cfg_t1, cfg_t2};
  end

  amc_sched u_dut (
    .mclk         (mclk),
    .rst_mn       (rst_mn),
    .cfg_sched_en (cfg_sched_en),
    .cfg_odt_en   (cfg_odt_en),
    .cfg_t0       (cfg_t0),
    .cfg_t1       (cfg_t1),
    .cfg_t2       (cfg_t2),
    .cfg_t_chg    (cfg_t_chg),
    .dcmd_valid   (dcmd_valid),
    .dcmd_word    (dcmd_word),
    .dcmd_busy    (dcmd_busy),
    .wr_run_valid (wr_run_valid),
    .wr_run_addr  (wr_run_addr),
    .wr_run_len   (wr_run_len),
    .wr_claim     (wr_claim),
    .wr_claim_len (wr_claim_len),
    .rb_active    (rb_active),
    .rd_run_valid (rd_run_valid),
    .rd_run_addr  (rd_run_addr),
    .rd_run_len   (rd_run_len),
    .rd_claim     (rd_claim),
    .rd_claim_len (rd_claim_len),
    .ret_room     (ret_room),
    .dfi_busy     (dfi_busy),
    .fetch        (fetch),
    .wr_issue     (wr_issue),
    .rd_issue     (rd_issue),
    .busy         (busy),
    .dfi_address  (dfi_address),
    .dfi_bank     (dfi_bank),
    .dfi_ras_n    (dfi_ras_n),
    .dfi_cas_n    (dfi_cas_n),
    .dfi_we_n     (dfi_we_n),
    .dfi_cs_n     (dfi_cs_n),
    .dfi_odt      (dfi_odt)
  );

  // ------------------------------------------------------------------------
  // Clock, cycle count, errors
  // ------------------------------------------------------------------------

  int  cyc;
  int  errors;
  bit  checking;

  initial begin
    mclk = 1'b0;
    forever #(MCLK_NS / 2.0) mclk = ~mclk;
  end

  task automatic fail(input string msg);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cyc, msg);
    end
  endtask

  // ------------------------------------------------------------------------
  // Record manager model: write words and runs
  // ------------------------------------------------------------------------

  int  wr_addr [MAX_WORDS];
  bit  wr_last [MAX_WORDS];
  int  n_words;           // words of the scenario
  int  visible;           // words visible in the write FIFO
  int  claimed;           // words claimed by the scheduler
  int  written;           // WR commands seen, in order
  bit  arrive_paced;      // 0: all words visible, 1: three words in four cycles
  int  arrive_phase;
  bit  stop_ack;          // arrivals over: a run is cut to the visible words
  int  max_backlog;       // most words waiting in the write FIFO
  bit  offers_held;       // no run offered beyond the ones below
  int  wr_hold_at;        // words that may still be offered while held
  int  rd_hold_at;
  bit  wr_claim_prev;
  bit  sched_en_prev;     // sched_en at the edge before, where a claim is decided

  // Addresses of section 5.2 with random segment lengths
  task automatic make_words(input int count, input int seg_log2, input int seg_num,
                            input int len_min, input int len_max);
    int c;
    int q;
    int seg_left;
    int seg_size;
    seg_size = 1 << seg_log2;
    c        = 0;
    q        = 0;
    seg_left = $urandom_range(len_max, len_min);
    for (int i = 0; i < count; i++) begin
      wr_addr[i] = c * seg_size + (q % seg_size);
      q++;
      seg_left--;
      wr_last[i] = (seg_left == 0);
      if (seg_left == 0) begin
        c        = (c + 1) % seg_num;
        q        = (q + 3) & ~3;
        seg_left = $urandom_range(len_max, len_min);
      end
    end
    n_words = count;
  endtask

  // The run at the claim pointer (section 10.2, write runs)
  task automatic wr_offer(output bit valid, output int addr, output int len);
    int i;
    i     = claimed;
    valid = 1'b0;
    addr  = 0;
    len   = 0;
    if (i < n_words) begin
      addr = wr_addr[i];
      len  = 1;
      while ((len < 4 - (addr & 3)) && !wr_last[i + len - 1] && (i + len < n_words)) begin
        len++;
      end
      if (visible >= i + len) begin
        valid = 1'b1;
      end else if (stop_ack && (visible > i)) begin
        len   = visible - i;
        valid = 1'b1;
      end
      if (offers_held && (i + len > wr_hold_at)) begin
        valid = 1'b0;
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Record manager model: read words and runs
  // ------------------------------------------------------------------------

  int  rd_addr [MAX_READS];
  int  n_reads;
  int  rd_claimed;
  int  rd_done;
  int  rd_start;          // cycle at which the readback is granted
  bit  rd_claim_prev;

  // Readback addresses of section 6.2: B + ((A - pre + j) mod 2^k)
  task automatic make_reads(input int count, input int base, input int start, input int seg_log2);
    int seg_size;
    seg_size = 1 << seg_log2;
    for (int j = 0; j < count; j++) begin
      rd_addr[j] = base + ((start + j) % seg_size);
    end
    n_reads = count;
  endtask

  task automatic rd_offer(output bit valid, output int addr, output int len);
    int i;
    i     = rd_claimed;
    valid = 1'b0;
    addr  = 0;
    len   = 0;
    if ((cyc >= rd_start) && (i < n_reads)) begin
      addr  = rd_addr[i];
      len   = 4 - (addr & 3);
      if (len > n_reads - i) begin
        len = n_reads - i;
      end
      valid = !offers_held || (i + len <= rd_hold_at);
    end
  endtask

  // Offers stop after the runs offered or claimed now, which stay as the
  // interface keeps them (section 10.2)
  task automatic hold_offers();
    wr_hold_at  = claimed + (wr_claim ? int'(wr_claim_len) : (wr_run_valid ? int'(wr_run_len) : 0));
    rd_hold_at  = rd_claimed + (rd_claim ? int'(rd_claim_len) : (rd_run_valid ? int'(rd_run_len) : 0));
    offers_held = 1'b1;
  endtask

  // ------------------------------------------------------------------------
  // Return path model: fixed latency, readback pops a word a cycle
  // ------------------------------------------------------------------------

  int  ret_due [$];
  int  ret_fifo;

  // ------------------------------------------------------------------------
  // Data path model: busy from a fetch until the word's data have left the
  // DFI (WR two cycles after the fetch, data tphy_wrlat + 3 tCK after the
  // WR), and from a RD until its data have returned
  // ------------------------------------------------------------------------

  int  dp_wr_until;       // last cycle of write data in flight

  // ------------------------------------------------------------------------
  // Model process: offers, claims, arrivals, ret_room
  // ------------------------------------------------------------------------
  // Offers are registers computed from the claim pointer before the claim
  // of the ending cycle is applied, so the offer after a claim is stale
  // for one cycle, as section 10.2 states.

  always @(posedge mclk) begin
    bit v;
    int a;
    int l;
    cyc++;
    if (!rst_mn || !checking) begin
      wr_run_valid  <= 1'b0;
      wr_run_addr   <= '0;
      wr_run_len    <= '0;
      rd_run_valid  <= 1'b0;
      rd_run_addr   <= '0;
      rd_run_len    <= '0;
      rb_active     <= 1'b0;
      ret_room      <= 1'b1;
      dfi_busy      <= 1'b0;
      dp_wr_until   = 0;
      wr_claim_prev = 1'b0;
      rd_claim_prev = 1'b0;
      sched_en_prev = cfg_sched_en;
    end else begin
      // arrivals
      if (arrive_paced) begin
        arrive_phase = (arrive_phase + 1) % 4;
        if ((arrive_phase != 0) && (visible < n_words)) begin
          visible++;
        end
      end

      // offers from the pointers before this edge's claims
      wr_offer(v, a, l);
      wr_run_valid <= v;
      wr_run_addr  <= ADDR_W'(a);
      wr_run_len   <= 3'(l);
      rd_offer(v, a, l);
      rd_run_valid <= v;
      rd_run_addr  <= ADDR_W'(a);
      rd_run_len   <= 3'(l);

      // write claim of the ending cycle
      if (wr_claim) begin
        if (!wr_run_valid) begin
          fail("write claim without an offer");
        end
        if (wr_claim_len != wr_run_len) begin
          fail($sformatf("write claim of %0d words, offer %0d", wr_claim_len, wr_run_len));
        end
        if (wr_claim_prev) begin
          fail("write claim in the cycle after a claim");
        end
        if (!sched_en_prev) begin
          fail("write claim decided with sched_en = 0");
        end
        claimed += int'(wr_claim_len);
      end
      wr_claim_prev = wr_claim;
      sched_en_prev = cfg_sched_en;

      // read claim of the ending cycle
      if (rd_claim) begin
        if (!rd_run_valid) begin
          fail("read claim without an offer");
        end
        if ((rd_claim_len == 3'd0) || (rd_claim_len > rd_run_len)) begin
          fail($sformatf("read claim of %0d words, offer %0d", rd_claim_len, rd_run_len));
        end
        if (rd_claim_prev) begin
          fail("read claim in the cycle after a claim");
        end
        rd_claimed += int'(rd_claim_len);
      end
      rd_claim_prev = rd_claim;
      rb_active <= (cyc + 1 >= rd_start) && (rd_claimed < n_reads);

      // return path: data LATENCY cycles after each RD, popped at once
      if (rd_issue) begin
        ret_due.push_back(cyc + RET_LATENCY);
      end
      while ((ret_due.size() > 0) && (ret_due[0] <= cyc)) begin
        void'(ret_due.pop_front());
        ret_fifo++;
      end
      if (ret_fifo > G) begin
        fail($sformatf("return FIFO holds %0d words, room for %0d", ret_fifo, G));
      end
      if (ret_due.size() + ret_fifo > G) begin
        fail($sformatf("%0d reads outstanding, room for %0d", ret_due.size() + ret_fifo, G));
      end
      if (ret_fifo > 0) begin
        ret_fifo--;
      end
      ret_room <= (ret_due.size() == 0) && (ret_fifo == 0);

      // data path: a fetched word until its last chunk, reads until returned
      if (fetch) begin
        dp_wr_until = cyc + 2 + (WRLAT + 3) / 4;
      end
      dfi_busy <= (cyc < dp_wr_until) || (ret_due.size() > 0);

      // backlog of the write FIFO
      if (visible - written > max_backlog) begin
        max_backlog = visible - written;
      end
    end
  end

  // ------------------------------------------------------------------------
  // DDR3 command checker
  // ------------------------------------------------------------------------
  // Times in tCK: cycle * 4 + phase. The checker's own copy of the timing
  // set is "rule"; the scenario sets it equal to the programmed registers.

  localparam longint NEVER = -64'sd1000000;

  timing_t rule;
  int      open_row [8];     // -1: bank precharged
  longint  act_t [8];        // last ACT
  longint  pre_t [8];        // start of the last precharge
  longint  act_hist [4];     // last four ACTs, newest first
  longint  last_col;
  longint  last_wr;
  longint  last_rd;
  longint  last_ref;
  int      owed;
  longint  next_due;
  bit      due_started;
  int      max_owed;
  int      refreshes;
  bit      fetch_d1;
  bit      fetch_d2;
  bit      wr_d1;
  bit      wr_d2;
  int      last_progress;
  int      dcmd_cycle;       // cycle at which a direct command is due on the bus
  bit      dcmd_open;        // a direct command waits and may leave in any cycle
  int      dcmd_waits;       // direct commands that left later than two cycles
  int      last_sched_on;    // last cycle with sched_en = 1
  longint  last_wr_data;     // tCK of the last write data chunk
  logic [23:0] dcmd_expect;

  // frame figures
  int      win_start;
  int      win_end;
  int      win_cycles;
  int      win_wr;
  int      win_rd;

  task automatic checker_reset();
    for (int b = 0; b < 8; b++) begin
      open_row[b] = -1;
      act_t[b]    = NEVER;
      pre_t[b]    = NEVER;
    end
    for (int i = 0; i < 4; i++) begin
      act_hist[i] = NEVER;
    end
    last_col      = NEVER;
    last_wr       = NEVER;
    last_rd       = NEVER;
    last_ref      = NEVER;
    owed          = 0;
    next_due      = 0;
    due_started   = 1'b0;
    max_owed      = 0;
    refreshes     = 0;
    fetch_d1      = 1'b0;
    fetch_d2      = 1'b0;
    wr_d1         = 1'b0;
    wr_d2         = 1'b0;
    last_progress = cyc;
    dcmd_cycle    = -1;
    dcmd_open     = 1'b0;
    last_sched_on = cyc;
    last_wr_data  = NEVER;
    win_cycles    = 0;
    win_wr        = 0;
    win_rd        = 0;
  endtask

  function automatic longint max2(input longint a, input longint b);
    return (a > b) ? a : b;
  endfunction

  // ACT: bank precharged, tRP, tRC, tRRD, tFAW, tRFC
  task automatic check_act(input longint t, input int b, input int row);
    if (open_row[b] >= 0) begin
      fail($sformatf("ACT to open bank %0d", b));
    end
    if (t < pre_t[b] + rule.trp) begin
      fail($sformatf("tRP: ACT bank %0d at %0d, precharge at %0d", b, t, pre_t[b]));
    end
    if (t < act_t[b] + rule.trc) begin
      fail($sformatf("tRC: ACT bank %0d at %0d, last ACT at %0d", b, t, act_t[b]));
    end
    if (t < act_hist[0] + rule.trrd) begin
      fail($sformatf("tRRD: ACT at %0d, last ACT at %0d", t, act_hist[0]));
    end
    if (t < act_hist[3] + rule.tfaw) begin
      fail($sformatf("tFAW: ACT at %0d, fourth last ACT at %0d", t, act_hist[3]));
    end
    if (t < last_ref + rule.trfc) begin
      fail($sformatf("tRFC: ACT at %0d, REF at %0d", t, last_ref));
    end
    open_row[b] = row;
    act_t[b]    = t;
    for (int i = 3; i > 0; i--) begin
      act_hist[i] = act_hist[i-1];
    end
    act_hist[0] = t;
  endtask

  // WR and RD: open bank, tRCD, tCCD, turnarounds, address, order
  task automatic check_col(input longint t, input bit is_rd, input int b, input int a);
    int col;
    int word;
    bit ap;
    col  = a & 'h3ff;
    ap   = a[10];
    word = (open_row[b] << 10) | (((col >> 5) & 31) << 5) | (b << 2) | ((col >> 3) & 3);
    if (open_row[b] < 0) begin
      fail($sformatf("%s to precharged bank %0d", is_rd ? "RD" : "WR", b));
    end
    if ((a[2:0] != 3'b000) || (a[11] != 1'b0) || (a[12] != 1'b1) || (a[13] != 1'b0)) begin
      fail($sformatf("column address %h: A12 must be 1, A13, A11 and A2:A0 0", a));
    end
    if (t < act_t[b] + rule.trcd) begin
      fail($sformatf("tRCD: column bank %0d at %0d, ACT at %0d", b, t, act_t[b]));
    end
    if (t < last_col + 4) begin
      fail($sformatf("tCCD: column at %0d, last at %0d", t, last_col));
    end
    if (is_rd) begin
      if (t < last_wr + rule.cwl + 4 + rule.twtr) begin
        fail($sformatf("tWTR: RD at %0d, WR at %0d", t, last_wr));
      end
      if (rd_done >= rd_claimed) begin
        fail("RD of an unclaimed word");
      end else if (word != rd_addr[rd_done]) begin
        fail($sformatf("RD word %0d at address %h, expected %h", rd_done, word, rd_addr[rd_done]));
      end
      rd_done++;
      last_rd = t;
      if (ap) begin
        pre_t[b] = max2(t + rule.trtp, act_t[b] + rule.tras);
      end
    end else begin
      if (t < last_rd + rule.cl + 6 - rule.cwl) begin
        fail($sformatf("read to write: WR at %0d, RD at %0d", t, last_rd));
      end
      if (written >= claimed) begin
        fail("WR of an unclaimed word");
      end else if (word != wr_addr[written]) begin
        fail($sformatf("WR word %0d at address %h, expected %h", written, word, wr_addr[written]));
      end
      written++;
      last_wr = t;
      last_wr_data = t + longint'(WRLAT) + 3;
      if (ap) begin
        pre_t[b] = max2(t + rule.cwl + 4 + rule.twr, act_t[b] + rule.tras);
      end
    end
    if (ap) begin
      open_row[b] = -1;
    end
    last_col      = t;
    last_progress = cyc;
  endtask

  // REF: all banks precharged for tRP, tRFC, refresh owed
  task automatic check_ref(input longint t);
    for (int b = 0; b < 8; b++) begin
      if (open_row[b] >= 0) begin
        fail($sformatf("REF with bank %0d open", b));
      end
      if (t < pre_t[b] + rule.trp) begin
        fail($sformatf("tRP: REF at %0d, bank %0d precharge at %0d", t, b, pre_t[b]));
      end
    end
    if (t < last_ref + rule.trfc) begin
      fail($sformatf("tRFC: REF at %0d, last REF at %0d", t, last_ref));
    end
    if (owed < 1) begin
      fail("REF with no refresh owed");
    end
    owed--;
    refreshes++;
    last_ref = t;
  endtask

  // A direct command: every bank precharged with tRP met, tRFC after a
  // REF, and no write data or read return of a run in flight
  task automatic check_direct(input longint t);
    for (int b = 0; b < 8; b++) begin
      if (open_row[b] >= 0) begin
        fail($sformatf("direct command at %0d with bank %0d open", t, b));
      end
      if (t < pre_t[b] + rule.trp) begin
        fail($sformatf("tRP: direct command at %0d, bank %0d precharge at %0d", t, b, pre_t[b]));
      end
    end
    if (t < last_ref + rule.trfc) begin
      fail($sformatf("tRFC: direct command at %0d, REF at %0d", t, last_ref));
    end
    if (t <= last_wr_data) begin
      fail($sformatf("direct command at %0d with write data until %0d", t, last_wr_data));
    end
    if (ret_due.size() > 0) begin
      fail($sformatf("direct command at %0d with %0d reads not returned", t, ret_due.size()));
    end
  endtask

  // One phase of the command bus
  task automatic check_phase(input int p);
    logic [3:0]  cmd;
    logic [13:0] a;
    logic [2:0]  b;
    longint      t;
    cmd = {dfi_cs_n[p], dfi_ras_n[p], dfi_cas_n[p], dfi_we_n[p]};
    a   = dfi_address[p*14 +: 14];
    b   = dfi_bank[p*3 +: 3];
    t   = longint'(cyc) * 4 + longint'(p);

    // direct command: phase 0 of the expected cycle, or of any cycle
    // while one waits (the scheduler issues no command of its code)
    if ((p == 0) && ((cyc == dcmd_cycle) || (dcmd_open && (cmd == dcmd_expect[23:20])))) begin
      if ({cmd, b, a} != {dcmd_expect[23:20], dcmd_expect[18:16], dcmd_expect[13:0]}) begin
        fail($sformatf("direct command %b bank %0d address %h, expected %h", cmd, b, a, dcmd_expect));
      end
      check_direct(t);
      dcmd_open = 1'b0;
      return;
    end

    // deselect: address and bank at 0
    if (cmd[3]) begin
      if ((cmd != CMD_DESELECT) || (a != '0) || (b != '0)) begin
        fail($sformatf("deselect phase %0d carries %b bank %0d address %h", p, cmd, b, a));
      end
      return;
    end

    // nothing but deselect within tRFC of a REF
    if (t < last_ref + rule.trfc) begin
      fail($sformatf("command %b at %0d within tRFC of REF at %0d", cmd, t, last_ref));
    end

    // claimed runs and the two pipeline stages drain after sched_en falls
    if (!cfg_sched_en && (cyc > last_sched_on + 3) && (written >= claimed) && (rd_done >= rd_claimed)) begin
      fail($sformatf("command %b with sched_en = 0 and no claimed run left", cmd));
    end

    case (cmd)
      CMD_ACT: begin
        if (p != PH_ACT) fail($sformatf("ACT on phase %0d", p));
        check_act(t, int'(b), int'(a));
      end
      CMD_WR: begin
        if (p != PH_WR) fail($sformatf("WR on phase %0d", p));
        check_col(t, 1'b0, int'(b), int'(a));
      end
      CMD_RD: begin
        if (p != PH_RD) fail($sformatf("RD on phase %0d", p));
        check_col(t, 1'b1, int'(b), int'(a));
      end
      CMD_REF: begin
        if (p != PH_REF) fail($sformatf("REF on phase %0d", p));
        check_ref(t);
      end
      default: begin
        fail($sformatf("unexpected command %b on phase %0d", cmd, p));
      end
    endcase
  endtask

  // Sampled in the middle of each cycle
  always @(negedge mclk) begin
    bit wr_now;
    bit rd_now;
    if (rst_mn && checking) begin
      // refresh owed: one every tREFI from the first slot of sched_en,
      // counted only in slots with sched_en = 1
      if (cfg_sched_en && !due_started) begin
        due_started = 1'b1;
        next_due    = longint'(cyc) * 4;
      end
      if (due_started && !cfg_sched_en) begin
        next_due += 4;
      end
      if (due_started) begin
        while (next_due <= longint'(cyc) * 4 + 3) begin
          owed++;
          next_due += rule.trefi;
        end
      end

      for (int p = 0; p < 4; p++) begin
        check_phase(p);
      end
      if (cfg_sched_en) begin
        last_sched_on = cyc;
      end

      if (owed > max_owed) begin
        max_owed = owed;
      end
      if (owed > 8) begin
        fail($sformatf("%0d refreshes owed, at most 8 may be postponed", owed));
      end

      // fetch two cycles before each WR; issue strobes with their commands
      wr_now = (dfi_cs_n[PH_WR] == 1'b0) && ({dfi_ras_n[PH_WR], dfi_cas_n[PH_WR], dfi_we_n[PH_WR]} == CMD_WR[2:0])
             && (cyc != dcmd_cycle);
      rd_now = (dfi_cs_n[PH_RD] == 1'b0) && ({dfi_ras_n[PH_RD], dfi_cas_n[PH_RD], dfi_we_n[PH_RD]} == CMD_RD[2:0]);
      if (wr_now != fetch_d2) begin
        fail($sformatf("WR %0d, fetch two cycles before %0d", wr_now, fetch_d2));
      end
      if (wr_issue != wr_now) begin
        fail($sformatf("wr_issue %0d with WR %0d", wr_issue, wr_now));
      end
      if (rd_issue != rd_now) begin
        fail($sformatf("rd_issue %0d with RD %0d", rd_issue, rd_now));
      end
      fetch_d2 = fetch_d1;
      fetch_d1 = fetch;

      // ODT from each WR to two slots after it
      if (dfi_odt != {4{cfg_odt_en & (wr_now | wr_d1 | wr_d2)}}) begin
        fail($sformatf("dfi_odt %b, WR in the last three slots %b", dfi_odt, {wr_now, wr_d1, wr_d2}));
      end
      wr_d2 = wr_d1;
      wr_d1 = wr_now;

      // frame figures
      if ((cyc >= win_start) && (cyc < win_end)) begin
        win_cycles++;
        win_wr += int'(wr_now);
        win_rd += int'(rd_now);
      end

      // watchdog: work waits and no column for too long
      if (((written < claimed) || (rd_done < rd_claimed) || (claimed < visible))
          && (cyc - last_progress > STALL_LIMIT)) begin
        fail("no column command for too long while words wait");
        last_progress = cyc;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Scenario control
  // ------------------------------------------------------------------------

  function automatic timing_t reset_timing();
    timing_t tm;
    tm.cl    = 5;
    tm.cwl   = 5;
    tm.trcd  = 5;
    tm.trp   = 5;
    tm.tras  = 13;
    tm.trc   = 18;
    tm.twr   = 5;
    tm.twtr  = 4;
    tm.trtp  = 4;
    tm.trrd  = 4;
    tm.tfaw  = 17;
    tm.trfc  = 54;
    tm.trefi = 2600;
    return tm;
  endfunction

  // Register words of the ports and registers document, section 6.1
  task automatic program_timing(input timing_t tm);
    cfg_t0 = '0;
    cfg_t1 = '0;
    cfg_t2 = '0;
    cfg_t0[3:0]   = 4'(tm.cl);
    cfg_t0[7:4]   = 4'(tm.cwl);
    cfg_t0[11:8]  = 4'(tm.trcd);
    cfg_t0[15:12] = 4'(tm.trp);
    cfg_t0[21:16] = 6'(tm.tras);
    cfg_t0[29:24] = 6'(tm.trc);
    cfg_t1[4:0]   = 5'(tm.twr);
    cfg_t1[10:8]  = 3'(tm.twtr);
    cfg_t1[14:12] = 3'(tm.trtp);
    cfg_t1[18:16] = 3'(tm.trrd);
    cfg_t1[29:24] = 6'(tm.tfaw);
    cfg_t2[8:0]   = 9'(tm.trfc);
    cfg_t2[31:16] = 16'(tm.trefi);
    rule = tm;
  endtask

  // Reset the block and the models
  task automatic start(input timing_t tm, input bit odt_en);
    @(negedge mclk);
    rst_mn       = 1'b0;
    cfg_sched_en = 1'b0;
    cfg_odt_en   = odt_en;
    dcmd_valid   = 1'b0;
    dcmd_word    = '0;
    checking     = 1'b0;
    program_timing(tm);
    claimed      = 0;
    written      = 0;
    visible      = 0;
    arrive_paced = 1'b0;
    offers_held  = 1'b0;
    arrive_phase = 0;
    stop_ack     = 1'b0;
    max_backlog  = 0;
    n_words      = 0;
    n_reads      = 0;
    rd_claimed   = 0;
    rd_done      = 0;
    rd_start     = 0;
    ret_due.delete();
    ret_fifo     = 0;
    repeat (4) @(posedge mclk);
    @(negedge mclk);
    rst_mn   = 1'b1;
    checker_reset();
    checking = 1'b1;
    repeat (4) @(posedge mclk);
  endtask

  // Wait until every word is written and read, then for busy to fall
  task automatic drain(input int limit);
    int t0;
    t0 = cyc;
    while (((written < n_words) || (rd_done < n_reads)) && (cyc - t0 < limit)) begin
      @(negedge mclk);
      if (arrive_paced && (visible == n_words) && !stop_ack) begin
        repeat (8) @(negedge mclk);
        stop_ack = 1'b1;
      end
    end
    repeat (4) @(negedge mclk);
    if (written != n_words) begin
      fail($sformatf("%0d of %0d words written", written, n_words));
    end
    if (claimed != n_words) begin
      fail($sformatf("%0d of %0d words claimed", claimed, n_words));
    end
    if (rd_done != n_reads) begin
      fail($sformatf("%0d of %0d words read", rd_done, n_reads));
    end
    if (busy) begin
      fail("busy = 1 with no run left");
    end
  endtask

  // A direct command: on phase 0 two cycles after dcmd_valid when taken,
  // nowhere when ignored (sched_en = 1)
  task automatic direct(input logic [23:0] word, input bit taken);
    @(negedge mclk);
    dcmd_valid  = 1'b1;
    dcmd_word   = word;
    dcmd_expect = word;
    dcmd_cycle  = taken ? cyc + 2 : -1;
    @(negedge mclk);
    dcmd_valid = 1'b0;
    if (dcmd_busy != taken) begin
      fail($sformatf("dcmd_busy = %0d one cycle after dcmd_valid, %0d expected", dcmd_busy, taken));
    end
    repeat (3) @(negedge mclk);
    if (dcmd_busy) begin
      fail("dcmd_busy = 1 after the direct command");
    end
  endtask

  // A direct command that may have to wait: the checker takes it in any
  // cycle and holds it to the DCMD rules; dcmd_busy falls as it leaves
  task automatic direct_wait(input logic [23:0] word);
    int t0;
    dcmd_valid  = 1'b1;
    dcmd_word   = word;
    dcmd_expect = word;
    dcmd_cycle  = -1;
    dcmd_open   = 1'b1;
    @(negedge mclk);
    dcmd_valid = 1'b0;
    t0 = cyc;
    if (!dcmd_busy) begin
      fail("dcmd_busy = 0 one cycle after dcmd_valid with sched_en = 0");
    end
    while (dcmd_busy && (cyc - t0 < DCMD_LIMIT)) begin
      @(negedge mclk);
    end
    if (dcmd_busy) begin
      fail($sformatf("direct command still waiting %0d cycles after dcmd_valid", DCMD_LIMIT));
    end
    if (cyc - t0 > 1) begin
      dcmd_waits++;
    end
    @(negedge mclk);
    if (dcmd_open) begin
      fail("dcmd_busy fell with no direct command on the bus");
      dcmd_open = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------------
  // Scenarios
  // ------------------------------------------------------------------------

  // Direct commands, then writes always offered: share of WR slots
  task automatic scenario_writes();
    timing_t tm;
    real     share;
    tm = reset_timing();
    start(tm, 1'b1);
    make_words(30000, 5, 8, 20, 90);
    visible = n_words;

    // sched_en = 0: nothing claimed, direct commands only
    repeat (20) @(posedge mclk);
    direct({4'b0010, 1'b0, 3'd0, 2'b00, 14'h0400}, 1'b1);
    direct({4'b0000, 1'b0, 3'd2, 2'b00, 14'h1234}, 1'b1);
    repeat (10) @(posedge mclk);
    if (claimed != 0) begin
      fail("runs claimed while sched_en = 0");
    end

    @(negedge mclk);
    cfg_sched_en = 1'b1;
    win_start    = cyc + 500;
    win_end      = win_start + 20000;
    drain(60000);
    share = real'(win_wr) / real'(win_cycles);
    $display("FIGURE writes_only wr_share %0.4f (%0d WR in %0d slots), refreshes %0d, most owed %0d",
             share, win_wr, win_cycles, refreshes, max_owed);
    if (share < 0.95) begin
      fail($sformatf("WR share %0.4f with writes always offered, 0.95 expected", share));
    end
  endtask

  // Writes always offered and a readback: read rate and write share
  task automatic scenario_mixed(input string name, input int trefi, input int words,
                                input int reads, input bit rated);
    timing_t tm;
    real     share;
    real     rate;
    real     target;
    tm       = reset_timing();
    tm.trefi = longint'(trefi);
    start(tm, 1'b0);
    make_words(words, 12, 4, 100, 5000);
    make_reads(reads, 3 << 12, 1234, 12);
    visible      = n_words;
    rd_start     = cyc + 10;
    @(negedge mclk);
    cfg_sched_en = 1'b1;
    win_start    = cyc + 500;
    win_end      = win_start + 20000;

    // a direct command with sched_en = 1 is ignored
    direct({4'b0000, 1'b0, 3'd0, 2'b00, 14'h0000}, 1'b0);

    drain(60000);
    share  = real'(win_wr) / real'(win_cycles);
    rate   = real'(win_rd) / real'(win_cycles);
    target = real'(G) / real'(8 * G - 1);
    $display("FIGURE %s tREFI %0d: read words a slot %0.4f (target G/(8G-1) = %0.4f), wr_share %0.4f, refreshes %0d, most owed %0d",
             name, trefi, rate, target, share, refreshes, max_owed);
    if (!rated) begin
      return;
    end
    if (rate < 0.99 * target) begin
      fail($sformatf("read rate %0.4f below %0.4f", rate, target));
    end
    if (rate > 1.01 * target) begin
      fail($sformatf("read rate %0.4f above the credit %0.4f", rate, target));
    end
    if (share < 0.75) begin
      fail($sformatf("WR share %0.4f under the 0.75 of full-rate acquisition", share));
    end
  endtask

  // Slower timing set, writes at the acquisition rate, readback, stop flush
  task automatic scenario_paced();
    timing_t tm;
    tm.cl    = 6;
    tm.cwl   = 5;
    tm.trcd  = 6;
    tm.trp   = 6;
    tm.tras  = 15;
    tm.trc   = 21;
    tm.twr   = 6;
    tm.twtr  = 4;
    tm.trtp  = 5;
    tm.trrd  = 5;
    tm.tfaw  = 20;
    tm.trfc  = 64;
    tm.trefi = 2600;
    start(tm, 1'b1);
    make_words(20003, 6, 16, 40, 200);
    make_reads(1500, 5 << 6, 17, 6);
    arrive_paced = 1'b1;
    rd_start     = cyc + 3000;
    @(negedge mclk);
    cfg_sched_en = 1'b1;
    win_start    = cyc;
    win_end      = cyc;
    drain(60000);
    $display("FIGURE paced: most words waiting in the write FIFO %0d (of 512), refreshes %0d, most owed %0d",
             max_backlog, refreshes, max_owed);
    if (max_backlog > 512) begin
      fail($sformatf("write FIFO backlog %0d over 512 words", max_backlog));
    end
  endtask

  // Direct commands in traffic: sched_en falls while writes and reads run,
  // and a DCMD follows 0 to 3 cycles later. It must wait for the claimed
  // runs, their data, write recovery or read-to-precharge and tRP, then
  // leave. Every third time the offers stop first and sched_en falls
  // right after a REF of the idle scheduler, so tRFC alone holds it.
  task automatic scenario_direct_wait();
    timing_t tm;
    int      r;
    tm       = reset_timing();
    tm.trfc  = 160;
    tm.trefi = 800;
    start(tm, 1'b0);
    make_words(8000, 8, 4, 40, 200);
    make_reads(600, 2 << 8, 77, 8);
    visible    = n_words;
    rd_start   = cyc + 300;
    dcmd_waits = 0;
    @(negedge mclk);
    cfg_sched_en = 1'b1;
    for (int i = 0; i < 24; i++) begin
      repeat (40 + 11 * i) @(negedge mclk);
      if (i % 3 == 2) begin
        hold_offers();
        while ((written < claimed) || (rd_done < rd_claimed) || (ret_due.size() > 0)) begin
          @(negedge mclk);
        end
        r = refreshes;
        while (refreshes == r) begin
          @(negedge mclk);
        end
      end
      cfg_sched_en = 1'b0;
      repeat (i % 4) @(negedge mclk);
      direct_wait({4'b0000, 1'b0, 3'(i % 4), 2'b00, 14'(i)});
      cfg_sched_en = 1'b1;
      offers_held  = 1'b0;
    end
    drain(60000);
    $display("FIGURE direct_wait: %0d of 24 direct commands waited, refreshes %0d, most owed %0d",
             dcmd_waits, refreshes, max_owed);
    if (dcmd_waits < 12) begin
      fail($sformatf("%0d of 24 direct commands waited, the scenario missed the traffic", dcmd_waits));
    end
  endtask

  // ------------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------------

  initial begin
    int seed;
    rst_mn   = 1'b0;
    checking = 1'b0;
    cyc      = 0;
    errors   = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    scenario_writes();
    scenario_mixed("mixed", 2600, 30000, 3000, 1'b1);
    scenario_mixed("mixed_refresh_x2", 1300, 30000, 3000, 1'b1);
    scenario_mixed("refresh_stress", STRESS_REFI, 600, 100, 1'b0);
    scenario_paced();
    scenario_direct_wait();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog: the whole bench in simulated time
  initial begin
    #(MCLK_NS * 400000.0);
    $display("ERROR watchdog: bench did not finish");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
