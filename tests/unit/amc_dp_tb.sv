// ==========================================================================
// amc_dp_tb.sv : channel data path, FIFOs and wrapper cells
// ==========================================================================

// Self-checking bench for amc_wfifo with amc_dfi, amc_evfifo, amc_sync,
// amc_rst_sync and amc_cg, with the SRAM and clock-gate models.
// - aclk 16 ns and mclk 12 ns, mutually asynchronous (specification, 2.1).
// - An ingress model decides each word one cycle before it writes it and
//   adds an event to about one word in eight.
// - A scheduler model fetches visible words in runs of 1 to 4 and issues
//   each WR two cycles after its fetch; it issues read groups of 1 to G
//   words while ret_room = 1.
// - A PHY model returns read chunks on random valid phases.
// - Scoreboards check every write-data phase, every read-enable phase,
//   every returned word, every event read, and the event-before-word
//   order across the crossing (specification, 5.4).
// One phase runs for each tphy_wrlat from 4 to 16, each with another
// trddata_en; the first phase stalls the readers until both FIFOs are full.
// Between them both FIFOs fill again and mclk empties them with the
// acquisition gate shut.
module amc_dp_tb;
  import amc_pkg::*;

  // Limits
  localparam longint WATCHDOG_NS   = 64'd2_000_000;   // ten times a full run
  localparam int     WORDS_PHASE   = 400;
  localparam int     READS_PHASE   = 60;
  localparam int     FILL_CYCLES   = 900;
  localparam int     ERRORS_SHOWN  = 20;

  // ------------------------------------------------------------------
  // Clocks and resets
  // ------------------------------------------------------------------
  logic aclk      = 1'b0;
  logic mclk      = 1'b0;
  logic rst_n     = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en   = 1'b0;
  logic acq_en    = 1'b1;
  logic mdp_en    = 1'b1;
  logic rst_an;
  logic rst_mn;
  logic aclk_g;
  logic mclk_g;

  always #8 aclk = ~aclk;
  always #6 mclk = ~mclk;

  amc_rst_sync u_rst_sync_a (.clk(aclk), .rst_n(rst_n), .test_mode(test_mode), .rst_sync_n(rst_an));
  amc_rst_sync u_rst_sync_m (.clk(mclk), .rst_n(rst_n), .test_mode(test_mode), .rst_sync_n(rst_mn));

  amc_cg u_cg_acq (.clk(aclk), .en(acq_en), .scan_en(scan_en), .gclk(aclk_g));
  amc_cg u_cg_mdp (.clk(mclk), .en(mdp_en), .scan_en(scan_en), .gclk(mclk_g));

  // ------------------------------------------------------------------
  // Units under test
  // ------------------------------------------------------------------
  logic            wr_en       = 1'b0;
  logic [127:0]    wr_data     = '0;
  logic            full;
  logic            fetch       = 1'b0;
  logic [127:0]    fifo_rdata;
  logic [FIFO_AW:0] wptr_m;
  logic            fifo_empty;

  logic [31:0]     cfg_dfi_t   = 32'h0018_0808;
  logic            wr_issue    = 1'b0;
  logic            rd_issue    = 1'b0;
  logic [127:0]    dfi_wrdata;
  logic [15:0]     dfi_wrdata_mask;
  logic [3:0]      dfi_wrdata_en;
  logic [3:0]      dfi_rddata_en;
  logic [127:0]    dfi_rddata       = '0;
  logic [3:0]      dfi_rddata_valid = '0;
  logic            ret_valid;
  logic [127:0]    ret_data;
  logic            ret_pop     = 1'b0;
  logic            ret_room;
  logic            dfi_busy;

  logic            ev_wr       = 1'b0;
  logic [EV_W-1:0] ev_wr_data  = '0;
  logic            ev_full;
  logic [3:0]      ev_wptr_m;
  logic [3:0]      ev_rd_ptr0  = '0;
  logic [3:0]      ev_rd_ptr1  = '0;
  logic [EV_W-1:0] ev_rd_data0;
  logic [EV_W-1:0] ev_rd_data1;
  logic [3:0]      ev_rel_ptr  = '0;

  amc_wfifo u_wfifo (
    .aclk    (aclk),
    .aclk_g  (aclk_g),
    .rst_an  (rst_an),
    .wr_en   (wr_en),
    .wr_data (wr_data),
    .full    (full),
    .mclk_g  (mclk_g),
    .rst_mn  (rst_mn),
    .rd_en   (fetch),
    .rd_data (fifo_rdata),
    .wptr_m  (wptr_m),
    .empty   (fifo_empty)
  );

  amc_dfi u_dfi (
    .mclk_g           (mclk_g),
    .rst_mn           (rst_mn),
    .cfg_dfi_t        (cfg_dfi_t),
    .fetch            (fetch),
    .wr_issue         (wr_issue),
    .rd_issue         (rd_issue),
    .fifo_rdata       (fifo_rdata),
    .dfi_wrdata       (dfi_wrdata),
    .dfi_wrdata_mask  (dfi_wrdata_mask),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_rddata_en    (dfi_rddata_en),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_valid (dfi_rddata_valid),
    .ret_valid        (ret_valid),
    .ret_data         (ret_data),
    .ret_pop          (ret_pop),
    .ret_room         (ret_room),
    .busy             (dfi_busy)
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

  // ------------------------------------------------------------------
  // Error count
  // ------------------------------------------------------------------
  int errors = 0;

  function automatic void fail(input string what);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endfunction

  // ------------------------------------------------------------------
  // Phase control, shared by both clock sides
  // ------------------------------------------------------------------
  int     phase_words    = 0;   // words the ingress is to send
  int     phase_reads    = 0;   // reads the scheduler is to issue
  bit     fetch_stall    = 1'b0;
  bit     event_stall    = 1'b0;
  int     ingress_rate   = 70;  // percent of cycles that try a word
  int     event_div      = 8;   // one word in event_div carries an event
  int     fetch_gap_max  = 2;
  int     pop_rate       = 60;
  int     phy_rate       = 50;
  bit     ingress_hold   = 1'b0;

  // Scoreboards
  logic [127:0]    word_queue [$];   // words in FIFO order
  logic [EV_W-1:0] event_log  [$];   // every event, by index
  longint          event_word [$];   // word index of each event
  logic [127:0]    read_queue [$];   // read words in return order
  logic [31:0]     phy_chunk  [$];   // chunks the PHY still owes
  longint          phy_ready  [$];   // earliest tCK of each chunk
  logic [31:0]     wr_expect  [longint];  // chunk per tCK
  bit              rden_expect [longint]; // rddata_en per tCK

  // Counts
  longint words_decided  = 0;
  longint words_written  = 0;
  longint events_decided = 0;
  int     max_fill       = 0;
  int     max_events     = 0;
  int     full_seen      = 0;
  int     ev_full_seen   = 0;
  longint wr_chunks      = 0;
  longint rden_phases    = 0;
  longint words_returned = 0;
  longint events_read    = 0;
  int     valid_mix [5]  = '{0, 0, 0, 0, 0};
  int     cg_checks      = 0;
  int     back_to_back   = 0;
  longint last_wr_cycle  = -2;
  int     sync_checks    = 0;
  longint reads_done     = 0;   // FIFO reads at mclk_g edges
  longint released_done  = 0;   // release pointer as driven, unwrapped

  // ------------------------------------------------------------------
  // Ingress model (aclk)
  // ------------------------------------------------------------------
  bit     word_go;
  bit     event_go;
  longint rel_total_a;

  always @(posedge aclk_g) begin
    // Full is sampled in the cycle before the write, as the ingress does
    word_go  = (words_decided < longint'(phase_words))
             && !ingress_hold
             && !full
             && (($urandom % 100) < ingress_rate);
    event_go = word_go && !ev_full && (($urandom % event_div) == 0);

    if (rst_an && $isunknown({full, ev_full})) begin
      fail("unknown full flag on the aclk side");
    end
    if (full) begin
      full_seen++;
    end
    if (ev_full) begin
      ev_full_seen++;
    end

    // Committed writes
    if (wr_en) begin
      words_written++;
    end

    // Next word
    wr_en <= word_go;
    if (word_go) begin
      logic [127:0] word;
      word = {$urandom, $urandom, $urandom, $urandom};
      wr_data <= word;
      word_queue.push_back(word);
      words_decided++;
    end

    // Next event, tied to the word decided with it
    ev_wr <= event_go;
    if (event_go) begin
      logic [EV_W-1:0] event_word_bits;
      event_word_bits = {$urandom, $urandom};
      ev_wr_data <= event_word_bits;
      event_log.push_back(event_word_bits);
      event_word.push_back(words_decided - 1);
      events_decided++;
    end
  end

  // ------------------------------------------------------------------
  // Scheduler, PHY and checkers (mclk)
  // ------------------------------------------------------------------
  longint cyc            = 0;
  longint words_visible  = 0;
  longint words_fetched  = 0;
  longint words_issued   = 0;
  logic [FIFO_AW:0] wptr_m_last = '0;
  int     run_left       = 0;
  int     gap_left       = 0;
  int     run_want       = 1;
  logic   fetch_q        = 1'b0;

  longint reads_issued   = 0;
  longint reads_popped   = 0;
  int     group_left     = 0;
  longint events_visible = 0;
  logic [3:0] ev_wptr_m_last = '0;
  longint ev_read0       = 0;
  longint ev_read1       = 0;
  longint ev_needed      = 0;

  int     wr_lat;
  int     rden_lat;

  // Read data popped at the falling edge, seen at the next rising edge
  always @(negedge mclk_g) begin
    ret_pop <= ret_valid && (($urandom % 100) < pop_rate);
  end

  always @(posedge mclk_g) begin
    if (!rst_mn) begin
      cyc <= cyc + 1;
    end else begin
      wr_lat   = int'(cfg_dfi_t[4:0]);
      rden_lat = int'(cfg_dfi_t[12:8]);

      // Visible words and events, unwrapped
      words_visible  += longint'(10'(wptr_m - wptr_m_last));
      wptr_m_last     = wptr_m;
      events_visible += longint'(4'(ev_wptr_m - ev_wptr_m_last));
      ev_wptr_m_last  = ev_wptr_m;

      // Words visible never exceed words written
      if (words_visible > words_written) begin
        fail($sformatf("wptr_m shows %0d words, %0d written", words_visible, words_written));
      end

      // Event before its word (specification, 5.4)
      while ((ev_needed < longint'(event_word.size()))
             && (event_word[ev_needed] < words_visible)) begin
        ev_needed++;
      end
      if (events_visible < ev_needed) begin
        fail($sformatf("word %0d visible before its event %0d", words_visible - 1, ev_needed - 1));
      end

      // FIFO fill and empty flag; the read pointer excludes this cycle's fetch
      if (int'(words_written - words_fetched) > max_fill) begin
        max_fill = int'(words_written - words_fetched);
      end
      if (fifo_empty !== (words_visible == (words_fetched - longint'(fetch)))) begin
        fail($sformatf("empty = %0b with %0d visible, %0d fetched", fifo_empty, words_visible, words_fetched));
      end
      if (int'(events_decided - ((ev_read0 < ev_read1) ? ev_read0 : ev_read1)) > max_events) begin
        max_events = int'(events_decided - ((ev_read0 < ev_read1) ? ev_read0 : ev_read1));
      end

      // Control outputs are never unknown after reset
      if ($isunknown({dfi_wrdata_en, dfi_rddata_en, ret_valid, ret_room, dfi_busy,
                      fifo_empty, wptr_m, ev_wptr_m})) begin
        fail("unknown control output on the mclk side");
      end

      check_busy();
      check_write_data();
      check_read_enable();
      check_return();

      // Record this cycle's WR and RD
      if (wr_issue) begin
        record_write();
      end
      if (rd_issue) begin
        record_read();
      end

      drive_fetch();
      drive_reads();
      drive_phy();
      drive_events();

      cyc <= cyc + 1;
    end
  end

  // Write data: every phase of this cycle against the expected chunks
  task automatic check_write_data();
    if (dfi_wrdata_mask !== '0) begin
      fail("dfi_wrdata_mask is not 0");
    end
    for (int p = 0; p < 4; p++) begin
      longint tck;
      tck = 4 * cyc + p;
      if (wr_expect.exists(tck)) begin
        if (!dfi_wrdata_en[p]) begin
          fail($sformatf("tCK %0d: wrdata_en missing (tphy_wrlat %0d)", tck, wr_lat));
        end else if (dfi_wrdata[32*p +: 32] !== wr_expect[tck]) begin
          fail($sformatf("tCK %0d: wrdata %08h, expected %08h", tck, dfi_wrdata[32*p +: 32], wr_expect[tck]));
        end else begin
          wr_chunks++;
        end
        wr_expect.delete(tck);
      end else if (dfi_wrdata_en[p]) begin
        fail($sformatf("tCK %0d: wrdata_en not expected (tphy_wrlat %0d)", tck, wr_lat));
      end
    end
  endtask

  // Read enable: every phase of this cycle against the expected window
  task automatic check_read_enable();
    for (int p = 0; p < 4; p++) begin
      longint tck;
      tck = 4 * cyc + p;
      if (rden_expect.exists(tck)) begin
        if (!dfi_rddata_en[p]) begin
          fail($sformatf("tCK %0d: rddata_en missing (trddata_en %0d)", tck, rden_lat));
        end else begin
          rden_phases++;
        end
        rden_expect.delete(tck);
      end else if (dfi_rddata_en[p]) begin
        fail($sformatf("tCK %0d: rddata_en not expected (trddata_en %0d)", tck, rden_lat));
      end
    end
  endtask

  // Returned words in order; room only when nothing is outstanding
  task automatic check_return();
    if (ret_room !== (reads_issued == reads_popped)) begin
      fail($sformatf("ret_room = %0b with %0d reads issued, %0d popped", ret_room, reads_issued, reads_popped));
    end
    if (ret_valid && ret_pop) begin
      if (read_queue.size() == 0) begin
        fail("word returned with no read outstanding");
      end else begin
        if (ret_data !== read_queue[0]) begin
          fail($sformatf("ret_data %h, expected %h", ret_data, read_queue[0]));
        end
        void'(read_queue.pop_front());
        words_returned++;
      end
      reads_popped++;
    end
  endtask

  // Busy covers every fetched word and every outstanding read
  task automatic check_busy();
    bit write_open;
    bit read_open;
    write_open = fetch_q || wr_issue || (wr_expect.size() != 0);
    read_open  = (phy_chunk.size() != 0) || (rden_expect.size() != 0);
    if ((write_open || read_open) && !dfi_busy) begin
      fail("busy = 0 with data in flight");
    end
  endtask

  // Expected phases of a WR in this cycle
  task automatic record_write();
    logic [127:0] word;
    if (word_queue.size() == 0) begin
      fail("WR issued with no word written");
      return;
    end
    word = word_queue.pop_front();
    words_issued++;
    if (last_wr_cycle == cyc - 1) begin
      back_to_back++;
    end
    last_wr_cycle = cyc;
    for (int j = 0; j < 4; j++) begin
      wr_expect[4 * cyc + wr_lat + j] = word[32*j +: 32];
    end
  endtask

  // Expected enables and PHY chunks of a RD in this cycle
  task automatic record_read();
    logic [127:0] word;
    longint       first;
    int           extra;
    word  = {$urandom, $urandom, $urandom, $urandom};
    first = 4 * cyc + 1 + rden_lat;
    extra = $urandom % 10;
    read_queue.push_back(word);
    reads_issued++;
    for (int j = 0; j < 4; j++) begin
      rden_expect[first + j] = 1'b1;
      phy_chunk.push_back(word[32*j +: 32]);
      phy_ready.push_back(first + j + extra);
    end
  endtask

  // Fetch runs of visible words; WR two cycles after each fetch
  task automatic drive_fetch();
    longint available;
    bit     fetch_next;
    available  = words_visible - words_fetched;
    fetch_next = 1'b0;
    if (run_left > 0) begin
      fetch_next = 1'b1;
      run_left--;
    end else if (gap_left > 0) begin
      gap_left--;
    end else if (!fetch_stall && (available > 0)) begin
      if ((available >= longint'(run_want)) || (words_decided == longint'(phase_words))) begin
        fetch_next = 1'b1;
        if (available < longint'(run_want)) begin
          run_left = int'(available) - 1;
        end else begin
          run_left = run_want - 1;
        end
        gap_left = $urandom % (fetch_gap_max + 1);
        run_want = 1 + ($urandom % 4);
      end
    end
    if (fetch_next) begin
      words_fetched++;
    end
    fetch    <= fetch_next;
    fetch_q  <= fetch;
    wr_issue <= fetch_q;
  endtask

  // Read groups of 1 to G words while ret_room = 1
  task automatic drive_reads();
    bit read_next;
    read_next = 1'b0;
    if (group_left > 0) begin
      read_next = 1'b1;
      group_left--;
    end else if (ret_room && !rd_issue && (reads_issued < longint'(phase_reads))
                 && (($urandom % 4) == 0)) begin
      read_next  = 1'b1;
      group_left = int'($urandom % G);
      if (reads_issued + 1 + longint'(group_left) > longint'(phase_reads)) begin
        group_left = int'(longint'(phase_reads) - reads_issued - 1);
      end
    end
    rd_issue <= read_next;
  endtask

  // PHY: owed chunks, in order, on random phases of the next cycle
  task automatic drive_phy();
    logic [127:0] data;
    logic [3:0]   valid;
    int           count;
    data  = {$urandom, $urandom, $urandom, $urandom};
    valid = '0;
    count = 0;
    for (int p = 0; p < 4; p++) begin
      longint tck;
      tck = 4 * (cyc + 1) + p;
      if ((phy_chunk.size() != 0) && (phy_ready[0] <= tck) && (($urandom % 100) < phy_rate)) begin
        valid[p]          = 1'b1;
        data[32*p +: 32]  = phy_chunk.pop_front();
        void'(phy_ready.pop_front());
        count++;
      end
    end
    valid_mix[count]++;
    dfi_rddata       <= data;
    dfi_rddata_valid <= valid;
  endtask

  // Two event readers behind the synchronised pointer; release behind both
  task automatic drive_events();
    longint released;
    if ((ev_read0 < events_visible) && (ev_read0 < longint'(event_log.size()))) begin
      if (ev_rd_data0 !== event_log[ev_read0]) begin
        fail($sformatf("event %0d on port 0: %h, expected %h", ev_read0, ev_rd_data0, event_log[ev_read0]));
      end
      if (!event_stall && (($urandom % 3) == 0)) begin
        ev_read0++;
        events_read++;
      end
    end
    if ((ev_read1 < events_visible) && (ev_read1 < longint'(event_log.size()))) begin
      if (ev_rd_data1 !== event_log[ev_read1]) begin
        fail($sformatf("event %0d on port 1: %h, expected %h", ev_read1, ev_rd_data1, event_log[ev_read1]));
      end
      if (!event_stall && (($urandom % 5) == 0)) begin
        ev_read1++;
        events_read++;
      end
    end
    released = (ev_read0 < ev_read1) ? ev_read0 : ev_read1;
    released_done = released;
    ev_rd_ptr0 <= ev_read0[3:0];
    ev_rd_ptr1 <= ev_read1[3:0];
    ev_rel_ptr <= released[3:0];
  endtask

  // ------------------------------------------------------------------
  // Synchroniser check: q is d two rising edges later
  // ------------------------------------------------------------------
  logic [7:0] sync_d = '0;
  logic [7:0] sync_q;
  logic [7:0] sync_hist [2] = '{8'h00, 8'h00};

  amc_sync #(.WIDTH(8)) u_sync_check (
    .clk   (mclk),
    .rst_n (rst_mn),
    .d     (sync_d),
    .q     (sync_q)
  );

  always @(posedge mclk) begin
    if (rst_mn) begin
      if (sync_q !== sync_hist[1]) begin
        fail($sformatf("amc_sync q %h, expected %h", sync_q, sync_hist[1]));
      end
      sync_checks++;
      sync_hist[1] = sync_hist[0];
      sync_hist[0] = sync_d;
      sync_d <= 8'($urandom);
    end
  end

  // ------------------------------------------------------------------
  // Clock-gate check: GCLK pulses whole, only after an enabled low phase
  // ------------------------------------------------------------------
  logic check_en = 1'b0;
  logic check_gclk;
  logic en_at_low = 1'b0;

  amc_cg u_cg_check (.clk(mclk), .en(check_en), .scan_en(1'b0), .gclk(check_gclk));

  // Enable changes at random times, also while the clock is high, but
  // never on a clock edge (edges fall on whole nanoseconds)
  initial begin
    forever begin
      #($urandom % 9 + 1);
      #0.5;
      check_en = 1'($urandom % 2);
      #0.5;
    end
  end

  // GCLK may change only together with CLK
  realtime clk_edge_time = 0;

  always @(posedge mclk or negedge mclk) begin
    clk_edge_time = $realtime;
  end

  // Enable as the latch holds it at the rising edge
  always @(negedge mclk or check_en) begin
    if (!mclk) begin
      en_at_low = check_en;
    end
  end

  always @(posedge mclk) begin
    #1;
    if (check_gclk !== en_at_low) begin
      fail($sformatf("clock gate: gclk %0b after an edge with enable %0b", check_gclk, en_at_low));
    end
    cg_checks++;
  end

  always @(check_gclk) begin
    realtime change_time;
    change_time = $realtime;
    if (check_gclk && !mclk) begin
      fail("clock gate: gclk high while clk low");
    end
    #0.1;
    if (change_time != clk_edge_time) begin
      fail("clock gate: gclk changed between clock edges");
    end
  end

  always @(negedge mclk) begin
    #1;
    if (check_gclk) begin
      fail("clock gate: gclk high after clk fell");
    end
  end

  // ------------------------------------------------------------------
  // Full flags while the acquisition gate is shut
  // ------------------------------------------------------------------
  // Both flags must follow mclk's reads and releases on free aclk alone
  // (finding E1-1). A flag may not fall before the read or release that
  // makes the room, and must have fallen four free edges after it (ports
  // and registers document, section 2).
  bit     gate_shut        = 1'b0;
  longint shut_words       = 0;
  longint shut_events      = 0;
  longint reads_hist [4]   = '{0, 0, 0, 0};
  longint rels_hist  [4]   = '{0, 0, 0, 0};
  int     shut_edges       = 0;
  int     gated_edges      = 0;
  int     full_low_checks  = 0;
  int     ev_low_checks    = 0;
  int     full_room_edge   = -1;
  int     full_fall_edge   = -1;
  int     ev_room_edge     = -1;
  int     ev_fall_edge     = -1;

  always @(posedge mclk_g) begin
    if (rst_mn && fetch) begin
      reads_done++;
    end
  end

  always @(posedge aclk_g) begin
    if (gate_shut) begin
      gated_edges++;
    end
  end

  // Reads and releases as they stood at each free edge, newest first
  always @(posedge aclk) begin
    for (int n = 3; n > 0; n--) begin
      reads_hist[n] = reads_hist[n-1];
      rels_hist[n]  = rels_hist[n-1];
    end
    reads_hist[0] = reads_done;
    rels_hist[0]  = released_done;
  end

  always @(negedge aclk) begin
    if (gate_shut) begin
      shut_edges++;

      if ($isunknown({full, ev_full})) begin
        fail("gate shut: unknown full flag");
      end

      // Write FIFO: full at 511 stored words
      if ((shut_words - reads_hist[0] >= 511) && !full) begin
        fail($sformatf("gate shut: full fell with %0d words stored", shut_words - reads_hist[0]));
      end
      if (shut_words - reads_hist[3] < 511) begin
        full_low_checks++;
        if (full) begin
          fail($sformatf("gate shut: full still 1 four aclk edges after the read that left %0d words",
                         shut_words - reads_hist[3]));
        end
      end
      if ((full_room_edge < 0) && (shut_words - reads_hist[0] < 511)) begin
        full_room_edge = shut_edges;
      end
      if ((full_fall_edge < 0) && !full) begin
        full_fall_edge = shut_edges;
      end

      // Event FIFO: full at 7 entries
      if ((shut_events - rels_hist[0] >= 7) && !ev_full) begin
        fail($sformatf("gate shut: event full fell with %0d events held", shut_events - rels_hist[0]));
      end
      if (shut_events - rels_hist[3] < 7) begin
        ev_low_checks++;
        if (ev_full) begin
          fail($sformatf("gate shut: event full still 1 four aclk edges after the release that left %0d events",
                         shut_events - rels_hist[3]));
        end
      end
      if ((ev_room_edge < 0) && (shut_events - rels_hist[0] < 7)) begin
        ev_room_edge = shut_edges;
      end
      if ((ev_fall_edge < 0) && !ev_full) begin
        ev_fall_edge = shut_edges;
      end
    end
  end

  // ------------------------------------------------------------------
  // Watchdog
  // ------------------------------------------------------------------
  initial begin
    #(WATCHDOG_NS);
    $display("ERROR: watchdog expired at %0t", $time);
    $display("words decided %0d written %0d visible %0d fetched %0d issued %0d of %0d",
             words_decided, words_written, words_visible, words_fetched, words_issued, phase_words);
    $display("reads issued %0d popped %0d of %0d; events decided %0d read %0d %0d visible %0d",
             reads_issued, reads_popped, phase_reads, events_decided, ev_read0, ev_read1, events_visible);
    $display("pending write phases %0d, read-enable phases %0d", wr_expect.size(), rden_expect.size());
    $display("BENCH FAIL");
    $finish;
  end

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  // Wait until every word, read and event of the phase has passed
  task automatic drain();
    while ((words_issued < longint'(phase_words))
           || (wr_expect.size() != 0)
           || (reads_popped < longint'(phase_reads))
           || (rden_expect.size() != 0)
           || (ev_read0 < events_decided)
           || (ev_read1 < events_decided)) begin
      @(posedge mclk);
    end
    repeat (8) @(posedge mclk);
    if (dfi_busy || !fifo_empty || !ret_room || ret_valid) begin
      fail($sformatf("not idle after a phase: busy %0b empty %0b room %0b valid %0b",
                     dfi_busy, fifo_empty, ret_room, ret_valid));
    end
  endtask

  // One phase: a latency pair and a traffic mix
  task automatic run_phase(input int wrlat, input int rdlat, input bit stall);
    cfg_dfi_t     = {11'd0, 5'd24, 3'd0, 5'(rdlat), 3'd0, 5'(wrlat)};
    ingress_rate  = stall ? 100 : 30 + int'($urandom % 71);
    event_div     = stall ? 1 : 8;
    fetch_gap_max = int'($urandom % 4);
    pop_rate      = 20 + int'($urandom % 81);
    phy_rate      = 25 + int'($urandom % 76);
    fetch_stall   = stall;
    event_stall   = stall;
    phase_words  += WORDS_PHASE + (stall ? 600 : 0);
    phase_reads  += READS_PHASE;
    if (stall) begin
      repeat (FILL_CYCLES) @(posedge mclk);
      fetch_stall = 1'b0;
      event_stall = 1'b0;
    end
    drain();
    $display("phase tphy_wrlat %0d trddata_en %0d: %0d words and %0d reads so far, errors %0d",
             wrlat, rdlat, words_issued, words_returned, errors);
  endtask

  function automatic string fall_text(input int room_edge, input int fall_edge);
    if (fall_edge < 0) begin
      return "never";
    end
    return $sformatf("%0d aclk edges after the room", fall_edge - room_edge);
  endfunction

  // Both FIFOs filled, the ingress stopped and the acquisition gate shut;
  // mclk then empties them with no aclk_g edge
  task automatic run_gate_shut();
    longint stored;
    longint held;

    cfg_dfi_t     = 32'h0018_0808;
    ingress_rate  = 100;
    event_div     = 1;
    fetch_stall   = 1'b1;
    event_stall   = 1'b1;
    phase_words  += 2 * WORDS_PHASE;
    wait (full && ev_full);
    repeat (8) @(posedge aclk);

    // The gate shuts only after three edges without a write
    ingress_hold = 1'b1;
    repeat (4) @(posedge aclk_g);
    if (wr_en || ev_wr) begin
      fail("gate shut: a write is pending at the stop");
    end
    phase_words = int'(words_decided);
    @(negedge aclk);
    acq_en = 1'b0;
    @(negedge aclk);

    shut_words  = words_written;
    shut_events = events_decided;
    gated_edges = 0;
    shut_edges  = 0;
    gate_shut   = 1'b1;
    stored      = shut_words - reads_done;
    held        = shut_events - released_done;
    if (!full || !ev_full) begin
      fail($sformatf("gate shut: full %0b, event full %0b at the stop with %0d words and %0d events",
                     full, ev_full, stored, held));
    end

    // mclk reads every word and releases every event
    fetch_stall = 1'b0;
    event_stall = 1'b0;
    drain();
    repeat (6) @(posedge aclk);
    @(negedge aclk);

    gate_shut = 1'b0;
    if (full || ev_full) begin
      fail($sformatf("gate shut: full %0b, event full %0b with both FIFOs empty", full, ev_full));
    end
    if (gated_edges != 0) begin
      fail($sformatf("gate shut: %0d aclk_g edges", gated_edges));
    end
    if ((full_low_checks == 0) || (ev_low_checks == 0)) begin
      fail("gate shut: no edge checked after the room was made");
    end
    $display("phase gate shut: %0d words, %0d events; full fell %s, event full %s; aclk_g edges %0d, errors %0d",
             stored, held, fall_text(full_room_edge, full_fall_edge), fall_text(ev_room_edge, ev_fall_edge),
             gated_edges, errors);

    // Gate open again for the next phase
    acq_en       = 1'b1;
    ingress_hold = 1'b0;
  endtask

  int rd_lats [13] = '{8, 3, 4, 5, 6, 7, 11, 16, 20, 31, 9, 12, 14};
  longint release_cycle;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Reset asserted before the first clock edge, so every flop sees it
    // whatever its start state; release two mclk edges after rst_n rises
    #1;
    rst_n = 1'b0;
    #99;
    rst_n = 1'b1;
    release_cycle = cyc;
    wait (rst_mn);
    @(negedge mclk);
    if ((cyc - release_cycle) != 2) begin
      fail($sformatf("mclk reset released after %0d edges", cyc - release_cycle));
    end
    repeat (4) @(posedge mclk);

    // Both FIFOs filled, then emptied with the gate shut, then every
    // write latency
    run_phase(8, 8, 1'b1);
    run_gate_shut();
    for (int wrlat = 4; wrlat <= 16; wrlat++) begin
      run_phase(wrlat, rd_lats[wrlat - 4], 1'b0);
    end

    // Test mode passes rst_n straight to the domain resets
    test_mode = 1'b1;
    #1;
    if (rst_mn !== 1'b1) begin
      fail("test mode: rst_mn not 1");
    end
    rst_n = 1'b0;
    #1;
    if ((rst_mn !== 1'b0) || (rst_an !== 1'b0)) begin
      fail("test mode: reset not passed through");
    end
    rst_n = 1'b1;
    #1;
    if ((rst_mn !== 1'b1) || (rst_an !== 1'b1)) begin
      fail("test mode: release not passed through");
    end

    // Coverage: every situation the bench is meant to reach
    if (full_seen == 0) begin
      fail("write FIFO never full");
    end
    if (ev_full_seen == 0) begin
      fail("event FIFO never full");
    end
    if (max_fill != 512) begin
      fail($sformatf("write FIFO peak %0d words, expected 512", max_fill));
    end
    if (max_events != 8) begin
      fail($sformatf("event FIFO peak %0d events, expected 8", max_events));
    end
    for (int n = 1; n <= 4; n++) begin
      if (valid_mix[n] == 0) begin
        fail($sformatf("no cycle with %0d valid read phases", n));
      end
    end
    if (back_to_back == 0) begin
      fail("no WR in consecutive slots");
    end
    if (cg_checks == 0) begin
      fail("clock gate unchecked");
    end
    if (sync_checks == 0) begin
      fail("synchroniser unchecked");
    end

    $display("words %0d (%0d back to back), chunks %0d, reads %0d, rddata_en phases %0d, events %0d",
             words_issued, back_to_back, wr_chunks, words_returned, rden_phases, events_read);
    $display("write FIFO peak %0d, event FIFO peak %0d, valid phases per cycle 0-4: %0d %0d %0d %0d %0d",
             max_fill, max_events, valid_mix[0], valid_mix[1], valid_mix[2], valid_mix[3], valid_mix[4]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
