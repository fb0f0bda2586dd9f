// ==========================================================================
// amc_rb_tb.sv : unit bench for readback and register file
// ==========================================================================

module amc_rb_tb;

  import amc_pkg::*;

  // ------------------------------------------------------------------------
  // Clocks, resets and watchdog
  // ------------------------------------------------------------------------
  localparam longint WATCHDOG_NS   = 20_000_000;
  localparam int     RUN_LIMIT     = 20_000;      // mclk cycles for one readback
  localparam int     WORD_COUNTS[5] = '{1, 2, 7, 8, 33};
  localparam logic [31:0] ID_EXPECTED = 32'h414D_4330;

  logic mclk   = 1'b0;
  logic dclk   = 1'b0;
  logic rst_mn = 1'b1;
  logic rst_dn = 1'b1;

  always #6  mclk = ~mclk;
  always #10 dclk = ~dclk;

  initial begin : watchdog
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog expired at %t", $time);
    $finish;
  end

  // ------------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------------
  int errors = 0;
  int checks = 0;

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR at %t: %s", $time, message);
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Readback unit
  // ------------------------------------------------------------------------
  logic         rb_go      = 1'b0;
  logic [4:0]   rb_offset  = '0;
  logic [24:0]  rb_words   = '0;
  logic         ret_valid0 = 1'b0;
  logic         ret_valid1 = 1'b0;
  logic [127:0] ret_data0  = '0;
  logic [127:0] ret_data1  = '0;
  logic         ret_pop0;
  logic         ret_pop1;
  logic         rb_busy;
  logic [63:0]  rb_data;
  logic         rb_valid;
  logic         rb_ready   = 1'b0;

  amc_readback u_rb (
    .mclk_g     (mclk),
    .rst_mn     (rst_mn),
    .dclk       (dclk),
    .rst_dn     (rst_dn),
    .rb_go      (rb_go),
    .rb_offset  (rb_offset),
    .rb_words   (rb_words),
    .ret_valid0 (ret_valid0),
    .ret_data0  (ret_data0),
    .ret_pop0   (ret_pop0),
    .ret_valid1 (ret_valid1),
    .ret_data1  (ret_data1),
    .ret_pop1   (ret_pop1),
    .rb_busy    (rb_busy),
    .rb_data    (rb_data),
    .rb_valid   (rb_valid),
    .rb_ready   (rb_ready)
  );

  // ------------------------------------------------------------------------
  // Return FIFO models
  // ------------------------------------------------------------------------
  // Words move from source to FIFO at random cycles, independently for
  // each channel, as read data return from the DRAM.
  logic [127:0] source0 [$];
  logic [127:0] source1 [$];
  logic [127:0] fifo0 [$];
  logic [127:0] fifo1 [$];
  int           fill_percent = 100;
  int           pops0        = 0;
  int           pops1        = 0;

  function automatic logic [127:0] noise();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  always @(posedge mclk) begin
    if (ret_pop0 || ret_pop1) begin
      check(ret_pop0 == ret_pop1, "channels popped apart");
      check(ret_valid0 && ret_valid1, "pop without both words valid");
    end

    if (ret_pop0 && fifo0.size() != 0) begin
      void'(fifo0.pop_front());
      pops0++;
    end
    if (ret_pop1 && fifo1.size() != 0) begin
      void'(fifo1.pop_front());
      pops1++;
    end

    if (source0.size() != 0 && $urandom_range(99) < fill_percent) begin
      fifo0.push_back(source0.pop_front());
    end
    if (source1.size() != 0 && $urandom_range(99) < fill_percent) begin
      fifo1.push_back(source1.pop_front());
    end

    ret_valid0 <= (fifo0.size() != 0);
    ret_valid1 <= (fifo1.size() != 0);
    ret_data0  <= (fifo0.size() != 0) ? fifo0[0] : noise();
    ret_data1  <= (fifo1.size() != 0) ? fifo1[0] : noise();
  end

  // ------------------------------------------------------------------------
  // Display sink
  // ------------------------------------------------------------------------
  logic [63:0] expected_beats [$];
  int          ready_percent   = 100;
  int          beats_taken     = 0;
  longint      dclk_cycle      = 0;
  longint      first_beat_cycle = 0;
  longint      last_beat_cycle  = 0;
  bit          stalled         = 1'b0;
  logic [63:0] stalled_data    = '0;

  always @(posedge dclk) begin
    dclk_cycle++;

    if (!rst_dn) begin
      check(!rb_valid, "rb_valid high in reset");
    end

    if (stalled) begin
      check(rb_valid, "rb_valid fell while the beat was not taken");
      check(rb_data == stalled_data, "rb_data changed while the beat was not taken");
    end

    if (rb_valid && rb_ready) begin
      if (expected_beats.size() == 0) begin
        check(1'b0, $sformatf("unexpected beat %h", rb_data));
      end else begin
        logic [63:0] expected;
        expected = expected_beats.pop_front();
        check(rb_data == expected,
              $sformatf("beat %0d is %h, expected %h", beats_taken, rb_data, expected));
      end
      if (beats_taken == 0) begin
        first_beat_cycle = dclk_cycle;
      end
      last_beat_cycle = dclk_cycle;
      beats_taken++;
    end

    stalled      = rb_valid && !rb_ready;
    stalled_data = rb_data;
    rb_ready    <= ($urandom_range(99) < ready_percent);
  end

  // ------------------------------------------------------------------------
  // Readback run
  // ------------------------------------------------------------------------
  int readback_runs = 0;
  int rate_runs     = 0;
  int total_beats   = 0;

  task automatic run_readback(input int words, input int offset, input bit rate_mode);
    logic [7:0]   stream [];
    logic [127:0] half0;
    logic [127:0] half1;
    logic [63:0]  beat;
    int           stored;
    int           cycles;

    // Stored words j = 0 to words, random bytes
    stored = words + 1;
    stream = new[32 * stored];
    foreach (stream[n]) begin
      stream[n] = 8'($urandom);
    end

    // Reference: output byte t of word i is stream byte 32 i + offset + t
    for (int i = 0; i < words; i++) begin
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < 8; k++) begin
          beat[8 * k +: 8] = stream[32 * i + offset + 8 * b + k];
        end
        expected_beats.push_back(beat);
      end
    end

    // Channel 0 holds bytes 0 to 15, channel 1 bytes 16 to 31; one more
    // word each must stay unread.
    for (int j = 0; j < stored; j++) begin
      for (int t = 0; t < 16; t++) begin
        half0[8 * t +: 8] = stream[32 * j + t];
        half1[8 * t +: 8] = stream[32 * j + 16 + t];
      end
      source0.push_back(half0);
      source1.push_back(half1);
    end
    source0.push_back(noise());
    source1.push_back(noise());

    // Rate runs: all words ready and the display always ready
    if (rate_mode) begin
      fill_percent  = 100;
      ready_percent = 100;
      while (source0.size() != 0) begin
        fifo0.push_back(source0.pop_front());
        fifo1.push_back(source1.pop_front());
      end
      repeat (2) @(negedge dclk);
    end else begin
      fill_percent  = $urandom_range(20, 90);
      ready_percent = $urandom_range(20, 90);
    end

    beats_taken = 0;
    pops0       = 0;
    pops1       = 0;

    // Start pulse; the inputs are scrambled after it
    @(negedge mclk);
    rb_go     = 1'b1;
    rb_offset = 5'(offset);
    rb_words  = 25'(words);
    @(negedge mclk);
    rb_go     = 1'b0;
    rb_offset = 5'($urandom);
    rb_words  = 25'($urandom);
    @(negedge mclk);
    check(rb_busy, "rb_busy did not rise after rb_go");

    // Wait for the end
    cycles = 0;
    while (rb_busy && cycles < RUN_LIMIT) begin
      @(negedge mclk);
      cycles++;
    end
    check(!rb_busy, $sformatf("readback of %0d words at offset %0d did not end", words, offset));
    check(beats_taken == 4 * words,
          $sformatf("rb_busy fell after %0d of %0d beats", beats_taken, 4 * words));

    // No beat after the end, and the extra words stay unread
    repeat (8) @(negedge dclk);
    check(!rb_valid, "rb_valid high after the end");
    check(expected_beats.size() == 0,
          $sformatf("%0d beats missing at offset %0d", expected_beats.size(), offset));
    check(pops0 == stored && pops1 == stored,
          $sformatf("popped %0d and %0d words, expected %0d", pops0, pops1, stored));

    // One beat a dclk cycle with ready held
    if (rate_mode) begin
      check(last_beat_cycle - first_beat_cycle == longint'(4 * words - 1),
            $sformatf("%0d beats took %0d dclk cycles", 4 * words,
                      last_beat_cycle - first_beat_cycle + 1));
      rate_runs++;
    end

    total_beats += beats_taken;
    readback_runs++;
    expected_beats.delete();
    source0.delete();
    source1.delete();
    fifo0.delete();
    fifo1.delete();
  endtask

  task automatic test_readback();
    for (int w = 0; w < 5; w++) begin
      for (int offset = 0; offset < 32; offset++) begin
        run_readback(WORD_COUNTS[w], offset, (offset % 4) == 0);
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Register file
  // ------------------------------------------------------------------------
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        cfg_run;
  logic        cfg_single;
  logic [7:0]  cfg_seg_last;
  logic [4:0]  cfg_seg_log2;
  logic [23:0] cfg_pre;
  logic [23:0] cfg_post;
  logic [31:0] cfg_t0;
  logic [31:0] cfg_t1;
  logic [31:0] cfg_t2;
  logic        cfg_t_chg;
  logic [31:0] cfg_dfi_t;
  logic        cfg_reset_n;
  logic        cfg_cke;
  logic        cfg_init_start;
  logic        cfg_sched_en;
  logic        cfg_odt_en;
  logic        dcmd_valid0;
  logic        dcmd_valid1;
  logic [23:0] dcmd_word;
  logic        dcmd_busy0       = 1'b0;
  logic        dcmd_busy1       = 1'b0;
  logic        rb_start;
  logic [7:0]  rb_seg;
  logic        st_stopped       = 1'b0;
  logic        st_running       = 1'b0;
  logic        st_clearing      = 1'b0;
  logic        st_rb_busy       = 1'b0;
  logic        st_rb_held       = 1'b0;
  logic        st_rb_refused    = 1'b0;
  logic        st_rb_uncaptured = 1'b0;
  logic        timing_ignored_expected = 1'b0;
  int          timing_guarded_seen     = 0;
  logic [8:0]  st_last_seg      = '0;
  logic [1:0]  init_complete    = '0;
  logic        rec_start        = 1'b0;
  logic [15:0] drops_gray       = '0;
  logic [15:0] refused_gray     = '0;
  logic        port_req;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;
  logic [31:0] port_rdata;

  // Port registers in front of the register file, as at the top
  amc_regport u_regport (
    .mclk       (mclk),
    .rst_mn     (rst_mn),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .port_req   (port_req),
    .port_we    (port_we),
    .port_addr  (port_addr),
    .port_wdata (port_wdata),
    .port_rdata (port_rdata)
  );

  amc_regs u_regs (
    .mclk             (mclk),
    .rst_mn           (rst_mn),
    .port_req         (port_req),
    .port_we          (port_we),
    .port_addr        (port_addr),
    .port_wdata       (port_wdata),
    .port_rdata       (port_rdata),
    .cfg_run          (cfg_run),
    .cfg_single       (cfg_single),
    .cfg_seg_last     (cfg_seg_last),
    .cfg_seg_log2     (cfg_seg_log2),
    .cfg_pre          (cfg_pre),
    .cfg_post         (cfg_post),
    .cfg_t0           (cfg_t0),
    .cfg_t1           (cfg_t1),
    .cfg_t2           (cfg_t2),
    .cfg_t_chg        (cfg_t_chg),
    .cfg_dfi_t        (cfg_dfi_t),
    .cfg_reset_n      (cfg_reset_n),
    .cfg_cke          (cfg_cke),
    .cfg_init_start   (cfg_init_start),
    .cfg_sched_en     (cfg_sched_en),
    .cfg_odt_en       (cfg_odt_en),
    .dcmd_valid0      (dcmd_valid0),
    .dcmd_valid1      (dcmd_valid1),
    .dcmd_word        (dcmd_word),
    .dcmd_busy0       (dcmd_busy0),
    .dcmd_busy1       (dcmd_busy1),
    .rb_start         (rb_start),
    .rb_seg           (rb_seg),
    .st_stopped       (st_stopped),
    .st_running       (st_running),
    .st_clearing      (st_clearing),
    .st_rb_busy       (st_rb_busy),
    .st_rb_held       (st_rb_held),
    .st_rb_refused    (st_rb_refused),
    .st_rb_uncaptured (st_rb_uncaptured),
    .st_last_seg      (st_last_seg),
    .init_complete    (init_complete),
    .rec_start        (rec_start),
    .drops_gray       (drops_gray),
    .refused_gray     (refused_gray)
  );

  // ------------------------------------------------------------------------
  // Register model
  // ------------------------------------------------------------------------
  // Masks hold the writable bits of each RW register; the map's reset
  // values are built from its fields.
  localparam logic [7:0]  ADDR_DCMD     = 8'h44;
  localparam logic [7:0]  ADDR_RB_CTRL  = 8'h18;
  localparam logic [7:0]  ADDR_DFI_CTRL = 8'h40;
  localparam logic [31:0] DCMD_MASK     = 32'h00F7_3FFF;

  logic [31:0] rw_mask  [256];
  logic [31:0] rw_value [256];
  logic [23:0] dcmd_expected   = '0;
  int          rb_starts_expected = 0;
  int          dcmd0_expected     = 0;
  int          dcmd1_expected     = 0;

  task automatic model_reset();
    foreach (rw_mask[a]) begin
      rw_mask[a]  = '0;
      rw_value[a] = '0;
    end
    timing_ignored_expected = 1'b0;
    rw_mask[8'h04] = 32'h0000_0003;
    rw_mask[8'h0C] = 32'h0000_1FFF;
    rw_mask[8'h10] = 32'h00FF_FFFF;
    rw_mask[8'h14] = 32'h00FF_FFFF;
    rw_mask[8'h18] = 32'h0000_00FF;
    rw_mask[8'h30] = 32'h3F3F_FFFF;
    rw_mask[8'h34] = 32'h3F07_771F;
    rw_mask[8'h38] = 32'hFFFF_01FF;
    rw_mask[8'h3C] = 32'h001F_1F1F;
    rw_mask[8'h40] = 32'h0000_001F;
    rw_value[8'h0C] = 32'(10 << 8);
    rw_value[8'h10] = 32'd16;
    rw_value[8'h14] = 32'd16;
    rw_value[8'h30] = 32'((18 << 24) | (13 << 16) | (5 << 12) | (5 << 8) | (5 << 4) | 5);
    rw_value[8'h34] = 32'((17 << 24) | (4 << 16) | (4 << 12) | (4 << 8) | 5);
    rw_value[8'h38] = 32'((2600 << 16) | 54);
    rw_value[8'h3C] = 32'((24 << 16) | (8 << 8) | 8);
  endtask

  // ------------------------------------------------------------------------
  // Count reading model
  // ------------------------------------------------------------------------
  // Each Gray count crosses in two mclk stages. From a record start the
  // count reads 0 until its synchronised code has read 0 (ports and
  // registers document, section 6.2). The reads hold what a read taken at
  // the last rising edge returns.
  logic [15:0] drops_stage   [2]   = '{16'h0, 16'h0};
  logic [15:0] refused_stage [2]   = '{16'h0, 16'h0};
  bit          drops_zeroed        = 1'b0;
  bit          refused_zeroed      = 1'b0;
  logic [15:0] drops_read          = '0;
  logic [15:0] refused_read        = '0;
  logic [15:0] drops_code_read     = '0;
  logic [15:0] refused_code_read   = '0;
  bit          drops_zeroed_read   = 1'b0;
  bit          refused_zeroed_read = 1'b0;

  function automatic logic [15:0] from_gray(input logic [15:0] code);
    logic [15:0] count;
    count[15] = code[15];
    for (int b = 14; b >= 0; b--) begin
      count[b] = count[b + 1] ^ code[b];
    end
    return count;
  endfunction

  always @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      drops_stage    = '{16'h0, 16'h0};
      refused_stage  = '{16'h0, 16'h0};
      drops_zeroed   = 1'b0;
      refused_zeroed = 1'b0;
    end else begin
      drops_code_read     = drops_stage[1];
      refused_code_read   = refused_stage[1];
      drops_zeroed_read   = drops_zeroed;
      refused_zeroed_read = refused_zeroed;
      drops_read          = drops_zeroed ? 16'h0 : from_gray(drops_stage[1]);
      refused_read        = refused_zeroed ? 16'h0 : from_gray(refused_stage[1]);

      if (rec_start) begin
        drops_zeroed   = 1'b1;
        refused_zeroed = 1'b1;
      end else begin
        drops_zeroed   = drops_zeroed && (drops_stage[1] != 16'h0);
        refused_zeroed = refused_zeroed && (refused_stage[1] != 16'h0);
      end

      drops_stage[1]   = drops_stage[0];
      drops_stage[0]   = drops_gray;
      refused_stage[1] = refused_stage[0];
      refused_stage[0] = refused_gray;
    end
  end

  function automatic logic [31:0] expected_status();
    return {21'b0, timing_ignored_expected, dcmd_busy0 | dcmd_busy1, init_complete, st_rb_uncaptured, st_rb_refused,
            st_rb_held, st_rb_busy, st_clearing, st_running, st_stopped};
  endfunction

  function automatic logic [31:0] expected_read(input logic [7:0] addr);
    if (rw_mask[addr] != '0) begin
      return rw_value[addr];
    end
    case (addr)
      8'h00:   return ID_EXPECTED;
      8'h08:   return expected_status();
      8'h1C:   return {16'b0, drops_read};
      8'h20:   return {16'b0, refused_read};
      8'h24:   return {23'b0, st_last_seg};
      default: return '0;
    endcase
  endfunction

  task automatic check_outputs(input string where);
    check(cfg_run == rw_value[8'h04][0], {where, ": cfg_run"});
    check(cfg_single == rw_value[8'h04][1], {where, ": cfg_single"});
    check(cfg_seg_last == rw_value[8'h0C][7:0], {where, ": cfg_seg_last"});
    check(cfg_seg_log2 == rw_value[8'h0C][12:8], {where, ": cfg_seg_log2"});
    check(cfg_pre == rw_value[8'h10][23:0], {where, ": cfg_pre"});
    check(cfg_post == rw_value[8'h14][23:0], {where, ": cfg_post"});
    check(rb_seg == rw_value[8'h18][7:0], {where, ": rb_seg"});
    check(cfg_t0 == rw_value[8'h30], {where, ": cfg_t0"});
    check(cfg_t1 == rw_value[8'h34], {where, ": cfg_t1"});
    check(cfg_t2 == rw_value[8'h38], {where, ": cfg_t2"});
    check(cfg_dfi_t == rw_value[8'h3C], {where, ": cfg_dfi_t"});
    check({cfg_odt_en, cfg_sched_en, cfg_init_start, cfg_cke, cfg_reset_n} == rw_value[8'h40][4:0],
          {where, ": DFI_CTRL outputs"});
    check(dcmd_word == dcmd_expected, {where, ": dcmd_word"});
  endtask

  // ------------------------------------------------------------------------
  // Register driver
  // ------------------------------------------------------------------------
  // The bench drives and samples at falling mclk edges. A request is held
  // through its acknowledgement cycle and the next one is presented in the
  // cycle after, so back-to-back calls give one request every three
  // cycles. The write acts and the read value is taken at the edge at
  // which reg_ack rises, the second after the one that took the request
  // (ports and registers document, section 3).
  int          reg_accesses   = 0;
  bit          status_change  = 1'b0;
  logic [31:0] ack_expected;
  logic [31:0] ack_rdata;
  logic        ack_rb_start;
  logic [7:0]  ack_rb_seg;
  logic        ack_dcmd_valid0;
  logic        ack_dcmd_valid1;
  logic [23:0] ack_dcmd_word;
  logic [15:0] ack_drops_code;
  logic [15:0] ack_refused_code;
  bit          ack_drops_zeroed;
  bit          ack_refused_zeroed;

  // Status inputs that act at once; init_complete passes a register
  task automatic change_status_now();
    {st_stopped, st_running, st_clearing, st_rb_busy} = 4'($urandom);
    {st_rb_held, st_rb_refused, st_rb_uncaptured}     = 3'($urandom);
    dcmd_busy0  = 1'($urandom);
    dcmd_busy1  = 1'($urandom);
    st_last_seg = 9'($urandom);
  endtask

  task automatic reg_access(input bit we, input logic [7:0] addr, input logic [31:0] wdata);
    int cycles;
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;

    // Cycle after the edge that took the request: nothing acts yet
    @(negedge mclk);
    check(!reg_ack && reg_rdata == '0, $sformatf("request to %02h acknowledged one cycle after it was taken", addr));
    check(!rb_start && !dcmd_valid0 && !dcmd_valid1, $sformatf("request to %02h acted one cycle after it was taken", addr));
    check_outputs($sformatf("one cycle after the request to %02h", addr));
    if (status_change) begin
      change_status_now();
    end

    cycles = 1;
    do begin
      @(negedge mclk);
      cycles++;
    end while (!reg_ack && cycles < 8);
    check(cycles == 2, $sformatf("request to %02h acknowledged after %0d cycles", addr, cycles));
    ack_expected       = expected_read(addr);
    ack_rdata          = reg_rdata;
    ack_rb_start       = rb_start;
    ack_rb_seg         = rb_seg;
    ack_dcmd_valid0    = dcmd_valid0;
    ack_dcmd_valid1    = dcmd_valid1;
    ack_dcmd_word      = dcmd_word;
    ack_drops_code     = drops_code_read;
    ack_refused_code   = refused_code_read;
    ack_drops_zeroed   = drops_zeroed_read;
    ack_refused_zeroed = refused_zeroed_read;
    reg_accesses++;
    @(negedge mclk);
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = 8'($urandom);
    reg_wdata = $urandom;
  endtask

  task automatic reg_read(input logic [7:0] addr);
    reg_access(1'b0, addr, $urandom);
    check(ack_rdata == ack_expected,
          $sformatf("read %02h gave %h, expected %h", addr, ack_rdata, ack_expected));
    check(!ack_rb_start && !ack_dcmd_valid0 && !ack_dcmd_valid1,
          $sformatf("read %02h pulsed a command", addr));
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] data);
    bit dcmd_taken;
    bit start_expected;
    bit timing_guarded;

    dcmd_taken     = (addr == ADDR_DCMD) && !rw_value[ADDR_DFI_CTRL][3] && !dcmd_busy0 && !dcmd_busy1;
    start_expected = (addr == ADDR_RB_CTRL) && data[8];
    timing_guarded = (addr inside {8'h30, 8'h34, 8'h38, 8'h3C}) && rw_value[ADDR_DFI_CTRL][3];

    reg_access(1'b1, addr, data);
    check(ack_rdata == '0, $sformatf("write %02h returned data %h", addr, ack_rdata));

    if (addr == ADDR_DFI_CTRL) begin
      timing_ignored_expected = 1'b0;
    end else if (timing_guarded) begin
      timing_ignored_expected = 1'b1;
      timing_guarded_seen++;
    end
    if (rw_mask[addr] != '0 && !timing_guarded) begin
      rw_value[addr] = data & rw_mask[addr];
    end
    if (dcmd_taken) begin
      dcmd_expected = 24'(data & DCMD_MASK);
      dcmd0_expected += int'(data[24]);
      dcmd1_expected += int'(data[25]);
    end
    if (start_expected) begin
      rb_starts_expected++;
    end

    check(ack_rb_start == start_expected, $sformatf("write %02h: rb_start %0b", addr, ack_rb_start));
    if (start_expected) begin
      check(ack_rb_seg == data[7:0], "rb_seg does not match the start");
    end
    check(ack_dcmd_valid0 == (dcmd_taken && data[24]), $sformatf("write %02h: dcmd_valid0", addr));
    check(ack_dcmd_valid1 == (dcmd_taken && data[25]), $sformatf("write %02h: dcmd_valid1", addr));
    check(ack_dcmd_word == dcmd_expected, $sformatf("write %02h: dcmd_word", addr));
    check_outputs($sformatf("after write %02h", addr));
  endtask

  task automatic read_map();
    for (int a = 0; a < 256; a += 4) begin
      reg_read(8'(a));
    end
  endtask

  // ------------------------------------------------------------------------
  // Register port monitor
  // ------------------------------------------------------------------------
  bit ack_before    = 1'b0;
  bit port_before   = 1'b0;
  int port_requests = 0;
  int rb_starts_seen = 0;
  int dcmd0_seen     = 0;
  int dcmd1_seen     = 0;
  int t_changes_seen = 0;
  logic [95:0] t_words_before = '0;
  logic        rst_before     = 1'b0;

  always @(posedge mclk) begin
    if (!reg_ack) begin
      check(reg_rdata == '0, "reg_rdata not 0 outside an acknowledgement");
    end
    // the schedulers reload their timer settings only on cfg_t_chg
    if (rst_mn && rst_before && {cfg_t0, cfg_t1, cfg_t2} != t_words_before) begin
      check(cfg_t_chg, "DRAM timing words changed without cfg_t_chg");
      t_changes_seen++;
    end
    t_words_before = {cfg_t0, cfg_t1, cfg_t2};
    rst_before     = rst_mn;
    check(!(reg_ack && ack_before), "reg_ack longer than one cycle");
    ack_before = reg_ack;
    // port_req is a one-cycle pulse a request
    check(!(port_req && port_before), "port_req longer than one cycle");
    port_before    = port_req;
    port_requests += int'(port_req);
    rb_starts_seen += int'(rb_start);
    dcmd0_seen     += int'(dcmd_valid0);
    dcmd1_seen     += int'(dcmd_valid1);
  end

  // ------------------------------------------------------------------------
  // Register tests
  // ------------------------------------------------------------------------
  function automatic logic [15:0] to_gray(input logic [15:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic bit is_rw_or_ro(input logic [7:0] addr);
    return rw_mask[addr] != '0 || addr inside {8'h00, 8'h08, 8'h1C, 8'h20, 8'h24, ADDR_DCMD};
  endfunction

  task automatic randomize_status();
    {st_stopped, st_running, st_clearing, st_rb_busy} = 4'($urandom);
    {st_rb_held, st_rb_refused, st_rb_uncaptured}     = 3'($urandom);
    init_complete = 2'($urandom);
    dcmd_busy0    = 1'($urandom);
    dcmd_busy1    = 1'($urandom);
    st_last_seg   = 9'($urandom);
    @(negedge mclk);
  endtask

  task automatic set_counts(input logic [15:0] drops, input logic [15:0] refused);
    drops_gray   = to_gray(drops);
    refused_gray = to_gray(refused);
    repeat (3) @(negedge mclk);
  endtask

  // The clear of a count reaches the synchroniser as any order of its bits,
  // and 0 holds a few cycles before the new record counts
  task automatic set_code(input int which, input logic [15:0] code);
    if (which == 0) begin
      drops_gray = code;
    end else begin
      refused_gray = code;
    end
  endtask

  task automatic clear_count(input int which, input logic [15:0] old_count, input logic [15:0] new_count);
    logic [15:0] code;
    logic [15:0] bits;
    code = to_gray(old_count);
    repeat ($urandom_range(0, 8)) @(negedge mclk);
    while (code != 16'h0) begin
      bits = 16'($urandom) & code;
      if (bits == 16'h0) begin
        bits = code & (~code + 16'h1);
      end
      code &= ~bits;
      set_code(which, code);
      repeat ($urandom_range(1, 3)) @(negedge mclk);
    end
    repeat ($urandom_range(3, 6)) @(negedge mclk);
    for (int n = 1; n <= int'(new_count); n++) begin
      set_code(which, to_gray(16'(n)));
      repeat ($urandom_range(1, 4)) @(negedge mclk);
    end
  endtask

  int zeroed_reads    [2] = '{0, 0};
  int mixed_reads     [2] = '{0, 0};
  int new_count_reads [2] = '{0, 0};
  int split_reads         = 0;

  task automatic read_count(input int which, input logic [15:0] old_count);
    reg_read(which == 0 ? 8'h1C : 8'h20);
    if (which == 0 ? ack_drops_zeroed : ack_refused_zeroed) begin
      check(ack_rdata == '0, "count read under its clear is not 0");
      if ((which == 0 ? ack_drops_code : ack_refused_code) != 16'h0) begin
        zeroed_reads[which]++;
        if ((which == 0 ? ack_drops_code : ack_refused_code) != to_gray(old_count)) begin
          mixed_reads[which]++;
        end
      end
      if (ack_drops_zeroed != ack_refused_zeroed) begin
        split_reads++;
      end
    end else if (ack_rdata != '0) begin
      new_count_reads[which]++;
    end
  endtask

  // One record start seen by the register file: the old counts, the pulse,
  // both clears crossing apart and reads throughout
  task automatic record_start_counts(input int round);
    logic [15:0] old_drops;
    logic [15:0] old_refused;
    logic [15:0] new_drops;
    logic [15:0] new_refused;

    old_drops   = ((round % 5) == 0) ? 16'h0 : 16'($urandom);
    old_refused = ((round % 7) == 0) ? 16'h0 : 16'($urandom);
    new_drops   = 16'($urandom_range(0, 5));
    new_refused = 16'($urandom_range(0, 5));
    set_counts(old_drops, old_refused);
    read_count(0, old_drops);
    check(ack_rdata == {16'b0, old_drops}, "DROPS before the record start");
    read_count(1, old_refused);
    check(ack_rdata == {16'b0, old_refused}, "REFUSED before the record start");

    fork
      begin
        repeat ($urandom_range(0, 3)) @(negedge mclk);
        rec_start = 1'b1;
        @(negedge mclk);
        rec_start = 1'b0;
        fork
          clear_count(0, old_drops, new_drops);
          clear_count(1, old_refused, new_refused);
        join
      end
      begin
        repeat (16) begin
          int which;
          which = $urandom_range(1);
          read_count(which, which == 0 ? old_drops : old_refused);
        end
      end
    join

    // Settled on the new record's counts
    repeat (3) @(negedge mclk);
    read_count(0, old_drops);
    check(ack_rdata == {16'b0, new_drops}, "DROPS of the new record");
    read_count(1, old_refused);
    check(ack_rdata == {16'b0, new_refused}, "REFUSED of the new record");
  endtask

  localparam logic [7:0] RW_LIST [10] = '{8'h04, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h30, 8'h34, 8'h38, 8'h3C, 8'h40};
  localparam logic [7:0] RO_LIST [5]  = '{8'h00, 8'h08, 8'h1C, 8'h20, 8'h24};

  task automatic test_registers();
    logic [31:0] data;
    logic [7:0]  addr;

    // Reset values, reserved addresses and DCMD read as 0
    check_outputs("reset");
    randomize_status();
    read_map();

    // RW registers: all ones, all zeros, random
    for (int r = 0; r < 10; r++) begin
      reg_write(RW_LIST[r], 32'hFFFF_FFFF);
      reg_read(RW_LIST[r]);
      reg_write(RW_LIST[r], 32'h0000_0000);
      reg_read(RW_LIST[r]);
      repeat (3) begin
        reg_write(RW_LIST[r], $urandom);
        reg_read(RW_LIST[r]);
      end
    end

    // RO registers ignore writes
    for (int r = 0; r < 5; r++) begin
      reg_write(RO_LIST[r], $urandom);
      reg_read(RO_LIST[r]);
    end
    read_map();

    // Reserved addresses ignore writes
    for (int a = 0; a < 256; a += 4) begin
      if (!is_rw_or_ro(8'(a))) begin
        reg_write(8'(a), $urandom);
      end
    end
    read_map();

    // STATUS and LAST_SEG follow their inputs
    repeat (24) begin
      randomize_status();
      reg_read(8'h08);
      reg_read(8'h24);
    end

    // The read value is taken at the acknowledgement edge, so inputs that
    // change in the cycle before it show in the read
    status_change = 1'b1;
    repeat (24) begin
      reg_read(8'h08);
      reg_read(8'h24);
    end
    status_change = 1'b0;

    // DROPS and REFUSED cross as Gray codes
    set_counts(16'hFFFF, 16'h0000);
    reg_read(8'h1C);
    reg_read(8'h20);
    repeat (16) begin
      set_counts(16'($urandom), 16'($urandom));
      reg_read(8'h1C);
      reg_read(8'h20);
    end

    // Record starts: each count reads 0 until its clear has crossed
    for (int round = 0; round < 40; round++) begin
      record_start_counts(round);
    end
    check(zeroed_reads[0] > 0 && zeroed_reads[1] > 0, "no count read under its clear with a nonzero code");
    check(mixed_reads[0] > 0 && mixed_reads[1] > 0, "no count read under a partial clear");
    check(new_count_reads[0] > 0 && new_count_reads[1] > 0, "no new count read after a clear");
    check(split_reads > 0, "no read with one count cleared and the other not");

    // DCMD accepted on each channel choice, then refused three ways
    dcmd_busy0 = 1'b0;
    dcmd_busy1 = 1'b0;
    @(negedge mclk);
    reg_write(ADDR_DFI_CTRL, 32'h0000_0007);
    for (int channels = 0; channels < 4; channels++) begin
      data = $urandom;
      data[25:24] = 2'(channels);
      reg_write(ADDR_DCMD, data);
      repeat (3) @(negedge mclk);
      check(dcmd_word == dcmd_expected, "dcmd_word not held");
    end
    reg_write(ADDR_DFI_CTRL, 32'h0000_000F);
    reg_write(ADDR_DCMD, 32'h0300_0000 | $urandom);
    reg_write(ADDR_DFI_CTRL, 32'h0000_0007);
    dcmd_busy0 = 1'b1;
    @(negedge mclk);
    reg_write(ADDR_DCMD, 32'h0300_0000 | $urandom);
    dcmd_busy0 = 1'b0;
    dcmd_busy1 = 1'b1;
    @(negedge mclk);
    reg_write(ADDR_DCMD, 32'h0300_0000 | $urandom);
    dcmd_busy1 = 1'b0;
    @(negedge mclk);
    reg_write(ADDR_DCMD, 32'h0300_0000 | $urandom);
    reg_read(ADDR_DCMD);

    // Readback start pulses and the segment read back
    reg_write(ADDR_RB_CTRL, 32'h0000_015A);
    reg_read(ADDR_RB_CTRL);
    reg_write(ADDR_RB_CTRL, 32'h0000_00A5);
    reg_read(ADDR_RB_CTRL);
    reg_write(ADDR_RB_CTRL, 32'hFFFF_FFFF);
    reg_read(ADDR_RB_CTRL);

    // Back-to-back random requests over the whole map
    repeat (400) begin
      addr = 8'($urandom_range(0, 31) * 4);
      if ($urandom_range(1) == 1) begin
        data = $urandom;
        if (addr == ADDR_DFI_CTRL) begin
          data[3] = $urandom_range(3) == 0;
        end
        reg_write(addr, data);
      end else begin
        reg_read(addr);
      end
    end
    read_map();

    // Every pulse seen was one that the scoreboard expected
    @(negedge mclk);
    check(rb_starts_seen == rb_starts_expected,
          $sformatf("rb_start pulsed %0d times, expected %0d", rb_starts_seen, rb_starts_expected));
    check(dcmd0_seen == dcmd0_expected,
          $sformatf("dcmd_valid0 pulsed %0d times, expected %0d", dcmd0_seen, dcmd0_expected));
    check(dcmd1_seen == dcmd1_expected,
          $sformatf("dcmd_valid1 pulsed %0d times, expected %0d", dcmd1_seen, dcmd1_expected));
    check(dcmd0_expected >= 3 && dcmd1_expected >= 3 && rb_starts_expected >= 2,
          "too few command pulses exercised");
    check(timing_guarded_seen >= 3, $sformatf("timing writes with sched_en = 1 only %0d", timing_guarded_seen));
    check(t_changes_seen >= 3, $sformatf("DRAM timing words changed only %0d times", t_changes_seen));
    check(port_requests == reg_accesses,
          $sformatf("%0d requests reached the register file, %0d were made", port_requests, reg_accesses));
    $display("count reads under a clear %0d %0d (partial code %0d %0d), new counts %0d %0d, one count cleared %0d",
             zeroed_reads[0], zeroed_reads[1], mixed_reads[0], mixed_reads[1],
             new_count_reads[0], new_count_reads[1], split_reads);
  endtask

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  initial begin : main
    $timeformat(-9, 0, " ns", 0);
    model_reset();

    // Reset asserted by an edge, as the asynchronous reset flops expect
    #1;
    rst_mn = 1'b0;
    rst_dn = 1'b0;

    // No acknowledgement in reset; the request held through the release
    // is taken at the first edge after it and acknowledged in the second
    // cycle.
    reg_req  = 1'b1;
    reg_we   = 1'b0;
    reg_addr = 8'h00;
    repeat (6) begin
      @(negedge mclk);
      check(!reg_ack, "reg_ack in reset");
      check(!rb_start && !dcmd_valid0 && !dcmd_valid1, "pulse in reset");
    end
    @(negedge mclk);
    rst_mn = 1'b1;
    @(negedge mclk);
    check(!reg_ack, "first request after reset acknowledged in the first cycle");
    @(negedge mclk);
    check(reg_ack && reg_rdata == ID_EXPECTED, "first request after reset not served");
    reg_accesses++;
    reg_req = 1'b0;
    @(negedge dclk);
    rst_dn = 1'b1;
    @(negedge mclk);

    test_registers();
    test_readback();

    if (errors == 0 && readback_runs == 160 && rate_runs == 40) begin
      $display("BENCH PASS readback runs %0d (rate %0d), beats %0d, register requests %0d, checks %0d",
               readback_runs, rate_runs, total_beats, reg_accesses, checks);
    end else begin
      $display("BENCH FAIL errors %0d, readback runs %0d (rate %0d), register requests %0d, checks %0d",
               errors, readback_runs, rate_runs, reg_accesses, checks);
    end
    $finish;
  end

endmodule
