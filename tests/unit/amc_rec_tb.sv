// ==========================================================================
// amc_rec_tb.sv : unit bench of ingress, event FIFO and record manager
// ==========================================================================

`timescale 1ns/1ps

module amc_rec_tb;
  import amc_pkg::*;

  // ------------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------------
  logic aclk = 1'b0;
  logic mclk = 1'b0;
  logic rst_n = 1'b0;
  logic rst_an;
  logic rst_mn;
  logic [1:0] rst_a_pipe;
  logic [1:0] rst_m_pipe;

  always #8 aclk = ~aclk;

  initial begin
    #3;
    forever #6 mclk = ~mclk;
  end

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) rst_a_pipe <= 2'b00;
    else        rst_a_pipe <= {rst_a_pipe[0], 1'b1};
  end

  always_ff @(posedge mclk or negedge rst_n) begin
    if (!rst_n) rst_m_pipe <= 2'b00;
    else        rst_m_pipe <= {rst_m_pipe[0], 1'b1};
  end

  assign rst_an = rst_a_pipe[1];
  assign rst_mn = rst_m_pipe[1];

  // ------------------------------------------------------------------------
  // Units under test and their wiring
  // ------------------------------------------------------------------------
  logic              aclk_g;
  logic              mclk_g;
  logic              acq_cg_en;
  logic [255:0]      samp_data;
  logic              samp_valid;
  logic              trig_strobe;
  logic [4:0]        trig_offset;
  logic              cfg_run;
  logic [7:0]        cfg_seg_last;
  logic [4:0]        cfg_seg_log2;
  logic [23:0]       cfg_pre;
  logic [23:0]       cfg_post;
  logic              cfg_single;
  logic [7:0]        rec_seg_last;
  logic [4:0]        rec_seg_log2;
  logic [23:0]       rec_pre;
  logic [23:0]       rec_post;
  logic              rec_single;
  logic              acq_run;
  logic              rec_start;
  logic              stop_ack;
  logic              hold_req;
  logic [7:0]        hold_seg;
  logic              hold_grant;
  logic              hold_refuse;
  logic              wr_en;
  logic [255:0]      wr_data;
  logic              full0;
  logic              full1;
  logic              ev_wr;
  logic [EV_W-1:0]   ev_wr_data;
  logic              ev_full;
  logic [15:0]       drops_gray;
  logic [15:0]       refused_gray;
  logic [3:0]        ev_wptr_m;
  logic [3:0]        ev_rd_ptr0;
  logic [3:0]        ev_rd_ptr1;
  logic [3:0]        ev_rel_ptr;
  logic [EV_W-1:0]   ev_rd_data0;
  logic [EV_W-1:0]   ev_rd_data1;
  logic              rb_start;
  logic [7:0]        rb_seg;
  logic [FIFO_AW:0]  wptr_m;
  logic              fifo_empty [2];
  logic              wr_run_valid [2];
  logic [ADDR_W-1:0] wr_run_addr [2];
  logic [2:0]        wr_run_len [2];
  logic              wr_claim [2];
  logic [2:0]        wr_claim_len [2];
  logic              rd_run_valid [2];
  logic [ADDR_W-1:0] rd_run_addr [2];
  logic [2:0]        rd_run_len [2];
  logic              rd_claim [2];
  logic [2:0]        rd_claim_len [2];
  logic              rb_active;
  logic              ch_busy [2];
  logic              rb_go;
  logic [4:0]        rb_offset;
  logic [24:0]       rb_words;
  logic              rb_busy;
  logic              mdp_en;
  logic              st_stopped;
  logic              st_running;
  logic              st_clearing;
  logic              st_rb_busy;
  logic              st_rb_held;
  logic              st_rb_refused;
  logic              st_rb_uncaptured;
  logic [8:0]        st_last_seg;

  amc_cg u_cg_acq (.clk(aclk), .en(acq_cg_en), .scan_en(1'b0), .gclk(aclk_g));
  amc_cg u_cg_mdp (.clk(mclk), .en(mdp_en), .scan_en(1'b0), .gclk(mclk_g));

  amc_ingress u_ingress (
    .aclk         (aclk),
    .aclk_g       (aclk_g),
    .rst_an       (rst_an),
    .samp_data    (samp_data),
    .samp_valid   (samp_valid),
    .trig_strobe  (trig_strobe),
    .trig_offset  (trig_offset),
    .acq_run      (acq_run),
    .rec_seg_last (rec_seg_last),
    .rec_seg_log2 (rec_seg_log2),
    .rec_pre      (rec_pre),
    .rec_post     (rec_post),
    .rec_single   (rec_single),
    .hold_req     (hold_req),
    .hold_seg     (hold_seg),
    .hold_grant   (hold_grant),
    .hold_refuse  (hold_refuse),
    .cg_en        (acq_cg_en),
    .stop_ack     (stop_ack),
    .wr_en        (wr_en),
    .wr_data      (wr_data),
    .full0        (full0),
    .full1        (full1),
    .ev_wr        (ev_wr),
    .ev_data      (ev_wr_data),
    .ev_full      (ev_full),
    .drops_gray   (drops_gray),
    .refused_gray (refused_gray)
  );

  amc_evfifo u_evfifo (
    .aclk     (aclk),
    .aclk_g   (aclk_g),
    .rst_an   (rst_an),
    .wr_en    (ev_wr),
    .wr_data  (ev_wr_data),
    .full     (ev_full),
    .mclk     (mclk),
    .rst_mn   (rst_mn),
    .wptr_m   (ev_wptr_m),
    .rd_ptr0  (ev_rd_ptr0),
    .rd_ptr1  (ev_rd_ptr1),
    .rd_data0 (ev_rd_data0),
    .rd_data1 (ev_rd_data1),
    .rel_ptr  (ev_rel_ptr)
  );

  amc_recmgr u_rec (
    .mclk             (mclk),
    .mclk_g           (mclk_g),
    .rst_mn           (rst_mn),
    .cfg_run          (cfg_run),
    .cfg_single       (cfg_single),
    .cfg_seg_last     (cfg_seg_last),
    .cfg_seg_log2     (cfg_seg_log2),
    .cfg_pre          (cfg_pre),
    .cfg_post         (cfg_post),
    .rec_seg_last     (rec_seg_last),
    .rec_seg_log2     (rec_seg_log2),
    .rec_pre          (rec_pre),
    .rec_post         (rec_post),
    .rec_single       (rec_single),
    .acq_run          (acq_run),
    .rec_start        (rec_start),
    .stop_ack         (stop_ack),
    .rb_start         (rb_start),
    .rb_seg           (rb_seg),
    .hold_req         (hold_req),
    .hold_seg         (hold_seg),
    .hold_grant       (hold_grant),
    .hold_refuse      (hold_refuse),
    .ev_wptr_m        (ev_wptr_m),
    .ev_rd_ptr0       (ev_rd_ptr0),
    .ev_rd_ptr1       (ev_rd_ptr1),
    .ev_rel_ptr       (ev_rel_ptr),
    .ev_data0         (ev_rd_data0),
    .ev_data1         (ev_rd_data1),
    .wptr_m0          (wptr_m),
    .wptr_m1          (wptr_m),
    .fifo_empty0      (fifo_empty[0]),
    .fifo_empty1      (fifo_empty[1]),
    .wr_run_valid0    (wr_run_valid[0]),
    .wr_run_addr0     (wr_run_addr[0]),
    .wr_run_len0      (wr_run_len[0]),
    .wr_claim0        (wr_claim[0]),
    .wr_claim_len0    (wr_claim_len[0]),
    .wr_run_valid1    (wr_run_valid[1]),
    .wr_run_addr1     (wr_run_addr[1]),
    .wr_run_len1      (wr_run_len[1]),
    .wr_claim1        (wr_claim[1]),
    .wr_claim_len1    (wr_claim_len[1]),
    .rd_run_valid0    (rd_run_valid[0]),
    .rd_run_addr0     (rd_run_addr[0]),
    .rd_run_len0      (rd_run_len[0]),
    .rd_claim0        (rd_claim[0]),
    .rd_claim_len0    (rd_claim_len[0]),
    .rd_run_valid1    (rd_run_valid[1]),
    .rd_run_addr1     (rd_run_addr[1]),
    .rd_run_len1      (rd_run_len[1]),
    .rd_claim1        (rd_claim[1]),
    .rd_claim_len1    (rd_claim_len[1]),
    .rb_active        (rb_active),
    .ch_busy0         (ch_busy[0]),
    .ch_busy1         (ch_busy[1]),
    .rb_go            (rb_go),
    .rb_offset        (rb_offset),
    .rb_words         (rb_words),
    .rb_busy          (rb_busy),
    .mdp_en           (mdp_en),
    .st_stopped       (st_stopped),
    .st_running       (st_running),
    .st_clearing      (st_clearing),
    .st_rb_busy       (st_rb_busy),
    .st_rb_held       (st_rb_held),
    .st_rb_refused    (st_rb_refused),
    .st_rb_uncaptured (st_rb_uncaptured),
    .st_last_seg      (st_last_seg)
  );

  // ------------------------------------------------------------------------
  // Scoreboard state
  // ------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ns: %s", $time, what);
    end
  endtask

  function automatic logic [15:0] gray_to_bin(input logic [15:0] code);
    logic [15:0] value;
    value[15] = code[15];
    for (int b = 14; b >= 0; b--) begin
      value[b] = value[b+1] ^ code[b];
    end
    return value;
  endfunction

  // Stimulus knowledge, by word tag
  bit          strobe_of [int unsigned];
  logic [4:0]  offset_of [int unsigned];

  // Reference results, by word tag
  int unsigned addr_of [int unsigned];
  bit          seg_end_of [int unsigned];

  // Reference record state (section 5.2 and 5.3 of the specification)
  int          ref_seg_count;
  int          ref_k;
  int          ref_pre;
  int          ref_post;
  int          ref_c;
  int unsigned ref_q;
  int unsigned ref_w;
  int          ref_in_seg;
  bit          ref_trig_done;
  int          ref_post_left;
  int unsigned ref_trig_addr;
  int          ref_trig_byte;
  int          ref_drops;
  int          ref_refused;
  int unsigned ref_last_tag;
  bit          ref_fresh;
  bit          ref_single;
  bit          ref_single_done;
  bit          record_pending;
  logic [31:0] ref_tab [256];
  logic [31:0] shadow_tab [256];
  logic [EV_W-1:0] ev_expect [$];
  int          ref_last_seg;
  int          ref_events;
  int          ref_words;

  // Coverage of the directed cases
  int cover_prefill_ignored;
  int cover_back_to_back;
  int cover_held_refusal;
  int cover_evfull_refusal;
  int cover_hold_refuse_current;
  int cover_hold_refuse_next;
  int cover_hold_grant;
  int cover_partial_runs;
  int cover_readbacks;
  int cover_uncaptured;
  int cover_lag_max;
  int cover_stale_entry;
  logic [31:0] entry_at_request;

  // ------------------------------------------------------------------------
  // Sample source
  // ------------------------------------------------------------------------
  int unsigned next_tag = 1;
  int          p_valid = 90;
  int          p_trig = 10;

  always @(posedge aclk) begin
    if ($urandom_range(99) < p_valid) begin
      samp_valid  <= 1'b1;
      samp_data   <= {{3{$urandom}}, next_tag, {3{$urandom}}, next_tag};
      strobe_of[next_tag] = ($urandom_range(99) < p_trig);
      offset_of[next_tag] = 5'($urandom);
      trig_strobe <= strobe_of[next_tag];
      trig_offset <= offset_of[next_tag];
      next_tag++;
    end else begin
      samp_valid  <= 1'b0;
      samp_data   <= {8{$urandom}};
      trig_strobe <= 1'($urandom);
      trig_offset <= 5'($urandom);
    end
  end

  // ------------------------------------------------------------------------
  // Write FIFO models: shared write pointer, one read pointer each
  // ------------------------------------------------------------------------
  // The write pointer is published two edges after the write and crosses
  // through two mclk stages; the read pointers cross on free aclk. A read
  // pointer advances a programmable lag after each claim, as the
  // scheduler's fetches would.
  int unsigned tag_mem [2][512];
  logic [FIFO_AW:0] wptr_a;
  logic [FIFO_AW:0] wptr_pub1;
  logic [FIFO_AW:0] wptr_pub2;
  logic [FIFO_AW:0] wptr_s1;
  logic [FIFO_AW:0] rptr [2];
  logic [FIFO_AW:0] rptr_s1 [2];
  logic [FIFO_AW:0] rptr_a [2];
  logic [FIFO_AW:0] claim_ptr [2];
  int               lag [2];
  int               p_claim [2];
  int               p_read = 40;
  longint           m_cycle = 0;
  longint           due_cycle [2][$];
  int               due_len [2][$];

  always @(posedge aclk_g or negedge rst_an) begin
    if (!rst_an) begin
      wptr_a    <= '0;
      wptr_pub1 <= '0;
      wptr_pub2 <= '0;
    end else begin
      if (wr_en) begin
        if (wr_data[159:128] != wr_data[31:0]) begin
          fail("channel halves of a stored word differ");
        end
        for (int ch = 0; ch < 2; ch++) begin
          if (10'(wptr_a - rptr[ch]) >= 10'd512) begin
            fail($sformatf("write FIFO %0d overflows", ch));
          end
          tag_mem[ch][wptr_a[8:0]] = wr_data[31:0];
        end
        wptr_a <= wptr_a + 10'd1;
      end
      wptr_pub1 <= wptr_a;
      wptr_pub2 <= wptr_pub1;
    end
  end

  always @(posedge aclk or negedge rst_an) begin
    if (!rst_an) begin
      rptr_s1 <= '{default: '0};
      rptr_a  <= '{default: '0};
    end else begin
      for (int ch = 0; ch < 2; ch++) begin
        rptr_s1[ch] <= rptr[ch];
        rptr_a[ch]  <= rptr_s1[ch];
      end
    end
  end

  assign full0 = (10'(wptr_a - rptr_a[0]) >= 10'd511);
  assign full1 = (10'(wptr_a - rptr_a[1]) >= 10'd511);

  always @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      wptr_s1 <= '0;
      wptr_m  <= '0;
      rptr    <= '{default: '0};
    end else begin
      m_cycle++;
      wptr_s1 <= wptr_pub2;
      wptr_m  <= wptr_s1;
      for (int ch = 0; ch < 2; ch++) begin
        while (due_cycle[ch].size() > 0 && due_cycle[ch][0] <= m_cycle) begin
          void'(due_cycle[ch].pop_front());
          rptr[ch] <= rptr[ch] + 10'(due_len[ch].pop_front());
        end
      end
    end
  end

  always_comb begin
    for (int ch = 0; ch < 2; ch++) begin
      fifo_empty[ch] = (rptr[ch] == wptr_m);
      ch_busy[ch]    = (due_cycle[ch].size() > 0) | wr_claim[ch] | rd_claim[ch];
    end
  end

  // ------------------------------------------------------------------------
  // Scheduler models: write and read claims, in mid-cycle
  // ------------------------------------------------------------------------
  int unsigned rd_expect [2];
  int          rd_done_words [2];
  int          rd_total;
  int unsigned rd_base;
  int unsigned rd_start;
  bit          claimed_prev [2];

  initial begin
    for (int ch = 0; ch < 2; ch++) begin
      wr_claim[ch]     = 1'b0;
      wr_claim_len[ch] = 3'd0;
      rd_claim[ch]     = 1'b0;
      rd_claim_len[ch] = 3'd0;
      claimed_prev[ch] = 1'b0;
      claim_ptr[ch]    = '0;
    end
  end

  task automatic check_write_run(input int ch);
    int unsigned addr;
    int          len;
    int          visible;
    int unsigned tag;
    bit          ends_segment;

    addr    = wr_run_addr[ch];
    len     = wr_run_len[ch];
    visible = 10'(wptr_m - claim_ptr[ch]);
    if (len < 1 || len > 4) begin
      fail($sformatf("ch%0d write run length %0d", ch, len));
    end
    if ((addr % 4) + len > 4) begin
      fail($sformatf("ch%0d write run at %h crosses a bank run", ch, addr));
    end
    if (len > visible) begin
      fail($sformatf("ch%0d write run of %0d words with %0d visible", ch, len, visible));
    end
    ends_segment = 1'b0;
    for (int j = 0; j < len; j++) begin
      tag = tag_mem[ch][9'(claim_ptr[ch] + 10'(j))];
      if (!addr_of.exists(tag)) begin
        fail($sformatf("ch%0d claims word %0d with no reference address", ch, tag));
      end else if (addr_of[tag] != addr + j) begin
        fail($sformatf("ch%0d word %0d at %h, expected %h", ch, tag, addr + j, addr_of[tag]));
      end
      if (seg_end_of.exists(tag) && seg_end_of[tag]) begin
        ends_segment = 1'b1;
        if (j != len - 1) begin
          fail($sformatf("ch%0d run goes past the end of a segment", ch));
        end
      end
    end
    if (!ends_segment && (addr % 4) + len != 4) begin
      if (cfg_run) begin
        fail($sformatf("ch%0d short run of %0d words while running", ch, len));
      end else begin
        cover_partial_runs++;
      end
    end
  endtask

  task automatic check_read_run(input int ch, input int len);
    int unsigned addr;

    addr = rd_run_addr[ch];
    if (rd_run_len[ch] < 1 || rd_run_len[ch] > 4 || (addr % 4) + rd_run_len[ch] > 4) begin
      fail($sformatf("ch%0d read run %h length %0d", ch, addr, rd_run_len[ch]));
    end
    if (addr != rd_expect[ch]) begin
      fail($sformatf("ch%0d read at %h, expected %h", ch, addr, rd_expect[ch]));
    end
    if (rd_done_words[ch] + len > rd_total) begin
      fail($sformatf("ch%0d reads more than %0d words", ch, rd_total));
    end
    rd_done_words[ch] += len;
    rd_expect[ch] = rd_base + ((rd_start + rd_done_words[ch]) % (1 << ref_k));
  endtask

  always @(negedge mclk) begin
    for (int ch = 0; ch < 2; ch++) begin
      int len;

      wr_claim[ch] = 1'b0;
      rd_claim[ch] = 1'b0;

      // the offer is stale in the cycle after a claim
      if (!claimed_prev[ch]) begin
        if (rd_run_valid[ch] && $urandom_range(99) < p_read) begin
          len = 1 + $urandom_range(int'(rd_run_len[ch]) - 1);
          check_read_run(ch, len);
          rd_claim[ch]     = 1'b1;
          rd_claim_len[ch] = 3'(len);
          due_cycle[ch].push_back(m_cycle + 1 + lag[ch]);
          due_len[ch].push_back(0);
        end else if (wr_run_valid[ch] && $urandom_range(99) < p_claim[ch]) begin
          check_write_run(ch);
          wr_claim[ch]     = 1'b1;
          wr_claim_len[ch] = wr_run_len[ch];
          claim_ptr[ch]    = claim_ptr[ch] + 10'(wr_run_len[ch]);
          due_cycle[ch].push_back(m_cycle + 1 + lag[ch]);
          due_len[ch].push_back(int'(wr_run_len[ch]));
        end
      end
      claimed_prev[ch] = wr_claim[ch] | rd_claim[ch];
    end

    if (10'(claim_ptr[0] - claim_ptr[1]) < 10'd512 && int'(10'(claim_ptr[0] - claim_ptr[1])) > cover_lag_max) begin
      cover_lag_max = int'(10'(claim_ptr[0] - claim_ptr[1]));
    end
  end

  // ------------------------------------------------------------------------
  // Readback unit model
  // ------------------------------------------------------------------------
  int   rb_linger;
  int   rb_seg_asked;

  always @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      rb_busy   <= 1'b0;
      rb_linger <= 0;
    end else if (rb_go) begin
      rb_busy   <= 1'b1;
      rb_linger <= 5 + $urandom_range(40);
      cover_readbacks++;
      if (entry_at_request[31] && entry_at_request != ref_tab[rb_seg_asked]) begin
        cover_stale_entry++;
      end
      if (!ref_tab[rb_seg_asked][31]) begin
        fail($sformatf("readback of segment %0d, whose reference entry is invalid", rb_seg_asked));
      end
      if (rb_offset != ref_tab[rb_seg_asked][28:24]) begin
        fail($sformatf("rb_offset %0d, expected %0d", rb_offset, ref_tab[rb_seg_asked][28:24]));
      end
      if (rb_words != 25'(ref_pre + ref_post)) begin
        fail($sformatf("rb_words %0d, expected %0d", rb_words, ref_pre + ref_post));
      end
      rd_total = ref_pre + ref_post + 1;
      rd_base  = rb_seg_asked << ref_k;
      rd_start = (ref_tab[rb_seg_asked][23:0] - ref_pre) % (1 << ref_k);
      for (int ch = 0; ch < 2; ch++) begin
        rd_done_words[ch] = 0;
        rd_expect[ch]     = rd_base + rd_start;
      end
    end else if (rb_busy && !rb_active) begin
      if (rb_linger == 0) begin
        rb_busy <= 1'b0;
      end else begin
        rb_linger <= rb_linger - 1;
      end
    end
  end

  always @(negedge rb_active) begin
    for (int ch = 0; ch < 2; ch++) begin
      if (rd_done_words[ch] != rd_total) begin
        fail($sformatf("ch%0d read %0d words of %0d", ch, rd_done_words[ch], rd_total));
      end
    end
  end

  // ------------------------------------------------------------------------
  // Reference model of the ingress, one stored word at a time
  // ------------------------------------------------------------------------
  // Decision inputs are sampled at the edge that takes a word into the
  // output register; the word itself is seen one edge later on wr_en.
  logic       hold_s1;
  logic       hold_sync;
  logic       run_s1;
  logic       run_sync;
  logic       run_gated;
  bit         env_ev_full;
  bit         env_hold_block;
  int         env_hold_seg;
  int         held_seg;
  bit         hold_expect_valid;
  bit         hold_expect_refuse;

  always @(posedge aclk or negedge rst_an) begin
    if (!rst_an) begin
      hold_s1   <= 1'b0;
      hold_sync <= 1'b0;
      run_s1    <= 1'b0;
      run_sync  <= 1'b0;
    end else begin
      hold_s1   <= hold_req;
      hold_sync <= hold_s1;
      run_s1    <= acq_run;
      run_sync  <= run_s1;
    end
  end

  always @(posedge aclk_g or negedge rst_an) begin
    if (!rst_an) begin
      run_gated <= 1'b0;
    end else begin
      run_gated <= run_sync;
    end
  end

  function automatic logic [EV_W-1:0] pack_event(input int w, input int c, input int unsigned a, input int b);
    return {5'(b), 24'(a), 8'(c), 16'(w)};
  endfunction

  task automatic ref_start_record();
    ref_seg_count = int'(cfg_seg_last) + 1;
    ref_single    = cfg_single;
    ref_single_done = 1'b0;
    ref_k         = int'(cfg_seg_log2);
    ref_pre       = int'(cfg_pre);
    ref_post      = int'(cfg_post);
    ref_c         = 0;
    ref_q         = 0;
    ref_w         = 0;
    ref_in_seg    = 0;
    ref_trig_done = 1'b0;
    ref_drops     = 0;
    ref_refused   = 0;
    ref_fresh     = 1'b1;
    ref_last_seg  = -1;
    ref_events    = 0;
    ref_words     = 0;
    for (int n = 0; n < 256; n++) begin
      ref_tab[n] = '0;
    end
  endtask

  task automatic ref_word(input int unsigned tag, input bit ev_seen, input logic [EV_W-1:0] ev_seen_data);
    int unsigned addr;
    int          next_c;
    bit          seg_end;

    // drops show as gaps in the stored tags
    if (!ref_fresh && tag != ref_last_tag + 1) begin
      ref_drops += int'(tag - ref_last_tag - 1);
    end
    ref_fresh    = 1'b0;
    ref_last_tag = tag;

    // a single record takes no word after its last segment (section 5.7)
    if (ref_single_done) begin
      fail($sformatf("word %0d taken after the end of a single record", tag));
    end

    addr   = (ref_c << ref_k) + (ref_q % (1 << ref_k));
    next_c = (ref_c + 1) % ref_seg_count;
    if (ref_single && ref_c == ref_seg_count - 1) begin
      next_c = -1;
    end
    addr_of[tag] = addr;
    seg_end = ref_trig_done && ref_post_left == 1;
    seg_end_of[tag] = seg_end;

    if (hold_grant && held_seg >= 0 && (addr >> ref_k) == held_seg) begin
      fail($sformatf("word %0d written into held segment %0d", tag, held_seg));
    end

    if (seg_end) begin
      ev_expect.push_back(pack_event(int'(ref_w), ref_c, ref_trig_addr, ref_trig_byte));
      if (!ev_seen || ev_seen_data != pack_event(int'(ref_w), ref_c, ref_trig_addr, ref_trig_byte)) begin
        fail($sformatf("event of segment %0d missing or wrong at word %0d", ref_c, tag));
      end
      ref_tab[ref_c]  = {1'b1, 2'b00, 5'(ref_trig_byte), 24'(ref_trig_addr)};
      if (next_c >= 0) begin
        ref_tab[next_c] = '0;
      end else begin
        ref_single_done = 1'b1;
        next_c          = 0;
      end
      ref_last_seg    = ref_c;
      ref_events++;
      ref_c         = next_c;
      ref_q         = ((ref_q + 1 + 3) / 4) * 4;
      ref_in_seg    = 0;
      ref_trig_done = 1'b0;
    end else begin
      if (ev_seen) begin
        fail($sformatf("event written at word %0d, which ends no segment", tag));
      end
      if (strobe_of[tag] && !ref_trig_done && ref_in_seg < ref_pre) begin
        cover_prefill_ignored++;
      end
      if (strobe_of[tag] && !ref_trig_done && ref_in_seg >= ref_pre) begin
        if (env_ev_full) begin
          ref_refused++;
          cover_evfull_refusal++;
        end else if (env_hold_block && env_hold_seg == next_c) begin
          ref_refused++;
          cover_held_refusal++;
        end else begin
          if (ref_in_seg == ref_pre && ref_pre == 0) begin
            cover_back_to_back++;
          end
          ref_trig_done = 1'b1;
          ref_post_left = ref_post;
          ref_trig_addr = addr;
          ref_trig_byte = int'(offset_of[tag]);
        end
      end else if (ref_trig_done) begin
        ref_post_left--;
      end
      ref_q++;
      ref_in_seg++;
    end
    ref_w = (ref_w + 1) % 65536;
    ref_words++;
  endtask

  // The word in the output register is taken in mid-cycle, so the state
  // seen here is the state the ingress decides on at the coming edge.
  always @(negedge aclk) begin
    if (rst_an) begin
      if (wr_en) begin
        if (record_pending) begin
          record_pending = 1'b0;
          ref_start_record();
        end
        ref_word(wr_data[31:0], ev_wr, ev_wr_data);
      end else if (ev_wr) begin
        fail("event written without a word");
      end

      // decision inputs of the word in the input register
      env_ev_full    = ev_full;
      env_hold_block = hold_sync & ~hold_refuse;
      env_hold_seg   = int'(hold_seg);

      // hold answer given at the last edge
      if (hold_expect_valid) begin
        hold_expect_valid = 1'b0;
        if (hold_grant == hold_refuse) begin
          fail("hold answer missing or both answers given");
        end else if (hold_refuse != hold_expect_refuse) begin
          fail($sformatf("hold of segment %0d: refuse %0b, expected %0b", hold_seg, hold_refuse, hold_expect_refuse));
        end else if (hold_grant) begin
          held_seg = int'(hold_seg);
          cover_hold_grant++;
        end else if (int'(hold_seg) == ref_c) begin
          cover_hold_refuse_current++;
        end else begin
          cover_hold_refuse_next++;
        end
      end

      // hold answer due at the coming edge
      if (hold_sync && !hold_grant && !hold_refuse) begin
        hold_expect_valid  = 1'b1;
        hold_expect_refuse = (run_sync | run_gated) & !ref_single_done
                           & ((int'(hold_seg) == ref_c)
                           | (ref_trig_done & !(ref_single && ref_c == ref_seg_count - 1)
                              & int'(hold_seg) == (ref_c + 1) % ref_seg_count));
      end
      if (!hold_sync) begin
        held_seg = -1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Segment table: shadow of port 0 writes, order of valid entries
  // ------------------------------------------------------------------------
  always @(posedge mclk) begin
    if (rst_mn && !u_rec.u_segtab.csb0 && !u_rec.u_segtab.web0) begin
      shadow_tab[u_rec.u_segtab.addr0] = u_rec.u_segtab.din0;
      if (u_rec.u_segtab.din0[31]) begin
        if (ev_expect.size() == 0) begin
          fail("segment table entry written with no event expected");
        end else begin
          logic [EV_W-1:0] ev;
          ev = ev_expect.pop_front();
          if (u_rec.u_segtab.addr0 != ev[23:16] || u_rec.u_segtab.din0[28:0] != {ev[52:48], ev[47:24]}) begin
            fail($sformatf("table entry %0d = %h, expected event %h", u_rec.u_segtab.addr0, u_rec.u_segtab.din0, ev));
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Record start pulse
  // ------------------------------------------------------------------------
  // The register file clears its reading of DROPS and REFUSED on rec_start,
  // so the pulse must come in the last cycle of STATUS.stopped = 1, which
  // is also the first cycle of acq_run = 1.
  logic acq_run_before;
  logic rec_start_before;
  int   rec_starts;
  int   records_started;

  always @(posedge mclk) begin
    if (!rst_mn) begin
      acq_run_before   = 1'b0;
      rec_start_before = 1'b0;
    end else begin
      if (rec_start !== (acq_run && !acq_run_before)) begin
        fail($sformatf("rec_start %b with acq_run %b after %b", rec_start, acq_run, acq_run_before));
      end
      if (rec_start && !st_stopped) begin
        fail("rec_start with STATUS.stopped = 0");
      end
      if (rec_start_before && st_stopped) begin
        fail("STATUS.stopped still 1 in the cycle after rec_start");
      end
      rec_starts       += int'(rec_start);
      acq_run_before   = acq_run;
      rec_start_before = rec_start;
    end
  end

  // ------------------------------------------------------------------------
  // Sequences
  // ------------------------------------------------------------------------
  task automatic wait_m(input int cycles);
    repeat (cycles) @(negedge mclk);
  endtask

  task automatic wait_until_stopped(input int limit);
    int count;
    count = 0;
    while (!(st_stopped && !st_clearing) && count < limit) begin
      @(negedge mclk);
      count++;
    end
    if (count >= limit) begin
      fail("block did not reach the stopped state");
    end
  endtask

  task automatic start_record(input int seg_last, input int k, input int pre, input int post);
    bit saw_clear;
    int count;

    @(negedge mclk);
    cfg_seg_last   = 8'(seg_last);
    cfg_seg_log2   = 5'(k);
    cfg_pre        = 24'(pre);
    cfg_post       = 24'(post);
    record_pending = 1'b1;
    records_started++;
    cfg_run        = 1'b1;
    saw_clear      = 1'b0;
    count          = 0;
    while (!st_running && count < 2000) begin
      @(negedge mclk);
      saw_clear |= st_clearing;
      count++;
    end
    if (!st_running) begin
      fail("record did not start");
    end
    $display("record: S %0d, k %0d, pre %0d, post %0d, table sweep seen %0b", seg_last + 1, k, pre, post, saw_clear);
  endtask

  task automatic stop_record();
    @(negedge mclk);
    cfg_run = 1'b0;
    wait_until_stopped(20000);
  endtask

  task automatic check_after_stop();
    int bad;

    if (!stop_ack) begin
      fail("stop_ack is 0 in the stopped state");
    end
    for (int ch = 0; ch < 2; ch++) begin
      if (claim_ptr[ch] != wptr_a) begin
        fail($sformatf("ch%0d claimed %0d of %0d words", ch, claim_ptr[ch], wptr_a));
      end
    end
    if (ev_expect.size() != 0) begin
      fail($sformatf("%0d events never reached the table", ev_expect.size()));
    end
    bad = 0;
    for (int n = 0; n < 256; n++) begin
      if (shadow_tab[n] != ref_tab[n]) begin
        bad++;
        if (bad <= 4) begin
          fail($sformatf("table entry %0d = %h, expected %h", n, shadow_tab[n], ref_tab[n]));
        end
      end
    end
    if (int'(gray_to_bin(drops_gray)) != ref_drops) begin
      fail($sformatf("DROPS %0d, expected %0d", gray_to_bin(drops_gray), ref_drops));
    end
    if (int'(gray_to_bin(refused_gray)) != ref_refused) begin
      fail($sformatf("REFUSED %0d, expected %0d", gray_to_bin(refused_gray), ref_refused));
    end
    if (ref_last_seg >= 0 && st_last_seg != {1'b1, 8'(ref_last_seg)}) begin
      fail($sformatf("LAST_SEG %h, expected segment %0d", st_last_seg, ref_last_seg));
    end
    $display("stopped: %0d words, %0d events, drops %0d, refused %0d, last segment %0d",
             ref_words, ref_events, ref_drops, ref_refused, ref_last_seg);
  endtask

  // outcome: 0 readback ran, 1 uncaptured, 2 refused
  task automatic readback(input int n, output int outcome);
    int count;

    @(negedge mclk);
    rb_start     = 1'b1;
    rb_seg       = 8'(n);
    rb_seg_asked = n;
    entry_at_request = shadow_tab[n];
    @(negedge mclk);
    rb_start = 1'b0;
    wait_m(2);
    count = 0;
    while (st_rb_busy && count < 200000) begin
      @(negedge mclk);
      count++;
    end
    if (st_rb_busy) begin
      fail("readback did not end");
    end
    outcome = st_rb_uncaptured ? 1 : (st_rb_refused ? 2 : 0);
    if (st_rb_uncaptured && !st_rb_refused) begin
      fail("rb_uncaptured without rb_refused");
    end
    if (outcome == 1) begin
      cover_uncaptured++;
    end
  endtask

  task automatic readback_all_after_stop();
    int outcome;

    for (int n = 0; n < ref_seg_count; n++) begin
      readback(n, outcome);
      if (ref_tab[n][31] && outcome != 0) begin
        fail($sformatf("readback of captured segment %0d ended with %0d", n, outcome));
      end
      if (!ref_tab[n][31] && outcome != 1) begin
        fail($sformatf("readback of uncaptured segment %0d ended with %0d", n, outcome));
      end
    end
  endtask

  // waits in aclk words until the reference state matches
  task automatic wait_for_ref_trigger(input int min_left, input int limit);
    int count;
    count = 0;
    while (!(ref_trig_done && ref_post_left > min_left) && count < limit) begin
      @(negedge aclk);
      count++;
    end
  endtask

  // A single record ends by itself after segment S-1 (section 5.7): every
  // entry of the table stays valid, no word is taken after the last one,
  // the block stops with CTRL.run still 1, the segments read back, and no
  // record starts until run is written 0.
  int cover_single;

  task automatic single_record(input int seg_last, input int k, input int pre, input int post);
    logic [FIFO_AW:0] words_at_stop;
    int               words_ref;
    bit               restarted;

    cfg_single = 1'b1;
    start_record(seg_last, k, pre, post);
    p_trig = 30;
    wait_until_stopped(40000);
    if (!ref_single_done) begin
      fail("single record stopped before the end of its last segment");
    end
    if (acq_run) begin
      fail("acq_run is 1 after a single record ended");
    end
    check_after_stop();
    for (int n = 0; n <= seg_last; n++) begin
      if (!shadow_tab[n][31]) begin
        fail($sformatf("entry %0d invalid after a single record", n));
      end
    end

    // no word and no new record while run stays 1
    words_at_stop = wptr_a;
    words_ref     = ref_words;
    restarted     = 1'b0;
    repeat (600) begin
      @(negedge mclk);
      restarted |= st_running | st_clearing | acq_run;
    end
    if (wptr_a != words_at_stop || ref_words != words_ref) begin
      fail("words taken after a single record ended");
    end
    if (restarted) begin
      fail("a record started while CTRL.run stayed 1 after a single record");
    end
    readback_all_after_stop();

    // run written 0; the caller's next start writes it 1
    @(negedge mclk);
    cfg_run    = 1'b0;
    cfg_single = 1'b0;
    wait_m(4);
    cover_single++;
  endtask

  // ------------------------------------------------------------------------
  // Main sequence
  // ------------------------------------------------------------------------
  initial begin
    int outcome;
    int seg_ask;

    cfg_run      = 1'b0;
    cfg_single   = 1'b0;
    cfg_seg_last = '0;
    cfg_seg_log2 = 5'd10;
    cfg_pre      = 24'd16;
    cfg_post     = 24'd16;
    rb_start     = 1'b0;
    rb_seg       = '0;
    lag          = '{3, 17};
    p_claim      = '{70, 45};
    held_seg     = -1;
    for (int n = 0; n < 256; n++) begin
      ref_tab[n]    = '0;
      shadow_tab[n] = 'x;
    end

    // reset and the first table sweep
    #100;
    rst_n = 1'b1;
    wait_m(4);
    if (!st_clearing) begin
      fail("no table sweep after reset");
    end
    readback(0, outcome);
    if (outcome != 2) begin
      fail("readback during the table sweep was not refused");
    end
    wait_until_stopped(2000);
    for (int n = 0; n < 256; n++) begin
      if (shadow_tab[n] !== 32'd0) begin
        fail($sformatf("entry %0d not cleared after reset", n));
      end
    end

    // Record 1: random triggers, channels with different lags
    start_record(3, 5, 3, 4);
    p_trig = 15;
    repeat (6) begin
      wait_m(500);
      p_claim[1] = 0;
      wait_m(150);
      p_claim[1] = 45;
      p_trig = 100;
      wait_m(40);
      p_trig = 15;
    end
    stop_record();
    check_after_stop();
    readback_all_after_stop();

    // a second request while one runs is refused, the first goes on
    for (int n = 0; n < ref_seg_count; n++) begin
      if (ref_tab[n][31]) begin
        seg_ask = n;
      end
    end
    fork
      readback(seg_ask, outcome);
      begin
        wait_m(6);
        rb_start = 1'b1;
        rb_seg   = 8'(seg_ask);
        @(negedge mclk);
        rb_start = 1'b0;
      end
    join
    if (outcome != 2) begin
      fail("second readback request during a readback was not refused");
    end

    // Record 2: back-to-back triggers, event FIFO refusals, holds and drops
    start_record(1, 5, 0, 1);
    p_trig = 60;
    wait_m(400);

    // hold of the segment not being written: triggers into it are refused
    p_read = 3;
    for (int attempt = 0; attempt < 10 && cover_held_refusal == 0; attempt++) begin
      p_trig = 0;
      wait_m(40);
      fork
        readback((ref_c + 1) % ref_seg_count, outcome);
        begin
          for (int count = 0; count < 100 && !st_rb_held; count++) begin
            @(negedge mclk);
          end
          p_trig = 60;
        end
      join
      wait_m(50);
    end
    p_read = 40;

    // stalled channels: the event FIFO fills and triggers are refused
    p_claim = '{0, 0};
    wait_m(500);
    p_claim = '{70, 45};
    wait_m(800);

    // table lags the ingress: a hold of the segment being written
    for (int attempt = 0; attempt < 10 && cover_hold_refuse_current == 0; attempt++) begin
      p_claim = '{0, 0};
      wait_m(30 + $urandom_range(60));
      p_trig = 0;
      wait_m(20);
      readback(ref_c, outcome);
      p_claim = '{70, 45};
      p_trig  = 60;
      wait_m(600);
    end

    // overflow: one channel stalls until the FIFO is full
    p_claim = '{70, 0};
    wait_m(1200);
    p_claim = '{70, 45};
    wait_m(1500);
    stop_record();
    check_after_stop();
    readback_all_after_stop();

    // Record 3: long post count, hold of the next segment after a trigger
    start_record(3, 7, 4, 100);
    p_trig = 20;
    wait_m(2500);
    repeat (3) begin
      p_claim = '{0, 0};
      wait_for_ref_trigger(70, 4000);
      readback((ref_c + 1) % ref_seg_count, outcome);
      p_claim = '{70, 45};
      wait_m(400);
    end
    p_trig  = 5;
    p_valid = 60;
    wait_m(1000);
    stop_record();
    check_after_stop();
    readback_all_after_stop();

    // Record 4: the table lags the ingress by whole segments, so the entry
    // found valid at the request is rewritten after the grant
    start_record(3, 5, 2, 3);
    p_trig = 50;
    wait_m(800);
    for (int attempt = 0; attempt < 12 && cover_stale_entry == 0; attempt++) begin
      p_claim = '{0, 0};
      p_trig  = 50;
      wait_m(30 + $urandom_range(40));
      p_trig = 0;
      wait_m(20);
      fork
        readback((ref_c + 2) % ref_seg_count, outcome);
        begin
          wait_m(30);
          p_claim = '{70, 45};
        end
      join
      wait_m(100);
    end
    p_trig = 20;
    wait_m(300);
    stop_record();
    check_after_stop();

    // Records 5 and 6: single records of one and of three segments; each
    // start also shows that a record starts again after run = 0
    p_claim = '{70, 45};
    p_valid = 90;
    single_record(0, 5, 2, 3);
    single_record(2, 5, 3, 4);

    // Record 7: continuous record of one segment; writing goes on in the
    // segment, so its entry ends invalid (section 5.5)
    start_record(0, 5, 2, 3);
    p_trig = 30;
    wait_m(600);
    stop_record();
    check_after_stop();
    readback(0, outcome);
    if (outcome != 1) begin
      fail($sformatf("readback of a continuous one-segment record ended with %0d", outcome));
    end

    // coverage of the directed cases
    $display("cover: prefill_ignored %0d, back_to_back %0d, held_refusal %0d, evfull_refusal %0d",
             cover_prefill_ignored, cover_back_to_back, cover_held_refusal, cover_evfull_refusal);
    $display("cover: hold_grant %0d, hold_refuse_current %0d, hold_refuse_next %0d",
             cover_hold_grant, cover_hold_refuse_current, cover_hold_refuse_next);
    $display("cover: readbacks %0d, uncaptured %0d, stale entry %0d, partial_runs %0d, channel lag max %0d words",
             cover_readbacks, cover_uncaptured, cover_stale_entry, cover_partial_runs, cover_lag_max);
    $display("cover: single records %0d, rec_start pulses %0d of %0d records", cover_single, rec_starts,
             records_started);
    if (rec_starts != records_started) begin
      fail("rec_start pulses differ from the records started");
    end
    if (cover_prefill_ignored == 0 || cover_back_to_back == 0 || cover_held_refusal == 0
        || cover_evfull_refusal == 0 || cover_hold_grant == 0 || cover_hold_refuse_current == 0
        || cover_hold_refuse_next == 0 || cover_readbacks == 0 || cover_uncaptured == 0
        || cover_partial_runs == 0 || cover_stale_entry == 0 || cover_single != 2) begin
      fail("a directed case was not reached");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // ------------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------------
  initial begin
    #20ms;
    $display("ERROR watchdog: the bench did not finish in 20 ms");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
