// ==========================================================================
// amc_tb_dfi.sv : DFI PHY and DDR3 device model with timing checks
// ==========================================================================

module amc_tb_dfi
  import amc_tb_pkg::*;
  import amc_tb_sb::*;
#(
  parameter int CH = 0
) (
  input  logic         mclk,
  input  logic         rst_n,
  input  logic [55:0]  dfi_address,
  input  logic [11:0]  dfi_bank,
  input  logic [3:0]   dfi_ras_n,
  input  logic [3:0]   dfi_cas_n,
  input  logic [3:0]   dfi_we_n,
  input  logic [3:0]   dfi_cs_n,
  input  logic [3:0]   dfi_cke,
  input  logic [3:0]   dfi_odt,
  input  logic [3:0]   dfi_reset_n,
  input  logic [3:0]   dfi_wrdata_en,
  input  logic [127:0] dfi_wrdata,
  input  logic [15:0]  dfi_wrdata_mask,
  input  logic [3:0]   dfi_rddata_en,
  output logic [127:0] dfi_rddata,
  output logic [3:0]   dfi_rddata_valid,
  input  logic         dfi_init_start,
  output logic         dfi_init_complete
);

  timeunit 1ns;
  timeprecision 1ps;

  // A command's effect is judged in DRAM clocks: clock = 4 * slot + phase
  localparam longint NEVER = -1_000_000;

  typedef struct {
    longint earliest;
    longint deadline;
    logic [31:0] data;
  } chunk_t;

  // A direct command as it left: its clock, the first clock that the
  // DRAM state and the data path allowed, and the clock of the slot that
  // its DCMD write gives when nothing waits
  typedef struct {
    longint clock;
    longint earliest;
    longint due;
  } direct_t;

  // Device state
  logic [127:0] mem[int];
  bit           bank_open[8];
  int           bank_row[8];
  longint       t_act[8];
  longint       t_pre[8];
  longint       t_rd[8];
  longint       t_wrc[8];
  bit           fresh[8];
  longint       act_hist[$];
  longint       t_last_act;
  longint       t_col;
  longint       t_last_wr;
  longint       t_last_rd;
  longint       t_ref;
  logic [13:0]  mode_reg[4];
  bit           mode_seen[4];

  // Data path expectations
  int           wr_exp[longint];
  int           wr_addr[int];
  logic [127:0] wr_buf[int];
  int           wr_cnt[int];
  int           wr_next;
  int           rd_exp[longint];
  int           rd_addr[int];
  int           rd_next;
  chunk_t       ret_q[$];
  longint       t_wrdata_last;
  longint       t_rddata_last;
  direct_t      direct_log[$];
  longint       lone_rd[$];             // slots of a RD with no earlier read owed

  // Refresh account: clocks with sched_en = 1, refreshes issued, and the
  // next due clock; each due sets the next one tREFI later, so a changed
  // tREFI counts from the due after the change, as in the scheduler
  longint       ref_clk;
  longint       ref_n;
  longint       ref_next;
  longint       ref_due_n;
  longint       ref_dues[$];
  longint       ref_log[$];

  // Slot bookkeeping
  longint       slot;
  int           since_rise;
  bit           judge;
  bit           armed;
  longint       last_wr_slot;
  bit           sched_prev;
  int           init_timer;
  bit           init_prev;

  initial begin
    dfi_rddata = '0;
    dfi_rddata_valid = '0;
    dfi_init_complete = 1'b0;
    slot = 0;
    judge = 0;
    since_rise = 0;
    last_wr_slot = NEVER;
    device_reset();
    datapath_clear();
  end

  function automatic string tag();
    return $sformatf("ch%0d", CH);
  endfunction

  // ------------------------------------------------------------------
  // Device reset: every bank closed, no timing history
  // ------------------------------------------------------------------
  function automatic void device_reset();
    for (int b = 0; b < 8; b++) begin
      bank_open[b] = 0;
      t_act[b] = NEVER;
      t_pre[b] = NEVER;
      t_rd[b] = NEVER;
      t_wrc[b] = NEVER;
    end
    act_hist.delete();
    t_last_act = NEVER;
    t_col = NEVER;
    t_last_wr = NEVER;
    t_last_rd = NEVER;
    t_ref = NEVER;
  endfunction

  // Refreshes owed at the current clock plus an allowance; the first is
  // due in the first slot with sched_en = 1
  function automatic longint owed(longint allowance);
    longint x;
    longint n;
    x = ref_clk + allowance;
    n = ref_due_n;
    foreach (ref_dues[i]) begin
      if (ref_dues[i] > x) n--;
    end
    if (x >= ref_next) begin
      n += (x - ref_next) / t_refi() + 1;
    end
    return n - ref_n;
  endfunction

  // Dues passed by the current clock; the last sixteen are kept for
  // allowances that look back
  function automatic void ref_advance();
    while (ref_next <= ref_clk) begin
      ref_due_n++;
      ref_dues.push_back(ref_next);
      if (ref_dues.size() > 16) begin
        void'(ref_dues.pop_front());
      end
      ref_next += t_refi();
    end
  endfunction

  function automatic void datapath_clear();
    t_wrdata_last = NEVER;
    t_rddata_last = NEVER;
    wr_exp.delete();
    wr_addr.delete();
    wr_buf.delete();
    wr_cnt.delete();
    rd_exp.delete();
    rd_addr.delete();
  endfunction

  function automatic void need(bit ok, string rule, longint c);
    checks++;
    if (!ok) begin
      fail($sformatf("%s: clock %0d (slot %0d phase %0d): %s", tag(), c, c / 4, c % 4, rule));
    end
  endfunction

  // MRS and ZQ need every bank precharged with tRP met
  function automatic void idle_rule(longint c, string what);
    for (int b = 0; b < 8; b++) begin
      need(!bank_open[b], $sformatf("%s with bank %0d open", what, b), c);
      if (!bank_open[b] && c < t_pre[b]) begin
        need(0, $sformatf("%s %0d tCK before the auto-precharge of bank %0d begins, every bank must be precharged",
                          what, t_pre[b] - c, b), c);
      end else if (!bank_open[b]) begin
        need(c >= t_pre[b] + t_rp(),
             $sformatf("tRP: %s %0d tCK after the precharge of bank %0d began, every bank must be precharged",
                       what, c - t_pre[b], b), c);
      end
    end
  endfunction

  function automatic bit banks_idle(longint c);
    for (int b = 0; b < 8; b++) begin
      if (bank_open[b] || (c < t_pre[b] + t_rp())) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // ------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------
  function automatic void do_act(longint c, int b, int row);
    need(!bank_open[b], $sformatf("ACT to open bank %0d", b), c);
    need(c >= t_pre[b] + t_rp(), $sformatf("tRP: ACT bank %0d %0d after its precharge", b, c - t_pre[b]), c);
    need(c >= t_act[b] + t_rc(), $sformatf("tRC: ACT bank %0d %0d after its ACT", b, c - t_act[b]), c);
    need(c >= t_last_act + t_rrd(), $sformatf("tRRD: ACT %0d after the last ACT", c - t_last_act), c);
    if (act_hist.size() >= 4) begin
      need(c >= act_hist[act_hist.size() - 4] + t_faw(),
           $sformatf("tFAW: fifth ACT %0d after the first of four", c - act_hist[act_hist.size() - 4]), c);
      // an ACT less than a slot after its window closed: the window was reached
      if (c < act_hist[act_hist.size() - 4] + t_faw() + 4) begin
        faw_bound[CH]++;
      end
    end
    need(c >= t_ref + t_rfc(), $sformatf("tRFC: ACT %0d after REF", c - t_ref), c);
    need(!sched_en() || owed(-16) < 7, $sformatf("ACT with %0d refreshes owed", owed(-16)), c);
    bank_open[b] = 1;
    fresh[b] = 1;
    bank_row[b] = row;
    t_act[b] = c;
    t_last_act = c;
    act_hist.push_back(c);
    if (act_hist.size() > 4) begin
      void'(act_hist.pop_front());
    end
  endfunction

  function automatic int column_addr(longint c, int b, logic [13:0] a, string what);
    need(a[12] == 1'b1, $sformatf("%s with A12 = 0 (burst chop)", what), c);
    need(a[2:0] == 3'b000, $sformatf("%s column A2:A0 = %0d", what, a[2:0]), c);
    need(a[11] == 1'b0 && a[13] == 1'b0, $sformatf("%s with A11 or A13 set", what), c);
    need(bank_open[b], $sformatf("%s to closed bank %0d", what, b), c);
    need(c >= t_act[b] + t_rcd(), $sformatf("tRCD: %s %0d after ACT bank %0d", what, c - t_act[b], b), c);
    need(c >= t_col + 4, $sformatf("tCCD: %s %0d after the last column command", what, c - t_col), c);
    need(c >= t_ref + t_rfc(), $sformatf("tRFC: %s %0d after REF", what, c - t_ref), c);
    return (bank_row[b] << 10) | (int'(a[9:5]) << 5) | (b << 2) | int'(a[4:3]);
  endfunction

  function automatic void close_bank(int b, longint start);
    bank_open[b] = 0;
    t_pre[b] = start;
  endfunction

  function automatic void do_wr(longint c, int b, logic [13:0] a);
    int addr;
    int id;
    addr = column_addr(c, b, a, a[10] ? "WRA" : "WR");
    need(c >= t_last_rd + t_cl() + 6 - t_cwl(),
         $sformatf("read-to-write turnaround: WR %0d after RD (CL %0d, CWL %0d)", c - t_last_rd, t_cl(), t_cwl()), c);
    if (held_hi > held_lo && (rd_seen[CH] > 0 || held_watch) && rd_seen[CH] < rd_total) begin
      need(addr < held_lo || addr >= held_hi,
           $sformatf("WR into the held segment at 0x%06h", addr), c);
    end
    check(!after_stop, $sformatf("%s: WR at 0x%06h after STATUS.stopped", tag(), addr));
    check(!idle_mode, $sformatf("%s: WR at 0x%06h in the idle window", tag(), addr));
    if (sched_en() && fresh[b]) begin
      need(owed(-32 - (c - t_act[b])) < 4, "write run started with four refreshes owed", c);
    end
    fresh[b] = 0;
    t_col = c;
    t_last_wr = c;
    t_wrc[b] = c;
    if (a[10]) begin
      close_bank(b, (c + t_cwl() + 4 + t_wr() > t_act[b] + t_ras()) ?
                    c + t_cwl() + 4 + t_wr() : t_act[b] + t_ras());
    end
    id = wr_next++;
    wr_addr[id] = addr;
    wr_cnt[id] = 0;
    wr_buf[id] = '0;
    for (int j = 0; j < 4; j++) begin
      wr_exp[c + t_wrlat() + j] = id * 4 + j;
    end
  endfunction

  function automatic void do_rd(longint c, int b, logic [13:0] a);
    int addr;
    int id;
    addr = column_addr(c, b, a, a[10] ? "RDA" : "RD");
    need(c >= t_last_wr + t_cwl() + 4 + t_wtr(),
         $sformatf("tWTR: RD %0d after WR (CWL %0d, tWTR %0d)", c - t_last_wr, t_cwl(), t_wtr()), c);
    check(!idle_mode, $sformatf("%s: RD in the idle window", tag()));
    if (!rd_active) begin
      fail($sformatf("%s: RD at 0x%06h with no readback running", tag(), addr));
    end else if (CH == 0) begin
      credit_check(c);
      check(rd_exp0.exists(addr) && rd_exp0[addr] > 0,
            $sformatf("%s: RD at 0x%06h is not a word of the readback", tag(), addr));
      if (rd_exp0.exists(addr)) rd_exp0[addr]--;
      rd_seen[CH]++;
    end else begin
      credit_check(c);
      check(rd_exp1.exists(addr) && rd_exp1[addr] > 0,
            $sformatf("%s: RD at 0x%06h is not a word of the readback", tag(), addr));
      if (rd_exp1.exists(addr)) rd_exp1[addr]--;
      rd_seen[CH]++;
    end
    if (rd_exp.size() == 0 && ret_q.size() == 0) begin
      lone_rd.push_back(slot);
    end
    fresh[b] = 0;
    t_col = c;
    t_last_rd = c;
    t_rd[b] = c;
    if (a[10]) begin
      close_bank(b, (c + t_rtp() > t_act[b] + t_ras()) ? c + t_rtp() : t_act[b] + t_ras());
    end
    id = rd_next++;
    rd_addr[id] = addr;
    for (int j = 0; j < 4; j++) begin
      rd_exp[c + t_rden() + j] = id * 4 + j;
    end
  endfunction

  // Read groups spend 8g - 1 of a credit that starts at 8G and grows one a
  // slot, from a start no earlier than the readback request
  function automatic void credit_check(longint c);
    longint slots;
    longint limit;
    slots = longint'(($realtime - rb_req_time) / mclk_period) + 4;
    limit = amc_pkg::G * (1 + slots / (8 * amc_pkg::G - 1));
    need(rd_seen[CH] < limit, $sformatf("RD %0d of the readback %0d slots after the request: read credit exceeded",
                                        rd_seen[CH] + 1, slots), c);
  endfunction

  function automatic void do_ref(longint c);
    need(banks_idle(c), "REF with a bank open or inside tRP", c);
    for (int b = 0; b < 8; b++) begin
      need(c >= t_act[b] + t_rc(), $sformatf("tRC: REF %0d after ACT bank %0d", c - t_act[b], b), c);
    end
    need(c >= t_ref + t_rfc(), $sformatf("tRFC: REF %0d after REF", c - t_ref), c);
    t_ref = c;
    ref_time[CH] = $realtime;
    ref_log.push_back(c);
    if (sched_en()) begin
      need(owed(8) >= 1, "REF with no refresh due", c);
      ref_n++;
    end
  endfunction

  function automatic void do_pre(longint c, int b, bit all);
    for (int x = 0; x < 8; x++) begin
      if ((all || x == b) && bank_open[x]) begin
        need(c >= t_act[x] + t_ras(), $sformatf("tRAS: PRE bank %0d %0d after ACT", x, c - t_act[x]), c);
        need(c >= t_rd[x] + t_rtp(), $sformatf("tRTP: PRE bank %0d", x), c);
        need(c >= t_wrc[x] + t_cwl() + 4 + t_wr(), $sformatf("tWR: PRE bank %0d", x), c);
        close_bank(x, c);
      end
    end
  endfunction

  function automatic void do_mrs(longint c, int b, logic [13:0] a);
    idle_rule(c, "MRS");
    if (b < 4) begin
      mode_reg[b] = a;
      mode_seen[b] = 1;
    end
  endfunction

  function automatic string cmd_name(logic [3:0] cmd);
    case (cmd)
      C_MRS:   return "MRS";
      C_REF:   return "REF";
      C_PRE:   return "PRE";
      C_ACT:   return "ACT";
      C_WR:    return "WR";
      C_RD:    return "RD";
      C_ZQ:    return "ZQCL";
      default: return "NOP";
    endcase
  endfunction

  // Only NOP or deselect within tRFC of a REF (JEDEC), and a direct command
  // only once no run's write data or read data are in flight (ports and
  // registers document, section 6.2); the bank rules of MRS and ZQCL
  // follow in their own checks. The log keeps the first clock that all of
  // them allowed.
  function automatic void direct_rules(longint c, logic [3:0] cmd, dcmd_t d);
    direct_t entry;
    longint  earliest;
    if (cmd != C_NOP) begin
      need(c >= t_ref + t_rfc(),
           $sformatf("tRFC: direct %s %0d tCK after REF, only NOP or deselect until tRFC %0d",
                     cmd_name(cmd), c - t_ref, t_rfc()), c);
    end
    need(wr_exp.size() == 0,
         $sformatf("direct %s with the write data of a WR still to leave the DFI", cmd_name(cmd)), c);
    need(rd_exp.size() == 0 && ret_q.size() == 0,
         $sformatf("direct %s with the read data of a RD still to return", cmd_name(cmd)), c);
    earliest = t_ref + t_rfc();
    for (int b = 0; b < 8; b++) begin
      if (t_pre[b] + t_rp() > earliest) earliest = t_pre[b] + t_rp();
    end
    if (t_wrdata_last + 1 > earliest) earliest = t_wrdata_last + 1;
    if (t_rddata_last + 1 > earliest) earliest = t_rddata_last + 1;
    entry.clock = c;
    entry.earliest = earliest;
    entry.due = 4 * (slot + longint'($rtoi((d.due - $realtime) / mclk_period + 100.5)) - 100);
    direct_log.push_back(entry);
  endfunction

  // A direct command must be the next one the register port asked for
  function automatic void direct_cmd(longint c, int p, logic [3:0] cmd, logic [13:0] a, logic [2:0] b);
    dcmd_t d;
    bit    have;
    have = (CH == 0) ? (dcmd_q0.size() > 0) : (dcmd_q1.size() > 0);
    if (!have) begin
      fail($sformatf("%s: command %b at phase %0d with DFI_CTRL.sched_en = 0 and no DCMD pending", tag(), cmd, p));
      return;
    end
    d = (CH == 0) ? dcmd_q0.pop_front() : dcmd_q1.pop_front();
    direct_rules(c, cmd, d);
    check(p == 0, $sformatf("%s: direct command on phase %0d", tag(), p));
    check(cmd == d.cmd && a == d.addr && b == d.bank,
          $sformatf("%s: direct command %b A=%h BA=%0d, DCMD asked %b A=%h BA=%0d",
                    tag(), cmd, a, b, d.cmd, d.addr, d.bank));
    check($realtime <= d.deadline + mclk_period, $sformatf("%s: direct command late", tag()));
    if (d.exact) begin
      check($realtime > d.due - 0.5 * mclk_period && $realtime < d.due + 0.5 * mclk_period,
            $sformatf("%s: direct command %b A=%h BA=%0d in slot %0d, its DCMD write gives slot %0d",
                      tag(), cmd, a, b, slot, slot + $rtoi((d.due - $realtime) / mclk_period + 100.5) - 100));
    end
  endfunction

  function automatic bit dcmd_overdue(dcmd_t d);
    if (d.exact) begin
      return $realtime > d.due + 0.5 * mclk_period;
    end
    return $realtime > d.deadline + mclk_period;
  endfunction

  function automatic void dcmd_timeouts();
    dcmd_t d;
    if (CH == 0) begin
      while (dcmd_q0.size() > 0 && dcmd_overdue(dcmd_q0[0])) begin
        d = dcmd_q0.pop_front();
        if (!d.optional) fail($sformatf("%s: DCMD %b A=%h BA=%0d never issued", tag(), d.cmd, d.addr, d.bank));
      end
    end else begin
      while (dcmd_q1.size() > 0 && dcmd_overdue(dcmd_q1[0])) begin
        d = dcmd_q1.pop_front();
        if (!d.optional) fail($sformatf("%s: DCMD %b A=%h BA=%0d never issued", tag(), d.cmd, d.addr, d.bank));
      end
    end
  endfunction

  // With sched_en = 0 the runs that the scheduler claimed before still
  // issue, each command on its own phase; only other commands are taken
  // for the DCMD
  function automatic bit run_command(int p, logic [3:0] cmd);
    return (cmd == C_WR && p == 0) || (cmd == C_RD && p == 1) || (cmd == C_ACT && p == 3);
  endfunction

  function automatic void command(longint c, int p, logic [3:0] cmd, logic [13:0] a, logic [2:0] b,
                                  bit direct);
    if (direct) begin
      direct_cmd(c, p, cmd, a, b);
    end else begin
      case (cmd)
        C_ACT: need(p == 3, "ACT off phase 3", c);
        C_WR:  need(p == 0, "WR off phase 0", c);
        C_RD:  need(p == 1, "RD off phase 1", c);
        C_REF: need(p == 2, "REF off phase 2", c);
        default: need(0, $sformatf("command %b with DFI_CTRL.sched_en = 1", cmd), c);
      endcase
      check(!idle_mode || cmd == C_REF, $sformatf("%s: command %b in the idle window", tag(), cmd));
    end
    case (cmd)
      C_ACT: do_act(c, int'(b), int'(a));
      C_WR:  do_wr(c, int'(b), a);
      C_RD:  do_rd(c, int'(b), a);
      C_REF: do_ref(c);
      C_PRE: do_pre(c, int'(b), a[10]);
      C_MRS: do_mrs(c, int'(b), a);
      C_ZQ:  idle_rule(c, "ZQCL");
      default: ;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Write data and read enables of one phase
  // ------------------------------------------------------------------
  function automatic void write_phase(longint x, int p);
    int key;
    int id;
    int j;
    if (!wr_exp.exists(x)) begin
      check(dfi_wrdata_en[p] == 1'b0, $sformatf("%s: wrdata_en at clock %0d with no WR due", tag(), x));
      return;
    end
    key = wr_exp[x];
    wr_exp.delete(x);
    id = key / 4;
    j = key % 4;
    if (dfi_wrdata_en[p] !== 1'b1) begin
      fail($sformatf("%s: wrdata_en missing at clock %0d (chunk %0d of WR to 0x%06h)", tag(), x, j, wr_addr[id]));
      return;
    end
    wr_buf[id][32*j +: 32] = dfi_wrdata[32*p +: 32];
    wr_cnt[id]++;
    t_wrdata_last = x;
    if (wr_cnt[id] == 4) begin
      mem[wr_addr[id]] = wr_buf[id];
      trk[CH].on_write(wr_addr[id], wr_buf[id]);
      wr_buf.delete(id);
      wr_cnt.delete(id);
      wr_addr.delete(id);
    end
  endfunction

  function automatic void read_phase(longint x, int p);
    int key;
    int id;
    int j;
    chunk_t ch;
    logic [127:0] word;
    if (!rd_exp.exists(x)) begin
      check(dfi_rddata_en[p] == 1'b0, $sformatf("%s: rddata_en at clock %0d with no RD due", tag(), x));
      return;
    end
    key = rd_exp[x];
    rd_exp.delete(x);
    id = key / 4;
    j = key % 4;
    if (dfi_rddata_en[p] !== 1'b1) begin
      fail($sformatf("%s: rddata_en missing at clock %0d", tag(), x));
      return;
    end
    word = mem.exists(rd_addr[id]) ? mem[rd_addr[id]] : {4{32'hDEAD_BEEF}};
    ch.earliest = x + ((rd_lat < t_rdlat()) ? rd_lat : t_rdlat());
    ch.deadline = x + t_rdlat();
    ch.data = word[32*j +: 32];
    ret_q.push_back(ch);
    if (j == 3) rd_addr.delete(id);
  endfunction

  // ------------------------------------------------------------------
  // Static outputs: cke, reset_n, init_start, odt, mask
  // ------------------------------------------------------------------
  function automatic void static_checks(bit wr_now);
    bit stable;
    bit odt_exp;
    stable = ($realtime - m_dfictrl_time) > 3.0 * mclk_period;
    check(dfi_wrdata_mask == 16'h0, $sformatf("%s: wrdata_mask = %h", tag(), dfi_wrdata_mask));
    if (stable) begin
      check(dfi_reset_n == {4{m_dfictrl[0]}}, $sformatf("%s: reset_n %b, DFI_CTRL says %b", tag(), dfi_reset_n, m_dfictrl[0]));
      check(dfi_cke == {4{m_dfictrl[1]}}, $sformatf("%s: cke %b, DFI_CTRL says %b", tag(), dfi_cke, m_dfictrl[1]));
      check(dfi_init_start == m_dfictrl[2], $sformatf("%s: init_start %b, DFI_CTRL says %b", tag(), dfi_init_start, m_dfictrl[2]));
      odt_exp = odt_en() && (wr_now || (slot - last_wr_slot <= 2));
      check(dfi_odt == {4{odt_exp}}, $sformatf("%s: odt %b, expected %b", tag(), dfi_odt, odt_exp));
    end
  endfunction

  function automatic void refresh_account(longint c);
    if (sched_en() && !sched_prev && dfi_reset_n[0]) begin
      check(!mode_seen[0] || (int'({mode_reg[0][6:4], mode_reg[0][2]}) == 2 * (t_cl() - 4)),
            $sformatf("%s: MR0 CL field %b does not match DRAM_T0.CL %0d", tag(), mode_reg[0][6:4], t_cl()));
      check(!mode_seen[2] || (int'(mode_reg[2][5:3]) == t_cwl() - 5),
            $sformatf("%s: MR2 CWL field %0d does not match DRAM_T0.CWL %0d", tag(), mode_reg[2][5:3], t_cwl()));
    end
    sched_prev = sched_en();
    if (sched_en()) begin
      ref_clk += 4;
      ref_advance();
    end
    if (owed(0) > 8) begin
      fail($sformatf("%s: refresh overdue: %0d owed at tREFI %0d", tag(), owed(0), t_refi()));
      ref_n++;
    end
  endfunction

  // ------------------------------------------------------------------
  // One mclk slot
  // ------------------------------------------------------------------
  // A reset seen with the clock stopped still counts
  always @(negedge rst_n) begin
    since_rise = 0;
  end

  always @(posedge mclk) begin
    logic [3:0]  cmd;
    logic [13:0] a;
    logic [2:0]  b;
    longint      c0;
    bit          in_reset;
    bit          wr_now;
    bit          direct;
    logic [127:0] rdata;
    logic [3:0]   rvalid;

    slot++;
    c0 = 4 * slot;
    if (!rst_n) begin
      since_rise = 0;
      judge = armed;
      armed = 1;
    end else if (since_rise < 1000) begin
      since_rise++;
    end
    in_reset = !rst_n || (since_rise <= 3);

    // Outputs held in reset
    if (judge && in_reset) begin
      check(dfi_cs_n == 4'hF, $sformatf("%s: cs_n %b in reset", tag(), dfi_cs_n));
      check(dfi_wrdata_en == 4'h0, $sformatf("%s: wrdata_en %b in reset", tag(), dfi_wrdata_en));
      check(dfi_rddata_en == 4'h0, $sformatf("%s: rddata_en %b in reset", tag(), dfi_rddata_en));
      check(dfi_init_start == 1'b0, $sformatf("%s: init_start in reset", tag()));
      check(dfi_reset_n == 4'h0, $sformatf("%s: reset_n %b in reset", tag(), dfi_reset_n));
      check(dfi_cke == 4'h0, $sformatf("%s: cke %b in reset", tag(), dfi_cke));
      datapath_clear();
      device_reset();
      sched_prev = 0;
      ref_clk = 0;
      ref_n = 0;
      ref_next = 0;
      ref_due_n = 0;
      ref_dues.delete();
    end else if (judge) begin
      if (dfi_reset_n[0] !== 1'b1) begin
        device_reset();
      end
      wr_now = 0;
      direct = !sched_en() && ($realtime - m_dfictrl_time > 4.0 * mclk_period);
      for (int p = 0; p < 4; p++) begin
        cmd = {dfi_cs_n[p], dfi_ras_n[p], dfi_cas_n[p], dfi_we_n[p]};
        a = dfi_address[14*p +: 14];
        b = dfi_bank[3*p +: 3];
        if (dfi_cs_n[p] !== 1'b0) continue;
        need(dfi_reset_n[p] === 1'b1 && dfi_cke[p] === 1'b1, "command with reset_n or cke low", c0 + p);
        if (cmd == C_WR) wr_now = 1;
        command(c0 + p, p, cmd, a, b, direct && !run_command(p, cmd));
      end
      if (wr_now) last_wr_slot = slot;
      for (int p = 0; p < 4; p++) begin
        write_phase(c0 + p, p);
        read_phase(c0 + p, p);
      end
      static_checks(wr_now);
      refresh_account(c0);
      dcmd_timeouts();
      if (wr_exp.size() > 0 || rd_exp.size() > 0 || ret_q.size() > 0) begin
        dfi_owed_until[CH] = $realtime;
      end
    end

    // Read data of the next slot
    rdata = '0;
    rvalid = '0;
    for (int p = 0; p < 4; p++) begin
      longint x;
      x = c0 + 4 + p;
      if (ret_q.size() > 0 && ret_q[0].earliest <= x) begin
        if (ret_q[0].deadline <= x ||
            (!ret_slow[CH] && (gap_pct == 0 || $urandom_range(99) >= gap_pct))) begin
          chunk_t ch;
          ch = ret_q.pop_front();
          rdata[32*p +: 32] = ch.data;
          rvalid[p] = 1'b1;
          t_rddata_last = x;
        end
      end
    end
    dfi_rddata <= #1 rdata;
    dfi_rddata_valid <= #1 rvalid;

    // Initialisation handshake
    if (dfi_init_start === 1'b1 && !init_prev) begin
      init_timer = 20;
      dfi_init_complete <= #1 1'b0;
    end
    init_prev = (dfi_init_start === 1'b1);
    if (init_timer > 0) begin
      init_timer--;
      if (init_timer == 0) dfi_init_complete <= #1 1'b1;
    end
  end

endmodule
