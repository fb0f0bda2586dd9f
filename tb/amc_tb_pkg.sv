// ==========================================================================
// amc_tb_pkg.sv : bench state, register mirror and sample pattern
// ==========================================================================

package amc_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Register addresses
  localparam logic [7:0] R_ID       = 8'h00;
  localparam logic [7:0] R_CTRL     = 8'h04;
  localparam logic [7:0] R_STATUS   = 8'h08;
  localparam logic [7:0] R_GEOM     = 8'h0C;
  localparam logic [7:0] R_PRE      = 8'h10;
  localparam logic [7:0] R_POST     = 8'h14;
  localparam logic [7:0] R_RB       = 8'h18;
  localparam logic [7:0] R_DROPS    = 8'h1C;
  localparam logic [7:0] R_REFUSED  = 8'h20;
  localparam logic [7:0] R_LAST     = 8'h24;
  localparam logic [7:0] R_T0       = 8'h30;
  localparam logic [7:0] R_T1       = 8'h34;
  localparam logic [7:0] R_T2       = 8'h38;
  localparam logic [7:0] R_DFIT     = 8'h3C;
  localparam logic [7:0] R_DFICTRL  = 8'h40;
  localparam logic [7:0] R_DCMD     = 8'h44;

  // Reset values, DDR3-800 at tCK 3 ns
  localparam logic [31:0] ID_VALUE     = 32'h414D_4330;
  localparam logic [31:0] T0_RESET     = 32'h120D_5555;
  localparam logic [31:0] T1_RESET     = 32'h1104_4405;
  localparam logic [31:0] T2_RESET     = 32'h0A28_0036;
  localparam logic [31:0] DFIT_RESET   = 32'h0018_0808;
  localparam logic [31:0] GEOM_RESET   = 32'h0000_0A00;

  // Writable bits of each read-write register
  localparam logic [31:0] CTRL_MASK    = 32'h0000_0003;
  localparam logic [31:0] GEOM_MASK    = 32'h0000_1FFF;
  localparam logic [31:0] COUNT_MASK   = 32'h00FF_FFFF;
  localparam logic [31:0] RB_MASK      = 32'h0000_00FF;
  localparam logic [31:0] T0_MASK      = 32'h3F3F_FFFF;
  localparam logic [31:0] T1_MASK      = 32'h3F07_771F;
  localparam logic [31:0] T2_MASK      = 32'hFFFF_01FF;
  localparam logic [31:0] DFIT_MASK    = 32'h001F_1F1F;
  localparam logic [31:0] DFICTRL_MASK = 32'h0000_001F;

  // STATUS bits
  localparam int ST_STOPPED    = 0;
  localparam int ST_RUNNING    = 1;
  localparam int ST_CLEARING   = 2;
  localparam int ST_RB_BUSY    = 3;
  localparam int ST_RB_HELD    = 4;
  localparam int ST_RB_REFUSED = 5;
  localparam int ST_RB_UNCAPT  = 6;
  localparam int ST_DCMD_BUSY  = 9;
  localparam int ST_TIMING_IGN = 10;

  // Hold states seen by a sample word
  localparam int HOLD_NONE   = 0;
  localparam int HOLD_SURE   = 1;
  localparam int HOLD_UNSURE = 2;

  // DRAM command codes {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] C_MRS  = 4'b0000;
  localparam logic [3:0] C_REF  = 4'b0001;
  localparam logic [3:0] C_PRE  = 4'b0010;
  localparam logic [3:0] C_ACT  = 4'b0011;
  localparam logic [3:0] C_WR   = 4'b0100;
  localparam logic [3:0] C_RD   = 4'b0101;
  localparam logic [3:0] C_ZQ   = 4'b0110;
  localparam logic [3:0] C_NOP  = 4'b0111;

  // ------------------------------------------------------------------
  // Failures
  // ------------------------------------------------------------------
  int unsigned errors;
  int unsigned checks;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40) begin
      $display("[%0t] CHECK FAILED: %s", $realtime, msg);
    end
  endfunction

  function automatic void check(bit ok, string msg);
    checks++;
    if (!ok) begin
      fail(msg);
    end
  endfunction

  // ------------------------------------------------------------------
  // Sample pattern: byte t of pattern word w
  // ------------------------------------------------------------------
  function automatic logic [7:0] sample_byte(int unsigned w, int unsigned t);
    logic [31:0] x;
    x = (w * 32'd32 + t) * 32'h9E37_79B1;
    return x[31:24];
  endfunction

  function automatic logic [255:0] sample_word(int unsigned w);
    logic [255:0] word;
    for (int t = 0; t < 32; t++) begin
      word[8*t +: 8] = sample_byte(w, t);
    end
    return word;
  endfunction

  function automatic logic [127:0] sample_half(int unsigned w, int ch);
    logic [255:0] word;
    word = sample_word(w);
    return word[128*ch +: 128];
  endfunction

  // ------------------------------------------------------------------
  // Register mirror, as the bench wrote it
  // ------------------------------------------------------------------
  logic [31:0] m_t0      = T0_RESET;
  logic [31:0] m_t1      = T1_RESET;
  logic [31:0] m_t2      = T2_RESET;
  logic [31:0] m_dfit    = DFIT_RESET;
  logic [31:0] m_dfictrl = 32'h0;
  realtime     m_dfictrl_time;
  bit          m_timing_ignored;
  real         mclk_period = 12.0;

  function automatic int t_cl();       return int'(m_t0[3:0]);    endfunction
  function automatic int t_cwl();      return int'(m_t0[7:4]);    endfunction
  function automatic int t_rcd();      return int'(m_t0[11:8]);   endfunction
  function automatic int t_rp();       return int'(m_t0[15:12]);  endfunction
  function automatic int t_ras();      return int'(m_t0[21:16]);  endfunction
  function automatic int t_rc();       return int'(m_t0[29:24]);  endfunction
  function automatic int t_wr();       return int'(m_t1[4:0]);    endfunction
  function automatic int t_wtr();      return int'(m_t1[10:8]);   endfunction
  function automatic int t_rtp();      return int'(m_t1[14:12]);  endfunction
  function automatic int t_rrd();      return int'(m_t1[18:16]);  endfunction
  function automatic int t_faw();      return int'(m_t1[29:24]);  endfunction
  function automatic int t_rfc();      return int'(m_t2[8:0]);    endfunction
  function automatic int t_refi();     return int'(m_t2[31:16]);  endfunction
  function automatic int t_wrlat();    return int'(m_dfit[4:0]);  endfunction
  function automatic int t_rden();     return int'(m_dfit[12:8]); endfunction
  function automatic int t_rdlat();    return int'(m_dfit[20:16]); endfunction
  function automatic bit sched_en();   return m_dfictrl[3];       endfunction
  function automatic bit odt_en();     return m_dfictrl[4];       endfunction

  // Direct commands expected on each channel. One written while
  // dcmd_exact = 1 must be on the DFI in exactly the slot that begins two
  // edges after the edge at which its write acts, so the DFI models see it
  // at the edge after that slot (due).
  typedef struct {
    logic [3:0]  cmd;
    logic [13:0] addr;
    logic [2:0]  bank;
    realtime     deadline;
    bit          optional;
    bit          exact;
    realtime     due;
  } dcmd_t;

  dcmd_t   dcmd_q0[$];
  dcmd_t   dcmd_q1[$];
  realtime dcmd_last_time;
  bit      dcmd_exact;
  real     dcmd_wait;                  // ns a DCMD may wait for a run, refresh or precharge
  realtime reg_act_edge;                // edge at which the last acknowledged access acted

  function automatic void mirror_reset();
    m_t0      = T0_RESET;
    m_t1      = T1_RESET;
    m_t2      = T2_RESET;
    m_dfit    = DFIT_RESET;
    m_dfictrl = 32'h0;
    m_dfictrl_time = $realtime;
    m_timing_ignored = 0;
    dcmd_q0.delete();
    dcmd_q1.delete();
    dcmd_exact = 0;
    dcmd_wait = 0.0;
  endfunction

  function automatic bit timing_reg(logic [7:0] addr);
    return addr == R_T0 || addr == R_T1 || addr == R_T2 || addr == R_DFIT;
  endfunction

  // Effect of an acknowledged write on the mirror. A timing write that
  // acts with sched_en = 1 changes nothing and sets timing_ignored, which
  // the next DFI_CTRL write clears.
  function automatic void mirror_write(logic [7:0] addr, logic [31:0] data);
    dcmd_t d;
    bit    pending;
    if (timing_reg(addr) && sched_en()) begin
      m_timing_ignored = 1;
      return;
    end
    case (addr)
      R_T0:      m_t0 = data & T0_MASK;
      R_T1:      m_t1 = data & T1_MASK;
      R_T2:      m_t2 = data & T2_MASK;
      R_DFIT:    m_dfit = data & DFIT_MASK;
      R_DFICTRL: begin
        m_dfictrl = data & DFICTRL_MASK;
        m_dfictrl_time = $realtime;
        m_timing_ignored = 0;
      end
      R_DCMD: begin
        if (!sched_en()) begin
          pending = (dcmd_q0.size() > 0) || (dcmd_q1.size() > 0) ||
                    ($realtime - dcmd_last_time < 6.0 * mclk_period);
          d.cmd = data[23:20];
          d.addr = data[13:0];
          d.bank = data[18:16];
          d.deadline = $realtime + 5.0 * mclk_period + dcmd_wait;
          d.optional = pending && !dcmd_exact;
          d.exact = dcmd_exact;
          d.due = reg_act_edge + 3.0 * mclk_period;
          if (data[24]) dcmd_q0.push_back(d);
          if (data[25]) dcmd_q1.push_back(d);
          dcmd_last_time = $realtime;
        end
      end
      default: ;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Register accesses waiting for the port
  // ------------------------------------------------------------------
  // reg_ack is 1 in the reg_ack_cycle-th cycle after the edge that takes a
  // request: 2 in revision B, 1 in release 1.1 (+reg_ack_cycle=1). The
  // write acts and the read value is taken at the edge where reg_ack
  // rises, and back-to-back requests are taken reg_ack_cycle + 1 edges
  // apart.
  int          reg_ack_cycle = 2;
  realtime     reg_acted[int unsigned]; // ticket -> edge at which it acted, while dcmd_exact = 1

  function automatic int reg_period();
    return reg_ack_cycle + 1;
  endfunction

  typedef struct {
    bit          we;
    logic [7:0]  addr;
    logic [31:0] wdata;
  } reg_access_t;

  reg_access_t reg_q[$];
  int unsigned reg_posted;
  int unsigned reg_done;
  logic [31:0] reg_result[int unsigned];

  function automatic int unsigned reg_post(bit we, logic [7:0] addr, logic [31:0] wdata);
    reg_access_t r;
    r.we = we;
    r.addr = addr;
    r.wdata = wdata;
    reg_q.push_back(r);
    reg_posted++;
    return reg_posted;
  endfunction

  // ------------------------------------------------------------------
  // Sample source control and log
  // ------------------------------------------------------------------
  bit          src_enable;
  int          src_valid_pct = 100;
  bit          src_noise;
  bit          src_junk_valid;
  int unsigned src_base;
  int unsigned src_count;
  int unsigned src_limit = 32'hFFFF_FFFF;
  bit          src_steady;              // no garbage between arrivals
  int          src_sched[int];          // relative word index -> trigger byte

  realtime     log_time[int];           // pattern index -> aclk edge that sent it
  bit          log_strobe[int];         // pattern index -> strobe
  byte         log_offset[int];
  byte         log_hold[int];
  byte         log_hold_seg[int];

  int          hold_code;
  int          hold_seg;

  // ------------------------------------------------------------------
  // Readback expectations
  // ------------------------------------------------------------------
  logic [255:0] rb_exp[$];
  int unsigned  rb_got;
  realtime      rb_word_time[$];
  int           ready_pct = 100;

  int           rd_exp0[int];           // word address -> reads still expected
  int           rd_exp1[int];
  int           rd_seen[2];
  int           rd_total;
  realtime      rb_req_time;
  bit           rd_active;
  int           held_lo;
  int           held_hi;
  bit           held_watch;             // STATUS.rb_held seen: the held range is closed to writes

  // Run phase flags the DRAM models read
  bit           idle_mode;
  bit           after_stop;
  int           gap_pct;
  int           rd_lat = 12;
  bit           ret_slow[2];            // channel returns read data at tphy_rdlat only
  realtime      ref_time[2];
  int           faw_bound[2];           // ACTs less than a slot after their tFAW window closed

  // Last mclk edge at which a DFI model still owed write data, read
  // enables or read data
  realtime      dfi_owed_until[2] = '{-1.0e9, -1.0e9};

  // Captures within the aperture of a synchroniser model, when the build
  // has one in place of the RTL synchroniser; they stay 0 otherwise
  int unsigned  meta_captures;
  int unsigned  meta_wide;              // two or more bits within the aperture
  int unsigned  meta_delayed;           // model instances with a path delay on their input

endpackage
