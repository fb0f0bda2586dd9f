// ==========================================================================
// amc_tb_sink.sv : display sink with ready pattern and stream checks
// ==========================================================================

module amc_tb_sink
  import amc_tb_pkg::*;
(
  input  logic        dclk,
  input  logic        rst_n,
  input  logic [63:0] rb_data,
  input  logic        rb_valid,
  output logic        rb_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  int           since_rise;
  bit           judge;
  bit           armed;
  bit           stalled;
  logic [63:0]  stall_data;
  logic [255:0] word;
  int           beat;

  initial begin
    rb_ready = 1'b1;
    since_rise = 0;
    judge = 0;
    stalled = 0;
    beat = 0;
  end

  // Start of a new readback: no partial word may remain
  function automatic void restart();
    check(beat == 0, $sformatf("readback ended inside an output word (beat %0d)", beat));
    beat = 0;
  endfunction

  // A reset seen with the clock stopped still counts
  always @(negedge rst_n) begin
    since_rise = 0;
  end

  always @(posedge dclk) begin
    logic [255:0] expected;
    bit in_reset;
    if (!rst_n) begin
      since_rise = 0;
      judge = armed;
      armed = 1;
    end else if (since_rise < 1000) begin
      since_rise++;
    end
    in_reset = !rst_n || (since_rise <= 3);

    if (judge && in_reset) begin
      check(rb_valid === 1'b0, "rb_valid high in reset");
      stalled = 0;
      beat = 0;
    end else if (judge) begin

      // Held beat
      if (stalled) begin
        check(rb_valid === 1'b1, "rb_valid fell while rb_ready was 0");
        check(rb_data === stall_data, $sformatf("rb_data changed from %h to %h while stalled", stall_data, rb_data));
      end

      // Transfer
      if (rb_valid === 1'b1 && rb_ready === 1'b1) begin
        word[64*beat +: 64] = rb_data;
        beat++;
        if (beat == 4) begin
          beat = 0;
          if (rb_exp.size() == 0) begin
            fail($sformatf("readback word %h with none expected", word));
          end else begin
            expected = rb_exp.pop_front();
            check(word === expected,
                  $sformatf("readback word %0d: got %h, expected %h", rb_got, word, expected));
            rb_got++;
            rb_word_time.push_back($realtime);
          end
        end
      end
      stalled = (rb_valid === 1'b1) && (rb_ready !== 1'b1);
      stall_data = rb_data;
    end

    // Ready for the next cycle
    if (ready_pct >= 100) begin
      rb_ready <= #1 1'b1;
    end else begin
      rb_ready <= #1 ($urandom_range(99) < ready_pct);
    end
  end

endmodule
