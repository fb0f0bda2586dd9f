// ==========================================================================
// amc_recmgr.sv : record manager, segment table and readback start
// ==========================================================================

module amc_recmgr
  import amc_pkg::*;
(
  input  logic              mclk,
  input  logic              mclk_g,
  input  logic              rst_mn,

  // registers: settings
  input  logic              cfg_run,
  input  logic              cfg_single,
  input  logic [7:0]        cfg_seg_last,
  input  logic [4:0]        cfg_seg_log2,
  input  logic [23:0]       cfg_pre,
  input  logic [23:0]       cfg_post,

  // ingress: settings, run and stop
  output logic [7:0]        rec_seg_last,
  output logic [4:0]        rec_seg_log2,
  output logic [23:0]       rec_pre,
  output logic [23:0]       rec_post,
  output logic              rec_single,
  output logic              acq_run,
  output logic              rec_start,
  input  logic              stop_ack,

  // registers: readback request
  input  logic              rb_start,
  input  logic [7:0]        rb_seg,

  // ingress: hold handshake
  output logic              hold_req,
  output logic [7:0]        hold_seg,
  input  logic              hold_grant,
  input  logic              hold_refuse,

  // event FIFO
  input  logic [3:0]        ev_wptr_m,
  output logic [3:0]        ev_rd_ptr0,
  output logic [3:0]        ev_rd_ptr1,
  output logic [3:0]        ev_rel_ptr,
  input  logic [EV_W-1:0]   ev_data0,
  input  logic [EV_W-1:0]   ev_data1,

  // write FIFOs
  input  logic [FIFO_AW:0]  wptr_m0,
  input  logic [FIFO_AW:0]  wptr_m1,
  input  logic              fifo_empty0,
  input  logic              fifo_empty1,

  // schedulers: write runs
  output logic              wr_run_valid0,
  output logic [ADDR_W-1:0] wr_run_addr0,
  output logic [2:0]        wr_run_len0,
  input  logic              wr_claim0,
  input  logic [2:0]        wr_claim_len0,
  output logic              wr_run_valid1,
  output logic [ADDR_W-1:0] wr_run_addr1,
  output logic [2:0]        wr_run_len1,
  input  logic              wr_claim1,
  input  logic [2:0]        wr_claim_len1,

  // schedulers: read runs
  output logic              rd_run_valid0,
  output logic [ADDR_W-1:0] rd_run_addr0,
  output logic [2:0]        rd_run_len0,
  input  logic              rd_claim0,
  input  logic [2:0]        rd_claim_len0,
  output logic              rd_run_valid1,
  output logic [ADDR_W-1:0] rd_run_addr1,
  output logic [2:0]        rd_run_len1,
  input  logic              rd_claim1,
  input  logic [2:0]        rd_claim_len1,
  output logic              rb_active,
  input  logic              ch_busy0,
  input  logic              ch_busy1,

  // readback unit
  output logic              rb_go,
  output logic [4:0]        rb_offset,
  output logic [24:0]       rb_words,
  input  logic              rb_busy,

  // clock gate and status
  output logic              mdp_en,
  output logic              st_stopped,
  output logic              st_running,
  output logic              st_clearing,
  output logic              st_rb_busy,
  output logic              st_rb_held,
  output logic              st_rb_refused,
  output logic              st_rb_uncaptured,
  output logic [8:0]        st_last_seg
);

  // Cycles from the grant until the event pointer surely shows every event
  // written before the grant: two synchroniser stages, one aclk period
  // (16 ns, under two mclk) and one cycle of margin.
  localparam int SETTLE_CYCLES = 4;

  // ------------------------------------------------------------------------
  // Synchronisers from aclk
  // ------------------------------------------------------------------------
  logic       stop_ack_sync;
  logic [1:0] hold_ans_sync;
  logic       grant_sync;
  logic       refuse_sync;

  amc_sync #(.WIDTH(1)) u_sync_stop (
    .clk   (mclk),
    .rst_n (rst_mn),
    .d     (stop_ack),
    .q     (stop_ack_sync)
  );

  amc_sync #(.WIDTH(2)) u_sync_hold (
    .clk   (mclk),
    .rst_n (rst_mn),
    .d     ({hold_refuse, hold_grant}),
    .q     (hold_ans_sync)
  );

  assign grant_sync  = hold_ans_sync[0];
  assign refuse_sync = hold_ans_sync[1];

  // ------------------------------------------------------------------------
  // Declarations shared by the steps below
  // ------------------------------------------------------------------------
  typedef enum logic [1:0] {
    RUN_CLEAR,
    RUN_IDLE,
    RUN_ACTIVE
  } run_state_t;

  typedef enum logic [3:0] {
    RB_IDLE,
    RB_READ,
    RB_WAIT,
    RB_CHECK,
    RB_HOLD,
    RB_SETTLE,
    RB_EVENTS,
    RB_POS,
    RB_GO,
    RB_READS,
    RB_FINISH,
    RB_RELEASE
  } rb_state_t;

  run_state_t        run_state;
  logic              ack_seen;
  rb_state_t         rb_state;
  logic              clean;
  logic [7:0]        sweep_addr;
  logic [ADDR_W-1:0] pos_mask;
  logic [ADDR_W-1:0] seg_step;
  logic [3:0]        rel_ptr;
  logic [1:0]        rel_stage;
  logic              tab_csb0;
  logic [7:0]        tab_addr0;
  logic [31:0]       tab_din0;
  logic              tab_csb1;
  logic [7:0]        tab_addr1;
  logic [31:0]       tab_dout1;
  logic              entry_valid;
  logic [4:0]        entry_byte;
  logic [ADDR_W-1:0] entry_addr;
  logic              release_now;
  logic              flush;
  logic              start_wait;
  logic              stopped_now;
  logic              start_ready;
  logic              single_hold;
  logic              rel_final;
  logic              rel_last;

  // ------------------------------------------------------------------------
  // Write-run address generators
  // ------------------------------------------------------------------------
  // The address generators run on the gated clock. Every cycle in which
  // they act is covered by mdp_en, which rises one cycle after its cause:
  // - rec_start follows a cycle of start_wait;
  // - a claim follows a cycle with its offer valid;
  // - an event is sampled while visible, and a visible event keeps the
  //   event FIFO pointers apart, which holds the gate open;
  // - rd_load (RB_GO) follows a cycle with the readback state not idle.
  // A valid offer keeps the gate open, so it is never left standing while
  // the gate is shut for more than the one cycle of the enable's register.
  logic              applied0;
  logic              applied1;
  logic [7:0]        applied_seg0;
  logic [7:0]        applied_seg1;
  logic [ADDR_W-1:0] applied_addr0;
  logic [ADDR_W-1:0] applied_addr1;
  logic [4:0]        applied_byte0;
  logic [4:0]        applied_byte1;

  assign flush = stop_ack_sync & ~acq_run;

  amc_rec_chan u_chan0 (
    .mclk         (mclk_g),
    .rst_mn       (rst_mn),
    .rec_start    (rec_start),
    .flush        (flush),
    .seg_last     (rec_seg_last),
    .seg_step     (seg_step),
    .pos_mask     (pos_mask),
    .wptr_m       (wptr_m0),
    .ev_wptr_m    (ev_wptr_m),
    .ev_data      (ev_data0),
    .ev_rd_ptr    (ev_rd_ptr0),
    .run_valid    (wr_run_valid0),
    .run_addr     (wr_run_addr0),
    .run_len      (wr_run_len0),
    .claim        (wr_claim0),
    .claim_len    (wr_claim_len0),
    .ev_applied   (applied0),
    .ev_seg       (applied_seg0),
    .ev_trig_addr (applied_addr0),
    .ev_trig_byte (applied_byte0)
  );

  amc_rec_chan u_chan1 (
    .mclk         (mclk_g),
    .rst_mn       (rst_mn),
    .rec_start    (rec_start),
    .flush        (flush),
    .seg_last     (rec_seg_last),
    .seg_step     (seg_step),
    .pos_mask     (pos_mask),
    .wptr_m       (wptr_m1),
    .ev_wptr_m    (ev_wptr_m),
    .ev_data      (ev_data1),
    .ev_rd_ptr    (ev_rd_ptr1),
    .run_valid    (wr_run_valid1),
    .run_addr     (wr_run_addr1),
    .run_len      (wr_run_len1),
    .claim        (wr_claim1),
    .claim_len    (wr_claim_len1),
    .ev_applied   (applied1),
    .ev_seg       (applied_seg1),
    .ev_trig_addr (applied_addr1),
    .ev_trig_byte (applied_byte1)
  );

  // ------------------------------------------------------------------------
  // Event release
  // ------------------------------------------------------------------------
  // An event leaves when both channels have passed it. The channel that
  // passes it second applies it in this cycle and supplies its fields.
  // Claims of one channel are never in consecutive cycles, so releases are
  // at least two cycles apart and fit the two table writes.
  logic [3:0]        next_ptr0;
  logic [3:0]        next_ptr1;
  logic              rel_from0;
  logic [7:0]        rel_seg;
  logic [ADDR_W-1:0] rel_addr;
  logic [4:0]        rel_byte;
  logic [7:0]        inv_addr;

  assign next_ptr0   = ev_rd_ptr0 + {3'd0, applied0};
  assign next_ptr1   = ev_rd_ptr1 + {3'd0, applied1};
  assign release_now = (next_ptr0 != rel_ptr) & (next_ptr1 != rel_ptr);
  assign rel_from0   = applied0 & (ev_rd_ptr0 == rel_ptr);
  assign rel_seg     = rel_from0 ? applied_seg0  : applied_seg1;
  assign rel_addr    = rel_from0 ? applied_addr0 : applied_addr1;
  assign rel_byte    = rel_from0 ? applied_byte0 : applied_byte1;
  assign ev_rel_ptr  = rel_ptr;

  // The last segment of a single record is followed by no writing, so its
  // release ends the record and invalidates no entry (section 5.7).
  assign rel_final = rec_single & (rel_seg == rec_seg_last);

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      rel_ptr     <= '0;
      inv_addr    <= '0;
      rel_last    <= 1'b0;
      st_last_seg <= '0;
    end else begin
      if (release_now) begin
        rel_ptr     <= rel_ptr + 4'd1;
        inv_addr    <= (rel_seg == rec_seg_last) ? 8'd0 : rel_seg + 8'd1;
        rel_last    <= rel_final;
        st_last_seg <= {1'b1, rel_seg};
      end else if (rec_start) begin
        st_last_seg <= '0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Segment table, port 0: clear sweep and release writes
  // ------------------------------------------------------------------------
  // Port 0 only writes. Its pins are driven from registers.
  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      tab_csb0  <= 1'b1;
      tab_addr0 <= '0;
      tab_din0  <= '0;
      rel_stage <= '0;
    end else begin
      rel_stage <= {rel_stage[0], release_now};

      if (run_state == RUN_CLEAR) begin
        tab_csb0  <= 1'b0;
        tab_addr0 <= sweep_addr;
        tab_din0  <= '0;
      end else if (release_now) begin
        tab_csb0  <= 1'b0;
        tab_addr0 <= rel_seg;
        tab_din0  <= {1'b1, 2'b00, rel_byte, rel_addr};
      end else if (rel_stage[0] && !rel_last) begin
        tab_csb0  <= 1'b0;
        tab_addr0 <= inv_addr;
        tab_din0  <= '0;
      end else begin
        tab_csb0  <= 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Segment table macro
  // ------------------------------------------------------------------------
  amc_sram_256x32 u_segtab (
    .clk0   (mclk),
    .csb0   (tab_csb0),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (tab_addr0),
    .din0   (tab_din0),
    .dout0  (),
    .clk1   (mclk),
    .csb1   (tab_csb1),
    .addr1  (tab_addr1),
    .dout1  (tab_dout1)
  );

  // Capture flops at the macro: read data are valid after the falling
  // edge, so nothing may stand between dout1 and these registers. Bits
  // [30:29] of an entry are always 0 and are not captured.
  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      entry_valid <= 1'b0;
      entry_byte  <= '0;
      entry_addr  <= '0;
    end else begin
      entry_valid <= tab_dout1[31];
      entry_byte  <= tab_dout1[28:24];
      entry_addr  <= tab_dout1[ADDR_W-1:0];
    end
  end

  // ------------------------------------------------------------------------
  // Run control: clear sweep, record start and stop
  // ------------------------------------------------------------------------
  logic rb_idle;
  logic tab_quiet;
  logic rec_latch;

  assign rb_idle     = (rb_state == RB_IDLE) & ~rb_busy;
  assign tab_quiet   = (rel_stage == 2'b00) & ~release_now;
  assign start_wait  = cfg_run & ~acq_run & ~single_hold;
  assign stopped_now = stop_ack_sync & ~acq_run & fifo_empty0 & fifo_empty1
                     & (ev_wptr_m == rel_ptr) & ~ch_busy0 & ~ch_busy1
                     & ~wr_run_valid0 & ~wr_run_valid1;
  assign start_ready = stopped_now & tab_quiet & rb_idle;

  // the record's settings are latched in this cycle
  assign rec_latch = (run_state == RUN_IDLE) & cfg_run & ~single_hold & start_ready;

  // segment geometry for the address generators
  logic [ADDR_W-1:0] mask_cfg;
  logic [ADDR_W-1:0] step_cfg;

  always_comb begin
    for (int b = 0; b < ADDR_W; b++) begin
      mask_cfg[b] = (b < int'(cfg_seg_log2));
      step_cfg[b] = (b == int'(cfg_seg_log2));
    end
  end

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      run_state    <= RUN_CLEAR;
      sweep_addr   <= '0;
      clean        <= 1'b0;
      acq_run      <= 1'b0;
      rec_start    <= 1'b0;
      rec_seg_last <= '0;
      rec_seg_log2 <= '0;
      rec_pre      <= '0;
      rec_post     <= '0;
      rec_single   <= 1'b0;
      single_hold  <= 1'b0;
      ack_seen     <= 1'b0;
      pos_mask     <= '0;
      seg_step     <= '0;
    end else begin
      rec_start <= 1'b0;

      // a single record that ended by itself waits for CTRL.run = 0
      if (!cfg_run) begin
        single_hold <= 1'b0;
      end

      case (run_state)
        RUN_CLEAR: begin
          sweep_addr <= sweep_addr + 8'd1;
          if (sweep_addr == 8'hFF) begin
            clean     <= 1'b1;
            run_state <= RUN_IDLE;
          end
        end

        // settings are latched while stopped, so they are static in aclk
        RUN_IDLE: begin
          if (rec_latch) begin
            rec_seg_last <= cfg_seg_last;
            rec_seg_log2 <= cfg_seg_log2;
            rec_pre      <= cfg_pre;
            rec_post     <= cfg_post;
            rec_single   <= cfg_single;
            pos_mask     <= mask_cfg;
            seg_step     <= step_cfg;
            if (clean) begin
              clean     <= 1'b0;
              acq_run   <= 1'b1;
              rec_start <= 1'b1;
              ack_seen  <= 1'b0;
              run_state <= RUN_ACTIVE;
            end else begin
              sweep_addr <= '0;
              run_state  <= RUN_CLEAR;
            end
          end
        end

        // The stop acknowledgement of the last record is still 1 until the
        // ingress sees the run; a stop before that would read as stopped
        // while the ingress starts taking words, so it waits for the ack.
        RUN_ACTIVE: begin
          if (!stop_ack_sync) begin
            ack_seen <= 1'b1;
          end
          if (!cfg_run && ack_seen) begin
            acq_run   <= 1'b0;
            run_state <= RUN_IDLE;
          end else if (release_now && rel_final) begin
            acq_run     <= 1'b0;
            single_hold <= 1'b1;
            run_state   <= RUN_IDLE;
          end
        end

        default: begin
          run_state <= RUN_IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Readback start
  // ------------------------------------------------------------------------
  // After the grant the entry is read again once every event written before
  // the grant has been released: a backlog in the FIFOs can still rewrite
  // the entry that the first read found valid.
  logic              reread;
  logic [2:0]        settle_count;
  logic [3:0]        ev_pending;
  logic [3:0]        ev_backlog;
  logic              busy_seen;
  logic [7:0]        rb_seg_q;
  logic [ADDR_W-1:0] rd_base;
  logic [ADDR_W-1:0] rd_start_pos;
  logic [ADDR_W:0]   rd_count;
  logic [ADDR_W-1:0] trig_pos;
  logic              rd_load;
  logic              rd_done0;
  logic              rd_done1;
  logic [12:0]       start_low;
  logic [11:0]       trig_high;

  assign ev_backlog = ev_wptr_m - rel_ptr - {3'd0, release_now};
  assign trig_pos   = entry_addr & pos_mask;
  assign rd_load    = (rb_state == RB_GO);
  assign hold_seg   = rb_seg_q;

  // Word counts of a readback: pre + post output words and one more read.
  // The settings are static during and after a record, so the sums are
  // formed in two registered halves of 12 bits, each a short carry chain;
  // they settle two cycles after a record start, long before a readback
  // can reach RB_CHECK. They load only in the cycles after a reset or a
  // latch of the settings, and hold otherwise: what they would load then
  // equals what they hold.
  localparam logic [1:0] SUM_SETTLE = 2'd3;

  logic [1:0]  sum_settle_q;  // cycles left to settle
  logic [12:0] words_low;
  logic [12:0] reads_low;
  logic [12:0] words_high;
  logic [12:0] reads_high;
  logic [24:0] rec_words;
  logic [24:0] rec_reads;

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      sum_settle_q <= SUM_SETTLE;
    end else if (rec_latch) begin
      sum_settle_q <= SUM_SETTLE;
    end else if (sum_settle_q != 2'd0) begin
      sum_settle_q <= sum_settle_q - 2'd1;
    end
  end

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      words_low  <= '0;
      reads_low  <= '0;
      words_high <= '0;
      reads_high <= '0;
    end else if (sum_settle_q != 2'd0) begin
      words_low  <= {1'b0, rec_pre[11:0]} + {1'b0, rec_post[11:0]};
      reads_low  <= {1'b0, rec_pre[11:0]} + {1'b0, rec_post[11:0]} + 13'd1;
      words_high <= {1'b0, rec_pre[23:12]} + {1'b0, rec_post[23:12]} + {12'd0, words_low[12]};
      reads_high <= {1'b0, rec_pre[23:12]} + {1'b0, rec_post[23:12]} + {12'd0, reads_low[12]};
    end
  end

  assign rec_words = {words_high, words_low[11:0]};
  assign rec_reads = {reads_high, reads_low[11:0]};

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      rb_state         <= RB_IDLE;
      reread           <= 1'b0;
      settle_count     <= '0;
      ev_pending       <= '0;
      busy_seen        <= 1'b0;
      rb_seg_q         <= '0;
      tab_csb1         <= 1'b1;
      tab_addr1        <= '0;
      hold_req         <= 1'b0;
      rb_go            <= 1'b0;
      rb_active        <= 1'b0;
      rb_offset        <= '0;
      rb_words         <= '0;
      rd_base          <= '0;
      rd_start_pos     <= '0;
      start_low        <= '0;
      trig_high        <= '0;
      rd_count         <= '0;
      st_rb_held       <= 1'b0;
      st_rb_refused    <= 1'b0;
      st_rb_uncaptured <= 1'b0;
    end else begin
      rb_go    <= 1'b0;
      tab_csb1 <= 1'b1;

      case (rb_state)
        RB_READ: begin
          rb_state <= RB_WAIT;
        end

        RB_WAIT: begin
          rb_state <= RB_CHECK;
        end

        RB_CHECK: begin
          if (!entry_valid) begin
            st_rb_refused    <= 1'b1;
            st_rb_uncaptured <= 1'b1;
            hold_req         <= 1'b0;
            st_rb_held       <= 1'b0;
            rb_state         <= reread ? RB_RELEASE : RB_IDLE;
          end else if (!reread) begin
            hold_req <= 1'b1;
            rb_state <= RB_HOLD;
          end else begin
            rb_offset <= entry_byte;
            rb_words  <= rec_words;
            rd_count  <= rec_reads;
            rd_base   <= entry_addr & ~pos_mask;
            start_low <= {1'b0, trig_pos[11:0]} - {1'b0, rec_pre[11:0]};
            trig_high <= trig_pos[ADDR_W-1:12];
            rb_state  <= RB_POS;
          end
        end

        // first read position: trigger position - pre, modulo 2^k; the
        // high half takes the borrow of the low half
        RB_POS: begin
          rd_start_pos <= {trig_high - rec_pre[23:12] - {11'd0, start_low[12]}, start_low[11:0]}
                        & pos_mask;
          rb_state     <= RB_GO;
        end

        RB_HOLD: begin
          if (refuse_sync) begin
            st_rb_refused <= 1'b1;
            hold_req      <= 1'b0;
            rb_state      <= RB_RELEASE;
          end else if (grant_sync) begin
            st_rb_held   <= 1'b1;
            settle_count <= 3'(SETTLE_CYCLES);
            rb_state     <= RB_SETTLE;
          end
        end

        RB_SETTLE: begin
          settle_count <= settle_count - 3'd1;
          if (settle_count == 3'd1) begin
            ev_pending <= ev_backlog;
            rb_state   <= RB_EVENTS;
          end
        end

        RB_EVENTS: begin
          if (ev_pending == '0 && tab_quiet) begin
            reread    <= 1'b1;
            tab_csb1  <= 1'b0;
            tab_addr1 <= rb_seg_q;
            rb_state  <= RB_READ;
          end else if (release_now && ev_pending != '0) begin
            ev_pending <= ev_pending - 4'd1;
          end
        end

        RB_GO: begin
          rb_go     <= 1'b1;
          rb_active <= 1'b1;
          busy_seen <= 1'b0;
          rb_state  <= RB_READS;
        end

        RB_READS: begin
          busy_seen <= busy_seen | rb_busy;
          if (rd_done0 && rd_done1) begin
            rb_active  <= 1'b0;
            hold_req   <= 1'b0;
            st_rb_held <= 1'b0;
            rb_state   <= RB_FINISH;
          end
        end

        RB_FINISH: begin
          busy_seen <= busy_seen | rb_busy;
          if (busy_seen && !rb_busy && !grant_sync && !refuse_sync) begin
            rb_state <= RB_IDLE;
          end
        end

        RB_RELEASE: begin
          if (!grant_sync && !refuse_sync) begin
            rb_state <= RB_IDLE;
          end
        end

        default: begin
          rb_state <= RB_IDLE;
        end
      endcase

      // request: accepted only when idle, else refused; the running
      // readback goes on
      if (rb_start) begin
        if (rb_state == RB_IDLE && run_state != RUN_CLEAR && !start_wait) begin
          rb_seg_q         <= rb_seg;
          reread           <= 1'b0;
          tab_csb1         <= 1'b0;
          tab_addr1        <= rb_seg;
          st_rb_refused    <= 1'b0;
          st_rb_uncaptured <= 1'b0;
          rb_state         <= RB_READ;
        end else begin
          st_rb_refused    <= 1'b1;
          st_rb_uncaptured <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read-run address generators
  // ------------------------------------------------------------------------
  amc_rec_rd u_rd0 (
    .mclk      (mclk_g),
    .rst_mn    (rst_mn),
    .load      (rd_load),
    .seg_base  (rd_base),
    .pos_mask  (pos_mask),
    .start_pos (rd_start_pos),
    .count     (rd_count),
    .run_valid (rd_run_valid0),
    .run_addr  (rd_run_addr0),
    .run_len   (rd_run_len0),
    .claim     (rd_claim0),
    .claim_len (rd_claim_len0),
    .done      (rd_done0)
  );

  amc_rec_rd u_rd1 (
    .mclk      (mclk_g),
    .rst_mn    (rst_mn),
    .load      (rd_load),
    .seg_base  (rd_base),
    .pos_mask  (pos_mask),
    .start_pos (rd_start_pos),
    .count     (rd_count),
    .run_valid (rd_run_valid1),
    .run_addr  (rd_run_addr1),
    .run_len   (rd_run_len1),
    .claim     (rd_claim1),
    .claim_len (rd_claim_len1),
    .done      (rd_done1)
  );

  // ------------------------------------------------------------------------
  // Status and clock-gate enable
  // ------------------------------------------------------------------------
  logic mdp_next;

  assign mdp_next = start_wait | acq_run | ~stop_ack_sync
                  | ~fifo_empty0 | ~fifo_empty1 | (ev_wptr_m != rel_ptr)
                  | ch_busy0 | ch_busy1
                  | (rb_state != RB_IDLE) | rb_busy
                  | wr_run_valid0 | wr_run_valid1
                  | rd_run_valid0 | rd_run_valid1;

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      mdp_en      <= 1'b0;
      st_stopped  <= 1'b0;
      st_running  <= 1'b0;
      st_clearing <= 1'b1;
      st_rb_busy  <= 1'b0;
    end else begin
      mdp_en      <= mdp_next;
      st_stopped  <= stopped_now;
      st_running  <= acq_run & ~stop_ack_sync;
      st_clearing <= (run_state == RUN_CLEAR);
      st_rb_busy  <= (rb_state != RB_IDLE);
    end
  end

endmodule
