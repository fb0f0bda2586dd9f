// ==========================================================================
// valerian_amc_tb.sv : top-level self-checking testbench
// ==========================================================================

module valerian_amc_tb;

  import amc_tb_pkg::*;
  import amc_tb_sb::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Readback outcomes
  localparam int RB_GRANT   = 0;
  localparam int RB_UNCAPT  = 1;
  localparam int RB_HOLD    = 2;
  localparam int RB_BUSY    = 3;

  // ------------------------------------------------------------------
  // Clocks and reset
  // ------------------------------------------------------------------
  logic    mclk = 1'b0;
  logic    aclk = 1'b0;
  logic    dclk = 1'b0;
  logic    rst_n = 1'b1;
  real     a_period = 16.0;
  real     d_period = 20.0;
  bit      aclk_run = 1;
  bit      dclk_run = 1;
  realtime m_edge;
  realtime a_edge;
  realtime d_edge;
  int      m_count;
  real     a_lead;
  bit      a_align;

  // ------------------------------------------------------------------
  // Ports of the design
  // ------------------------------------------------------------------
  logic [255:0] samp_data;
  logic         samp_valid;
  logic         trig_strobe;
  logic [4:0]   trig_offset;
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
  logic [127:0] dfi0_rddata;
  logic [3:0]   dfi0_rddata_valid;
  logic         dfi0_init_start;
  logic         dfi0_init_complete;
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
  logic [127:0] dfi1_rddata;
  logic [3:0]   dfi1_rddata_valid;
  logic         dfi1_init_start;
  logic         dfi1_init_complete;
  logic [63:0]  rb_data;
  logic         rb_valid;
  logic         rb_ready;
  logic         reg_req;
  logic         reg_we;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         reg_ack;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;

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

  // ------------------------------------------------------------------
  // Bench units
  // ------------------------------------------------------------------
  amc_tb_src u_src (
    .aclk        (aclk),
    .samp_data   (samp_data),
    .samp_valid  (samp_valid),
    .trig_strobe (trig_strobe),
    .trig_offset (trig_offset)
  );

  amc_tb_regs u_regs (
    .mclk      (mclk),
    .rst_n     (rst_n),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .reg_ack   (reg_ack)
  );

  amc_tb_sink u_sink (
    .dclk     (dclk),
    .rst_n    (rst_n),
    .rb_data  (rb_data),
    .rb_valid (rb_valid),
    .rb_ready (rb_ready)
  );

  amc_tb_dfi #(.CH(0)) u_dfi0 (
    .mclk              (mclk),
    .rst_n             (rst_n),
    .dfi_address       (dfi0_address),
    .dfi_bank          (dfi0_bank),
    .dfi_ras_n         (dfi0_ras_n),
    .dfi_cas_n         (dfi0_cas_n),
    .dfi_we_n          (dfi0_we_n),
    .dfi_cs_n          (dfi0_cs_n),
    .dfi_cke           (dfi0_cke),
    .dfi_odt           (dfi0_odt),
    .dfi_reset_n       (dfi0_reset_n),
    .dfi_wrdata_en     (dfi0_wrdata_en),
    .dfi_wrdata        (dfi0_wrdata),
    .dfi_wrdata_mask   (dfi0_wrdata_mask),
    .dfi_rddata_en     (dfi0_rddata_en),
    .dfi_rddata        (dfi0_rddata),
    .dfi_rddata_valid  (dfi0_rddata_valid),
    .dfi_init_start    (dfi0_init_start),
    .dfi_init_complete (dfi0_init_complete)
  );

  amc_tb_dfi #(.CH(1)) u_dfi1 (
    .mclk              (mclk),
    .rst_n             (rst_n),
    .dfi_address       (dfi1_address),
    .dfi_bank          (dfi1_bank),
    .dfi_ras_n         (dfi1_ras_n),
    .dfi_cas_n         (dfi1_cas_n),
    .dfi_we_n          (dfi1_we_n),
    .dfi_cs_n          (dfi1_cs_n),
    .dfi_cke           (dfi1_cke),
    .dfi_odt           (dfi1_odt),
    .dfi_reset_n       (dfi1_reset_n),
    .dfi_wrdata_en     (dfi1_wrdata_en),
    .dfi_wrdata        (dfi1_wrdata),
    .dfi_wrdata_mask   (dfi1_wrdata_mask),
    .dfi_rddata_en     (dfi1_rddata_en),
    .dfi_rddata        (dfi1_rddata),
    .dfi_rddata_valid  (dfi1_rddata_valid),
    .dfi_init_start    (dfi1_init_start),
    .dfi_init_complete (dfi1_init_complete)
  );

  // ------------------------------------------------------------------
  // Clock generators with independent start phases
  // ------------------------------------------------------------------
  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) begin
      mclk_period = text.atoreal();
    end
    #(1.3);
    forever begin
      #(mclk_period / 2.0);
      mclk = ~mclk;
      if (mclk) begin
        m_edge = $realtime;
        m_count++;
      end
    end
  end

  // +aclk_shift_ns delays aclk against the other clocks for a whole run.
  // Setting a_align stretches one low phase so that the next rising edge
  // comes a_lead ns before a rising mclk edge (after it, if negative).
  // Clearing aclk_run stops aclk low without moving its phase.
  initial begin
    string text;
    real shift;
    real half;
    realtime rise;
    realtime target;
    shift = 0.0;
    if ($value$plusargs("aclk_shift_ns=%s", text)) begin
      shift = text.atoreal();
    end
    #(5.7 + shift);
    forever begin
      half = a_period / 2.0;
      if (!aclk && a_align) begin
        rise = $realtime + half;
        target = m_edge - a_lead;
        while (target < rise) target += mclk_period;
        half += target - rise;
        a_align = 0;
      end
      #(half);
      if (aclk_run || aclk) begin
        aclk = ~aclk;
        if (aclk) a_edge = $realtime;
      end
    end
  end

  // dclk can be stopped low
  initial begin
    #(9.1);
    forever begin
      #(d_period / 2.0);
      if (dclk_run || dclk) begin
        dclk = ~dclk;
        if (dclk) d_edge = $realtime;
      end
    end
  end

  // ------------------------------------------------------------------
  // Run state
  // ------------------------------------------------------------------
  string       test_list;
  string       test_name;
  int          reset_gen;
  bit          rec_running;
  bit          trk_valid;
  int          rb_gen;

  // ------------------------------------------------------------------
  // Small helpers
  // ------------------------------------------------------------------
  task automatic wait_m(input int n);
    repeat (n) @(posedge mclk);
  endtask

  task automatic wait_a(input int n);
    repeat (n) @(posedge aclk);
  endtask

  // The mclk edge 0 to 4 ns after an aclk edge: a request posted here goes
  // out at the same phase of the two clocks in every repeat. At 12 ns and
  // 16 ns the phases repeat every 48 ns, so the search ends within four
  // edges; other periods take the sixteenth edge.
  task automatic align_to_aclk();
    int edges;
    edges = 0;
    do begin
      @(posedge mclk);
      edges++;
    end while ($realtime - a_edge >= 4.0 && edges < 16);
  endtask

  // Wait until an access posted now, behind n others posted with it,
  // acts at mclk edge act_edge. An access posted half a nanosecond after
  // edge e is taken at e + 1 and acts reg_ack_cycle - 1 edges later, and
  // each access before it takes reg_period() edges.
  task automatic wait_to_act(input int act_edge, input int n);
    while (m_count < act_edge - n * reg_period() - reg_ack_cycle) @(posedge mclk);
    #(0.5);
  endtask

  // The simulator copies a task into each of its callers, so the accesses
  // wait on reg_done alone: a wait on a condition with the caller's own
  // ticket would add one trigger a caller, all evaluated at every step.
  task automatic reg_wr(input logic [7:0] addr, input logic [31:0] data);
    int unsigned ticket;
    ticket = reg_post(1'b1, addr, data);
    while (reg_done < ticket) @(reg_done);
  endtask

  task automatic reg_rd(input logic [7:0] addr, output logic [31:0] data);
    int unsigned ticket;
    ticket = reg_post(1'b0, addr, 32'h0);
    while (reg_done < ticket) @(reg_done);
    data = reg_result[ticket];
    reg_result.delete(ticket);
  endtask

  // Poll a register until (value & mask) == want
  task automatic poll(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] want,
                      input real limit_ns, input string what, output logic [31:0] last);
    realtime t0;
    t0 = $realtime;
    last = 32'h0;
    forever begin
      reg_rd(addr, last);
      if ((last & mask) == want) break;
      if ($realtime - t0 > limit_ns) begin
        fail($sformatf("timeout after %0.0f ns waiting for %s (register %h = %h)", limit_ns, what, addr, last));
        break;
      end
      wait_m(8);
    end
  endtask

  // ------------------------------------------------------------------
  // Reset: asserted at any time, released away from every clock edge
  // ------------------------------------------------------------------
  function automatic bit edge_clear(realtime last, real period, bit running);
    realtime since;
    if (!running) return 1;
    since = $realtime - last;
    while (since >= period) since -= period;
    return (since > 1.5) && (period - since > 1.5);
  endfunction

  function automatic void reset_state();
    reset_gen++;
    mirror_reset();
    src_enable = 0;
    src_junk_valid = 0;
    rb_exp.delete();
    rd_exp0.delete();
    rd_exp1.delete();
    rd_active = 0;
    held_lo = 0;
    held_hi = 0;
    held_watch = 0;
    hold_code = HOLD_NONE;
    idle_mode = 0;
    after_stop = 0;
    trk[0].active = 0;
    trk[1].active = 0;
    trk_valid = 0;
    rec_running = 0;
  endfunction

  task automatic reset_assert();
    rst_n = 1'b0;
    reset_state();
  endtask

  task automatic reset_release();
    while (!(edge_clear(m_edge, mclk_period, 1) && edge_clear(a_edge, a_period, aclk_run) &&
             edge_clear(d_edge, d_period, dclk_run))) begin
      #(0.25);
    end
    rst_n = 1'b1;
  endtask

  // Reset with a register read held from inside it: the read must be
  // acknowledged in the cycle after the first mclk edge out of reset.
  task automatic reset_with_probe(input real low_ns);
    reset_assert();
    #(low_ns);
    reset_with_probe_release();
    wait_a(4);
  endtask

  // ------------------------------------------------------------------
  // DRAM initialisation over the register port
  // ------------------------------------------------------------------
  task automatic dcmd(input logic [3:0] cmd, input logic [2:0] bank, input logic [13:0] addr,
                      input bit ch0, input bit ch1);
    logic [31:0] st;
    poll(R_STATUS, 32'h200, 32'h0, 2000.0, "dcmd_busy = 0", st);
    reg_wr(R_DCMD, {6'b0, ch1, ch0, cmd, 1'b0, bank, 2'b00, addr});
    wait_m(6);
  endtask

  function automatic logic [13:0] mr0_value();
    logic [13:0] v;
    int cl_code;
    int wr_code;
    cl_code = 2 * (t_cl() - 4);
    wr_code = (t_wr() <= 8) ? t_wr() - 4 : t_wr() / 2;
    v = '0;
    v[6:4] = 3'(cl_code >> 1);
    v[2] = cl_code[0];
    v[8] = 1'b1;
    v[11:9] = 3'(wr_code);
    return v;
  endfunction

  // Timing registers written, then the DRAM brought up
  task automatic init_dram(input logic [31:0] t0, input logic [31:0] t1, input logic [31:0] t2,
                           input logic [31:0] dfit, input bit odt);
    logic [31:0] st;
    poll(R_STATUS, 32'h5, 32'h1, 20000.0, "stopped after the table clear", st);
    reg_wr(R_T0, t0);
    reg_wr(R_T1, t1);
    reg_wr(R_T2, t2);
    reg_wr(R_DFIT, dfit);
    dram_bringup(odt);
  endtask

  // DFI initialisation, mode registers and ZQ calibration from the
  // register mirror, then the scheduler on
  task automatic dram_bringup(input bit odt);
    logic [31:0] st;
    reg_wr(R_DFICTRL, 32'h3);
    wait_m(20);
    reg_wr(R_DFICTRL, 32'h7);
    poll(R_STATUS, 32'h180, 32'h180, 5000.0, "init_complete on both channels", st);
    reg_wr(R_DFICTRL, 32'h3);
    dcmd(C_MRS, 3'd2, 14'((t_cwl() - 5) << 3), 1, 1);
    dcmd(C_MRS, 3'd3, 14'h0, 1, 1);
    dcmd(C_MRS, 3'd1, 14'h0004, 1, 1);
    dcmd(C_MRS, 3'd0, mr0_value(), 1, 1);
    dcmd(C_ZQ, 3'd0, 14'h0400, 1, 1);
    poll(R_STATUS, 32'h200, 32'h0, 2000.0, "dcmd_busy = 0", st);
    wait_m(40);
    reg_wr(R_DFICTRL, odt ? 32'h1B : 32'h0B);
    wait_m(4);
  endtask

  // DRAM initialisation on the reset timings. DRAM_T0 to DFI_T reset to
  // the DDR3-800 set (ports and registers document, section 6.1), so a
  // driver may leave them unwritten; the scheduler's timer load values
  // must then come from the reset alone. The four registers are read
  // back, not written, and must hold their reset values.
  task automatic init_default();
    logic [31:0] st;
    logic [31:0] value;
    logic [7:0]  addrs[4] = '{R_T0, R_T1, R_T2, R_DFIT};
    logic [31:0] resets[4] = '{T0_RESET, T1_RESET, T2_RESET, DFIT_RESET};
    poll(R_STATUS, 32'h5, 32'h1, 20000.0, "stopped after the table clear", st);
    for (int i = 0; i < 4; i++) begin
      reg_rd(addrs[i], value);
      check(value == resets[i], $sformatf("register %h reads %h before the DRAM initialisation, reset value %h",
                                          addrs[i], value, resets[i]));
    end
    dram_bringup(0);
  endtask

  // ------------------------------------------------------------------
  // Records
  // ------------------------------------------------------------------
  task automatic start_record(input int segs, input int k, input int pre, input int post,
                              input int unsigned base, input bit drops_ok, input bit refuse_fifo);
    start_record_mode(segs, k, pre, post, base, drops_ok, refuse_fifo, 0);
  endtask

  task automatic start_record_mode(input int segs, input int k, input int pre, input int post,
                                   input int unsigned base, input bit drops_ok, input bit refuse_fifo,
                                   input bit single);
    logic [31:0] st;
    logic [31:0] value;
    reg_wr(R_GEOM, 32'((k << 8) | (segs - 1)));
    reg_wr(R_PRE, 32'(pre));
    reg_wr(R_POST, 32'(post));
    trk[0].start(segs, k, pre, post, base, drops_ok, refuse_fifo, single);
    trk[1].start(segs, k, pre, post, base, drops_ok, refuse_fifo, single);
    trk_valid = 1;
    src_enable = 0;
    src_junk_valid = 0;
    src_base = base;
    src_count = 0;
    src_limit = 32'hFFFF_FFFF;
    src_sched.delete();
    after_stop = 0;
    reg_wr(R_CTRL, single ? 32'h3 : 32'h1);
    poll(R_STATUS, 32'h2, 32'h2, 20000.0, "STATUS.running", st);
    rec_running = 1;
    wait_a(12);
    reg_rd(R_LAST, value);
    check(value == 0, $sformatf("LAST_SEG %h at record start", value));
    reg_rd(R_DROPS, value);
    check(value == 0, $sformatf("DROPS %0d at record start", value));
    reg_rd(R_REFUSED, value);
    check(value == 0, $sformatf("REFUSED %0d at record start", value));
  endtask

  // Wait until both channels have written every word sent so far
  task automatic wait_caught_up(input real limit_ns);
    realtime t0;
    t0 = $realtime;
    while (trk[0].next_rel + 3 < src_count || trk[1].next_rel + 3 < src_count) begin
      #(50);
      if ($realtime - t0 > limit_ns) begin
        fail($sformatf("DRAM writes behind the sample stream after %0.0f ns (%0d and %0d of %0d)",
                       limit_ns, trk[0].next_rel, trk[1].next_rel, src_count));
        break;
      end
    end
    wait_m(100);
    trk[0].check_tail();
    trk[1].check_tail();
  endtask

  task automatic wait_sent(input int unsigned n, input real limit_ns);
    realtime t0;
    t0 = $realtime;
    while (src_count < n) begin
      @(posedge aclk);
      if ($realtime - t0 > limit_ns) begin
        fail($sformatf("sample source stuck at word %0d of %0d", src_count, n));
        break;
      end
    end
    wait_a(2);
  endtask

  function automatic bit hyps_agree();
    amc_tb_hyp h0;
    amc_tb_hyp h1;
    h0 = trk[0].hyps[0];
    h1 = trk[1].hyps[0];
    if (trk[0].stored.size() != trk[1].stored.size()) return 0;
    if (h0.ev.size() != h1.ev.size()) return 0;
    foreach (trk[0].stored[i]) begin
      if (trk[0].stored[i] != trk[1].stored[i]) return 0;
    end
    foreach (h0.ev[i]) begin
      if (h0.ev[i] != h1.ev[i]) return 0;
    end
    return 1;
  endfunction

  // Stop, wait for STATUS.stopped and check the record
  task automatic stop_record(input bit clean);
    logic [31:0] st;
    logic [31:0] value;
    int unsigned n_ack;
    int unsigned n_stored;
    int unsigned n_stored1;
    realtime stop_time;
    bit refused_match;
    longint lost;
    if (clean) begin
      src_enable = 0;
      wait_a(4);
    end
    reg_wr(R_CTRL, 32'h0);
    n_ack = src_count;
    stop_time = $realtime;
    if (!clean) begin
      wait_a(40);
      src_enable = 0;
    end
    st = 32'h0;
    while (st[ST_STOPPED] == 1'b0 && $realtime - stop_time < 300000.0) begin
      reg_rd(R_STATUS, st);
    end
    check(st[ST_STOPPED] == 1'b1, "timeout waiting for STATUS.stopped");
    check(u_dfi0.wr_exp.size() == 0 && u_dfi1.wr_exp.size() == 0,
          "STATUS.stopped with write data still owed to the DFI");
    rec_running = 0;
    after_stop = 1;
    n_stored = trk[0].next_rel;
    n_stored1 = trk[1].next_rel;
    wait_m(40);

    // Both channels hold the same record
    check(hyps_agree(), $sformatf("channels disagree: %0d and %0d words stored, %0d and %0d segment events",
                                  trk[0].stored.size(), trk[1].stored.size(),
                                  trk[0].hyps[0].ev.size(), trk[1].hyps[0].ev.size()));
    check(trk[0].next_rel == n_stored && trk[1].next_rel == n_stored1, "words reached the DRAM after STATUS.stopped");
    check(trk[0].drops == trk[1].drops, $sformatf("channels dropped %0d and %0d words", trk[0].drops, trk[1].drops));
    // Counters and last segment: a clean stop may end on dropped words
    reg_rd(R_DROPS, value);
    if (clean) begin
      lost = longint'(trk[0].drops) + src_count - trk[0].next_rel;
      check(value == ((lost > 32'hFFFF) ? 32'hFFFF : 32'(lost)),
            $sformatf("DROPS %0d, bench counted %0d lost words and %0d unwritten at the end",
                      value, trk[0].drops, src_count - trk[0].next_rel));
      check(trk[0].drops_ok || trk[0].next_rel == src_count,
            $sformatf("stop drained %0d of %0d sent words", trk[0].next_rel, src_count));
    end else begin
      check(value == 32'(trk[0].drops), $sformatf("DROPS %0d, bench counted %0d lost words", value, trk[0].drops));
      check(trk[0].next_rel + 1 >= n_ack && trk[0].next_rel <= n_ack + 10,
            $sformatf("stop in traffic kept %0d words, %0d were sent before the stop was acknowledged",
                      trk[0].next_rel, n_ack));
    end
    reg_rd(R_REFUSED, value);
    refused_match = 0;
    foreach (trk[0].hyps[i]) begin
      if (value == 32'(trk[0].hyps[i].refused)) refused_match = 1;
    end
    check(refused_match, $sformatf("REFUSED %0d, bench counted %0d refused triggers", value, trk[0].hyps[0].refused));
    reg_rd(R_LAST, value);
    if (trk[0].hyps[0].ev.size() > 0) begin
      check(value == (32'h100 | 32'(trk[0].hyps[0].ev[$].seg)),
            $sformatf("LAST_SEG %h, last completed segment %0d", value, trk[0].hyps[0].ev[$].seg));
    end else begin
      check(value[8] == 1'b0, $sformatf("LAST_SEG %h with no segment completed", value));
    end
    $display("[%0t] record stopped: %0d words sent, %0d stored, %0d dropped, %0d segments completed, %0d triggers refused",
             $realtime, src_count, trk[0].stored.size(), trk[0].drops, trk[0].hyps[0].ev.size(),
             trk[0].hyps[0].refused);
  endtask

  // ------------------------------------------------------------------
  // Readback
  // ------------------------------------------------------------------
  function automatic int rb_predict(input int n, output event_t e);
    amc_tb_hyp h;
    e = '{default: 0};
    if (!trk_valid || !trk[0].event_of(n, e)) return RB_UNCAPT;
    if (rec_running) begin
      h = trk[0].hyps[0];
      if (n == h.c && !h.ended) return RB_HOLD;
      if (h.acc && n == (h.c + 1) % trk[0].segs && !(trk[0].single && h.c == trk[0].segs - 1)) return RB_HOLD;
    end
    return RB_GRANT;
  endfunction

  task automatic status_bits(input bit refused, input bit uncapt, input string what);
    logic [31:0] st;
    reg_rd(R_STATUS, st);
    check(st[ST_RB_REFUSED] == refused && st[ST_RB_UNCAPT] == uncapt,
          $sformatf("%s: STATUS %h, expected rb_refused %0d rb_uncaptured %0d", what, st, refused, uncapt));
  endtask

  // Expected output words and DRAM reads of a granted readback
  task automatic rb_expect(input int n, input event_t e, input logic [255:0] words[$]);
    int size;
    int total;
    int pos;
    int addr;
    size = 1 << trk[0].k;
    total = trk[0].pre + trk[0].post;
    u_sink.restart();
    rb_exp.delete();
    rb_word_time.delete();
    rb_got = 0;
    if (words.size() > 0) begin
      rb_exp = words;
    end else begin
      for (int i = 0; i < total; i++) begin
        rb_exp.push_back(trk[0].rb_word(e, i));
      end
    end
    rd_exp0.delete();
    rd_exp1.delete();
    for (int j = 0; j <= total; j++) begin
      pos = ((e.addr % size) - trk[0].pre + j) % size;
      if (pos < 0) pos += size;
      addr = n * size + pos;
      if (rd_exp0.exists(addr)) rd_exp0[addr]++;
      else rd_exp0[addr] = 1;
      if (rd_exp1.exists(addr)) rd_exp1[addr]++;
      else rd_exp1[addr] = 1;
    end
    rd_seen[0] = 0;
    rd_seen[1] = 0;
    rd_total = total + 1;
    held_lo = n * size;
    held_hi = (n + 1) * size;
    rd_active = 1;
  endtask

  task automatic hold_clear_later(input int gen);
    fork
      begin
        #(1000);
        if (rb_gen == gen) hold_code = HOLD_NONE;
      end
    join_none
  endtask

  // Request segment n and check the outcome; words overrides the bench's
  // own expectation (reference-model vectors). after_refused is the
  // STATUS.rb_refused expected once it ends (a later refused request).
  task automatic readback(input int n, input int want, input logic [255:0] words[$],
                          input bit after_refused, input string what);
    event_t e;
    int kind;
    int gen;
    kind = rb_predict(n, e);
    if (want == RB_BUSY) begin
      kind = want;
    end else if (want >= 0) begin
      check(kind == want, $sformatf("%s: bench predicts outcome %0d for segment %0d, scenario wants %0d",
                                    what, kind, n, want));
      kind = want;
    end
    gen = reset_gen;
    rb_gen++;
    $display("[%0t] readback of segment %0d (%s): expected outcome %s", $realtime, n, what,
             kind == RB_GRANT ? "granted" : kind == RB_UNCAPT ? "uncaptured" : kind == RB_HOLD ? "hold refused" : "busy");

    // Refused: only the status bits answer
    if (kind != RB_GRANT) begin
      if (kind == RB_HOLD) begin
        hold_seg = n;
        hold_code = HOLD_UNSURE;
      end
      reg_wr(R_RB, 32'h100 | 32'(n));
      #(1500);
      if (reset_gen != gen) return;
      status_bits(1, kind == RB_UNCAPT, what);
      if (kind == RB_HOLD) hold_clear_later(rb_gen);
      return;
    end

    // Granted: the readback unit of the bench runs it
    srv_n = n;
    srv_e = e;
    srv_words = words;
    srv_after_refused = after_refused;
    srv_what = what;
    srv_posted++;
    wait (srv_done == srv_posted);
  endtask

  // One granted readback, from the request to the last beat
  task automatic readback_granted(input int n, input event_t e, input logic [255:0] words[$],
                                  input bit after_refused, input string what);
    int gen;
    int total;
    realtime t0;
    real limit;
    logic [31:0] st;
    gen = reset_gen;
    total = trk[0].pre + trk[0].post;
    rb_expect(n, e, words);
    hold_seg = n;
    hold_code = HOLD_UNSURE;
    // the credit's start as release 1.1's port acted, moved by the cycles
    // the port has added since
    rb_req_time = $realtime + (reg_ack_cycle - 1) * mclk_period;
    reg_wr(R_RB, 32'h100 | 32'(n));
    t0 = $realtime;
    limit = 30000.0 + total * 8.0 * mclk_period * ((ready_pct < 100) ? 400.0 / ready_pct : 2.0);
    while ((rd_seen[0] == 0 || rd_seen[1] == 0) && reset_gen == gen && $realtime - t0 < limit) begin
      @(posedge mclk);
    end
    if (reset_gen != gen) return;
    if (rec_running) hold_code = HOLD_SURE;
    while (rd_seen[0] + 8 < rd_total && rd_seen[1] + 8 < rd_total && reset_gen == gen && $realtime - t0 < limit) begin
      @(posedge mclk);
    end
    if (reset_gen != gen) return;
    hold_code = HOLD_UNSURE;
    while ((rd_seen[0] < rd_total || rd_seen[1] < rd_total) && reset_gen == gen && $realtime - t0 < limit) begin
      @(posedge mclk);
    end
    if (reset_gen != gen) return;
    hold_clear_later(rb_gen);
    check(rd_seen[0] == rd_total && rd_seen[1] == rd_total,
          $sformatf("%s: %0d and %0d of %0d DRAM reads", what, rd_seen[0], rd_seen[1], rd_total));
    while (rb_got < total && reset_gen == gen && $realtime - t0 < limit) begin
      @(posedge mclk);
    end
    if (reset_gen != gen) return;
    check(rb_got == total, $sformatf("%s: %0d of %0d output words after %0.0f ns", what, rb_got, total, limit));
    #(600);
    if (reset_gen != gen) return;
    check(rb_exp.size() == 0 && rb_got == total, $sformatf("%s: %0d words delivered, %0d expected", what, rb_got, total));
    poll(R_STATUS, 32'h18, 32'h0, 3000.0, "rb_busy and rb_held clear after the readback", st);
    status_bits(after_refused, 0, what);
    if (!after_refused) begin
      reg_rd(R_RB, st);
      check(st == 32'(n), $sformatf("RB_CTRL reads %h after a request for segment %0d", st, n));
    end
    rd_active = 0;
    held_hi = 0;
    held_lo = 0;
  endtask

  int           srv_n;
  event_t       srv_e;
  logic [255:0] srv_words[$];
  bit           srv_after_refused;
  string        srv_what;
  int unsigned  srv_posted;
  int unsigned  srv_done;

  initial begin
    forever begin
      wait (srv_posted > srv_done);
      readback_granted(srv_n, srv_e, srv_words, srv_after_refused, srv_what);
      srv_done++;
    end
  end

  task automatic readback_auto(input int n, input string what);
    logic [255:0] none[$];
    readback(n, -1, none, 0, what);
  endtask

  task automatic readback_want(input int n, input int want, input string what);
    logic [255:0] none[$];
    readback(n, want, none, 0, what);
  endtask

  // Read back every segment of the stopped record
  task automatic readback_all(input int limit);
    for (int n = 0; n < trk[0].segs && n < limit; n++) begin
      readback_auto(n, "after stop");
    end
  endtask

  // ------------------------------------------------------------------
  // Refresh spacing from reset, with no traffic
  // ------------------------------------------------------------------
  // The first refresh falls due in the first slot with sched_en = 1 and
  // refresh n at n x tREFI tCK from it (specification, section 7.3). It
  // is counted in the slot that ends at or after its due clock and goes
  // out a fixed number of slots later, so with nothing else to do REF n
  // follows REF 0 by 4 x (ceil(n x tREFI / 4) - 1) tCK. tREFI = 61 tCK
  // is odd, so the due clocks take every phase, and tREFI - 4 has bit 2
  // clear.
  localparam int PROBE_REFI = 61;
  localparam int PROBE_REFS = 9;

  task automatic refresh_probe();
    realtime t0;
    longint expected;
    longint got;
    u_dfi0.ref_log.delete();
    u_dfi1.ref_log.delete();
    init_dram(T0_RESET, T1_RESET, {16'(PROBE_REFI), T2_RESET[15:0]}, DFIT_RESET, 0);
    t0 = $realtime;
    while ((u_dfi0.ref_log.size() < PROBE_REFS || u_dfi1.ref_log.size() < PROBE_REFS) &&
           $realtime - t0 < 5000.0) begin
      @(posedge mclk);
    end
    check(u_dfi0.ref_log.size() >= PROBE_REFS && u_dfi1.ref_log.size() >= PROBE_REFS,
          $sformatf("refresh probe: %0d and %0d REF in 5 us at tREFI %0d tCK",
                    u_dfi0.ref_log.size(), u_dfi1.ref_log.size(), PROBE_REFI));
    for (int n = 1; n < PROBE_REFS && n < u_dfi0.ref_log.size() && n < u_dfi1.ref_log.size(); n++) begin
      expected = 4 * ((longint'(n) * PROBE_REFI + 3) / 4 - 1);
      got = u_dfi0.ref_log[n] - u_dfi0.ref_log[0];
      check(got == expected, $sformatf("ch0: REF %0d at %0d tCK after the first, expected %0d (tREFI %0d)",
                                       n, got, expected, PROBE_REFI));
      got = u_dfi1.ref_log[n] - u_dfi1.ref_log[0];
      check(got == expected, $sformatf("ch1: REF %0d at %0d tCK after the first, expected %0d (tREFI %0d)",
                                       n, got, expected, PROBE_REFI));
    end

    // Scheduler off just after a refresh, so none is owed while it holds
    while (u_dfi0.ref_log.size() <= PROBE_REFS && $realtime - t0 < 10000.0) begin
      @(posedge mclk);
    end
    reg_wr(R_DFICTRL, 32'h0);
    wait_m(8);
  endtask

  // STATUS reads back to back until the readback server has finished one
  // more readback; each read with stopped = 1 is checked against the DFI
  // transfers in flight
  task automatic status_watch(input int unsigned done_target);
    logic [31:0] st;
    while (srv_done < done_target) begin
      reg_rd(R_STATUS, st);
    end
  endtask

  task automatic readback_watched(input int n, input string what);
    int unsigned target;
    target = srv_done + 1;
    fork
      readback_auto(n, what);
      status_watch(target);
    join
  endtask

  // ------------------------------------------------------------------
  // Run: workload
  // ------------------------------------------------------------------
  task automatic run_workload();
    logic [31:0] value;
    realtime idle_start;
    realtime idle_end;
    real per_word;
    int m0;
    int offsets[5] = '{7, 19, 31, 0, 13};
    init_default();
    start_record(4, 10, 100, 500, 0, 1, 0);
    for (int i = 0; i < 9; i++) begin
      src_sched[150 + 650 * i] = offsets[i % 5];
    end
    src_limit = 5400;
    src_valid_pct = 100;
    src_enable = 1;

    // Readback of segment 0 while segment 1 is written
    wait_sent(900, 40000.0);
    check(trk[0].hyps[0].ev.size() >= 1, "segment 0 not complete at word 900");
    readback_want(0, RB_GRANT, "held segment during full-rate acquisition");
    check(src_count < src_limit, "acquisition ended before the readback did");

    // Rate over 512 words while acquiring
    m0 = 8;
    if (rb_word_time.size() >= m0 + 513) begin
      per_word = (rb_word_time[m0 + 512] - rb_word_time[m0]) / 512.0 / mclk_period;
      $display("FIGURE readback_mclk_per_word %0.2f", per_word);
      $display("FIGURE full_start_ns %0.0f", rb_word_time[m0]);
      $display("FIGURE full_end_ns %0.0f", rb_word_time[m0 + 512]);
    end else begin
      fail($sformatf("readback delivered %0d words, 521 needed for the rate", rb_word_time.size()));
    end

    // Stop and figures of the record
    wait_sent(src_limit, 60000.0);
    stop_record(1);
    reg_rd(R_DROPS, value);
    $display("FIGURE ingress_drops %0d", value);
    check(trk[0].hyps[0].refused >= 4, $sformatf("%0d triggers refused while segment 0 was held, 4 expected",
                                                  trk[0].hyps[0].refused));
    readback_want(0, RB_UNCAPT, "segment overwritten by the next pass");

    // Idle: refresh and register reads only
    wait_m(100);
    idle_mode = 1;
    idle_start = $realtime;
    while ($realtime - idle_start < 24000.0) begin
      reg_rd(R_STATUS, value);
      check(value[1:0] == 2'b01, $sformatf("STATUS %h in the idle window", value));
      #(1000);
    end
    idle_end = $realtime;
    idle_mode = 0;
    $display("FIGURE idle_start_ns %0.0f", idle_start);
    $display("FIGURE idle_end_ns %0.0f", idle_end);
  endtask

  // ------------------------------------------------------------------
  // Run: trigger rules
  // ------------------------------------------------------------------
  task automatic run_triggers();
    init_default();
    start_record(16, 5, 4, 8, 0, 0, 0);
    src_noise = 1;

    // Pre-fill, offset 0, a second strobe in the segment
    src_sched[2] = 5;
    src_sched[4] = 0;
    src_sched[6] = 9;

    // Exactly at the pre-fill with offset 31
    src_sched[16] = 3;
    src_sched[17] = 31;

    // Back to back: a strobe on every word
    for (int i = 26; i <= 250; i++) begin
      src_sched[i] = i % 32;
    end

    // A long segment wraps before its trigger
    src_sched[331] = 31;
    src_sched[340] = 0;
    for (int i = 360; i < 560; i += 20) begin
      src_sched[i] = (i / 20) % 32;
    end
    src_limit = 600;
    src_valid_pct = 100;
    src_enable = 1;
    wait_sent(331, 20000.0);
    src_valid_pct = 65;
    wait_sent(600, 40000.0);
    stop_record(1);
    readback_all(16);
    wrap_phase();
  endtask

  // ------------------------------------------------------------------
  // Readback that wraps in its segment, high in the address space
  // ------------------------------------------------------------------
  // 256 segments of 2^10 words, pre 8, post 1; a trigger on the ninth
  // word of each segment ends it after 10 stored words, and the next
  // starts 12 positions on (section 5.2). Segments 169 and 170 have
  // address bit 17 set in their bases (0x2A400, 0x2A800). Segment 170
  // starts at position 1016 and its trigger falls on position 0, so its
  // first read position, 8 words before the trigger, wraps to 1016.
  task automatic wrap_phase();
    src_noise = 0;
    src_valid_pct = 100;
    start_record(256, 10, 8, 1, 32'h40_0000, 0, 0);
    for (int n = 0; n <= 170; n++) begin
      src_sched[10 * n + 8] = (5 * n) % 32;
    end
    src_limit = 10 * 170 + 10;
    src_enable = 1;
    wait_sent(src_limit, 60000.0);
    stop_record(1);
    check(trk[0].hyps[0].ev.size() == 171, $sformatf("wrap record completed %0d segments, 171 expected",
                                                     trk[0].hyps[0].ev.size()));
    readback_want(170, RB_GRANT, "segment 170, reads wrapping in the segment");
    readback_want(169, RB_GRANT, "segment 169, no wrap");
  endtask

  // ------------------------------------------------------------------
  // Run: refusals for event FIFO room (pre 0, post 1, slow refresh)
  // ------------------------------------------------------------------
  task automatic run_refusals();
    logic [31:0] value;
    init_dram(T0_RESET, T1_RESET, {T2_RESET[31:16], 16'd511}, DFIT_RESET, 0);
    start_record(256, 16, 0, 1, 0, 1, 1);
    for (int i = 0; i < 3000; i++) begin
      src_sched[i] = $urandom_range(31);
    end
    src_limit = 3064;
    src_enable = 1;
    wait_sent(src_limit, 80000.0);
    stop_record(1);
    reg_rd(R_REFUSED, value);
    check(value > 0, "no trigger refused with pre 0, post 1 and tRFC 511");
    readback_auto(0, "lowest segment");
    readback_auto(1, "after stop");
    readback_auto(2, "segment base with address bit 17");
    readback_auto(3, "segment base with address bits 17 and 16");
    readback_auto(127, "middle segment");
    readback_auto(128, "middle segment");
    readback_auto(254, "high segment");
    readback_auto(255, "highest segment");
    readback_auto(trk[0].hyps[0].ev[$].seg, "last completed segment");
  endtask

  // ------------------------------------------------------------------
  // Run: held segment, hold refusals, segment wrap
  // ------------------------------------------------------------------
  task automatic run_hold();
    logic [255:0] none[$];
    logic [31:0] timings;
    realtime t0;
    bit found;
    int n;
    init_dram(T0_RESET, T1_RESET, {T2_RESET[31:16], 16'd240}, DFIT_RESET, 0);
    start_record(4, 6, 8, 20, 0, 1, 0);

    // Segments of 31 words: trigger 10 words in, 20 after
    for (int i = 0; i < 5; i++) begin
      src_sched[31 * i + 10] = (7 * i) % 32;
    end
    src_limit = 140;
    src_enable = 1;
    wait_sent(140, 20000.0);
    wait_caught_up(20000.0);

    // Second pass in segment 0 with its trigger accepted
    readback_want(1, RB_HOLD, "next segment after an accepted trigger");
    readback_want(0, RB_UNCAPT, "segment being written, entry invalid");
    readback_want(2, RB_GRANT, "complete segment while paused");

    // Cross into segment 1 while both channels refresh
    src_limit = 152;
    wait_sent(152, 20000.0);
    wait_caught_up(20000.0);
    t0 = $realtime;
    found = 0;
    while (!found && $realtime - t0 < 30000.0) begin
      @(posedge mclk);
      found = ($realtime - ref_time[0] < 40.0) && ($realtime - ref_time[1] < 40.0);
    end
    check(found, "no refresh on both channels together within 30 us");
    src_limit = 160;
    wait_sent(160, 2000.0);
    readback_want(1, RB_HOLD, "segment being written, entry still valid");
    wait_caught_up(20000.0);

    // Hold a segment two ahead and strobe every word
    n = (trk[0].hyps[0].c + 2) % 4;
    for (int i = 160; i < 900; i++) begin
      src_sched[i] = i % 32;
    end
    src_limit = 900;
    fork
      readback(n, RB_GRANT, none, 1, "held segment with triggers on every word");
      begin
        #(400);
        src_enable = 1;
        #(400);
        readback_want((n + 1) % 4, RB_BUSY, "request while a readback runs");
      end
    join
    wait_sent(900, 40000.0);
    stop_record(1);
    check(trk[0].hyps[0].refused > 0, "no trigger refused while its segment end would enter the held segment");
    readback_auto((n + 3) % 4, "after stop");

    // A long tRCD keeps each bank open for at least four slots after its
    // ACT, and tRC = tRAS + tRP = 8 tCK lets the next ACT follow after
    // two: a run queued behind another on the same bank (a write after
    // the last read of a group, or a group that starts on the bank being
    // written) must wait for the auto-precharge and tRP, not for tRC.
    // CL 5, CWL 5, tRCD 13, tRP 3, tRAS 5, tRC 8
    timings = {2'b0, 6'd8, 2'b0, 6'd5, 4'd3, 4'd13, 4'd5, 4'd5};
    timing_phase(timings, T2_RESET, DFIT_RESET, 32'h30_0000, "tRCD 13, tRC 8");
    hold_edge_phase();
  endtask

  // ------------------------------------------------------------------
  // Hold at the edge of an accepted trigger
  // ------------------------------------------------------------------
  // The hold protocol model's counterexample (specification, section
  // 6.3): a trigger accepted at the edge where the ingress first sees a
  // hold request must make the hold refused, and a trigger after it is
  // refused. Three segments of 2^5 words, pre 4, post 4: segments 0 and 1
  // complete, segment 2 fills circularly past its pre-fill, and a request
  // for segment 0 meets one trigger strobe 0 to 9 aclk cycles after the
  // request's acknowledgement, one record a delay. A grant and writing
  // that enters segment 0 must never both happen.
  task automatic hold_edge_phase();
    int granted;
    int refused;
    bit held;
    granted = 0;
    refused = 0;
    for (int d = 0; d <= 9; d++) begin
      hold_edge_record(d, held);
      if (held) granted++;
      else refused++;
    end
    check(granted > 0 && refused > 0,
          $sformatf("trigger-edge sweep: %0d holds granted, %0d refused; the sweep missed the request edge",
                    granted, refused));
  endtask

  // One record, one request for segment 0, one strobe d cycles after it
  task automatic hold_edge_record(input int d, output bit held);
    logic [255:0] none[$];
    logic [31:0] st;
    logic [31:0] value;
    event_t e;
    int total;
    int events_before;
    bit busy;
    bit ended;
    bit entered;
    string hold_text;
    string seg_text;
    realtime t0;
    start_record(3, 5, 4, 4, 32'h50_0000 + 32'(d) * 32'h1_0000, 0, 0);

    // Segments 0 and 1 end at words 8 and 17; segment 2 is pre-filled
    src_sched[4] = (3 * d + 1) % 32;
    src_sched[13] = (5 * d + 7) % 32;
    src_valid_pct = 100;
    src_noise = 0;
    src_enable = 1;
    wait_sent(40, 5000.0);
    wait_m(40);
    events_before = trk[0].hyps[0].ev.size();
    check(events_before == 2 && trk[0].hyps[0].c == 2,
          $sformatf("trigger edge %0d: %0d segments complete before the request, 2 expected", d, events_before));
    check(rb_predict(0, e) == RB_GRANT, $sformatf("trigger edge %0d: segment 0 not ready for a readback", d));

    // Expected reads and words if granted; each word may see the hold
    total = trk[0].pre + trk[0].post;
    rb_expect(0, e, none);
    hold_seg = 0;
    hold_code = HOLD_UNSURE;
    held_watch = 0;
    rb_gen++;

    // Request at a fixed clock phase, strobe d aclk cycles after its
    // acknowledgement, STATUS read back to back meanwhile
    held = 0;
    busy = 0;
    ended = 0;
    align_to_aclk();
    reg_wr(R_RB, 32'h100);
    fork
      begin
        wait_a(d);
        #(1.0);
        src_sched[int'(src_count)] = (7 * d + 3) % 32;
      end
      begin
        t0 = $realtime;
        while (!ended && $realtime - t0 < 30000.0) begin
          reg_rd(R_STATUS, st);
          if (st[ST_RB_HELD]) begin
            held = 1;
            held_watch = 1;
          end
          if (st[ST_RB_BUSY]) busy = 1;
          ended = busy && !st[ST_RB_BUSY];
        end
      end
    join
    check(ended, $sformatf("trigger edge %0d: readback request not over after 30 us", d));
    held_watch = 0;
    wait_m(40);
    entered = trk[0].hyps[0].ev.size() > events_before;

    // Never both: a grant and writing that entered segment 0
    check(!(held && entered),
          $sformatf("trigger edge %0d: segment 0 held (STATUS.rb_held = 1) and writing entered it", d));
    if (held) begin
      check(rd_seen[0] == rd_total && rd_seen[1] == rd_total,
            $sformatf("trigger edge %0d: %0d and %0d of %0d DRAM reads", d, rd_seen[0], rd_seen[1], rd_total));
      check(rb_got == total && rb_exp.size() == 0,
            $sformatf("trigger edge %0d: %0d of %0d readback words", d, rb_got, total));
      status_bits(0, 0, $sformatf("trigger edge %0d, hold granted", d));
      reg_rd(R_REFUSED, value);
      check(value == 1, $sformatf("trigger edge %0d: REFUSED %0d with the hold granted, 1 expected", d, value));
    end else begin
      check(rd_seen[0] == 0 && rd_seen[1] == 0 && rb_got == 0,
            $sformatf("trigger edge %0d: hold refused but %0d reads and %0d words", d, rd_seen[0], rb_got));
      check(entered, $sformatf("trigger edge %0d: hold refused but no trigger ended segment 2", d));
      status_bits(1, 0, $sformatf("trigger edge %0d, hold refused", d));
      reg_rd(R_REFUSED, value);
      check(value == 0, $sformatf("trigger edge %0d: REFUSED %0d with the hold refused, 0 expected", d, value));
    end
    if (held) hold_text = "granted";
    else hold_text = "refused";
    if (entered) seg_text = "ended into segment 0";
    else seg_text = "still written";
    $display("[%0t] trigger %0d aclk cycles after the request: hold %s, segment 2 %s",
             $realtime, d, hold_text, seg_text);

    // Bench state back to idle, then a clean stop
    rd_active = 0;
    held_lo = 0;
    held_hi = 0;
    rb_exp.delete();
    hold_code = HOLD_NONE;
    stop_record(1);
  endtask

  // ------------------------------------------------------------------
  // Run: display back-pressure, read-data gaps, other DRAM timings
  // ------------------------------------------------------------------
  task automatic run_backpressure();
    logic [31:0] t0;
    logic [31:0] t1;
    logic [31:0] dfit;
    // CL 8, CWL 6, tRCD 7, tRP 7, tRAS 20, tRC 27
    t0 = {2'b0, 6'd27, 2'b0, 6'd20, 4'd7, 4'd7, 4'd6, 4'd8};
    // tWR 8, tWTR 6, tRTP 5, tRRD 5, tFAW 24
    t1 = {2'b0, 6'd24, 5'b0, 3'd5, 1'b0, 3'd5, 1'b0, 3'd6, 3'b0, 5'd8};
    // tphy_wrlat 13, trddata_en 5, tphy_rdlat 20
    dfit = {11'b0, 5'd20, 3'b0, 5'd5, 3'b0, 5'd13};
    init_dram(t0, t1, T2_RESET, dfit, 1);
    gap_pct = 40;
    rd_lat = 9;
    ready_pct = 45;
    start_record(8, 7, 30, 60, 0, 1, 0);
    for (int i = 0; i < 30; i++) begin
      src_sched[100 + 130 * i] = (11 * i) % 32;
    end
    src_valid_pct = 80;
    src_limit = 400;
    src_enable = 1;
    wait_sent(400, 20000.0);
    wait_caught_up(20000.0);
    src_limit = 1400;
    fork
      readback_want(1, RB_GRANT, "random ready during acquisition");
      begin
        #(300);
        src_enable = 1;
      end
    join
    wait_sent(1400, 60000.0);
    stop_record(1);
    readback_auto(3, "random ready after stop");
    readback_auto(5, "random ready after stop");

    // tRAS + tRP = tRC = 40 tCK, a multiple of 4, so a REF behind a run
    // waits exactly for that span; CL 11 with CWL 5 gives a read-to-write
    // turnaround of 12 tCK; tREFI = 600 tCK puts many REFs behind runs.
    // CL 11, CWL 5, tRCD 5, tRP 5, tRAS 35, tRC 40
    t0 = {2'b0, 6'd40, 2'b0, 6'd35, 4'd5, 4'd5, 4'd5, 4'd11};
    // tphy_wrlat 16, trddata_en 8, tphy_rdlat 31
    dfit = {11'b0, 5'd31, 3'b0, 5'd8, 3'b0, 5'd16};
    timing_phase(t0, {16'd600, T2_RESET[15:0]}, dfit, 32'h20_0000, "tRAS + tRP and CL 11");
    faw_phase();
  endtask

  // ------------------------------------------------------------------
  // Other DRAM timings while reads and writes interleave
  // ------------------------------------------------------------------
  // The scheduler goes off (and the DRAM into reset) before the timings
  // change, as the specification asks. A record at 85% input rate runs
  // with a readback of segment 1, then a readback of segment 2 after the
  // stop has STATUS read back to back. Channel 1 returns read data only
  // at tphy_rdlat, channel 0 after 9 tCK, so STATUS.stopped is read while
  // only channel 1 still waits for data.
  task automatic timing_phase(input logic [31:0] t0, input logic [31:0] t2, input logic [31:0] dfit,
                              input int unsigned base, input string what);
    reg_wr(R_DFICTRL, 32'h0);
    wait_m(8);
    gap_pct = 0;
    rd_lat = 9;
    ready_pct = 100;
    ret_slow[1] = 1;
    init_dram(t0, T1_RESET, t2, dfit, 0);
    start_record(8, 7, 30, 60, base, 1, 0);
    for (int i = 0; i < 12; i++) begin
      src_sched[100 + 130 * i] = (7 * i + 3) % 32;
    end
    src_valid_pct = 85;
    src_limit = 400;
    src_enable = 1;
    wait_sent(400, 20000.0);
    wait_caught_up(20000.0);

    // Reads and writes interleaved
    src_limit = 1200;
    fork
      readback_want(1, RB_GRANT, {what, " during acquisition"});
      begin
        #(300);
        src_enable = 1;
      end
    join
    wait_sent(1200, 60000.0);
    stop_record(1);
    readback_watched(2, {what, ", STATUS watched, channel 1 slow"});
    ret_slow[1] = 0;
  endtask

  // ------------------------------------------------------------------
  // Four-activate window at its largest setting
  // ------------------------------------------------------------------
  // tFAW = 63 tCK, the largest value DRAM_T1 holds, with the other
  // timings at reset. At full rate a word comes every 1.33 slots. Runs of
  // four words put an ACT every 5.3 slots, five in about 21 slots (85 tCK),
  // and a backlog is held to one run in four data slots, five ACTs in about
  // 16 slots: the window is hardly met. Segments of pre 0 and post 1 store
  // two words, and the next segment starts on the next bank (specification,
  // sections 5.2 and 5.3): an ACT is then due every 2.7 slots, five in
  // about 11 slots (43 tCK), so the window holds ACTs back. tRRD stays
  // 4 tCK, which lets an ACT follow one in the next slot: the window alone
  // decides there. The DRAM models hold every ACT to the programmed tFAW.
  // The timings change with the scheduler off (ports and registers
  // document, section 6.2); this is the run's last phase. The last 40 words
  // carry no strobe, so their addresses settle which triggers were refused.
  task automatic faw_phase();
    logic [31:0] t1;
    t1 = {2'b0, 6'd63, T1_RESET[23:0]};
    reg_wr(R_DFICTRL, 32'h0);
    wait_m(8);
    init_dram(T0_RESET, t1, T2_RESET, DFIT_RESET, 0);
    faw_bound = '{0, 0};
    start_record(64, 5, 0, 1, 32'h30_0000, 1, 1);
    for (int i = 0; i < 360; i++) begin
      src_sched[i] = (3 * i) % 32;
    end
    src_valid_pct = 100;
    src_limit = 400;
    src_enable = 1;
    wait_sent(400, 40000.0);
    stop_record(1);
    $display("[%0t] tFAW %0d: %0d and %0d ACTs within a slot of the window's end", $realtime,
             t_faw(), faw_bound[0], faw_bound[1]);
    // without ACTs at the window's end the phase would test nothing
    check(faw_bound[0] >= 10 && faw_bound[1] >= 10,
          $sformatf("tFAW %0d reached by %0d and %0d ACTs, 10 on each channel expected",
                    t_faw(), faw_bound[0], faw_bound[1]));
    readback_auto(trk[0].hyps[0].ev[$].seg, "last segment written under tFAW 63");
  endtask

  // ------------------------------------------------------------------
  // Run: stop in traffic, remembered and cancelled starts, second record
  // ------------------------------------------------------------------
  task automatic run_restart();
    logic [31:0] st;
    logic [255:0] none[$];
    init_default();
    start_record(4, 6, 5, 40, 0, 0, 0);
    for (int i = 0; i < 12; i++) begin
      src_sched[20 + 50 * i] = (5 * i) % 32;
    end
    src_enable = 1;
    wait_sent(470, 20000.0);
    stop_record(0);

    // Settings written now act at the next record only
    reg_wr(R_GEOM, 32'((5 << 8) | 7));
    reg_wr(R_PRE, 32'd3);
    reg_wr(R_POST, 32'd6);

    // Start cancelled during a readback
    fork
      readback_want(2, RB_GRANT, "old record while a start is cancelled");
      begin
        wait_m(60);
        reg_wr(R_CTRL, 32'h1);
        reg_rd(R_STATUS, st);
        check(st[ST_RUNNING] == 1'b0, "record started while a readback ran");
        reg_wr(R_CTRL, 32'h0);
      end
    join
    wait_m(400);
    reg_rd(R_STATUS, st);
    check(st[1:0] == 2'b01, $sformatf("cancelled start: STATUS %h", st));

    // Start remembered during a readback; a request while it waits
    fork
      readback(3, RB_GRANT, none, 1, "old record while a start waits");
      begin
        wait_m(60);
        reg_wr(R_CTRL, 32'h1);
        reg_rd(R_STATUS, st);
        check(st[ST_RUNNING] == 1'b0, "record started while a readback ran");
        readback_want(0, RB_BUSY, "request while a start waits");
      end
    join
    poll(R_STATUS, 32'h2, 32'h2, 20000.0, "remembered start", st);

    // Second record: the table holds only its own segments
    trk[0].start(8, 5, 3, 6, 32'h10_0000, 0, 0, 0);
    trk[1].start(8, 5, 3, 6, 32'h10_0000, 0, 0, 0);
    rec_running = 1;
    after_stop = 0;
    src_base = 32'h10_0000;
    src_count = 0;
    src_sched.delete();
    for (int i = 0; i < 20; i++) begin
      src_sched[5 + 12 * i] = (3 * i) % 32;
    end
    src_limit = 30;
    wait_a(12);
    src_enable = 1;
    wait_sent(30, 10000.0);
    wait_caught_up(10000.0);
    readback_want(3, RB_UNCAPT, "segment valid only in the earlier record");
    src_limit = 200;
    wait_sent(200, 20000.0);
    stop_record(1);
    readback_all(8);
    early_stop_phase();
  endtask

  // ------------------------------------------------------------------
  // Stop in the first cycles of a record
  // ------------------------------------------------------------------
  // The event protocol model's counterexample (specification, section
  // 6.3): the previous record's stop acknowledgement is still 1 when a
  // record starts, and a stop written then must not read as stopped.
  // CTRL.run = 0 follows the run write's acknowledgement by 0 to 6 mclk
  // cycles, one record a delay, with samples at full rate throughout.
  // The record after the last one is an ordinary record.
  task automatic early_stop_phase();
    for (int d = 0; d <= 6; d++) begin
      early_stop_record(d);
    end
    start_record(4, 5, 4, 8, 32'h28_0000, 0, 0);
    for (int i = 0; i < 6; i++) begin
      src_sched[6 + 16 * i] = (11 * i + 2) % 32;
    end
    src_limit = 100;
    src_enable = 1;
    wait_sent(100, 10000.0);
    stop_record(1);
    readback_all(4);
  endtask

  // One record stopped d cycles after its run write was acknowledged.
  // The words taken show only in the DRAM: the samples come on every
  // aclk cycle, so the ingress takes one unbroken run of them, and a word
  // taken and lost shows as a gap, as a write after STATUS.stopped, as a
  // stale word at the next record's start, or as a run that ends before
  // the stop.
  task automatic early_stop_record(input int d);
    logic [31:0] st;
    logic [31:0] value;
    int unsigned base;
    int unsigned n_ack;
    int unsigned n_stored;
    int unsigned first;
    realtime t0;
    bit stopped;
    base = 32'h20_0000 + 32'(d) * 32'h1_0000;

    // Four segments of 2^5 words, pre 4, post 8, no trigger
    reg_wr(R_GEOM, 32'((5 << 8) | 3));
    reg_wr(R_PRE, 32'd4);
    reg_wr(R_POST, 32'd8);

    // A cancelled start runs the table clear now, so the next run write
    // starts the record in its own cycle
    reg_wr(R_CTRL, 32'h1);
    reg_wr(R_CTRL, 32'h0);
    reg_rd(R_STATUS, st);
    check(st[ST_CLEARING] == 1'b1, $sformatf("early stop %0d: STATUS %h, no clear after a cancelled start", d, st));
    poll(R_STATUS, 32'h5, 32'h1, 20000.0, "table clear before an early stop", st);

    // Samples at full rate before and through the record
    trk[0].start(4, 5, 4, 8, base, 0, 0, 0);
    trk[1].start(4, 5, 4, 8, base, 0, 0, 0);
    trk[0].free_start = 1;
    trk[1].free_start = 1;
    trk_valid = 1;
    src_sched.delete();
    src_base = base;
    src_count = 0;
    src_limit = 32'hFFFF_FFFF;
    src_valid_pct = 100;
    src_noise = 0;
    after_stop = 0;
    src_enable = 1;
    wait_a(4);

    // Run, then stop after d cycles
    reg_wr(R_CTRL, 32'h1);
    wait_m(d);
    reg_wr(R_CTRL, 32'h0);
    n_ack = src_count;

    // STATUS back to back until stopped
    t0 = $realtime;
    stopped = 0;
    while (!stopped && $realtime - t0 < 20000.0) begin
      reg_rd(R_STATUS, st);
      check(st[ST_CLEARING] == 1'b0, $sformatf("early stop %0d: STATUS %h, the start waited for a clear", d, st));
      stopped = st[ST_STOPPED];
    end
    check(stopped, $sformatf("early stop %0d: STATUS.stopped not seen within 20 us", d));
    check(u_dfi0.wr_exp.size() == 0 && u_dfi1.wr_exp.size() == 0,
          $sformatf("early stop %0d: STATUS.stopped with write data still owed to the DFI", d));
    after_stop = 1;
    n_stored = trk[0].stored.size();

    // Stopped stays 1 and no word reaches the DRAM after it
    repeat (40) begin
      reg_rd(R_STATUS, st);
      check(st[ST_STOPPED] == 1'b1, $sformatf("early stop %0d: STATUS %h, stopped fell again", d, st));
    end
    src_enable = 0;
    wait_m(20);
    check(trk[0].stored.size() == n_stored && trk[1].stored.size() == n_stored,
          $sformatf("early stop %0d: words reached the DRAM after STATUS.stopped", d));
    check(hyps_agree(), $sformatf("early stop %0d: channels stored %0d and %0d words",
                                  d, trk[0].stored.size(), trk[1].stored.size()));

    // One unbroken run of words, up to the stop if it began before it
    reg_rd(R_DROPS, value);
    check(value == 0 && trk[0].drops == 0 && trk[1].drops == 0,
          $sformatf("early stop %0d: DROPS %0d, bench counted %0d and %0d lost words",
                    d, value, trk[0].drops, trk[1].drops));
    first = (n_stored > 0) ? trk[0].stored[0] - base : 0;
    if (n_stored > 0 && first < n_ack) begin
      check(trk[0].next_rel + 1 >= n_ack,
            $sformatf("early stop %0d: words %0d to %0d stored, %0d were sent before the stop was acknowledged",
                      d, first, trk[0].next_rel - 1, n_ack));
    end

    // Counters of the short record
    reg_rd(R_LAST, value);
    check(value == 0, $sformatf("early stop %0d: LAST_SEG %h after a record without a segment", d, value));
    reg_rd(R_CTRL, value);
    check(value == 0, $sformatf("early stop %0d: CTRL %h", d, value));
    $display("[%0t] early stop %0d cycles after the run acknowledgement: %0d words stored, %0d sent before the stop",
             $realtime, d, n_stored, n_ack);
  endtask

  // ------------------------------------------------------------------
  // Run: overflow by slow refresh
  // ------------------------------------------------------------------
  task automatic run_overflow();
    logic [31:0] value;
    refresh_probe();
    init_dram(T0_RESET, T1_RESET, {16'd1000, 16'd511}, DFIT_RESET, 0);
    start_record(8, 8, 20, 100, 0, 1, 1);
    for (int i = 0; i < 20; i++) begin
      src_sched[60 + 150 * i] = (9 * i) % 32;
    end
    src_limit = 2400;
    src_enable = 1;
    wait_sent(src_limit, 60000.0);
    stop_record(1);
    reg_rd(R_DROPS, value);
    check(value > 0, "no word dropped with refresh taking half the slots");
    readback_auto(trk[0].hyps[0].ev.size() > 0 ? trk[0].hyps[0].ev[0].seg : 0, "after overflow");
    readback_auto(trk[0].hyps[0].ev.size() > 1 ? trk[0].hyps[0].ev[$].seg : 1, "after overflow");
  endtask

  // ------------------------------------------------------------------
  // Run: every register, reserved addresses, direct commands
  // ------------------------------------------------------------------
  task automatic check_rw(input logic [7:0] addr, input logic [31:0] mask, input logic [31:0] reset_value);
    logic [31:0] value;
    logic [31:0] pattern;
    reg_rd(addr, value);
    check(value == reset_value, $sformatf("register %h resets to %h, expected %h", addr, value, reset_value));
    pattern = $urandom();
    reg_wr(addr, pattern);
    reg_rd(addr, value);
    check(value == (pattern & mask), $sformatf("register %h reads %h after writing %h", addr, value, pattern));
    reg_wr(addr, ~pattern);
    reg_rd(addr, value);
    check(value == (~pattern & mask), $sformatf("register %h reads %h after writing %h", addr, value, ~pattern));
    reg_wr(addr, reset_value);
  endtask

  task automatic check_ro(input logic [7:0] addr);
    logic [31:0] first;
    logic [31:0] second;
    reg_rd(addr, first);
    reg_wr(addr, $urandom());
    reg_rd(addr, second);
    check(first == second, $sformatf("read-only register %h changed from %h to %h by a write", addr, first, second));
  endtask

  // Accesses posted together act reg_period() edges apart
  function automatic void check_fastest(input int unsigned first, input int unsigned second, input string what);
    real edges;
    edges = (reg_acted[second] - reg_acted[first]) / mclk_period;
    check(edges > reg_period() - 0.5 && edges < reg_period() + 0.5,
          $sformatf("%s act %0.1f edges apart, not at the port's fastest rate of %0d", what, edges, reg_period()));
  endfunction

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] st;
    int unsigned tickets[16];
    poll(R_STATUS, 32'h5, 32'h1, 20000.0, "table clear after reset", st);

    // Reset values and read-only registers
    reg_rd(R_ID, value);
    check(value == ID_VALUE, $sformatf("ID %h", value));
    reg_rd(R_STATUS, value);
    check(value == 32'h1, $sformatf("STATUS %h after reset", value));
    reg_rd(R_DROPS, value);
    check(value == 0, $sformatf("DROPS %h after reset", value));
    reg_rd(R_REFUSED, value);
    check(value == 0, $sformatf("REFUSED %h after reset", value));
    reg_rd(R_LAST, value);
    check(value == 0, $sformatf("LAST_SEG %h after reset", value));
    reg_rd(R_DCMD, value);
    check(value == 0, $sformatf("DCMD reads %h", value));
    check_ro(R_ID);
    check_ro(R_STATUS);
    check_ro(R_DROPS);
    check_ro(R_REFUSED);
    check_ro(R_LAST);

    // Read-write registers
    check_rw(R_GEOM, GEOM_MASK, GEOM_RESET);
    check_rw(R_PRE, COUNT_MASK, 32'd16);
    check_rw(R_POST, COUNT_MASK, 32'd16);
    check_rw(R_T0, T0_MASK, T0_RESET);
    check_rw(R_T1, T1_MASK, T1_RESET);
    check_rw(R_T2, T2_MASK, T2_RESET);
    check_rw(R_DFIT, DFIT_MASK, DFIT_RESET);
    reg_rd(R_CTRL, value);
    check(value == 0, $sformatf("CTRL %h after reset", value));
    reg_rd(R_DFICTRL, value);
    check(value == 0, $sformatf("DFI_CTRL %h after reset", value));
    reg_wr(R_DFICTRL, 32'hFFFF_FFE3);
    reg_rd(R_DFICTRL, value);
    check(value == 32'h3, $sformatf("DFI_CTRL reads %h after writing FFFFFFE3", value));
    reg_wr(R_DFICTRL, 32'h0);

    // RB_CTRL: segment read back, start bit reads 0
    reg_rd(R_RB, value);
    check(value == 0, $sformatf("RB_CTRL %h after reset", value));
    reg_wr(R_RB, 32'h0000_00A5);
    reg_rd(R_RB, value);
    check(value == 32'hA5, $sformatf("RB_CTRL reads %h after writing A5", value));
    readback_want(8'h3C, RB_UNCAPT, "empty table after reset");
    reg_rd(R_RB, value);
    check(value == 32'h3C, $sformatf("RB_CTRL reads %h after a start for 3C", value));

    // Reserved addresses
    for (int a = 8'h28; a <= 8'hFC; a += 4) begin
      if (a >= 8'h30 && a <= 8'h44) continue;
      reg_wr(8'(a), $urandom());
      reg_rd(8'(a), value);
      check(value == 0, $sformatf("reserved address %h reads %h", a, value));
    end

    // Back-to-back requests at the port's full rate
    reg_rd(R_ID, value);
    for (int i = 0; i < 16; i++) begin
      void'(reg_post(1'b1, R_PRE, 32'(i + 1)));
      tickets[i] = reg_post(1'b0, R_PRE, 32'h0);
    end
    while (reg_done < tickets[15]) @(reg_done);
    for (int i = 0; i < 16; i++) begin
      check(reg_result[tickets[i]] == 32'(i + 1),
            $sformatf("back-to-back: REC_PRE %0d, wrote %0d", reg_result[tickets[i]], i + 1));
    end

    // Direct commands on one channel, then both, then back to back
    init_default();
    reg_wr(R_DFICTRL, 32'h3);
    wait_m(20);
    dcmd(C_PRE, 3'd0, 14'h0400, 1, 0);
    dcmd(C_NOP, 3'd5, 14'h1234, 0, 1);
    dcmd(C_MRS, 3'd1, 14'h0044, 1, 1);
    poll(R_STATUS, 32'h200, 32'h0, 2000.0, "dcmd_busy = 0", st);
    void'(reg_post(1'b1, R_DCMD, {6'b0, 2'b11, C_PRE, 1'b0, 3'd0, 2'b00, 14'h0400}));
    reg_wr(R_DCMD, {6'b0, 2'b11, C_MRS, 1'b0, 3'd3, 2'b00, 14'h0000});
    wait_m(20);
    poll(R_STATUS, 32'h200, 32'h0, 2000.0, "dcmd_busy = 0", st);

    // Direct commands at the port's fastest rate, each in its own slot
    dcmd_exact = 1;
    tickets[0] = reg_post(1'b1, R_DCMD, {6'b0, 2'b01, C_PRE, 1'b0, 3'd0, 2'b00, 14'h0400});
    tickets[1] = reg_post(1'b1, R_DCMD, {6'b0, 2'b11, C_MRS, 1'b0, 3'd3, 2'b00, 14'h0000});
    while (reg_done < tickets[1]) @(reg_done);
    check_fastest(tickets[0], tickets[1], "two DCMD writes");
    wait_m(10);

    // STATUS read straight after a DCMD write
    tickets[2] = reg_post(1'b1, R_DCMD, {6'b0, 2'b10, C_MRS, 1'b0, 3'd1, 2'b00, 14'h0044});
    tickets[3] = reg_post(1'b0, R_STATUS, 32'h0);
    while (reg_done < tickets[3]) @(reg_done);
    check_fastest(tickets[2], tickets[3], "a DCMD write and a STATUS read");
    check(reg_result[tickets[3]][ST_DCMD_BUSY] == 1'b0,
          $sformatf("STATUS %h read at the port's fastest rate after a DCMD write, dcmd_busy = 1",
                    reg_result[tickets[3]]));
    wait_m(10);
    dcmd_exact = 0;
    reg_acted.delete();

    // DCMD ignored with the scheduler on
    reg_wr(R_DFICTRL, 32'h0B);
    wait_m(10);
    reg_wr(R_DCMD, {6'b0, 2'b11, C_PRE, 1'b0, 3'd0, 2'b00, 14'h0400});
    reg_rd(R_STATUS, st);
    check(st[ST_DCMD_BUSY] == 1'b0, "dcmd_busy set by a DCMD with sched_en = 1");
    wait_m(200);

    // A single record ends by itself after its last segment
    start_record_mode(2, 5, 2, 5, 0, 0, 0, 1);
    src_sched[4] = 17;
    src_sched[20] = 2;
    src_sched[30] = 9;
    src_limit = 60;
    src_enable = 1;
    wait_sent(60, 5000.0);
    poll(R_STATUS, 32'h3, 32'h1, 20000.0, "STATUS.stopped after the single record", st);
    rec_running = 0;
    after_stop = 1;
    wait_m(40);
    check(hyps_agree(), "channels disagree on the single record");
    check(trk[0].hyps[0].ended && trk[0].next_rel == 26,
          $sformatf("single record stored %0d words, 26 expected", trk[0].next_rel));
    reg_rd(R_CTRL, value);
    check(value == 32'h3, $sformatf("CTRL %h after the single record ended", value));
    reg_rd(R_LAST, value);
    check(value == 32'h101, $sformatf("LAST_SEG %h after the single record", value));
    reg_rd(R_DROPS, value);
    check(value == 0, $sformatf("DROPS %h after the single record", value));
    readback_all(2);
    reg_wr(R_CTRL, 32'h0);
    wait_m(400);
    reg_rd(R_STATUS, st);
    check(st[1:0] == 2'b01, $sformatf("STATUS %h after run = 0 ends the single record", st));
  endtask

  // ------------------------------------------------------------------
  // Run: reset in mid-traffic
  // ------------------------------------------------------------------
  task automatic run_reset();
    logic [31:0] st;
    logic [255:0] none[$];
    init_default();
    start_record(8, 6, 10, 30, 0, 0, 0);
    for (int i = 0; i < 30; i++) begin
      src_sched[15 + 45 * i] = (13 * i) % 32;
    end
    src_limit = 200;
    src_enable = 1;
    wait_sent(200, 20000.0);
    wait_caught_up(20000.0);
    src_limit = 2000;

    // Reset while a readback and acquisition run
    fork
      readback(1, RB_GRANT, none, 0, "cut by reset");
      begin
        #(200);
        src_enable = 1;
        while (rb_got < 5) @(posedge dclk);
        #($urandom_range(40) * 0.37);
        reset_assert();
        src_junk_valid = 1;
        src_noise = 1;
        #(150);
        reset_with_probe_release();
      end
    join

    // Nothing may come out of the old record or readback
    src_noise = 1;
    wait_m(400);
    reg_rd(R_STATUS, st);
    check(st[ST_RUNNING] == 1'b0 && st[ST_RB_BUSY] == 1'b0, $sformatf("STATUS %h after reset", st));
    reg_rd(R_T0, st);
    check(st == T0_RESET, "DRAM_T0 not back to its reset value");

    // Everything works again
    init_default();
    start_record(4, 5, 4, 10, 32'h10_0000, 0, 0);
    for (int i = 0; i < 10; i++) begin
      src_sched[6 + 17 * i] = (7 * i + 1) % 32;
    end
    src_limit = 150;
    src_enable = 1;
    wait_sent(150, 10000.0);
    stop_record(1);
    readback_all(4);
    dclk_stop_phase();
    long_readback_phase();
  endtask

  // ------------------------------------------------------------------
  // A readback of 8,200 words, cut by reset
  // ------------------------------------------------------------------
  // The output word count pre + post is 8,200 (0x2008), so bit 13 of the
  // count is set. A single record of one segment of 2^14 words, pre 16
  // and post 8,184, with its trigger on word 20, stores 8,205 words, about
  // 131 us at full rate. Reading all 8,200 output words would take about
  // 780 us of simulated time, beyond the bench's budget, so the readback
  // is cut by reset once 64 words have been checked: more than the 8 that
  // the count has without bit 13, and more than the read buffer holds.
  // At that point STATUS must still show rb_busy and rb_held, since 8,201
  // words are to be read (block specification, section 6.2). A reset ends
  // a readback at any time (ports and registers document, section 7).
  localparam int LONG_PRE   = 16;
  localparam int LONG_POST  = 8184;
  localparam int LONG_TRIG  = 20;
  localparam int LONG_WORDS = 64;

  task automatic long_readback_phase();
    logic [31:0] st;
    logic [255:0] none[$];
    realtime t0;
    int unsigned stored;
    stored = LONG_TRIG + LONG_POST + 1;
    start_record_mode(1, 14, LONG_PRE, LONG_POST, 32'h30_0000, 0, 0, 1);
    src_sched[LONG_TRIG] = 11;
    src_limit = stored + 5;
    src_valid_pct = 100;
    src_enable = 1;
    wait_sent(src_limit, 200000.0);
    poll(R_STATUS, 32'h3, 32'h1, 20000.0, "STATUS.stopped after the long single record", st);
    rec_running = 0;
    after_stop = 1;
    wait_m(40);
    check(hyps_agree(), "channels disagree on the long single record");
    check(trk[0].hyps[0].ended && trk[0].next_rel == stored,
          $sformatf("long single record stored %0d words, %0d expected", trk[0].next_rel, stored));

    // Readback of the whole segment, cut once 64 words are checked
    fork
      readback(0, RB_GRANT, none, 0, "8,200 words, cut by reset");
      begin
        wait (rd_active == 1'b1);
        t0 = $realtime;
        while (rb_got < LONG_WORDS && $realtime - t0 < 40000.0) begin
          @(posedge dclk);
        end
        check(rb_got >= LONG_WORDS,
              $sformatf("readback of %0d words ended after %0d", LONG_PRE + LONG_POST, rb_got));
        reg_rd(R_STATUS, st);
        check(st[ST_RB_BUSY] == 1'b1 && st[ST_RB_HELD] == 1'b1,
              $sformatf("STATUS %h after %0d of %0d readback words, rb_busy and rb_held expected",
                        st, rb_got, LONG_PRE + LONG_POST));
        $display("[%0t] readback of %0d words cut by reset after %0d words", $realtime,
                 LONG_PRE + LONG_POST, rb_got);
        reset_assert();
        #(150);
        reset_with_probe_release();
      end
    join
    wait_m(400);
    reg_rd(R_STATUS, st);
    check(st[ST_RUNNING] == 1'b0 && st[ST_RB_BUSY] == 1'b0 && st[ST_RB_HELD] == 1'b0,
          $sformatf("STATUS %h after the reset that cut the long readback", st));
  endtask

  // Release part of a reset with the register probe
  task automatic reset_with_probe_release();
    logic [31:0] id;
    fork
      begin
        @(posedge mclk);
        #1;
        reg_rd(R_ID, id);
      end
      begin
        wait_m(2);
        reset_release();
      end
    join
    check(id == ID_VALUE, $sformatf("first read after reset: ID %h", id));
    // taken at the third edge after the release, the first out of reset
    check(u_regs.ack_rise == 3 + reg_ack_cycle,
          $sformatf("request held over the reset release acknowledged at edge %0d after release, expected edge %0d",
                    u_regs.ack_rise, 3 + reg_ack_cycle));
  endtask

  // ------------------------------------------------------------------
  // dclk stopped across a reset
  // ------------------------------------------------------------------
  task automatic dclk_stop_phase();
    logic [31:0] st;
    logic [255:0] none[$];
    init_default();
    start_record(4, 5, 4, 10, 0, 0, 0);
    for (int i = 0; i < 8; i++) begin
      src_sched[5 + 16 * i] = (9 * i) % 32;
    end
    src_limit = 100;
    src_enable = 1;
    wait_sent(100, 10000.0);
    stop_record(1);

    // Reset with dclk stopped; mclk and aclk leave reset alone
    dclk_run = 0;
    #(100);
    reset_assert();
    #(200);
    reset_with_probe_release();
    init_default();
    start_record(4, 5, 4, 10, 32'h10_0000, 0, 0);
    for (int i = 0; i < 8; i++) begin
      src_sched[5 + 16 * i] = (5 * i + 3) % 32;
    end
    src_limit = 100;
    src_enable = 1;
    wait_sent(100, 10000.0);
    stop_record(1);

    // A readback asked while the display domain is still in reset
    fork
      readback(1, RB_GRANT, none, 0, "dclk stopped across reset");
      begin
        wait_m(400);
        reg_rd(R_STATUS, st);
        check(st[ST_RB_BUSY] == 1'b1, $sformatf("STATUS %h: readback not busy while dclk is stopped", st));
        #(3.3);
        dclk_run = 1;
      end
    join
    readback_auto(2, "after dclk restart");
  endtask

  // ------------------------------------------------------------------
  // Run: reference-model cases
  // ------------------------------------------------------------------
  logic [31:0] case_mem[65536];

  task automatic run_case(input string name);
    string path;
    int p;
    int segs;
    int k;
    int pre;
    int post;
    int words;
    int nt;
    int nr;
    int n;
    int m;
    logic [31:0] tab[256];
    logic [31:0] mine[256];
    logic [255:0] vec[$];
    logic [255:0] own;
    event_t e;
    for (int i = 0; i < 65536; i++) begin
      case_mem[i] = 32'h0;
    end
    path = {"tests/cases/", name, ".hex"};
    $readmemh(path, case_mem);
    if (case_mem[0] != 32'h414D_4331) begin
      fail($sformatf("case file %s missing or without its header", path));
      return;
    end
    segs = int'(case_mem[1]) + 1;
    k = int'(case_mem[2]);
    pre = int'(case_mem[3]);
    post = int'(case_mem[4]);
    words = int'(case_mem[5]);
    nt = int'(case_mem[6]);
    $display("[%0t] case %s: %0d segments of 2^%0d, pre %0d, post %0d, %0d words, %0d strobes",
             $realtime, name, segs, k, pre, post, words, nt);

    // Record with the case's strobes
    init_default();
    start_record(segs, k, pre, post, 0, 0, 0);
    p = 7;
    for (int i = 0; i < nt; i++) begin
      src_sched[int'(case_mem[p])] = int'(case_mem[p + 1]);
      p += 2;
    end
    src_limit = words;
    src_enable = 1;
    wait_sent(words, 40000.0);
    stop_record(1);

    // Segment table against the bench's own reference
    for (int i = 0; i < 256; i++) begin
      tab[i] = case_mem[p + i];
    end
    p += 256;
    trk[0].table_of(trk[0].hyps[0], mine);
    for (int i = 0; i < 256; i++) begin
      check(tab[i] == mine[i], $sformatf("case %s: model table entry %0d = %h, bench reference %h",
                                         name, i, tab[i], mine[i]));
    end

    // Readbacks with the model's words
    nr = int'(case_mem[p]);
    p++;
    for (int r = 0; r < nr; r++) begin
      n = int'(case_mem[p]);
      m = int'(case_mem[p + 1]);
      p += 2;
      vec.delete();
      for (int i = 0; i < m; i++) begin
        logic [255:0] w;
        for (int j = 0; j < 8; j++) begin
          w[32*j +: 32] = case_mem[p + 8 * i + j];
        end
        vec.push_back(w);
      end
      p += 8 * m;
      if (m == 0) begin
        check(n > 255 || !tab[n][31], $sformatf("case %s: segment %0d valid but no words", name, n));
        readback(n, RB_UNCAPT, vec, 0, {"case ", name});
      end else begin
        check(m == pre + post, $sformatf("case %s: %0d words for segment %0d", name, m, n));
        if (trk[0].event_of(n, e)) begin
          for (int i = 0; i < m; i++) begin
            own = trk[0].rb_word(e, i);
            check(own == vec[i], $sformatf("case %s: segment %0d word %0d, model %h, bench reference %h",
                                           name, n, i, vec[i], own));
          end
        end
        readback(n, RB_GRANT, vec, 0, {"case ", name});
      end
    end
    check(case_mem[p] == 32'h454E_4421, $sformatf("case %s: end marker %h at word %0d", name, case_mem[p], p));
  endtask

  task automatic run_model();
    string list;
    string name;
    int first;
    int start;
    if (!$value$plusargs("case=%s", list)) begin
      fail("model run without +case=NAME");
      return;
    end
    first = 1;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(start, i - 1);
        if (!first) begin
          reset_assert();
          #(100);
          reset_release();
          wait_m(10);
        end
        run_case(name);
        first = 0;
        start = i + 1;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Run: DROPS and REFUSED across record starts
  // ------------------------------------------------------------------
  // Records of 16 segments of 2^5 words, pre 0 and post 1, with the
  // scheduler off: the write FIFO fills, so the words after it are
  // dropped, and the event FIFO keeps the first seven events, so every
  // later strobe on a stored word is refused. Most final counts have a
  // Gray code of all ones in its low bits, so the clear at the next start
  // changes many bits at once. The display clock is stopped and the
  // source sends no garbage, since 0xFFFF drops take 1.05 ms.
  localparam int COUNTS_STARTS = 16;
  localparam int COUNTS_FILL   = 520;

  int unsigned counts_in_aperture;
  int unsigned counts_neither;
  int unsigned counts_late;

  // One register read and the mclk edge at which its value was taken,
  // where reg_ack rose, the edge before the one that saw it
  task automatic edge_rd(input logic [7:0] addr, output logic [31:0] data, output int taken);
    reg_rd(addr, data);
    taken = m_count - 1;
  endtask

  // Traffic of one record, then a clean stop with the scheduler back on
  task automatic counts_traffic(input int drops, input int refused);
    logic [31:0] value;
    int unsigned want;
    reg_wr(R_DFICTRL, 32'h3);
    wait_m(8);
    for (int i = 0; i < 7; i++) begin
      src_sched[2 * i] = (5 * i + 2) % 32;
    end
    for (int i = 0; i < refused; i++) begin
      src_sched[32 + i] = (3 * i + 1) % 32;
    end
    src_valid_pct = 100;
    src_limit = COUNTS_FILL;
    src_enable = 1;
    wait_sent(COUNTS_FILL, 20000.0);
    wait_a(8);

    // The FIFO is full: every further word is dropped
    reg_rd(R_DROPS, value);
    check(value > 0 && value < drops, $sformatf("DROPS %0d after %0d words with the scheduler off", value, COUNTS_FILL));
    src_limit = COUNTS_FILL + drops - value;
    wait_sent(src_limit, 20.0 * src_limit + 2000.0);
    wait_a(8);
    want = (drops > 32'hFFFF) ? 32'hFFFF : drops;
    reg_rd(R_DROPS, value);
    check(value == want, $sformatf("DROPS %0d after %0d dropped words, %0d expected", value, drops, want));
    reg_rd(R_REFUSED, value);
    check(value == refused, $sformatf("REFUSED %0d after %0d strobes on a full event FIFO", value, refused));
    src_enable = 0;
    reg_wr(R_DFICTRL, 32'hB);
    stop_record(1);
    reg_wr(R_DFICTRL, 32'h3);
    wait_m(8);
  endtask

  // Reads around one record start. The run write acts at a chosen mclk
  // edge after four reads of the final counts; STATUS is then read in
  // turn with the counts until stopped = 0, which brackets the start
  // edge, and the counts are read back to back after it. Every edge
  // named here is one at which a write acts or a read value is taken.
  task automatic counts_start(input int n, input logic [15:0] drops_old, input logic [15:0] refused_old,
                              input real lead, input int phase, input int gap);
    logic [31:0] st;
    logic [31:0] value;
    logic [7:0]  addrs[$];
    logic [31:0] values[$];
    int          edges[$];
    int          taken;
    int          ref_edge;
    int          write_edge;
    int          before_edge;
    int          after_edge;
    int unsigned wide_then;
    int unsigned base;
    logic [15:0] old;
    bit          seen_new[2];
    int          neither;
    int          late;
    int          early;
    int          back;
    string       first_neither;
    string       first_late;
    string       first_early;
    string       first_back;
    string       name;
    bit          in_aperture;
    check(drops_old != 0 && refused_old != 0,
          $sformatf("start %0d: final counts DROPS %0d, REFUSED %0d, both must be non-zero", n, drops_old, refused_old));

    // Table clear now, so the run write starts the record in its own cycle
    reg_wr(R_CTRL, 32'h1);
    reg_wr(R_CTRL, 32'h0);
    poll(R_STATUS, 32'h5, 32'h1, 20000.0, "table clear before a counted start", st);

    // Bench state of the new record
    base = 32'(n) * 32'h2_0000;
    trk[0].start(16, 5, 0, 1, base, 1, 1, 0);
    trk[1].start(16, 5, 0, 1, base, 1, 1, 0);
    trk_valid = 1;
    src_enable = 0;
    src_junk_valid = 0;
    src_base = base;
    src_count = 0;
    src_limit = 32'hFFFF_FFFF;
    src_sched.delete();
    after_stop = 0;

    // One aclk edge in three now comes lead ns before an mclk edge; the
    // run write moves by phase mclk edges against that pattern
    wide_then = meta_wide;
    a_lead = lead;
    a_align = 1;
    wait (!a_align);
    @(posedge aclk);
    ref_edge = m_count + 1;
    write_edge = ref_edge + 16 + phase;
    wait_to_act(write_edge, 4);

    // Final counts, run write
    for (int i = 0; i < 4; i++) begin
      addrs.push_back((i % 2 == 1) ? R_REFUSED : R_DROPS);
      edge_rd(addrs[$], value, taken);
      values.push_back(value);
      edges.push_back(taken);
    end
    reg_wr(R_CTRL, 32'h1);
    taken = m_count - 1;
    check(taken == write_edge, $sformatf("start %0d: run write acted at mclk edge %0d, planned for %0d",
                                         n, taken, write_edge));
    write_edge = taken;

    // STATUS in turn with the counts until stopped falls
    before_edge = write_edge;
    after_edge = -1;
    for (int i = 0; i < 16 && after_edge < 0; i++) begin
      edge_rd(R_STATUS, st, taken);
      if (st[ST_STOPPED]) begin
        before_edge = taken;
        addrs.push_back((i % 2 == 1) ? R_REFUSED : R_DROPS);
        edge_rd(addrs[$], value, taken);
        values.push_back(value);
        edges.push_back(taken);
      end else begin
        after_edge = taken;
      end
    end
    check(after_edge >= 0, $sformatf("start %0d: STATUS.stopped still 1 at edge %0d after the run write",
                                     n, taken - write_edge));

    // Back to back after the start edge; a gap of one edge or more moves
    // the reads to another phase of the port's period
    if (gap > 0) #(2.0 + (gap - 1) * mclk_period);
    for (int i = 0; i < 24; i++) begin
      addrs.push_back((i % 2 == 1) ? R_REFUSED : R_DROPS);
      edge_rd(addrs[$], value, taken);
      values.push_back(value);
      edges.push_back(taken);
    end

    // Once STATUS shows running, one more of each
    st = 32'h0;
    for (int i = 0; i < 40 && !st[ST_RUNNING]; i++) begin
      reg_rd(R_STATUS, st);
    end
    check(st[ST_RUNNING] == 1'b1, $sformatf("start %0d: STATUS.running not seen", n));
    for (int i = 0; i < 2; i++) begin
      addrs.push_back((i % 2 == 1) ? R_REFUSED : R_DROPS);
      edge_rd(addrs[$], value, taken);
      values.push_back(value);
      edges.push_back(taken);
    end
    in_aperture = meta_wide != wide_then;

    // Each read against the contract
    neither = 0;
    late = 0;
    early = 0;
    back = 0;
    seen_new = '{0, 0};
    foreach (addrs[i]) begin
      int which;
      which = (addrs[i] == R_DROPS) ? 0 : 1;
      old = (which == 1) ? refused_old : drops_old;
      name = (which == 1) ? "REFUSED" : "DROPS";
      if (values[i] != 32'(old) && values[i] != 0) begin
        if (neither == 0) first_neither = $sformatf("%s %h at edge %0d, final count %h", name, values[i],
                                                    edges[i] - write_edge, old);
        neither++;
      end else if (values[i] == 0 && edges[i] <= before_edge) begin
        if (early == 0) first_early = $sformatf("%s 0 at edge %0d, stopped = 1 read at %0d", name,
                                                edges[i] - write_edge, before_edge - write_edge);
        early++;
      end else if (values[i] != 0 && edges[i] >= after_edge) begin
        if (late == 0) first_late = $sformatf("%s %h at edge %0d, stopped = 0 read at %0d", name, values[i],
                                              edges[i] - write_edge, after_edge - write_edge);
        late++;
      end
      if (values[i] == 0) begin
        seen_new[which] = 1;
      end else if (seen_new[which]) begin
        if (back == 0) first_back = $sformatf("%s %h at edge %0d", name, values[i], edges[i] - write_edge);
        back++;
      end
    end
    check(neither == 0, $sformatf("start %0d: %0d reads neither the final count nor 0, first %s", n, neither, first_neither));
    check(early == 0, $sformatf("start %0d: %0d reads of 0 before the start edge, first %s", n, early, first_early));
    check(late == 0, $sformatf("start %0d: %0d reads of the final count from the start edge on, first %s", n, late, first_late));
    check(back == 0, $sformatf("start %0d: %0d reads back at the final count after a 0, first %s", n, back, first_back));
    counts_neither += neither;
    counts_late += late + back;
    if (in_aperture) counts_in_aperture++;
    $display("[%0t] start %0d: aclk %0.2f ns ahead, write phase %0d, gap %0d, DROPS %h and REFUSED %h before, start edge in (%0d, %0d], %0d reads, %0d neither, %0d late, clear in the aperture %0d",
             $realtime, n, lead, phase, gap, drops_old, refused_old, before_edge - write_edge,
             after_edge - write_edge, addrs.size(), neither, late + back, in_aperture);

    // Record running as start_record leaves it
    rec_running = 1;
    wait_a(12);
    reg_rd(R_LAST, value);
    check(value == 0, $sformatf("start %0d: LAST_SEG %h at record start", n, value));
  endtask

  task automatic run_counts();
    int drops[COUNTS_STARTS];
    int refused[COUNTS_STARTS];
    int pick;
    int drop_set[8] = '{170, 21, 85, 42, 341, 21, 170, 42};
    int refused_set[8] = '{341, 85, 170, 21, 42, 170, 85, 341};
    init_default();
    dclk_run = 0;
    src_steady = 1;

    // The first record saturates DROPS
    drops[0] = 32'hFFFF + 64;
    refused[0] = 341;
    for (int n = 1; n < COUNTS_STARTS; n++) begin
      drops[n] = drop_set[(n - 1) % 8];
      refused[n] = refused_set[(n - 1) % 8];
    end
    start_record(16, 5, 0, 1, 0, 1, 1);
    counts_traffic(drops[0], refused[0]);

    // Starts with the phases and gaps in turn
    for (int n = 1; n <= COUNTS_STARTS; n++) begin
      pick = n - 1;
      counts_start(n, (drops[n - 1] > 32'hFFFF) ? 16'hFFFF : 16'(drops[n - 1]), 16'(refused[n - 1]),
                   0.25 + 0.3 * ((pick / 8) % 3), pick % 4, (pick / 4) % reg_period());
      if (n < COUNTS_STARTS) begin
        counts_traffic(drops[n], refused[n]);
      end
    end
    stop_record(1);
    $display("FIGURE counts_starts %0d", COUNTS_STARTS);
    $display("FIGURE counts_clear_in_aperture %0d", counts_in_aperture);
    $display("FIGURE counts_reads_neither %0d", counts_neither);
    $display("FIGURE counts_reads_late %0d", counts_late);
  endtask

  // ------------------------------------------------------------------
  // Run: record starts after a stop with a FIFO full
  // ------------------------------------------------------------------
  // Records of 16 segments of 2^5 words, pre 0 and post 7. Each record
  // but the last stops with the DRAM writes held (DFI_CTRL.sched_en = 0),
  // in turn with both write FIFOs and the event FIFO full and words
  // dropped (0xFFFF at the first stop), or with the event FIFO alone
  // full. The writes are released once the acquisition gate has shut, so
  // mclk drains the FIFOs behind it, and the next record starts at a
  // chosen phase against aclk with samples at full rate through its start
  // and a strobe on each of its first words (ports and registers
  // document, section 2). Its first stored word must hold an accepted
  // trigger, no word may be dropped or refused, and the first stored word
  // must follow the run write by as many aclk edges as after the other
  // kind of stop at the same phase.
  localparam int START_COUNT  = 8;
  localparam int START_HOLDS  = 512;      // words a write FIFO holds
  localparam int START_DROPS  = 24;
  localparam int START_EVENTS = 80;       // words with strobes after a start
  localparam int START_FIRST  = 96;       // words of a start before its check
  localparam int START_HELD   = 112;      // words with strobes while held

  realtime start_delay[START_COUNT + 1];

  // Fill the running record with the writes held, then stop it
  task automatic startfull_stop(input int r, input bit full, input int drops);
    logic [31:0] value;
    logic [31:0] st;
    int unsigned first;
    int unsigned words;
    string kind;
    if (full) kind = "write FIFOs full";
    else kind = "event FIFO full";
    trk[0].drops_ok = 1;
    trk[1].drops_ok = 1;
    trk[0].refuse_fifo = 1;
    trk[1].refuse_fifo = 1;
    reg_wr(R_DFICTRL, 32'h3);
    wait_m(8);

    // Eight events fill the event FIFO and later strobes are refused; the
    // last 16 words carry none, so their addresses settle which were
    first = src_count;
    for (int i = 0; i < START_HELD; i++) begin
      src_sched[int'(first) + i] = (7 * i + 3) % 32;
    end
    words = full ? START_HOLDS + 8 : START_HELD + 16;
    src_limit = first + words;
    wait_sent(src_limit, 20.0 * words + 2000.0);
    wait_a(8);
    reg_rd(R_DROPS, value);
    if (full) begin

      // The FIFOs are full: every further word is dropped
      check(value > 0 && value < drops, $sformatf("record %0d: DROPS %0d after %0d words with the writes held",
                                                  r, value, words));
      src_limit = src_limit + drops - value;
      wait_sent(src_limit, 20.0 * (drops - value) + 2000.0);
      wait_a(8);
      reg_rd(R_DROPS, value);
      check(value == ((drops > 32'hFFFF) ? 32'hFFFF : drops),
            $sformatf("record %0d: DROPS %0d after %0d dropped words", r, value, drops));
    end else begin
      check(value == 0, $sformatf("record %0d: DROPS %0d after %0d words with the writes held", r, value, words));
    end
    reg_rd(R_REFUSED, value);
    check(value > 0, $sformatf("record %0d: no trigger refused after %0d strobes with the writes held",
                               r, START_HELD));

    // Stop with the words held; the ingress acknowledges and the gate
    // shuts within a few aclk edges
    reg_wr(R_CTRL, 32'h0);
    wait_a(16);
    reg_rd(R_STATUS, st);
    check(st[ST_STOPPED] == 1'b0, $sformatf("record %0d: STATUS %h before the writes were released", r, st));

    // mclk drains the FIFOs behind the shut gate. aclk edges come 0.5 ns
    // after mclk edges meanwhile, so the synchronisers on free aclk take
    // the moving read and release pointers within a model's aperture.
    a_lead = -0.5;
    a_align = 1;
    wait (!a_align);
    reg_wr(R_DFICTRL, 32'hB);
    stop_record(1);
    $display("[%0t] record %0d stopped with the %s", $realtime, r, kind);
  endtask

  // One record start after a held stop
  task automatic startfull_start(input int n, input real lead, input int phase, input bit after_full);
    logic [31:0] st;
    int unsigned base;
    int unsigned first;
    logic [31:0] drops;
    logic [31:0] refused;
    bit accepted;
    int ref_edge;
    int write_edge;
    int taken;
    realtime write_time;
    string kind;
    string trigger;
    if (after_full) kind = "write FIFOs full";
    else kind = "event FIFO full";

    // Table clear now, so the run write starts the record in its own cycle
    reg_wr(R_CTRL, 32'h1);
    reg_wr(R_CTRL, 32'h0);
    poll(R_STATUS, 32'h5, 32'h1, 20000.0, "table clear before a start", st);

    // Samples at full rate from here on, a strobe on every word of the
    // start; words sent before the ingress starts are not taken
    base = 32'(n) * 32'h10_0000;
    trk[0].start(16, 5, 0, 7, base, 0, 0, 0);
    trk[1].start(16, 5, 0, 7, base, 0, 0, 0);
    trk[0].free_start = 1;
    trk[1].free_start = 1;
    trk_valid = 1;
    src_sched.delete();
    for (int i = 0; i < START_EVENTS; i++) begin
      src_sched[i] = (5 * i + n) % 32;
    end
    src_base = base;
    src_count = 0;
    src_limit = START_FIRST;
    src_valid_pct = 100;
    after_stop = 0;
    src_enable = 1;

    // One aclk edge in three lead ns before an mclk edge; the run write
    // moves by phase mclk edges against that pattern
    a_lead = lead;
    a_align = 1;
    wait (!a_align);
    @(posedge aclk);
    ref_edge = m_count + 1;
    write_edge = ref_edge + 8 + phase;
    wait_to_act(write_edge, 0);
    reg_wr(R_CTRL, 32'h1);
    taken = m_count - 1;
    write_time = m_edge - mclk_period;
    check(taken == write_edge, $sformatf("start %0d: run write acted at mclk edge %0d, planned for %0d",
                                         n, taken, write_edge));
    poll(R_STATUS, 32'h2, 32'h2, 20000.0, "STATUS.running", st);
    rec_running = 1;

    // First words in DRAM, in order and at their addresses
    wait_sent(START_FIRST, 20.0 * START_FIRST + 2000.0);
    wait_caught_up(20000.0);
    if (trk[0].stored.size() == 0) begin
      fail($sformatf("start %0d: no word stored of %0d sent", n, src_count));
      return;
    end
    first = trk[0].stored[0] - base;
    start_delay[n] = log_time[trk[0].stored[0]] - write_time;
    check(trk[0].drops == 0 && trk[1].drops == 0,
          $sformatf("start %0d: %0d and %0d words lost after the first stored word", n, trk[0].drops, trk[1].drops));
    // The record reference holds only hypotheses that accept the trigger,
    // so a refusal shows as words at other addresses
    accepted = trk[0].misplaced == 0 && trk[1].misplaced == 0 &&
               trk[0].hyps[0].ev.size() > 0 && trk[0].hyps[0].ev[0].trig_w == 0;
    check(accepted, $sformatf("start %0d: the strobe on the first stored word (sent word %0d) did not end the first segment",
                              n, first));
    reg_rd(R_DROPS, drops);
    check(drops == 0, $sformatf("start %0d after a stop with the %s: DROPS %0d", n, kind, drops));
    reg_rd(R_REFUSED, refused);
    check(refused == 0, $sformatf("start %0d after a stop with the %s: REFUSED %0d", n, kind, refused));
    if (!after_full) begin
      check(start_delay[n] == start_delay[n - 1],
            $sformatf("start %0d: first stored word sent %0.1f ns after the run write, %0.1f ns after a stop with the write FIFOs full",
                      n, start_delay[n], start_delay[n - 1]));
    end
    if (accepted) trigger = "accepted";
    else trigger = "not accepted";
    $display("[%0t] start %0d after a stop with the %s: aclk %0.2f ns ahead, write phase %0d, first stored word %0d, sent %0.1f ns after the run write, its trigger %s, DROPS %0d, REFUSED %0d",
             $realtime, n, kind, lead, phase, first, start_delay[n], trigger, drops, refused);
  endtask

  task automatic run_startfull();
    init_default();
    dclk_run = 0;
    start_record(16, 5, 0, 7, 0, 1, 1);
    src_valid_pct = 100;
    src_enable = 1;
    for (int n = 1; n <= START_COUNT; n++) begin
      startfull_stop(n - 1, (n % 2) == 1, (n == 1) ? 32'hFFFF + 64 : START_DROPS);
      startfull_start(n, 0.25 + 0.3 * (((n - 1) / 2) % 3), ((n - 1) / 2) % 4, (n % 2) == 1);
    end
    stop_record(1);
    $display("FIGURE startfull_starts %0d", START_COUNT);
  endtask

  // ------------------------------------------------------------------
  // Run: timing writes while the scheduler runs
  // ------------------------------------------------------------------
  // A write to DRAM_T0 to DFI_T that acts with DFI_CTRL.sched_en = 1 is
  // ignored and sets STATUS.timing_ignored until the next DFI_CTRL write
  // (ports and registers document, section 6.2). A record runs on the
  // set below while the reset values are written, with tREFI 100 and
  // tRFC 30 in DRAM_T2. Taken, they would break the DDR3 checker's rules:
  // WR would follow ACT after 5 tCK in place of 13, write data would come
  // 2 tCK early and REF would come eight times as often.
  // CL 5, CWL 5, tRCD 13, tRP 13, tRAS 20, tRC 33
  localparam logic [31:0] GUARD_T0   = {2'b0, 6'd33, 2'b0, 6'd20, 4'd13, 4'd13, 4'd5, 4'd5};
  // tWR 10, tWTR 6, tRTP 6, tRRD 6, tFAW 30
  localparam logic [31:0] GUARD_T1   = {2'b0, 6'd30, 5'b0, 3'd6, 1'b0, 3'd6, 1'b0, 3'd6, 3'b0, 5'd10};
  // tRFC 60, tREFI 800
  localparam logic [31:0] GUARD_T2   = {16'd800, 16'd60};
  // tphy_wrlat 10, trddata_en 6, tphy_rdlat 20
  localparam logic [31:0] GUARD_DFIT = {11'b0, 5'd20, 3'b0, 5'd6, 3'b0, 5'd10};
  // tRFC 30, tREFI 100
  localparam logic [31:0] FAST_T2    = {16'd100, 16'd30};

  logic [7:0] timing_addrs[4] = '{R_T0, R_T1, R_T2, R_DFIT};

  function automatic string timing_name(input logic [7:0] addr);
    case (addr)
      R_T0:    return "DRAM_T0";
      R_T1:    return "DRAM_T1";
      R_T2:    return "DRAM_T2";
      R_DFIT:  return "DFI_T";
      default: return $sformatf("register %h", addr);
    endcase
  endfunction

  function automatic logic [31:0] timing_mask(input logic [7:0] addr);
    case (addr)
      R_T0:    return T0_MASK;
      R_T1:    return T1_MASK;
      R_T2:    return T2_MASK;
      default: return DFIT_MASK;
    endcase
  endfunction

  function automatic logic [31:0] timing_reset(input logic [7:0] addr);
    case (addr)
      R_T0:    return T0_RESET;
      R_T1:    return T1_RESET;
      R_T2:    return T2_RESET;
      default: return DFIT_RESET;
    endcase
  endfunction

  task automatic flag_is(input bit want, input string what);
    logic [31:0] st;
    reg_rd(R_STATUS, st);
    check(st[ST_TIMING_IGN] == want, $sformatf("%s: STATUS %h, timing_ignored %b expected", what, st, want));
  endtask

  task automatic reads(input logic [7:0] addr, input logic [31:0] want, input string what);
    logic [31:0] value;
    reg_rd(addr, value);
    check(value == want, $sformatf("%s: %s reads %h, %h expected", what, timing_name(addr), value, want));
  endtask

  function automatic void release_tickets(input int unsigned first, input int unsigned last);
    for (int unsigned t = first; t <= last; t++) begin
      reg_result.delete(t);
    end
  endfunction

  // Each timing register written with sched_en = 1, then with sched_en = 0.
  // The old value is written again with the scheduler off after each
  // ignored write, so a design that took the write fails here alone.
  task automatic guard_single();
    logic [31:0] old;
    foreach (timing_addrs[i]) begin
      reg_wr(R_DFICTRL, 32'h0B);
      reg_rd(timing_addrs[i], old);
      flag_is(0, $sformatf("sched_en set before the %s write", timing_name(timing_addrs[i])));
      reg_wr(timing_addrs[i], ~old);
      reads(timing_addrs[i], old, "written with sched_en = 1");
      flag_is(1, $sformatf("%s written with sched_en = 1", timing_name(timing_addrs[i])));
      reg_wr(R_DFICTRL, 32'h03);
      flag_is(0, $sformatf("sched_en cleared after the ignored %s write", timing_name(timing_addrs[i])));
      reg_wr(timing_addrs[i], old);
    end

    // Taken with the scheduler off, then restored before it runs again
    foreach (timing_addrs[i]) begin
      reg_rd(timing_addrs[i], old);
      reg_wr(timing_addrs[i], ~old);
      reads(timing_addrs[i], ~old & timing_mask(timing_addrs[i]), "written with sched_en = 0");
      flag_is(0, $sformatf("%s written with sched_en = 0", timing_name(timing_addrs[i])));
      reg_wr(timing_addrs[i], old);
    end
    reg_wr(R_DFICTRL, 32'h0B);
  endtask

  // Timing write in the access right after a DFI_CTRL write that sets
  // sched_en, then right after one that clears it
  task automatic guard_fastest();
    logic [31:0] old;
    logic [31:0] next;
    int unsigned tickets[8];
    string name;
    dcmd_exact = 1;
    foreach (timing_addrs[i]) begin
      name = timing_name(timing_addrs[i]);
      reg_wr(R_DFICTRL, 32'h03);
      reg_rd(timing_addrs[i], old);
      next = ~old & timing_mask(timing_addrs[i]);
      tickets[0] = reg_post(1'b1, R_DFICTRL, 32'h0B);
      tickets[1] = reg_post(1'b1, timing_addrs[i], next);
      tickets[2] = reg_post(1'b0, timing_addrs[i], 32'h0);
      tickets[3] = reg_post(1'b0, R_STATUS, 32'h0);
      tickets[4] = reg_post(1'b1, R_DFICTRL, 32'h03);
      tickets[5] = reg_post(1'b1, timing_addrs[i], next);
      tickets[6] = reg_post(1'b0, timing_addrs[i], 32'h0);
      tickets[7] = reg_post(1'b0, R_STATUS, 32'h0);
      while (reg_done < tickets[7]) @(reg_done);
      check_fastest(tickets[0], tickets[1], {"DFI_CTRL write setting sched_en and ", name, " write"});
      check_fastest(tickets[4], tickets[5], {"DFI_CTRL write clearing sched_en and ", name, " write"});
      check(reg_result[tickets[2]] == old,
            $sformatf("%s written in the access after sched_en was set: reads %h, %h expected",
                      name, reg_result[tickets[2]], old));
      check(reg_result[tickets[3]][ST_TIMING_IGN] == 1'b1,
            $sformatf("%s written in the access after sched_en was set: STATUS %h, timing_ignored 1 expected",
                      name, reg_result[tickets[3]]));
      check(reg_result[tickets[6]] == next,
            $sformatf("%s written in the access after sched_en was cleared: reads %h, %h expected",
                      name, reg_result[tickets[6]], next));
      check(reg_result[tickets[7]][ST_TIMING_IGN] == 1'b0,
            $sformatf("%s written in the access after sched_en was cleared: STATUS %h, timing_ignored 0 expected",
                      name, reg_result[tickets[7]]));
      release_tickets(tickets[0], tickets[7]);
      reg_wr(timing_addrs[i], old);
    end
    reg_wr(R_DFICTRL, 32'h0B);
    dcmd_exact = 0;
    reg_acted.delete();
  endtask

  // Set and clear of the flag in consecutive accesses; the later decides
  task automatic guard_consecutive();
    logic [31:0] old1;
    logic [31:0] old2;
    int unsigned tickets[6];
    reg_rd(R_T1, old1);
    reg_rd(R_T2, old2);
    reg_wr(R_T1, ~old1);
    flag_is(1, "DRAM_T1 written with sched_en = 1");
    dcmd_exact = 1;
    tickets[0] = reg_post(1'b1, R_DFICTRL, 32'h0B);
    tickets[1] = reg_post(1'b1, R_T1, ~old1);
    tickets[2] = reg_post(1'b0, R_STATUS, 32'h0);
    tickets[3] = reg_post(1'b1, R_T2, ~old2);
    tickets[4] = reg_post(1'b1, R_DFICTRL, 32'h0B);
    tickets[5] = reg_post(1'b0, R_STATUS, 32'h0);
    while (reg_done < tickets[5]) @(reg_done);
    check_fastest(tickets[0], tickets[1], "DFI_CTRL write and ignored DRAM_T1 write");
    check_fastest(tickets[1], tickets[2], "ignored DRAM_T1 write and STATUS read");
    check_fastest(tickets[3], tickets[4], "ignored DRAM_T2 write and DFI_CTRL write");
    check_fastest(tickets[4], tickets[5], "DFI_CTRL write and STATUS read");
    check(reg_result[tickets[2]][ST_TIMING_IGN] == 1'b1,
          $sformatf("DFI_CTRL write, then ignored DRAM_T1 write: STATUS %h in the next access, timing_ignored 1 expected",
                    reg_result[tickets[2]]));
    check(reg_result[tickets[5]][ST_TIMING_IGN] == 1'b0,
          $sformatf("ignored DRAM_T2 write, then DFI_CTRL write: STATUS %h in the next access, timing_ignored 0 expected",
                    reg_result[tickets[5]]));
    release_tickets(tickets[0], tickets[5]);
    dcmd_exact = 0;
    reg_acted.delete();
    reads(R_T1, old1, "written after a DFI_CTRL write at the port's fastest rate");
    reads(R_T2, old2, "written before a DFI_CTRL write at the port's fastest rate");
    flag_is(0, "DFI_CTRL write after an ignored DRAM_T2 write");
    reg_wr(R_DFICTRL, 32'h03);
    reg_wr(R_T1, old1);
    reg_wr(R_T2, old2);
    reg_wr(R_DFICTRL, 32'h0B);
  endtask

  // Reads and other writes with sched_en = 1 leave the flag clear
  task automatic guard_others();
    logic [31:0] value;
    foreach (timing_addrs[i]) begin
      reg_rd(timing_addrs[i], value);
    end
    reg_wr(R_PRE, 32'd16);
    reg_wr(R_DCMD, {6'b0, 2'b11, C_NOP, 1'b0, 3'd0, 2'b00, 14'h0000});
    reg_wr(R_ID, 32'hFFFF_FFFF);
    reg_wr(R_STATUS, 32'hFFFF_FFFF);
    reg_wr(8'h2C, 32'hFFFF_FFFF);
    reg_wr(8'h70, 32'hFFFF_FFFF);
    reg_wr(8'hB0, 32'hFFFF_FFFF);
    flag_is(0, "timing reads and other writes with sched_en = 1");
  endtask

  // Reset with the flag set and aclk and dclk stopped. The reads are
  // posted in reset: the first is taken at the first mclk edge out of
  // reset and the others follow at the port's fastest rate.
  task automatic guard_reset();
    logic [31:0] values[4] = '{GUARD_T0, GUARD_T1, GUARD_T2, GUARD_DFIT};
    int unsigned tickets[7];
    int first_rise;
    realtime a_last;
    realtime d_last;
    reg_wr(R_DFICTRL, 32'h03);
    foreach (timing_addrs[i]) begin
      reg_wr(timing_addrs[i], values[i]);
    end
    reg_wr(R_DFICTRL, 32'h0B);
    reg_wr(R_T0, T0_RESET);
    flag_is(1, "DRAM_T0 written with sched_en = 1 before the reset");

    aclk_run = 0;
    dclk_run = 0;
    #(100);
    a_last = a_edge;
    d_last = d_edge;
    reset_assert();
    dcmd_exact = 1;
    #(200);
    fork
      begin
        @(posedge mclk);
        #1;
        tickets[0] = reg_post(1'b0, R_STATUS, 32'h0);
        tickets[1] = reg_post(1'b0, R_ID, 32'h0);
        foreach (timing_addrs[i]) begin
          tickets[2 + i] = reg_post(1'b0, timing_addrs[i], 32'h0);
        end
        tickets[6] = reg_post(1'b0, R_DFICTRL, 32'h0);
        while (reg_done < tickets[0]) @(reg_done);
        first_rise = u_regs.ack_rise;
        while (reg_done < tickets[6]) @(reg_done);
      end
      begin
        wait_m(2);
        reset_release();
      end
    join
    check(first_rise == 3 + reg_ack_cycle,
          $sformatf("STATUS read held over the reset release acknowledged at edge %0d after release, expected edge %0d",
                    first_rise, 3 + reg_ack_cycle));
    for (int k = 0; k < 6; k++) begin
      check_fastest(tickets[k], tickets[k + 1], "reads after the reset");
    end
    check(reg_result[tickets[0]][ST_TIMING_IGN] == 1'b0,
          $sformatf("first read after a reset with timing_ignored set: STATUS %h", reg_result[tickets[0]]));
    check(reg_result[tickets[1]] == ID_VALUE,
          $sformatf("second read after reset: ID %h, %h expected", reg_result[tickets[1]], ID_VALUE));
    foreach (timing_addrs[i]) begin
      check(reg_result[tickets[2 + i]] == timing_reset(timing_addrs[i]),
            $sformatf("read %0d after reset: %s %h, reset value %h", 3 + i, timing_name(timing_addrs[i]),
                      reg_result[tickets[2 + i]], timing_reset(timing_addrs[i])));
    end
    check(reg_result[tickets[6]] == 32'h0, $sformatf("read 7 after reset: DFI_CTRL %h", reg_result[tickets[6]]));
    release_tickets(tickets[0], tickets[6]);
    dcmd_exact = 0;
    reg_acted.delete();
    check(a_edge == a_last && d_edge == d_last, "aclk or dclk ran through the reset with timing_ignored set");

    aclk_run = 1;
    dclk_run = 1;
    wait_a(4);
  endtask

  // Reset timings written while a record runs on the slower set
  task automatic guard_traffic();
    logic [31:0] values[4] = '{GUARD_T0, GUARD_T1, GUARD_T2, GUARD_DFIT};
    int unsigned earlier;
    init_dram(GUARD_T0, GUARD_T1, GUARD_T2, GUARD_DFIT, 0);
    start_record(4, 6, 8, 24, 32'h20_0000, 1, 0);
    for (int i = 0; i < 24; i++) begin
      src_sched[20 + 37 * i] = (5 * i + 2) % 32;
    end
    src_valid_pct = 85;
    src_limit = 200;
    src_enable = 1;
    wait_sent(200, 20000.0);

    reg_wr(R_T0, T0_RESET);
    reg_wr(R_T1, T1_RESET);
    reg_wr(R_T2, FAST_T2);
    reg_wr(R_DFIT, DFIT_RESET);
    earlier = trk[0].next_rel;
    flag_is(1, "timing writes while a record runs");
    foreach (timing_addrs[i]) begin
      reads(timing_addrs[i], values[i], "written while a record runs");
    end

    src_limit = 900;
    wait_sent(900, 40000.0);
    stop_record(1);
    check(trk[0].next_rel >= earlier + 500,
          $sformatf("%0d words written after the ignored timing writes, 500 expected", trk[0].next_rel - earlier));
    readback_auto(trk[0].hyps[0].ev.size() > 0 ? trk[0].hyps[0].ev[$].seg : 0, "after ignored timing writes");
  endtask

  task automatic run_guard();
    logic [31:0] st;
    logic [31:0] value;
    poll(R_STATUS, 32'h5, 32'h1, 20000.0, "table clear after reset", st);
    reg_rd(R_ID, value);
    check(value == ID_VALUE, $sformatf("ID %h, %h expected", value, ID_VALUE));
    check(st[ST_TIMING_IGN] == 1'b0, $sformatf("STATUS %h after reset", st));
    init_default();
    guard_single();
    guard_fastest();
    guard_consecutive();
    guard_others();
    guard_reset();
    guard_traffic();
  endtask

  // ------------------------------------------------------------------
  // Run: readbacks asked for just ahead of the writer
  // ------------------------------------------------------------------
  // 256 segments of 2^7 words, pre 0 and post 2, a strobe on every word
  // at full rate: a segment ends every three words, an event leaves the
  // event FIFO every four cycles, and every entry of the table is valid
  // after one lap (768 words). Segment LAST_SEG + d is then asked for,
  // for d = 4 to 30, each request once the one before has ended. After a
  // grant the record manager waits for the events visible at the grant
  // while later ones still leave the FIFO (block specification, section
  // 6.1), and the writer waits before the held segment. Every request
  // must end: granted, the segment is read back and rb_held and rb_busy
  // fall; refused, nothing is read. The writer can be up to a few
  // segments ahead of LAST_SEG, so it may complete segment n once more
  // before the grant; the readback then reads that pass, which the bench
  // sees in DRAM before the first read.
  localparam int END_FIRST  = 4;
  localparam int END_LAST   = 30;
  localparam int END_LAP    = 1200;
  localparam int END_WORDS  = 12000;
  localparam real END_LIMIT = 20000.0;

  task automatic readback_end_request(input int d, output bit held, output bit ended);
    logic [255:0] none[$];
    logic [31:0] st;
    logic [31:0] last;
    event_t e;
    event_t newer;
    int n;
    int total;
    int events;
    int reads;
    bit busy;
    realtime t0;
    held = 0;
    ended = 0;
    reg_rd(R_LAST, last);
    n = (int'(last[7:0]) + d) % 256;
    if (!trk[0].event_of(n, e)) begin
      fail($sformatf("readback_end d %0d: segment %0d has no complete pass (LAST_SEG %h)", d, n, last));
      ended = 1;
      return;
    end

    // Expected reads and words if granted; each word may see the hold
    total = trk[0].pre + trk[0].post;
    rb_expect(n, e, none);
    hold_seg = n;
    hold_code = HOLD_UNSURE;
    held_watch = 0;
    rb_gen++;
    rb_req_time = $realtime + (reg_ack_cycle - 1) * mclk_period;
    reg_wr(R_RB, 32'h100 | 32'(n));

    // STATUS back to back until the request has ended
    t0 = $realtime;
    busy = 0;
    reads = 0;
    events = trk[0].hyps[0].ev.size();
    st = 32'h0;
    while (!ended && $realtime - t0 < END_LIMIT) begin
      reg_rd(R_STATUS, st);
      reads++;
      if (rd_seen[0] == 0 && rd_seen[1] == 0 && trk[0].hyps[0].ev.size() != events) begin
        events = trk[0].hyps[0].ev.size();
        if (trk[0].event_of(n, newer) && newer.last_w != e.last_w) begin
          e = newer;
          rb_expect(n, e, none);
        end
      end
      if (st[ST_RB_HELD]) held = 1;
      if (st[ST_RB_BUSY]) busy = 1;
      ended = (busy || reads >= 4) && !st[ST_RB_BUSY];
    end
    if (!ended) begin
      fail($sformatf("readback_end d %0d: segment %0d asked for at LAST_SEG %h, %s: STATUS %h after %0.0f ns, %0d and %0d of %0d reads; a granted readback must read its segment, then rb_held and rb_busy fall",
                     d, n, last, held ? "hold granted" : "no answer", st, $realtime - t0,
                     rd_seen[0], rd_seen[1], rd_total));
      return;
    end

    // Granted: the whole segment read and sent; refused: nothing
    if (held) begin
      check(rd_seen[0] == rd_total && rd_seen[1] == rd_total,
            $sformatf("readback_end d %0d: segment %0d held, %0d and %0d of %0d DRAM reads", d, n,
                      rd_seen[0], rd_seen[1], rd_total));
      check(rb_got == total && rb_exp.size() == 0,
            $sformatf("readback_end d %0d: segment %0d held, %0d of %0d readback words", d, n, rb_got, total));
      check(!st[ST_RB_HELD], $sformatf("readback_end d %0d: STATUS %h, rb_held after rb_busy fell", d, st));
      check(!st[ST_RB_REFUSED] && !st[ST_RB_UNCAPT],
            $sformatf("readback_end d %0d: STATUS %h after the readback of segment %0d", d, st, n));
    end else begin
      check(rd_seen[0] == 0 && rd_seen[1] == 0 && rb_got == 0,
            $sformatf("readback_end d %0d: segment %0d refused, but %0d reads and %0d words", d, n, rd_seen[0], rb_got));
      check(st[ST_RB_REFUSED], $sformatf("readback_end d %0d: STATUS %h, neither held nor refused", d, st));
    end
    $display("[%0t] readback_end d %0d: segment %0d at LAST_SEG %h %s", $realtime, d, n, last,
             held ? "read back" : (st[ST_RB_UNCAPT] ? "uncaptured" : "hold refused"));

    // Bench state back to idle
    rd_active = 0;
    held_lo = 0;
    held_hi = 0;
    rb_exp.delete();
    hold_clear_later(rb_gen);
  endtask

  task automatic run_readback_end();
    int granted;
    bit held;
    bit ended;
    init_default();
    start_record(256, 7, 0, 2, 0, 0, 1);
    for (int i = 0; i < END_WORDS; i++) begin
      src_sched[i] = i % 32;
    end
    src_limit = END_WORDS;
    src_enable = 1;
    wait_sent(END_LAP, 40000.0);

    granted = 0;
    ended = 1;
    for (int d = END_FIRST; d <= END_LAST && ended; d++) begin
      readback_end_request(d, held, ended);
      if (held) granted++;
    end
    if (!ended) return;
    check(src_count < src_limit, "readback_end: the samples ended before the requests did");
    // most requests ahead of the writer are granted
    check(granted >= (END_LAST - END_FIRST) / 2,
          $sformatf("readback_end: %0d of %0d requests granted", granted, END_LAST - END_FIRST + 1));
    stop_record(1);
  endtask

  // ------------------------------------------------------------------
  // Run: direct commands behind a refresh and behind write runs
  // ------------------------------------------------------------------
  // DCMD (MRS to MR2 on both channels) is written in the access after the
  // DFI_CTRL write that clears sched_en, at the port's fastest rate:
  // first 0 to 60 slots after a REF with tRFC = 300 tCK (75 slots), then
  // in write traffic 0 to 3 slots after a WR. The DRAM models hold every
  // direct command to JEDEC (nothing but NOP or deselect within tRFC of a
  // REF; MRS only with every bank precharged and tRP met) and to the
  // ports and registers document (no run's write or read data in
  // flight). Each command must also leave within DCMD_SLACK slots of the
  // first slot that these rules and its own write allow.
  localparam logic [31:0] DCMD_MR2    = 32'h0302_0000;
  localparam int          DCMD_SLACK  = 4;
  localparam int          DCMD_TRAFFIC = 8;

  int dcmd_ref_offsets[6] = '{0, 1, 2, 20, 40, 60};

  // One DCMD after a DFI_CTRL write that clears sched_en; counts the
  // commands that had to wait
  task automatic dcmd_behind(input string what, inout int waited);
    int unsigned tickets[2];
    int sizes[2];
    longint clock;
    longint earliest;
    longint due;
    longint first;
    longint late;
    realtime t0;
    sizes[0] = u_dfi0.direct_log.size();
    sizes[1] = u_dfi1.direct_log.size();
    tickets[0] = reg_post(1'b1, R_DFICTRL, 32'h03);
    tickets[1] = reg_post(1'b1, R_DCMD, DCMD_MR2);
    while (reg_done < tickets[1]) @(reg_done);
    t0 = $realtime;
    while ((u_dfi0.direct_log.size() == sizes[0] || u_dfi1.direct_log.size() == sizes[1]) &&
           $realtime - t0 < dcmd_wait + 20.0 * mclk_period) begin
      @(posedge mclk);
    end
    check(u_dfi0.direct_log.size() > sizes[0] && u_dfi1.direct_log.size() > sizes[1],
          $sformatf("dcmd %s: MRS not issued on both channels within %0.0f ns", what, $realtime - t0));
    for (int ch = 0; ch < 2; ch++) begin
      if (ch == 0 && u_dfi0.direct_log.size() > sizes[0]) begin
        clock = u_dfi0.direct_log[sizes[0]].clock;
        earliest = u_dfi0.direct_log[sizes[0]].earliest;
        due = u_dfi0.direct_log[sizes[0]].due;
      end else if (ch == 1 && u_dfi1.direct_log.size() > sizes[1]) begin
        clock = u_dfi1.direct_log[sizes[1]].clock;
        earliest = u_dfi1.direct_log[sizes[1]].earliest;
        due = u_dfi1.direct_log[sizes[1]].due;
      end else begin
        continue;
      end
      first = 4 * ((earliest + 3) / 4);
      if (due > first) first = due;
      late = (clock - first) / 4;
      check(late <= DCMD_SLACK,
            $sformatf("dcmd %s: ch%0d MRS %0d slots after the first slot that its rules allow (clock %0d, rules %0d, write %0d)",
                      what, ch, late, clock, earliest, due));
      if (ch == 0 && earliest > due) waited++;
      if (ch == 0) begin
        $display("[%0t] dcmd %s: MRS at clock %0d, its rules allow clock %0d and its write slot %0d",
                 $realtime, what, clock, earliest, due);
      end
    end
    reg_wr(R_DFICTRL, 32'h0B);
    wait_m(4);
  endtask

  task automatic run_dcmd();
    int waited;
    int refs;
    int writes;
    init_dram(T0_RESET, T1_RESET, {16'd800, 16'd300}, DFIT_RESET, 0);
    dcmd_wait = 3.0 * (t_rfc() + 100);

    // Behind a refresh
    waited = 0;
    foreach (dcmd_ref_offsets[i]) begin
      refs = u_dfi0.ref_log.size();
      while (u_dfi0.ref_log.size() == refs) @(posedge mclk);
      wait_m(dcmd_ref_offsets[i]);
      dcmd_behind($sformatf("%0d slots after REF, tRFC %0d", dcmd_ref_offsets[i], t_rfc()), waited);
    end
    check(waited == 6, $sformatf("dcmd: %0d of 6 commands written within tRFC of a REF waited for it", waited));

    // Behind write runs
    reg_wr(R_DFICTRL, 32'h0);
    wait_m(8);
    init_dram(T0_RESET, T1_RESET, {16'hFFFF, T2_RESET[15:0]}, DFIT_RESET, 0);
    dcmd_wait = 3.0 * 400;
    start_record(4, 8, 20, 40, 32'h70_0000, 0, 0);
    for (int i = 0; i < 40; i++) begin
      src_sched[30 + 71 * i] = (13 * i) % 32;
    end
    src_limit = 3000;
    src_enable = 1;
    waited = 0;
    for (int i = 0; i < DCMD_TRAFFIC; i++) begin
      wait_m(40 + 7 * i);
      writes = u_dfi0.wr_next;
      while (u_dfi0.wr_next == writes) @(posedge mclk);
      wait_m(i % 4);
      dcmd_behind($sformatf("%0d slots after a WR", i % 4), waited);
    end
    check(waited > 0, $sformatf("dcmd: none of %0d commands written in write traffic waited for it", DCMD_TRAFFIC));
    src_limit = src_count;
    wait_sent(src_limit, 2000.0);
    stop_record(1);
    readback_auto(trk[0].hyps[0].ev.size() > 0 ? trk[0].hyps[0].ev[$].seg : 0, "after direct commands in traffic");
    dcmd_wait = 0.0;
  endtask

  // ------------------------------------------------------------------
  // Run: STATUS.stopped while read runs are in flight
  // ------------------------------------------------------------------
  // trddata_en = 31 puts a read's enable eight slots after its RD. A
  // record of 2 segments of 2^6 words, pre 8 and post 20, with a strobe on
  // one word in twenty, stops after 1,500 words; LAST_SEG is then read
  // back three times, with STATUS read back to back from 0, 1 and 2 cycles
  // after the request. Its 29 reads end on a group of one read, whose RD
  // is on the DFI with no other read of the readback in flight. Each read
  // with stopped = 1 is held to the DFI models (nothing in flight), and
  // some read must show the cycle of such a lone RD.
  localparam logic [31:0] SLOW_RD_DFIT = {11'b0, 5'd24, 3'b0, 5'd31, 3'b0, 5'd8};

  function automatic bit lone_at(input longint slots[$], input longint at);
    foreach (slots[i]) begin
      if (slots[i] == at) return 1;
    end
    return 0;
  endfunction

  task automatic stopped_watch(input int n, input int k, inout int hits);
    logic [31:0] st;
    int unsigned target;
    int taken;
    target = srv_done + 1;
    fork
      readback_auto(n, $sformatf("STATUS back to back from %0d cycles after the request", k));
      begin
        wait (rd_active == 1'b1);
        @(reg_done);
        wait_m(k);
        while (srv_done < target) begin
          reg_rd(R_STATUS, st);
          // the value was taken at edge taken, from the cycle that began
          // two edges before it; the DFI models saw that cycle's RD one
          // edge later
          taken = m_count - 1;
          if (lone_at(u_dfi0.lone_rd, taken - 1) && lone_at(u_dfi1.lone_rd, taken - 1)) hits++;
        end
      end
    join
  endtask

  task automatic run_stopped_reads();
    logic [31:0] last;
    int hits;
    init_dram(T0_RESET, T1_RESET, T2_RESET, SLOW_RD_DFIT, 0);
    start_record(2, 6, 8, 20, 32'h58_0000, 0, 0);
    for (int i = 0; i < 1500; i++) begin
      if ((7 * i) % 20 == 3) src_sched[i] = (3 * i) % 32;
    end
    src_limit = 1500;
    src_enable = 1;
    wait_sent(1500, 40000.0);
    stop_record(1);
    reg_rd(R_LAST, last);
    check(last[8] == 1'b1, $sformatf("stopped_reads: LAST_SEG %h, no segment completed", last));
    hits = 0;
    for (int k = 0; k < 3; k++) begin
      stopped_watch(int'(last[7:0]), k, hits);
    end
    $display("[%0t] stopped_reads: %0d STATUS reads in the cycle of a lone RD", $realtime, hits);
    check(hits > 0, "stopped_reads: no STATUS read showed the cycle of a RD with no other read in flight");
  endtask

  // ------------------------------------------------------------------
  // Run: a stop that ends a record on a lone word
  // ------------------------------------------------------------------
  // Each record stores 24 words at full rate, six whole bank runs, so
  // the write FIFOs empty. The stream then resumes as CTRL.run = 0 is
  // written: its first word is sampled at the first aclk edge after the
  // mclk edge that follows the edge at which the stop acts, the last
  // word that the ingress takes (block specification, section 5.7), and
  // it stands alone in its bank run. Its write pointer and the stop
  // acknowledgement cross to mclk close together, and STATUS.stopped may
  // rise only once the word is in DRAM. Record r stops at the first
  // mclk edge whose lone word is sampled between 4r and 4r + 4 ns after
  // the mclk edge that follows it, so the four records take the four
  // phases of aclk against mclk. Where that aclk edge falls within the
  // synchroniser's aperture (a tenth of the aclk period), the run level
  // may resolve one edge late and one more word may be taken.
  localparam int LONE_WORDS   = 24;
  localparam int LONE_RECORDS = 4;
  localparam int LONE_PHASES  = 4;

  // The aclk edge that samples the lone word when the stop acts at
  // act_edge, and the mclk edge after act_edge
  function automatic realtime lone_sample(input int act_edge, output realtime next_edge);
    realtime sample;
    next_edge = m_edge + real'(act_edge + 1 - m_count) * mclk_period;
    sample = a_edge;
    while (sample <= next_edge) sample += a_period;
    return sample;
  endfunction

  // Phase bin r: (4r, 4r + 4] ns after the mclk edge
  function automatic bit lone_in_bin(input real offset, input int r);
    real bin;
    bin = a_period / real'(LONE_PHASES);
    return offset > bin * real'(r % LONE_PHASES) && offset <= bin * real'(r % LONE_PHASES + 1);
  endfunction

  task automatic lastword_record(input int r);
    logic [31:0] st;
    logic [31:0] value;
    int unsigned base;
    int act_edge;
    int taken;
    int stored[2];
    realtime next_edge;
    realtime sample;
    realtime t0;
    int most;
    bit stopped;
    base = 32'h60_0000 + 32'(r) * 32'h1_0000;
    start_record(2, 6, 4, 8, base, 0, 0);
    src_limit = LONE_WORDS;
    src_enable = 1;
    wait_sent(LONE_WORDS, 5000.0);
    src_enable = 0;
    src_limit = 32'hFFFF_FFFF;
    wait_caught_up(10000.0);

    // Stop at act_edge, the first from 8 edges on whose lone word falls
    // in phase bin r; the source sends the lone word one aclk edge
    // before the edge that samples it
    @(negedge mclk);
    for (int k = 0; k < LONE_PHASES; k++) begin
      act_edge = m_count + 8 + k;
      sample = lone_sample(act_edge, next_edge);
      if (lone_in_bin(sample - next_edge, r)) break;
    end
    check(lone_in_bin(sample - next_edge, r),
          $sformatf("lastword %0d: no stop edge puts the lone word in phase bin %0d", r, r % LONE_PHASES));
    most = LONE_WORDS + 1;
    if ($test$plusargs("meta_seed") && sample - next_edge < a_period / 10.0) most = LONE_WORDS + 2;
    wait_to_act(act_edge, 0);
    sample = lone_sample(act_edge, next_edge);
    fork
      begin
        #(sample - 2.0 * a_period + 1.0 - $realtime);
        src_enable = 1;
      end
    join_none
    reg_wr(R_CTRL, 32'h0);
    taken = m_count - 1;
    check(taken == act_edge, $sformatf("lastword %0d: stop acted at mclk edge %0d, planned for %0d",
                                       r, taken, act_edge));

    // STATUS back to back until stopped
    t0 = $realtime;
    stopped = 0;
    while (!stopped && $realtime - t0 < 20000.0) begin
      reg_rd(R_STATUS, st);
      stopped = st[ST_STOPPED];
    end
    check(stopped, $sformatf("lastword %0d: STATUS.stopped not seen within 20 us", r));
    stored[0] = trk[0].next_rel;
    stored[1] = trk[1].next_rel;
    after_stop = 1;
    rec_running = 0;
    check(stored[0] >= LONE_WORDS + 1 && stored[1] >= LONE_WORDS + 1,
          $sformatf("lastword %0d: STATUS.stopped read as 1 with %0d and %0d of %0d words in DRAM, the last taken (sampled %0.1f ns after the mclk edge after the stop) still to be written; stopped needs both write FIFOs empty",
                    r, stored[0], stored[1], LONE_WORDS + 1, sample - next_edge));
    check(stored[0] <= most && stored[1] <= most,
          $sformatf("lastword %0d: %0d and %0d words stored, the stop ends the record on word %0d, sampled at the first aclk edge after the mclk edge that follows it%s",
                    r, stored[0], stored[1], LONE_WORDS,
                    most > LONE_WORDS + 1 ? ", or on the next where the run level resolves late" : ""));

    // Nothing more reaches the DRAM, and the record is whole
    wait_m(40);
    src_enable = 0;
    check(trk[0].next_rel == stored[0] && trk[1].next_rel == stored[1],
          $sformatf("lastword %0d: words reached the DRAM after STATUS.stopped", r));
    check(hyps_agree(), $sformatf("lastword %0d: channels stored %0d and %0d words", r,
                                  trk[0].stored.size(), trk[1].stored.size()));
    reg_rd(R_DROPS, value);
    check(value == 0, $sformatf("lastword %0d: DROPS %0d", r, value));
    reg_rd(R_LAST, value);
    check(value == 0, $sformatf("lastword %0d: LAST_SEG %h after a record without a segment", r, value));
    $display("[%0t] lastword %0d: stop at mclk edge %0d, last word sampled %0.1f ns after the next mclk edge, %0d words stored",
             $realtime, r, act_edge, sample - next_edge, stored[0]);
  endtask

  task automatic run_lastword();
    init_default();
    for (int r = 0; r < LONE_RECORDS; r++) begin
      lastword_record(r);
    end
  endtask

  // ------------------------------------------------------------------
  // Watchdog and sequencer
  // ------------------------------------------------------------------
  task automatic finish_bench();
    $display("[%0t] %s: %0d checks, %0d failed", $realtime, test_list, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // +test= names one run or a comma-separated list run in order
  function automatic void split_runs(input string list, output string names[$]);
    int start;
    names.delete();
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // Settings that a run may leave changed, back at their defaults before
  // the next run of a list
  function automatic void run_defaults();
    aclk_run = 1;
    dclk_run = 1;
    src_valid_pct = 100;
    src_noise = 0;
    src_steady = 0;
    gap_pct = 0;
    rd_lat = 12;
    ready_pct = 100;
    ret_slow = '{0, 0};
  endfunction

  // Each run of a list has its own budget
  initial begin
    string list;
    string names[$];
    real limit_us;
    if (!$value$plusargs("test=%s", list)) begin
      list = "workload";
    end
    split_runs(list, names);
    limit_us = 0.0;
    foreach (names[i]) begin
      limit_us += (names[i] == "counts" || names[i] == "startfull") ? 1600.0 : 400.0;
    end
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
    finish_bench();
  end

  initial begin
    string names[$];
    $timeformat(-9, 1, " ns", 12);
    trk[0] = new(0);
    trk[1] = new(1);
    if (!$value$plusargs("test=%s", test_list)) begin
      test_list = "workload";
    end
    split_runs(test_list, names);
    $display("[%0t] run %s, mclk %0.2f ns, aclk %0.2f ns, dclk %0.2f ns", $realtime, test_list,
             mclk_period, a_period, d_period);

    // Power-on reset, with a register read waiting through its release
    #(2);
    reset_with_probe(200.0);

    // A path delay asked for must reach a synchroniser of this build
    if ($test$plusargs("sync_delay_inst") && meta_delayed == 0) begin
      fail("+sync_delay_inst names no synchroniser model of this build");
    end

    // Runs after the first start from a reset of their own
    foreach (names[i]) begin
      test_name = names[i];
      if (i > 0) begin
        wait_m(50);
        run_defaults();
        reset_with_probe(200.0);
        $display("[%0t] run %s", $realtime, test_name);
      end
      case (test_name)
        "workload":     run_workload();
        "triggers":     run_triggers();
        "refusals":     run_refusals();
        "hold":         run_hold();
        "backpressure": run_backpressure();
        "restart":      run_restart();
        "overflow":     run_overflow();
        "registers":    run_registers();
        "reset":        run_reset();
        "model":        run_model();
        "counts":       run_counts();
        "startfull":    run_startfull();
        "guard":        run_guard();
        "readback_end": run_readback_end();
        "dcmd":         run_dcmd();
        "stopped_reads": run_stopped_reads();
        "lastword":     run_lastword();
        default:        fail($sformatf("unknown run %s", test_name));
      endcase
    end
    wait_m(50);
    finish_bench();
  end

endmodule
