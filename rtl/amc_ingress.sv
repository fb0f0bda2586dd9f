// ==========================================================================
// amc_ingress.sv : sample ingress, trigger rules and stop control
// ==========================================================================

module amc_ingress
  import amc_pkg::*;
(
  // clocks and reset
  input  logic            aclk,
  input  logic            aclk_g,
  input  logic            rst_an,

  // west: samples and trigger
  input  logic [255:0]    samp_data,
  input  logic            samp_valid,
  input  logic            trig_strobe,
  input  logic [4:0]      trig_offset,

  // record manager: run and settings
  input  logic            acq_run,
  input  logic [7:0]      rec_seg_last,
  input  logic [4:0]      rec_seg_log2,
  input  logic [23:0]     rec_pre,
  input  logic [23:0]     rec_post,
  input  logic            rec_single,

  // record manager: hold handshake
  input  logic            hold_req,
  input  logic [7:0]      hold_seg,
  output logic            hold_grant,
  output logic            hold_refuse,

  // clock gate and stop
  output logic            cg_en,
  output logic            stop_ack,

  // write FIFOs
  output logic            wr_en,
  output logic [255:0]    wr_data,
  input  logic            full0,
  input  logic            full1,

  // event FIFO
  output logic            ev_wr,
  output logic [EV_W-1:0] ev_data,
  input  logic            ev_full,

  // status counts
  output logic [15:0]     drops_gray,
  output logic [15:0]     refused_gray
);

  // ------------------------------------------------------------------------
  // Free aclk: synchronisers
  // ------------------------------------------------------------------------
  logic run_sync;
  logic hold_req_sync;

  amc_sync #(.WIDTH(1)) u_sync_run (
    .clk   (aclk),
    .rst_n (rst_an),
    .d     (acq_run),
    .q     (run_sync)
  );

  amc_sync #(.WIDTH(1)) u_sync_hold (
    .clk   (aclk),
    .rst_n (rst_an),
    .d     (hold_req),
    .q     (hold_req_sync)
  );

  // ------------------------------------------------------------------------
  // Gated datapath state, declared here for the free-running control
  // ------------------------------------------------------------------------
  logic              run_g;
  logic              in_valid;
  logic              in_trig;
  logic [4:0]        in_offset;
  logic [255:0]      in_data;
  logic [15:0]       word_index;
  logic [7:0]        seg;
  logic [7:0]        seg_next;
  logic [ADDR_W-1:0] pos;
  logic [ADDR_W-1:0] seg_base;
  logic [ADDR_W-1:0] seg_step;
  logic [ADDR_W-1:0] pos_mask;
  logic [ADDR_W-1:0] word_addr;
  logic [ADDR_W-1:0] pre_left;
  logic [ADDR_W-1:0] post_left;
  logic              trig_done;
  logic              single_end;
  logic              seg_wraps;
  logic [ADDR_W-1:0] trig_addr;
  logic [4:0]        trig_byte;
  logic [15:0]       drops;
  logic [15:0]       refused;

  // ------------------------------------------------------------------------
  // Free aclk: stop acknowledgement and clock-gate enable
  // ------------------------------------------------------------------------
  // The write FIFOs publish their last pointer two edges after the last
  // write, the event FIFO one. stop_ack rises two edges (32 ns) after
  // that, more than the 12 ns crossing bound, so at mclk the stop never
  // overtakes the last pointer. The gate stays open one edge longer.
  localparam logic [2:0] IDLE_ACK = 3'd4;

  logic [2:0] idle_edges;
  logic [2:0] idle_next;

  always_comb begin
    if (wr_en) begin
      idle_next = 3'd0;
    end else if (idle_edges == IDLE_ACK) begin
      idle_next = IDLE_ACK;
    end else begin
      idle_next = idle_edges + 3'd1;
    end
  end

  always_ff @(posedge aclk or negedge rst_an) begin
    if (!rst_an) begin
      idle_edges <= IDLE_ACK;
      stop_ack   <= 1'b1;
      cg_en      <= 1'b0;
    end else begin
      idle_edges <= idle_next;
      stop_ack   <= ~run_sync & (idle_next == IDLE_ACK);
      cg_en      <= run_sync | ~stop_ack;
    end
  end

  // ------------------------------------------------------------------------
  // Free aclk: hold handshake
  // ------------------------------------------------------------------------
  // The answer is taken from the gated datapath's state at the edge where
  // the synchronised request is first seen. From that edge on, the trigger
  // rule below already blocks the held segment, so a trigger accepted at the
  // same edge cannot end its segment into a just-granted segment. A single
  // record that has ended writes nothing more, and the end of its last
  // segment enters no segment.
  logic rec_live;
  logic hold_conflict;

  assign rec_live      = (run_sync | run_g) & ~single_end;
  assign hold_conflict = (hold_seg == seg) | (trig_done & seg_wraps & (hold_seg == seg_next));

  always_ff @(posedge aclk or negedge rst_an) begin
    if (!rst_an) begin
      hold_grant  <= 1'b0;
      hold_refuse <= 1'b0;
    end else if (!hold_req_sync) begin
      hold_grant  <= 1'b0;
      hold_refuse <= 1'b0;
    end else if (!hold_grant && !hold_refuse) begin
      hold_grant  <= ~(rec_live & hold_conflict);
      hold_refuse <= rec_live & hold_conflict;
    end
  end

  // ------------------------------------------------------------------------
  // Gated datapath: west-edge input registers
  // ------------------------------------------------------------------------
  always_ff @(posedge aclk_g or negedge rst_an) begin
    if (!rst_an) begin
      in_valid <= 1'b0;
      in_trig  <= 1'b0;
    end else begin
      in_valid <= samp_valid;
      in_trig  <= samp_valid & trig_strobe;
    end
  end

  // Data without reset, loaded only with a word; read only behind in_valid
  always_ff @(posedge aclk_g) begin
    if (samp_valid) begin
      in_data   <= samp_data;
      in_offset <= trig_offset;
    end
  end

  // ------------------------------------------------------------------------
  // Gated datapath: word and trigger decision
  // ------------------------------------------------------------------------
  logic rec_start;
  logic recording;
  logic take;
  logic drop;
  logic prefilled;
  logic trig_candidate;
  logic held_block;
  logic trig_refuse;
  logic trig_accept;
  logic seg_end;

  // After the last segment of a single record no word is taken
  assign rec_start      = run_sync & ~run_g;
  assign recording      = run_sync & run_g & ~single_end;
  assign take           = recording & in_valid & ~(full0 | full1);
  assign drop           = recording & in_valid & (full0 | full1);
  assign prefilled      = (pre_left == '0);
  assign trig_candidate = take & in_trig & prefilled & ~trig_done;
  assign held_block     = hold_req_sync & ~hold_refuse & seg_wraps & (hold_seg == seg_next);
  assign trig_refuse    = trig_candidate & (ev_full | held_block);
  assign trig_accept    = trig_candidate & ~ev_full & ~held_block;
  assign seg_end        = take & trig_done & (post_left == 24'd1);

  assign seg_next  = (seg == rec_seg_last) ? 8'd0 : seg + 8'd1;

  // Next segment's base: the segment number + 1 shifted to the segment
  // size, without a 24-bit adder on the word decision
  logic [7:0]        seg_inc;
  logic [ADDR_W-1:0] base_inc;

  always_comb begin
    seg_inc  = seg + 8'd1;
    base_inc = '0;
    for (int b = 0; b < 8; b++) begin
      if (seg_inc[b]) begin
        base_inc = base_inc | (seg_step << b);
      end
    end
  end
  assign seg_wraps = ~(rec_single & (seg == rec_seg_last));
  assign word_addr = seg_base | (pos & pos_mask);

  // ------------------------------------------------------------------------
  // Gated datapath: segment geometry, loaded at record start
  // ------------------------------------------------------------------------
  logic [ADDR_W-1:0] mask_start;
  logic [ADDR_W-1:0] step_start;

  always_comb begin
    for (int b = 0; b < ADDR_W; b++) begin
      mask_start[b] = (b < int'(rec_seg_log2));
      step_start[b] = (b == int'(rec_seg_log2));
    end
  end

  // ------------------------------------------------------------------------
  // Gated datapath: record state
  // ------------------------------------------------------------------------
  always_ff @(posedge aclk_g or negedge rst_an) begin
    if (!rst_an) begin
      run_g      <= 1'b0;
      word_index <= '0;
      seg        <= '0;
      pos        <= '0;
      seg_base   <= '0;
      seg_step   <= '0;
      pos_mask   <= '0;
      pre_left   <= '0;
      post_left  <= '0;
      trig_done  <= 1'b0;
      single_end <= 1'b0;
      trig_addr  <= '0;
      trig_byte  <= '0;
    end else begin
      run_g <= run_sync;

      if (rec_start) begin
        single_end <= 1'b0;
      end else if (seg_end && !seg_wraps) begin
        single_end <= 1'b1;
      end

      if (rec_start) begin
        word_index <= '0;
        seg        <= '0;
        pos        <= '0;
        seg_base   <= '0;
        seg_step   <= step_start;
        pos_mask   <= mask_start;
        pre_left   <= rec_pre;
        trig_done  <= 1'b0;
      end else if (take) begin
        word_index <= word_index + 16'd1;

        // segment end: next segment, next bank boundary
        if (seg_end) begin
          seg       <= seg_next;
          seg_base  <= (seg == rec_seg_last) ? '0 : base_inc;
          pos       <= {pos[ADDR_W-1:2] + 22'd1, 2'b00};
          pre_left  <= rec_pre;
          trig_done <= 1'b0;
        end else begin
          pos <= pos + 24'd1;
          if (!prefilled) begin
            pre_left <= pre_left - 24'd1;
          end
          if (trig_accept) begin
            trig_done <= 1'b1;
            post_left <= rec_post;
            trig_addr <= word_addr;
            trig_byte <= in_offset;
          end else if (trig_done) begin
            post_left <= post_left - 24'd1;
          end
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Gated datapath: output registers
  // ------------------------------------------------------------------------
  always_ff @(posedge aclk_g or negedge rst_an) begin
    if (!rst_an) begin
      wr_en   <= 1'b0;
      ev_wr   <= 1'b0;
      ev_data <= '0;
    end else begin
      wr_en <= take;
      ev_wr <= seg_end;
      if (seg_end) begin
        ev_data <= {trig_byte, trig_addr, seg, word_index};
      end
    end
  end

  always_ff @(posedge aclk_g) begin
    if (take) begin
      wr_data <= in_data;
    end
  end

  // ------------------------------------------------------------------------
  // Gated datapath: DROPS and REFUSED
  // ------------------------------------------------------------------------
  always_ff @(posedge aclk_g or negedge rst_an) begin
    if (!rst_an) begin
      drops        <= '0;
      refused      <= '0;
      drops_gray   <= '0;
      refused_gray <= '0;
    end else begin
      if (rec_start) begin
        drops <= '0;
      end else if (drop && drops != 16'hFFFF) begin
        drops <= drops + 16'd1;
      end

      if (rec_start) begin
        refused <= '0;
      end else if (trig_refuse && refused != 16'hFFFF) begin
        refused <= refused + 16'd1;
      end

      drops_gray   <= drops ^ (drops >> 1);
      refused_gray <= refused ^ (refused >> 1);
    end
  end

endmodule
