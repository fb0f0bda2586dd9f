// ==========================================================================
// amc_sched.sv : channel scheduler, bank runs and refresh
// ==========================================================================
//
// Time base. One mclk cycle is one slot of four DRAM clocks (tCK). Slot m
// phase p is tCK 4m+p. Fixed phases: WR 0, RD 1, REF 2, ACT 3, direct
// command 0 (Valerian-AMC ports and registers document, section 5).
//
// Plan frame. The commands of a slot are fixed in the plan cycle and reach
// the DFI outputs three cycles later (plan, stage 1, stage 2, outputs). All
// timers count in the plan frame, so every rule holds on the bus as well.
// fetch comes from stage 1, two cycles before its WR is on the outputs.
//
// Timers are down-counters in tCK, relative to the start of the current
// slot, saturating at 0. A command at phase p is legal when its timer is
// at most p. An event at phase q with delay D loads q + D - 4, its value at
// the start of the next slot. Each timer has a ready flag registered one
// cycle ahead, so the issue logic reads flags only (design review DR-13).

module amc_sched
  import amc_pkg::*;
(
  // clock and reset
  input  logic              mclk,
  input  logic              rst_mn,

  // settings
  input  logic              cfg_sched_en,
  input  logic              cfg_odt_en,
  input  logic [31:0]       cfg_t0,
  input  logic [31:0]       cfg_t1,
  input  logic [31:0]       cfg_t2,
  input  logic              cfg_t_chg,    // cfg_t0 to cfg_t2 changed this cycle

  // direct commands
  input  logic              dcmd_valid,
  input  logic [23:0]       dcmd_word,
  output logic              dcmd_busy,

  // record manager: write runs
  input  logic              wr_run_valid,
  input  logic [ADDR_W-1:0] wr_run_addr,
  input  logic [2:0]        wr_run_len,
  output logic              wr_claim,
  output logic [2:0]        wr_claim_len,

  // record manager: read runs
  input  logic              rb_active,
  input  logic              rd_run_valid,
  input  logic [ADDR_W-1:0] rd_run_addr,
  input  logic [2:0]        rd_run_len,
  output logic              rd_claim,
  output logic [2:0]        rd_claim_len,

  // data path
  input  logic              ret_room,
  input  logic              dfi_busy,     // data path: a word or read in flight
  output logic              fetch,
  output logic              wr_issue,
  output logic              rd_issue,
  output logic              busy,

  // DFI command bus, four phases
  output logic [55:0]       dfi_address,
  output logic [11:0]       dfi_bank,
  output logic [3:0]        dfi_ras_n,
  output logic [3:0]        dfi_cas_n,
  output logic [3:0]        dfi_we_n,
  output logic [3:0]        dfi_cs_n,
  output logic [3:0]        dfi_odt
);

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------

  // Read group size and credit bounds (section 6.4)
  localparam logic [3:0] GROUP_WORDS  = 4'(G);
  localparam logic [7:0] CREDIT_MAX   = 8'(16 * G);
  localparam logic [7:0] CREDIT_START = 8'(8 * G);
  localparam logic [7:0] CREDIT_NEED  = 8'(8 * G - 1);

  // Refresh owed thresholds: urgent stops writes, forced stops all runs
  localparam logic [3:0] OWED_URGENT = 4'd4;
  localparam logic [3:0] OWED_FORCED = 4'd7;
  localparam logic [3:0] OWED_MAX    = 4'd15;

  // A run waiting in the queue
  typedef struct packed {
    logic              rd;        // read run
    logic [BANK_W-1:0] bank;
    logic [ROW_W-1:0]  row;
    logic [4:0]        col_hi;    // word address bits [9:5]
    logic [1:0]        col_lo;    // word address bits [1:0] of the next word
    logic [2:0]        left;      // column commands still to issue
    logic              act_done;
    logic              rcd_ok;    // tRCD met for its first column
    logic [3:0]        rcd;       // tRCD timer
  } run_t;

  // The commands of one slot
  typedef struct packed {
    logic              col;       // WR on phase 0 or RD on phase 1
    logic              col_rd;
    logic              col_ap;    // auto-precharge, last word of a run
    logic [BANK_W-1:0] col_bank;
    logic [4:0]        col_hi;
    logic [1:0]        col_lo;
    logic              act;       // ACT on phase 3
    logic [BANK_W-1:0] act_bank;
    logic [ROW_W-1:0]  act_row;
    logic              refresh;   // REF on phase 2
  } slot_t;

  // Saturating step of a timer by one slot
  function automatic logic [8:0] step_down(input logic [8:0] value);
    logic [8:0] result;
    if (value > 9'd4) begin
      result = value - 9'd4;
    end else begin
      result = 9'd0;
    end
    return result;
  endfunction

  // ------------------------------------------------------------------------
  // Timing fields (ports and registers document, section 6.1)
  // ------------------------------------------------------------------------

  logic [3:0]  t_cl;
  logic [3:0]  t_cwl;
  logic [3:0]  t_rcd;
  logic [3:0]  t_rp;
  logic [5:0]  t_ras;
  logic [5:0]  t_rc;
  logic [4:0]  t_wr;
  logic [2:0]  t_wtr;
  logic [2:0]  t_rtp;
  logic [2:0]  t_rrd;
  logic [5:0]  t_faw;
  logic [8:0]  t_rfc;
  logic [15:0] t_refi;

  assign t_cl   = cfg_t0[3:0];
  assign t_cwl  = cfg_t0[7:4];
  assign t_rcd  = cfg_t0[11:8];
  assign t_rp   = cfg_t0[15:12];
  assign t_ras  = cfg_t0[21:16];
  assign t_rc   = cfg_t0[29:24];
  assign t_wr   = cfg_t1[4:0];
  assign t_wtr  = cfg_t1[10:8];
  assign t_rtp  = cfg_t1[14:12];
  assign t_rrd  = cfg_t1[18:16];
  assign t_faw  = cfg_t1[29:24];
  assign t_rfc  = cfg_t2[8:0];
  assign t_refi = cfg_t2[31:16];

  // ------------------------------------------------------------------------
  // Timer load values, registered from the settings
  // ------------------------------------------------------------------------
  // The settings change only while sched_en = 0 (ports and registers
  // document, section 6.2), so a delay of up to four cycles is harmless
  // and keeps the adders off the issue paths.
  //
  // The registers below are three deep (ras_rp_q, rc_span_q, ld_rc_q), so
  // they settle three cycles after the settings. They load only in the
  // cycles after a reset or a change of the settings, and hold otherwise:
  // what they would load then equals what they hold.

  logic [6:0] ras_rp_q;       // tRAS + tRP
  logic [6:0] rc_span_q;      // max(tRAS + tRP, tRC)
  logic [4:0] rtw_sum;        // CL + 3, read-to-write before CWL
  logic [5:0] rpre_sum;       // tRTP + tRP

  logic [3:0] ld_rcd_q;       // ACT on phase 3 to column: tRCD - 1
  logic [6:0] ld_rc_q;        // ACT to next ACT: max(tRAS + tRP, tRC) - 1
  logic [2:0] ld_rrd_q;       // ACT to ACT: tRRD - 1
  logic [5:0] ld_faw_q;       // four-activate window: tFAW - 1
  logic [6:0] ld_wpre_q;      // WRA to ACT: CWL + 4 + tWR + tRP - 4
  logic [4:0] ld_rpre_q;      // RDA on phase 1 to ACT: tRTP + tRP - 3
  logic [4:0] ld_wtr_q;       // WR to RD: CWL + 4 + tWTR - 4
  logic [4:0] ld_rtw_q;       // RD on phase 1 to WR: CL + 6 - CWL - 3
  logic [8:0] ld_rfc_q;       // REF on phase 2 to next command: tRFC - 2
  logic [15:0] refi_q;        // tREFI
  logic [15:0] refi_step_q;   // tREFI - 4, the reload after a slot

  logic       rcd_le0_q;      // a loaded tRCD timer allows WR at once
  logic       rcd_le1_q;      // a loaded tRCD timer allows RD at once
  logic       rrd_le3_q;
  logic       wtr_le1_q;
  logic       rtw_le0_q;
  logic       rfc_le3_q;
  logic       rfc_le2_q;

  localparam logic [1:0] CFG_SETTLE = 2'd3;

  logic [1:0] cfg_settle_q;   // cycles left to settle
  logic       cfg_en;         // timer load values may change

  always_comb begin
    rtw_sum  = {1'b0, t_cl} + 5'd3;
    rpre_sum = {3'b000, t_rtp} + {2'b00, t_rp};
    cfg_en   = cfg_t_chg | (cfg_settle_q != 2'd0);
  end

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      cfg_settle_q <= CFG_SETTLE;
    end else if (cfg_t_chg) begin
      cfg_settle_q <= CFG_SETTLE;
    end else if (cfg_settle_q != 2'd0) begin
      cfg_settle_q <= cfg_settle_q - 2'd1;
    end
  end

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      ras_rp_q    <= '0;
      rc_span_q   <= '0;
      refi_step_q <= '0;
      ld_rcd_q   <= '0;
      ld_rc_q    <= '0;
      ld_rrd_q   <= '0;
      ld_faw_q   <= '0;
      ld_wpre_q  <= '0;
      ld_rpre_q  <= '0;
      ld_wtr_q   <= '0;
      ld_rtw_q   <= '0;
      ld_rfc_q   <= '0;
      refi_q     <= '0;
      rcd_le0_q  <= 1'b1;
      rcd_le1_q  <= 1'b1;
      rrd_le3_q  <= 1'b1;
      wtr_le1_q  <= 1'b1;
      rtw_le0_q  <= 1'b1;
      rfc_le3_q  <= 1'b1;
      rfc_le2_q  <= 1'b1;
    end else if (cfg_en) begin
      // sums formed a cycle ahead of the load values that use them
      ras_rp_q    <= {1'b0, t_ras} + {3'b000, t_rp};
      rc_span_q   <= (ras_rp_q > {1'b0, t_rc}) ? ras_rp_q : {1'b0, t_rc};
      refi_step_q <= refi_q - 16'd4;

      // load values
      ld_rcd_q  <= (t_rcd != 4'd0) ? t_rcd - 4'd1 : 4'd0;
      ld_rc_q   <= (rc_span_q != 7'd0) ? rc_span_q - 7'd1 : 7'd0;
      ld_rrd_q  <= (t_rrd != 3'd0) ? t_rrd - 3'd1 : 3'd0;
      ld_faw_q  <= (t_faw != 6'd0) ? t_faw - 6'd1 : 6'd0;
      ld_wpre_q <= {3'b000, t_cwl} + {2'b00, t_wr} + {3'b000, t_rp};
      ld_rpre_q <= (rpre_sum > 6'd3) ? 5'(rpre_sum - 6'd3) : 5'd0;
      ld_wtr_q  <= {1'b0, t_cwl} + {2'b00, t_wtr};
      ld_rtw_q  <= (rtw_sum > {1'b0, t_cwl}) ? rtw_sum - {1'b0, t_cwl} : 5'd0;
      ld_rfc_q  <= (t_rfc > 9'd2) ? t_rfc - 9'd2 : 9'd0;
      refi_q    <= t_refi;

      // whether a freshly loaded timer is already met
      rcd_le0_q  <= (ld_rcd_q == 4'd0);
      rcd_le1_q  <= (ld_rcd_q <= 4'd1);
      rrd_le3_q  <= (ld_rrd_q <= 3'd3);
      wtr_le1_q  <= (ld_wtr_q <= 5'd1);
      rtw_le0_q  <= (ld_rtw_q == 5'd0);
      rfc_le3_q  <= (ld_rfc_q <= 9'd3);
      rfc_le2_q  <= (ld_rfc_q <= 9'd2);
    end
  end

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------

  // run queue: two claimed runs, head first
  run_t        run_q [2];
  logic        head_q;
  logic [1:0]  count_q;

  // banks
  logic [7:0]  open_q;             // row open, auto-precharge not yet issued
  logic [6:0]  pre_q [8];          // ACT after auto-precharge (tWR or tRTP, tRP)
  logic [6:0]  rc_q [8];           // ACT after ACT (tRC, tRAS + tRP)
  logic [7:0]  act_ok_q;           // bank takes ACT on phase 3 of this slot
  logic        ref_banks_ok_q;     // all banks take REF on phase 2 of this slot

  // bus-wide timers and their flags
  logic        rrd_ok_q;
  logic [5:0]  faw_q [4];          // last four ACTs, newest first
  logic        faw_ok_q;
  logic [4:0]  wtr_q;
  logic        wtr_ok_q;
  logic [4:0]  rtw_q;
  logic        rtw_ok_q;
  logic [8:0]  rfc_q;
  logic        rfc_act_ok_q;
  logic        rfc_ref_ok_q;

  // refresh
  logic [15:0] refi_cnt_q;
  logic [3:0]  owed_q;
  logic        ref_due_q;
  logic        ref_urgent_q;
  logic        ref_forced_q;

  // read groups
  logic        in_group_q;
  logic [3:0]  group_left_q;
  logic        spend_q;
  logic        rd_inflight_q;      // reads claimed here, not yet seen by the data path
  logic [7:0]  credit_q;
  logic        credit_ok_q;

  // claims
  logic        wr_claim_old_q;
  logic        rd_claim_old_q;

  // direct command
  logic        dcmd_pend_q;
  logic [23:0] dcmd_word_q;

  // command pipeline
  slot_t       stage1_q;
  slot_t       stage2_q;
  logic        fetch_q;
  logic [1:0]  odt_hold_q;

  // ------------------------------------------------------------------------
  // Plan: ACT and column commands of queued runs
  // ------------------------------------------------------------------------

  run_t        run_a;
  run_t        act_run;
  logic [1:0]  run_valid;
  logic [1:0]  need_act;
  logic        act_idx;
  logic        act_go;
  logic        turn_ok;
  logic        col_go;
  logic        col_last;

  always_comb begin
    run_a = run_q[head_q];

    // queue entries that hold a run
    run_valid[0] = (count_q == 2'd2) | ((count_q == 2'd1) & !head_q);
    run_valid[1] = (count_q == 2'd2) | ((count_q == 2'd1) & head_q);
    need_act[0]  = run_valid[0] & !run_q[0].act_done;
    need_act[1]  = run_valid[1] & !run_q[1].act_done;

    // ACT in queue order
    act_idx = need_act[head_q] ? head_q : !head_q;
    act_run = run_q[act_idx];
    act_go  = need_act[act_idx] & act_ok_q[act_run.bank] & rrd_ok_q & faw_ok_q & rfc_act_ok_q;

    // column commands of the head run, one a slot once started
    turn_ok  = run_a.rd ? wtr_ok_q : rtw_ok_q;
    col_go   = (count_q != 2'd0) & run_a.rcd_ok & turn_ok;
    col_last = col_go & (run_a.left == 3'd1);
  end

  // ------------------------------------------------------------------------
  // Decision: claim a run or issue a refresh
  // ------------------------------------------------------------------------
  // Order (section 7.2): forced refresh, read group, write run, due
  // refresh. Inputs are registers and registered flags only.

  logic        enable;
  logic        room;
  logic        tail;
  logic        wr_fresh;
  logic        rd_fresh;
  logic        rd_bank_ok;
  logic        group_claim;
  logic        group_quit;
  logic        group_start;
  logic        rd_go;
  logic        wr_go;
  logic        ref_go;
  logic [3:0]  left_now;
  logic [3:0]  rd_len;
  logic [3:0]  left_after;
  logic        group_end;
  run_t        run_new;

  always_comb begin
    enable     = cfg_sched_en & !dcmd_pend_q;
    room       = (count_q != 2'd2);
    tail       = head_q ^ count_q[0];
    wr_fresh   = !wr_claim & !wr_claim_old_q;
    rd_fresh   = !rd_claim & !rd_claim_old_q;
    rd_bank_ok = act_ok_q[rd_run_addr[4:2]];

    // read group
    group_claim = enable & !ref_forced_q & in_group_q & room & rd_fresh & rd_run_valid;
    group_quit  = enable & in_group_q & (ref_forced_q | (rd_fresh & !rd_run_valid));
    group_start = enable & !ref_forced_q & !in_group_q & !spend_q & rb_active & credit_ok_q
                & ret_room & !rd_inflight_q & room & rd_fresh & rd_run_valid & rd_bank_ok;
    rd_go       = group_claim | group_start;

    // write run
    wr_go = enable & !ref_forced_q & !ref_urgent_q & !in_group_q & !group_start
          & room & wr_fresh & wr_run_valid;

    // refresh: queue empty, banks precharged, tRFC met
    ref_go = enable & ref_due_q & (count_q == 2'd0) & ref_banks_ok_q & rfc_ref_ok_q
           & (ref_forced_q | (!in_group_q & !group_start & (ref_urgent_q | !wr_run_valid)));

    // words of the read claim
    left_now   = in_group_q ? group_left_q : GROUP_WORDS;
    rd_len     = ({1'b0, rd_run_len} < left_now) ? {1'b0, rd_run_len} : left_now;
    left_after = left_now - rd_len;
    group_end  = group_quit | (rd_go & (left_after == 4'd0));

    // the claimed run
    run_new.rd       = rd_go;
    run_new.bank     = rd_go ? rd_run_addr[4:2]   : wr_run_addr[4:2];
    run_new.row      = rd_go ? rd_run_addr[23:10] : wr_run_addr[23:10];
    run_new.col_hi   = rd_go ? rd_run_addr[9:5]   : wr_run_addr[9:5];
    run_new.col_lo   = rd_go ? rd_run_addr[1:0]   : wr_run_addr[1:0];
    run_new.left     = rd_go ? rd_len[2:0]        : wr_run_len;
    run_new.act_done = 1'b0;
    run_new.rcd_ok   = 1'b0;
    run_new.rcd      = 4'd0;
  end

  // ------------------------------------------------------------------------
  // Run queue
  // ------------------------------------------------------------------------

  logic        claim_go;
  logic [1:0]  run_busy;

  // An entry's counts change only on its ACT or column command, or while
  // tRCD counts down or is not yet seen met
  always_comb begin
    claim_go = rd_go | wr_go;
    for (int e = 0; e < 2; e++) begin
      run_busy[e] = (act_go & (act_idx == 1'(e))) | (col_go & (head_q == 1'(e)))
                  | (run_q[e].rcd != 4'd0) | (run_q[e].act_done & !run_q[e].rcd_ok);
    end
  end

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      run_q[0] <= '0;
      run_q[1] <= '0;
      head_q   <= 1'b0;
      count_q  <= 2'd0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (claim_go && (tail == 1'(e))) begin
          // new run at the tail
          run_q[e] <= run_new;
        end else if (run_busy[e]) begin
          // ACT taken: start tRCD
          if (act_go && (act_idx == 1'(e))) begin
            run_q[e].act_done <= 1'b1;
            run_q[e].rcd      <= ld_rcd_q;
            run_q[e].rcd_ok   <= run_q[e].rd ? rcd_le1_q : rcd_le0_q;
          end else begin
            run_q[e].rcd <= 4'(step_down({5'd0, run_q[e].rcd}));
            if (run_q[e].act_done) begin
              if (run_q[e].rd) begin
                run_q[e].rcd_ok <= run_q[e].rcd_ok | (run_q[e].rcd <= 4'd5);
              end else begin
                run_q[e].rcd_ok <= run_q[e].rcd_ok | (run_q[e].rcd <= 4'd4);
              end
            end
          end

          // column issued: next word
          if (col_go && (head_q == 1'(e))) begin
            run_q[e].left   <= run_q[e].left - 3'd1;
            run_q[e].col_lo <= run_q[e].col_lo + 2'd1;
          end
        end
      end

      // head and count
      if (col_last) begin
        head_q <= !head_q;
      end
      count_q <= count_q + {1'b0, claim_go} - {1'b0, col_last};
    end
  end

  // ------------------------------------------------------------------------
  // Bank timers
  // ------------------------------------------------------------------------

  logic [7:0]  act_hit;
  logic [7:0]  ap_hit;
  logic [7:0]  act_ok_d;
  logic [7:0]  ref_ok_d;
  logic [7:0]  bank_en;
  logic        open_en;
  logic        act_ok_en;

  // Ready flags for the next slot. A bank that takes its auto-precharge in
  // this slot is not ready in the next: that would need tWR + tRP or
  // tRTP + tRP under 4 tCK. The REF flag ignores this slot's ACT: a bank
  // opened now keeps the queue busy, and REF waits for an empty queue.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      act_hit[b]  = act_go & (act_run.bank == 3'(b));
      ap_hit[b]   = col_last & (run_a.bank == 3'(b));
      act_ok_d[b] = !open_q[b] & !act_hit[b] & (pre_q[b] <= 7'd7) & (rc_q[b] <= 7'd7);
      ref_ok_d[b] = !open_q[b] & (pre_q[b] <= 7'd6) & (rc_q[b] <= 7'd6);

      // a bank's timers change only on its ACT or auto-precharge, or
      // while one of them still counts
      bank_en[b] = act_hit[b] | ap_hit[b] | (pre_q[b] != 7'd0) | (rc_q[b] != 7'd0);
    end
    open_en   = act_go | col_last;
    act_ok_en = (act_ok_d != act_ok_q);
  end

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      open_q         <= '0;
      act_ok_q       <= '1;
      ref_banks_ok_q <= 1'b1;
      for (int b = 0; b < 8; b++) begin
        pre_q[b] <= '0;
        rc_q[b]  <= '0;
      end
    end else begin
      if (open_en) begin
        open_q <= (open_q | act_hit) & ~ap_hit;
      end
      if (act_ok_en) begin
        act_ok_q <= act_ok_d;
      end
      ref_banks_ok_q <= &ref_ok_d;
      for (int b = 0; b < 8; b++) begin
        if (bank_en[b]) begin
          // auto-precharge: tWR after the write burst, or tRTP, then tRP
          if (ap_hit[b]) begin
            pre_q[b] <= run_a.rd ? {2'b00, ld_rpre_q} : ld_wpre_q;
          end else begin
            pre_q[b] <= 7'(step_down({2'b00, pre_q[b]}));
          end

          // ACT: tRC and tRAS + tRP to the next ACT
          if (act_hit[b]) begin
            rc_q[b] <= ld_rc_q;
          end else begin
            rc_q[b] <= 7'(step_down({2'b00, rc_q[b]}));
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Bus-wide timers: tRRD, tFAW, tWTR, read-to-write, tRFC
  // ------------------------------------------------------------------------

  logic        col_wr;
  logic        col_rd;
  logic        faw_en;
  logic        turn_en;

  assign col_wr = col_go & !run_a.rd;
  assign col_rd = col_go & run_a.rd;

  // The timers change only on their event or while they still count
  assign faw_en  = act_go | (faw_q[0] != 6'd0) | (faw_q[1] != 6'd0)
                 | (faw_q[2] != 6'd0) | (faw_q[3] != 6'd0);
  assign turn_en = col_go | ref_go | (wtr_q != 5'd0) | (rtw_q != 5'd0) | (rfc_q != 9'd0);

  // Ready flags
  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      rrd_ok_q     <= 1'b1;
      faw_ok_q     <= 1'b1;
      wtr_ok_q     <= 1'b1;
      rtw_ok_q     <= 1'b1;
      rfc_act_ok_q <= 1'b1;
      rfc_ref_ok_q <= 1'b1;
    end else begin
      // ACT to ACT: tRRD is at most 7 tCK, so one slot without an ACT
      // always clears it and the flag needs no timer
      if (act_go) begin
        rrd_ok_q <= rrd_le3_q;
      end else begin
        rrd_ok_q <= 1'b1;
      end

      // four-activate window: the oldest of the last four ACTs
      if (act_go) begin
        faw_ok_q <= (faw_q[2] <= 6'd7);
      end else begin
        faw_ok_q <= (faw_q[3] <= 6'd7);
      end

      // write to read: RD on phase 1
      if (col_wr) begin
        wtr_ok_q <= wtr_le1_q;
      end else begin
        wtr_ok_q <= (wtr_q <= 5'd5);
      end

      // read to write: WR on phase 0
      if (col_rd) begin
        rtw_ok_q <= rtw_le0_q;
      end else begin
        rtw_ok_q <= (rtw_q <= 5'd4);
      end

      // refresh cycle: ACT on phase 3, REF on phase 2
      if (ref_go) begin
        rfc_act_ok_q <= rfc_le3_q;
        rfc_ref_ok_q <= rfc_le2_q;
      end else begin
        rfc_act_ok_q <= (rfc_q <= 9'd7);
        rfc_ref_ok_q <= (rfc_q <= 9'd6);
      end
    end
  end

  // Four-activate window: the last four ACTs, newest first
  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      for (int i = 0; i < 4; i++) begin
        faw_q[i] <= '0;
      end
    end else if (faw_en) begin
      if (act_go) begin
        faw_q[0] <= ld_faw_q;
        for (int i = 1; i < 4; i++) begin
          faw_q[i] <= 6'(step_down({3'd0, faw_q[i-1]}));
        end
      end else begin
        for (int i = 0; i < 4; i++) begin
          faw_q[i] <= 6'(step_down({3'd0, faw_q[i]}));
        end
      end
    end
  end

  // Turnaround and refresh-cycle timers
  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      wtr_q <= '0;
      rtw_q <= '0;
      rfc_q <= '0;
    end else if (turn_en) begin
      if (col_wr) begin
        wtr_q <= ld_wtr_q;
      end else begin
        wtr_q <= 5'(step_down({4'd0, wtr_q}));
      end

      if (col_rd) begin
        rtw_q <= ld_rtw_q;
      end else begin
        rtw_q <= 5'(step_down({4'd0, rtw_q}));
      end

      if (ref_go) begin
        rfc_q <= ld_rfc_q;
      end else begin
        rfc_q <= step_down(rfc_q);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Refresh owed
  // ------------------------------------------------------------------------
  // One refresh falls due every tREFI tCK, counted exactly in tCK, while
  // sched_en = 1; the first falls due in the first slot, and the count
  // holds while sched_en = 0. Refreshes may be postponed (section 7.3): at
  // four owed no write run is claimed, at seven no run at all, until the
  // refresh is out. A refresh is never issued when none is owed.

  logic        refi_hit;
  logic [15:0] refi_cnt_d;
  logic [3:0]  owed_up;
  logic [3:0]  owed_down;

  always_comb begin
    refi_hit = cfg_sched_en & (refi_cnt_q <= 16'd4);
    if (!cfg_sched_en) begin
      refi_cnt_d = refi_cnt_q;
    end else if (refi_hit) begin
      refi_cnt_d = refi_cnt_q + refi_step_q;
    end else begin
      refi_cnt_d = refi_cnt_q - 16'd4;
    end

    // owed after this slot, without and with a refresh issued
    owed_up   = (refi_hit && (owed_q != OWED_MAX)) ? owed_q + 4'd1 : owed_q;
    owed_down = (owed_up != 4'd0) ? owed_up - 4'd1 : 4'd0;
  end

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      refi_cnt_q   <= '0;
      owed_q       <= '0;
      ref_due_q    <= 1'b0;
      ref_urgent_q <= 1'b0;
      ref_forced_q <= 1'b0;
    end else begin
      refi_cnt_q <= refi_cnt_d;
      if (ref_go) begin
        owed_q       <= owed_down;
        ref_due_q    <= (owed_down != 4'd0);
        ref_urgent_q <= (owed_down >= OWED_URGENT);
        ref_forced_q <= (owed_down >= OWED_FORCED);
      end else begin
        owed_q       <= owed_up;
        ref_due_q    <= (owed_up != 4'd0);
        ref_urgent_q <= (owed_up >= OWED_URGENT);
        ref_forced_q <= (owed_up >= OWED_FORCED);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read groups and credit (section 6.4)
  // ------------------------------------------------------------------------
  // A group needs 8G - 1 credits to start and spends 8g - 1 for its g
  // words one cycle after it ends; spend_q holds off the next group
  // until the credit flag shows the spend.
  //
  // ret_room counts only reads the data path has seen. A group that ended
  // early can leave credit for the next one, so a group also waits until
  // every earlier read of this scheduler was on the bus a cycle ago.

  logic [3:0]  group_words;
  logic        rd_inflight_d;
  logic [7:0]  spend;
  logic [7:0]  credit_up;
  logic [7:0]  credit_d;
  logic        credit_en;

  always_comb begin
    group_words = GROUP_WORDS - group_left_q;
    spend       = spend_q ? {1'b0, group_words - 4'd1, 3'b111} : 8'd0;
    credit_up   = (credit_q < CREDIT_MAX) ? credit_q + 8'd1 : credit_q;
    credit_d    = rb_active ? credit_up - spend : CREDIT_START;
    credit_en   = rb_active | (credit_q != CREDIT_START);

    // reads in the queue, the pipeline or on the bus
    rd_inflight_d = (run_valid[0] & run_q[0].rd)
                  | (run_valid[1] & run_q[1].rd)
                  | rd_go
                  | (stage1_q.col & stage1_q.col_rd)
                  | (stage2_q.col & stage2_q.col_rd)
                  | rd_issue;
  end

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      in_group_q    <= 1'b0;
      group_left_q  <= '0;
      spend_q       <= 1'b0;
      rd_inflight_q <= 1'b0;
      credit_q      <= CREDIT_START;
      credit_ok_q   <= 1'b1;
    end else begin
      if (rd_go) begin
        in_group_q   <= (left_after != 4'd0);
        group_left_q <= left_after;
      end else if (group_quit) begin
        in_group_q <= 1'b0;
      end
      spend_q       <= group_end;
      rd_inflight_q <= rd_inflight_d;
      if (credit_en) begin
        credit_q <= credit_d;
      end
      credit_ok_q   <= (credit_d >= CREDIT_NEED);
    end
  end

  // ------------------------------------------------------------------------
  // Claims to the record manager
  // ------------------------------------------------------------------------
  // A claim leaves one cycle after its decision, so the offer is the same
  // in that cycle and stale in the next: no claim is decided on either.

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      wr_claim       <= 1'b0;
      wr_claim_len   <= '0;
      wr_claim_old_q <= 1'b0;
      rd_claim       <= 1'b0;
      rd_claim_len   <= '0;
      rd_claim_old_q <= 1'b0;
    end else begin
      wr_claim       <= wr_go;
      wr_claim_old_q <= wr_claim;
      rd_claim       <= rd_go;
      rd_claim_old_q <= rd_claim;
      if (wr_go) begin
        wr_claim_len <= wr_run_len;
      end
      if (rd_go) begin
        rd_claim_len <= rd_len[2:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Direct command
  // ------------------------------------------------------------------------
  // Taken only while sched_en = 0. It goes out on phase 0 once no claimed
  // run is left in the pipeline, no word or read is in flight on the data
  // path, and every bank timer and the refresh-cycle timer allow a command
  // on phase 0: after a run's data, its write recovery or read-to-precharge
  // and tRP, and tRFC after a REF. It leaves two cycles after dcmd_valid
  // when idle.
  //
  // The command skips both pipeline stages, so it reaches the bus in the
  // slot that was planned two cycles earlier; the timers are read two
  // cycles late to match. Nothing is planned while it waits.

  logic        timers_clear;
  logic        timers_clear_q;
  logic        dcmd_ok_q;
  logic        pipe_empty;
  logic        dcmd_fire;

  always_comb begin
    timers_clear = (open_q == 8'd0) & (rfc_q == 9'd0);
    for (int b = 0; b < 8; b++) begin
      timers_clear = timers_clear & (pre_q[b] == 7'd0) & (rc_q[b] == 7'd0);
    end
    pipe_empty = (count_q == 2'd0)
               & !(stage1_q.col | stage1_q.act | stage1_q.refresh)
               & !(stage2_q.col | stage2_q.act | stage2_q.refresh);
    dcmd_fire  = dcmd_pend_q & pipe_empty & dcmd_ok_q;
  end

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      timers_clear_q <= 1'b1;
      dcmd_ok_q      <= 1'b1;
    end else begin
      timers_clear_q <= timers_clear;
      dcmd_ok_q      <= timers_clear_q & !dfi_busy;
    end
  end

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      dcmd_pend_q <= 1'b0;
      dcmd_word_q <= '0;
    end else begin
      if (dcmd_fire) begin
        dcmd_pend_q <= 1'b0;
      end else if (dcmd_valid && !cfg_sched_en && !dcmd_pend_q) begin
        dcmd_pend_q <= 1'b1;
        dcmd_word_q <= dcmd_word;
      end
    end
  end

  assign dcmd_busy = dcmd_pend_q;

  // ------------------------------------------------------------------------
  // Command pipeline: plan slot, stage 1, stage 2
  // ------------------------------------------------------------------------

  slot_t       plan;
  logic        stage1_en;
  logic        stage2_en;

  always_comb begin
    plan.col      = col_go;
    plan.col_rd   = run_a.rd;
    plan.col_ap   = col_last;
    plan.col_bank = run_a.bank;
    plan.col_hi   = run_a.col_hi;
    plan.col_lo   = run_a.col_lo;
    plan.act      = act_go;
    plan.act_bank = act_run.bank;
    plan.act_row  = act_run.row;
    plan.refresh  = ref_go;

    // a stage loads only a slot that differs from the one it holds
    stage1_en = (plan != stage1_q);
    stage2_en = (stage1_q != stage2_q);
  end

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      stage1_q <= '0;
      stage2_q <= '0;
      fetch_q  <= 1'b0;
    end else begin
      if (stage1_en) begin
        stage1_q <= plan;
      end
      if (stage2_en) begin
        stage2_q <= stage1_q;
      end
      fetch_q  <= col_wr;
    end
  end

  // busy: a claimed run or a column on its way to the bus (not a REF)
  assign fetch = fetch_q;
  assign busy  = (count_q != 2'd0) | stage1_q.col | stage2_q.col;

  // ------------------------------------------------------------------------
  // Four-phase encode and DFI output registers
  // ------------------------------------------------------------------------

  logic        out_wr;
  logic        out_rd;
  logic [13:0] col_addr;
  logic [3:0]  phase_cmd [4];
  logic [13:0] phase_addr [4];
  logic [2:0]  phase_bank [4];
  logic [55:0] enc_address;
  logic [11:0] enc_bank;
  logic [3:0]  enc_cs_n;
  logic [3:0]  enc_ras_n;
  logic [3:0]  enc_cas_n;
  logic [3:0]  enc_we_n;
  logic        cmd_now;
  logic        cmd_out_q;     // the command bus holds a command, not NOP

  always_comb begin
    // the bus leaves NOP on a command and returns to it the cycle after
    cmd_now = dcmd_fire | stage2_q.col | stage2_q.act | stage2_q.refresh;

    out_wr = stage2_q.col & !stage2_q.col_rd;
    out_rd = stage2_q.col & stage2_q.col_rd;

    // A13 = 0, A12 = 1 (BL8), A11 = 0, A10 = auto-precharge, A9:A0 column
    col_addr = {1'b0, 1'b1, 1'b0, stage2_q.col_ap, stage2_q.col_hi, stage2_q.col_lo, 3'b000};

    // idle phases: deselect, address and bank 0
    for (int p = 0; p < 4; p++) begin
      phase_cmd[p]  = CMD_DESELECT;
      phase_addr[p] = '0;
      phase_bank[p] = '0;
    end

    // WR, or the direct command
    if (dcmd_fire) begin
      phase_cmd[PH_WR]  = dcmd_word_q[23:20];
      phase_addr[PH_WR] = dcmd_word_q[13:0];
      phase_bank[PH_WR] = dcmd_word_q[18:16];
    end else if (out_wr) begin
      phase_cmd[PH_WR]  = CMD_WR;
      phase_addr[PH_WR] = col_addr;
      phase_bank[PH_WR] = stage2_q.col_bank;
    end

    // RD
    if (out_rd) begin
      phase_cmd[PH_RD]  = CMD_RD;
      phase_addr[PH_RD] = col_addr;
      phase_bank[PH_RD] = stage2_q.col_bank;
    end

    // REF
    if (stage2_q.refresh) begin
      phase_cmd[PH_REF] = CMD_REF;
    end

    // ACT
    if (stage2_q.act) begin
      phase_cmd[PH_ACT]  = CMD_ACT;
      phase_addr[PH_ACT] = stage2_q.act_row;
      phase_bank[PH_ACT] = stage2_q.act_bank;
    end

    // pack the phases, phase p in bits [p*W +: W]
    for (int p = 0; p < 4; p++) begin
      enc_address[p*14 +: 14] = phase_addr[p];
      enc_bank[p*3 +: 3]      = phase_bank[p];
      enc_cs_n[p]             = phase_cmd[p][3];
      enc_ras_n[p]            = phase_cmd[p][2];
      enc_cas_n[p]            = phase_cmd[p][1];
      enc_we_n[p]             = phase_cmd[p][0];
    end
  end

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      dfi_address <= '0;
      dfi_bank    <= '0;
      dfi_cs_n    <= 4'b1111;
      dfi_ras_n   <= 4'b1111;
      dfi_cas_n   <= 4'b1111;
      dfi_we_n    <= 4'b1111;
      dfi_odt     <= 4'b0000;
      odt_hold_q  <= 2'd0;
      wr_issue    <= 1'b0;
      rd_issue    <= 1'b0;
      cmd_out_q   <= 1'b0;
    end else begin
      if (cmd_now || cmd_out_q) begin
        dfi_address <= enc_address;
        dfi_bank    <= enc_bank;
        dfi_cs_n    <= enc_cs_n;
        dfi_ras_n   <= enc_ras_n;
        dfi_cas_n   <= enc_cas_n;
        dfi_we_n    <= enc_we_n;
      end
      cmd_out_q   <= cmd_now;
      wr_issue    <= out_wr;
      rd_issue    <= out_rd;

      // ODT from a WR to two slots after the last WR
      if (out_wr) begin
        odt_hold_q <= 2'd2;
      end else if (odt_hold_q != 2'd0) begin
        odt_hold_q <= odt_hold_q - 2'd1;
      end
      dfi_odt <= {4{cfg_odt_en & (out_wr | (odt_hold_q != 2'd0))}};
    end
  end

endmodule
