// ==========================================================================
// amc_readback.sv : readback funnel shift, buffer and display port
// ==========================================================================

module amc_readback
  import amc_pkg::*;
(
  // clocks and resets
  input  logic         mclk_g,
  input  logic         rst_mn,
  input  logic         dclk,
  input  logic         rst_dn,

  // start, from the record manager
  input  logic         rb_go,
  input  logic [4:0]   rb_offset,
  input  logic [24:0]  rb_words,

  // return FIFOs
  input  logic         ret_valid0,
  input  logic [127:0] ret_data0,
  output logic         ret_pop0,
  input  logic         ret_valid1,
  input  logic [127:0] ret_data1,
  output logic         ret_pop1,

  // status
  output logic         rb_busy,

  // display port
  output logic [63:0]  rb_data,
  output logic         rb_valid,
  input  logic         rb_ready
);

  // ------------------------------------------------------------------------
  // Counter codes
  // ------------------------------------------------------------------------
  function automatic logic [3:0] to_gray(input logic [3:0] count);
    return count ^ (count >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] gray);
    logic [3:0] count;
    count[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      count[i] = count[i + 1] ^ gray[i];
    end
    return count;
  endfunction

  // ------------------------------------------------------------------------
  // Write side (mclk_g): start and pop control
  // ------------------------------------------------------------------------
  logic [4:0]    offset;
  logic [24:0]   words_left;
  logic [24:0]   words_less;
  logic          more;
  logic          prime;
  logic          pair_valid;
  logic          room;
  logic          start;
  logic          pop;
  logic          write_word;
  logic          finished;
  logic [3:0]    write_count;
  logic [3:0]    write_gray;
  logic [GW-1:0] write_slot;
  logic [3:0]    read_gray_sync;
  logic [3:0]    read_count_sync;
  logic [3:0]    read_gray;

  // The first pop of a readback only primes word_new; every later pop
  // completes the pair for one output word. A start while busy is ignored,
  // since the record manager refuses such requests. The flag 'more'
  // (prime, or words left) is a register, so that ret_pop depends on
  // flops and the return FIFOs' counts only.
  assign start      = rb_go & ~rb_busy;
  assign write_word = pair_valid & room;
  assign pop        = more & (~pair_valid | room) & ret_valid0 & ret_valid1;
  assign ret_pop0   = pop;
  assign ret_pop1   = pop;
  assign words_less = count_down(words_left);

  // The readback ends only when the display side has freed every word
  assign finished = ~more & ~pair_valid & (read_gray_sync == write_gray);

  // Start, pop and pair state
  always_ff @(posedge mclk_g or negedge rst_mn) begin
    if (!rst_mn) begin
      rb_busy    <= 1'b0;
      offset     <= '0;
      words_left <= '0;
      more       <= 1'b0;
      prime      <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      if (start) begin
        rb_busy    <= 1'b1;
        offset     <= rb_offset;
        words_left <= rb_words;
        more       <= 1'b1;
        prime      <= 1'b1;
      end else if (rb_busy && finished) begin
        rb_busy <= 1'b0;
      end

      if (pop) begin
        prime      <= 1'b0;
        pair_valid <= ~prime;
      end else if (write_word) begin
        pair_valid <= 1'b0;
      end

      // words left after this pop: all of them after the priming pop,
      // one fewer after any other
      if (pop && prime) begin
        more <= (words_left != '0);
      end else if (pop) begin
        more       <= (words_left != 25'd1);
        words_left <= words_less;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Stored word pair
  // ------------------------------------------------------------------------
  logic [255:0] word_new;
  logic [255:0] word_old;

  // Pair registers, no reset
  always_ff @(posedge mclk_g) begin
    if (pop) begin
      word_old <= word_new;
      word_new  <= {ret_data1, ret_data0};
    end
  end

  // ------------------------------------------------------------------------
  // Funnel shift
  // ------------------------------------------------------------------------
  // Output byte t is byte (offset + t) of {word_new, word_old}. Each level
  // keeps only the bytes that the later levels can still reach, so byte 31
  // of word_new never enters.
  logic [503:0] shift_in;
  logic [375:0] shift_16;
  logic [311:0] shift_8;
  logic [279:0] shift_4;
  logic [263:0] shift_2;
  logic [255:0] word_out;

  assign shift_in = {word_new[247:0], word_old};

  always_comb begin
    shift_16 = offset[4] ? shift_in[128 +: 376] : shift_in[0 +: 376];
    shift_8  = offset[3] ? shift_16[64 +: 312]  : shift_16[0 +: 312];
    shift_4  = offset[2] ? shift_8[32 +: 280]   : shift_8[0 +: 280];
    shift_2  = offset[1] ? shift_4[16 +: 264]   : shift_4[0 +: 264];
    word_out = offset[0] ? shift_2[8 +: 256]    : shift_2[0 +: 256];
  end

  // ------------------------------------------------------------------------
  // Buffer write counters and room
  // ------------------------------------------------------------------------
  logic [3:0] write_count_next;

  assign read_count_sync  = from_gray(read_gray_sync);
  assign write_count_next = write_count + {3'b000, write_word};

  // Room is registered so that ret_pop depends on flops only. The read
  // counter can only grow meanwhile, so the registered value never
  // overstates the room.
  always_ff @(posedge mclk_g or negedge rst_mn) begin
    if (!rst_mn) begin
      write_count <= '0;
      write_gray  <= '0;
      write_slot  <= '0;
      room        <= 1'b1;
    end else begin
      write_count <= write_count_next;
      write_gray  <= to_gray(write_count_next);
      room        <= (write_count_next - read_count_sync) < 4'(G);
      if (write_word) begin
        write_slot <= (write_slot == GW'(G - 1)) ? '0 : write_slot + 1'b1;
      end
    end
  end

  // Read counter into mclk
  amc_sync #(.WIDTH(4)) u_sync_read (
    .clk   (mclk_g),
    .rst_n (rst_mn),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // ------------------------------------------------------------------------
  // Readback buffer: G words of four 64-bit entries
  // ------------------------------------------------------------------------
  // Each word slot loads under its own enable, so synthesis can gate its
  // clock. The data carry no reset; the counters say which slots are valid.
  logic [255:0] slot [G];

  for (genvar s = 0; s < G; s++) begin : g_slot
    logic slot_load;

    assign slot_load = write_word & (write_slot == GW'(s));

    always_ff @(posedge mclk_g) begin
      if (slot_load) begin
        slot[s] <= word_out;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Read side (dclk): beat selection
  // ------------------------------------------------------------------------
  logic [3:0]    write_gray_sync;
  logic [3:0]    write_count_sync;
  logic [3:0]    load_count;
  logic [GW-1:0] read_slot;
  logic [1:0]    beat;
  logic          beat_last;
  logic [3:0]    read_count;
  logic          load;
  logic          release_word;
  logic [63:0]   beat_data;

  // Write counter into dclk
  amc_sync #(.WIDTH(4)) u_sync_write (
    .clk   (dclk),
    .rst_n (rst_dn),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign write_count_sync = from_gray(write_gray_sync);

  // A slot is read only after its write count has crossed, so its data
  // have been stable for at least one dclk cycle.
  always_comb begin
    beat_data = '0;
    for (int s = 0; s < G; s++) begin
      if (read_slot == GW'(s)) begin
        beat_data = slot[s][64 * beat +: 64];
      end
    end
  end

  // Beat load and word release
  assign load         = (write_count_sync != load_count) & (~rb_valid | rb_ready);
  assign release_word = rb_valid & rb_ready & beat_last;

  // ------------------------------------------------------------------------
  // Output register and read counters
  // ------------------------------------------------------------------------
  // A word is freed when the display takes its last beat, so rb_busy
  // cannot fall before the end of the transfer.
  always_ff @(posedge dclk or negedge rst_dn) begin
    if (!rst_dn) begin
      rb_valid   <= 1'b0;
      rb_data    <= '0;
      beat_last  <= 1'b0;
      beat       <= '0;
      read_slot  <= '0;
      load_count <= '0;
      read_count <= '0;
      read_gray  <= '0;
    end else begin
      if (load) begin
        rb_valid  <= 1'b1;
        rb_data   <= beat_data;
        beat_last <= (beat == 2'd3);
        beat      <= beat + 2'd1;
        if (beat == 2'd3) begin
          read_slot  <= (read_slot == GW'(G - 1)) ? '0 : read_slot + 1'b1;
          load_count <= load_count + 4'd1;
        end
      end else if (rb_ready) begin
        rb_valid  <= 1'b0;
        beat_last <= 1'b0;
      end

      if (release_word) begin
        read_count <= read_count + 4'd1;
        read_gray  <= to_gray(read_count + 4'd1);
      end
    end
  end

endmodule
