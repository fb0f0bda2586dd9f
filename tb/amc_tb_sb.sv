// ==========================================================================
// amc_tb_sb.sv : DRAM-content scoreboard and record reference
// ==========================================================================

package amc_tb_sb;

  import amc_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------
  // Record reference: one hypothesis of the ingress state
  // ------------------------------------------------------------------
  typedef struct {
    int seg;
    int last_w;
    int trig_w;
    int addr;
    int offset;
  } event_t;

  class amc_tb_hyp;
    int          c;
    longint      q;
    int          n_in_seg;
    int          w;
    bit          acc;
    int          trig_w;
    int          trig_addr;
    int          trig_off;
    int          end_w;
    int          refused;
    bit          ended;
    event_t      ev[$];

    function amc_tb_hyp copy();
      amc_tb_hyp h;
      h = new();
      h.c = c;
      h.q = q;
      h.n_in_seg = n_in_seg;
      h.w = w;
      h.acc = acc;
      h.trig_w = trig_w;
      h.trig_addr = trig_addr;
      h.trig_off = trig_off;
      h.end_w = end_w;
      h.refused = refused;
      h.ended = ended;
      h.ev = ev;
      return h;
    endfunction

    function bit same(amc_tb_hyp h);
      return (c == h.c) && (q == h.q) && (n_in_seg == h.n_in_seg) &&
             (acc == h.acc) && (trig_w == h.trig_w) && (end_w == h.end_w);
    endfunction
  endclass

  // ------------------------------------------------------------------
  // Record reference of one channel, driven by its DRAM writes
  // ------------------------------------------------------------------
  class amc_tb_track;
    int          ch;
    int          segs;
    int          k;
    int          pre;
    int          post;
    int unsigned base;
    bit          active;
    bit          drops_ok;
    bit          refuse_fifo;
    bit          single;
    bit          free_start;
    int unsigned next_rel;
    int unsigned stored[$];
    int          drops;
    int          misplaced;             // stored words at no address a hypothesis gives
    int          last_addr;
    amc_tb_hyp   hyps[$];

    function new(int channel);
      ch = channel;
    endfunction

    function void start(int s, int log2k, int p, int po, int unsigned b,
                        bit dok, bit rfifo, bit one);
      amc_tb_hyp h;
      single = one;
      free_start = 0;
      segs = s;
      k = log2k;
      pre = p;
      post = po;
      base = b;
      drops_ok = dok;
      refuse_fifo = rfifo;
      next_rel = 0;
      stored.delete();
      drops = 0;
      misplaced = 0;
      hyps.delete();
      h = new();
      hyps.push_back(h);
      active = 1;
    endfunction

    function int addr_of(amc_tb_hyp h);
      longint size;
      size = longint'(1) << k;
      return int'(longint'(h.c) * size + (h.q % size));
    endfunction

    // Advance one hypothesis by one stored word
    function void advance(amc_tb_hyp h, bit accept, bit refuse, int addr, int off);
      if (accept) begin
        h.acc = 1;
        h.trig_w = h.w;
        h.trig_addr = addr;
        h.trig_off = off;
        h.end_w = h.w + post;
      end
      if (refuse) begin
        h.refused++;
      end
      h.n_in_seg++;
      h.w++;
      h.q++;
      if (h.acc && (h.w - 1 == h.end_w)) begin
        event_t e;
        e.seg = h.c;
        e.last_w = h.w - 1;
        e.trig_w = h.trig_w;
        e.addr = h.trig_addr;
        e.offset = h.trig_off;
        h.ev.push_back(e);
        if (single && h.c == segs - 1) begin
          h.ended = 1;
        end
        h.c = (h.c + 1) % segs;
        h.q = (h.q + 3) & ~longint'(3);
        h.n_in_seg = 0;
        h.acc = 0;
      end
    endfunction

    // Successors of a hypothesis for a word with these trigger inputs
    function void expand(amc_tb_hyp h, bit strobe, int off, int hcode, int hseg,
                         ref amc_tb_hyp out_h[$], ref int out_a[$]);
      int addr;
      bit eligible;
      int next_seg;
      bit sure_refuse;
      bit may_refuse;
      amc_tb_hyp r;
      addr = addr_of(h);
      eligible = strobe && (h.n_in_seg >= pre) && !h.acc;
      if (!eligible) begin
        advance(h, 0, 0, addr, off);
        out_h.push_back(h);
        out_a.push_back(addr);
        return;
      end
      next_seg = (single && h.c == segs - 1) ? -1 : (h.c + 1) % segs;
      sure_refuse = (hcode == HOLD_SURE) && (hseg == next_seg);
      may_refuse = sure_refuse || refuse_fifo ||
                   ((hcode == HOLD_UNSURE) && (hseg == next_seg));
      if (may_refuse) begin
        r = h.copy();
        advance(r, 0, 1, addr, off);
      end
      if (!sure_refuse) begin
        advance(h, 1, 0, addr, off);
        out_h.push_back(h);
        out_a.push_back(addr);
      end
      if (may_refuse) begin
        out_h.push_back(r);
        out_a.push_back(addr);
      end
    endfunction

    // One 128-bit DRAM write of this channel
    function void on_write(int addr, logic [127:0] data);
      int unsigned rel;
      int unsigned pat;
      bit found;
      amc_tb_hyp nh[$];
      int na[$];
      amc_tb_hyp keep[$];
      int exp_addr;
      if (!active) begin
        fail($sformatf("ch%0d: DRAM write at 0x%06h outside a record", ch, addr));
        return;
      end
      found = 0;
      rel = next_rel;
      while (!found && rel < src_count && rel < next_rel + 8192) begin
        if (sample_half(base + rel, ch) == data) begin
          found = 1;
        end else begin
          rel++;
        end
      end
      if (!found) begin
        fail($sformatf("ch%0d: DRAM write at 0x%06h carries %h, expected word %0d (%h) or a later sent word",
                       ch, addr, data, next_rel, sample_half(base + next_rel, ch)));
        return;
      end
      // Words sent before the ingress started are not taken
      if (free_start && stored.size() == 0) begin
        next_rel = rel;
      end
      if (rel > next_rel) begin
        drops += int'(rel - next_rel);
        if (!drops_ok) begin
          fail($sformatf("ch%0d: sent words %0d to %0d never written (no drop allowed here)",
                         ch, next_rel, rel - 1));
        end
      end
      pat = base + rel;
      if (hyps[0].ended) begin
        fail($sformatf("ch%0d: word %0d stored after the single record ended", ch, rel));
      end
      foreach (hyps[i]) begin
        expand(hyps[i], log_strobe[pat], int'(log_offset[pat]), int'(log_hold[pat]),
               int'(log_hold_seg[pat]), nh, na);
      end
      exp_addr = na[0];
      foreach (nh[i]) begin
        if (na[i] == addr) begin
          bit dup;
          dup = 0;
          foreach (keep[j]) begin
            if (keep[j].same(nh[i])) dup = 1;
          end
          if (!dup) keep.push_back(nh[i]);
        end
      end
      checks++;
      if (keep.size() == 0) begin
        misplaced++;
        fail($sformatf("ch%0d: stored word %0d (sent word %0d) written at 0x%06h, expected 0x%06h",
                       ch, stored.size(), rel, addr, exp_addr));
        keep.push_back(nh[0]);
      end
      if (keep.size() > 64) begin
        fail($sformatf("ch%0d: record reference lost track (%0d hypotheses)", ch, keep.size()));
        keep = keep[0:63];
      end
      hyps = keep;
      stored.push_back(pat);
      next_rel = rel + 1;
      last_addr = addr;
    endfunction

    // Whether stored word w at addr closes its bank run
    function bit run_closed(amc_tb_hyp h, int addr, int w);
      if (addr % 4 == 3) return 1;
      foreach (h.ev[i]) begin
        if (h.ev[i].last_w == w) return 1;
      end
      return 0;
    endfunction

    // Words sent but not written: only an open bank run may wait
    // (second review, case 2)
    function void check_tail();
      amc_tb_hyp h;
      amc_tb_hyp probe[$];
      int addrs[$];
      int unsigned pat;
      if (next_rel == src_count) begin
        check(stored.size() == 0 || run_closed(hyps[0], last_addr, stored.size() - 1),
              $sformatf("ch%0d: word at 0x%06h written before its bank run was complete", ch, last_addr));
        return;
      end
      h = hyps[0].copy();
      for (int unsigned rel = next_rel; rel < src_count; rel++) begin
        pat = base + rel;
        probe.delete();
        addrs.delete();
        expand(h, log_strobe[pat], int'(log_offset[pat]), HOLD_NONE, 0, probe, addrs);
        h = probe[0];
        check(!run_closed(h, addrs[0], h.w - 1),
              $sformatf("ch%0d: sent word %0d closes a bank run at 0x%06h but was not written", ch, rel, addrs[0]));
      end
    endfunction

    // Segment table as the events leave: {valid, byte, address}
    function void table_of(amc_tb_hyp h, ref logic [31:0] tab[256]);
      for (int n = 0; n < 256; n++) begin
        tab[n] = 32'h0;
      end
      foreach (h.ev[i]) begin
        tab[h.ev[i].seg] = {1'b1, 2'b00, 5'(h.ev[i].offset), 24'(h.ev[i].addr)};
        if (!(single && h.ev[i].seg == segs - 1)) begin
          tab[(h.ev[i].seg + 1) % segs] = 32'h0;
        end
      end
    endfunction

    // Latest event of segment n, the one the table holds
    function bit event_of(int n, ref event_t e);
      logic [31:0] tab[256];
      table_of(hyps[0], tab);
      if (n > 255 || !tab[n][31]) begin
        return 0;
      end
      for (int i = hyps[0].ev.size() - 1; i >= 0; i--) begin
        if (hyps[0].ev[i].seg == n) begin
          e = hyps[0].ev[i];
          return 1;
        end
      end
      return 0;
    endfunction

    // Output word i of a readback of the segment whose trigger is e
    function logic [255:0] rb_word(event_t e, int i);
      logic [255:0] word;
      longint pos;
      int j;
      for (int t = 0; t < 32; t++) begin
        pos = longint'(32) * (e.trig_w - pre + i) + e.offset + t;
        j = int'(pos / 32);
        if (j < 0 || j >= stored.size()) begin
          word[8*t +: 8] = 8'hXX;
        end else begin
          word[8*t +: 8] = sample_byte(stored[j], int'(pos % 32));
        end
      end
      return word;
    endfunction
  endclass

  amc_tb_track trk[2];

endpackage
