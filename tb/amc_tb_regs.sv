// ==========================================================================
// amc_tb_regs.sv : register port driver and protocol checker
// ==========================================================================

module amc_tb_regs
  import amc_tb_pkg::*;
(
  input  logic        mclk,
  input  logic        rst_n,
  output logic        reg_req,
  output logic        reg_we,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic        reg_ack
);

  timeunit 1ns;
  timeprecision 1ps;

  int          since_rise;
  bit          judge;
  bit          armed;
  int          ack_due;
  bit          taken_last;
  bit          taken_we;
  logic [7:0]  taken_addr;
  logic [31:0] ack_data;
  int unsigned acks;
  int          ack_rise;

  initial begin
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 8'h00;
    reg_wdata = 32'h0;
    since_rise = 0;
    judge = 0;
    ack_due = 0;
    taken_last = 0;
    acks = 0;
    if (!$value$plusargs("reg_ack_cycle=%d", reg_ack_cycle)) begin
      reg_ack_cycle = 2;
    end
    if (reg_ack_cycle < 1 || reg_ack_cycle > 2) begin
      fail($sformatf("+reg_ack_cycle=%0d: the port acknowledges in cycle 1 (release 1.1) or 2", reg_ack_cycle));
      reg_ack_cycle = 2;
    end
  end

  // ------------------------------------------------------------------
  // Protocol: a request is taken where reg_req = 1, reg_ack = 0 and the
  // edge before took none; reg_ack is 1 in exactly the reg_ack_cycle-th
  // cycle after the taking edge, and reg_rdata is 0 outside a read's
  // acknowledgement
  // ------------------------------------------------------------------
  // A reset seen with the clock stopped still counts
  always @(negedge rst_n) begin
    since_rise = 0;
  end

  always @(posedge mclk) begin
    bit out_reset;
    bit take_reset;
    bit taken_now;
    if (!rst_n) begin
      since_rise = 0;
      judge = armed;
      armed = 1;
    end else if (since_rise < 1000) begin
      since_rise++;
    end

    // Outputs show reset through the third edge; requests count from it
    out_reset = !rst_n || (since_rise <= 3);
    take_reset = !rst_n || (since_rise <= 2);

    if (judge) begin
      if (out_reset) begin
        check(reg_ack === 1'b0, "reg_ack high in reset");
        check(reg_rdata === 32'h0, $sformatf("reg_rdata %h in reset", reg_rdata));
        ack_due = 0;
        taken_last = 0;
      end else if (ack_due == 1) begin
        check(reg_ack === 1'b1, $sformatf("no reg_ack in cycle %0d after the edge that took a request",
                                          reg_ack_cycle));
        if (taken_we) begin
          check(reg_rdata === 32'h0, $sformatf("reg_rdata %h with a write acknowledgement", reg_rdata));
        end
        ack_data = reg_rdata;
        ack_rise = since_rise;
        reg_act_edge = $realtime - mclk_period;
        acks++;
        if (!taken_we && taken_addr == R_STATUS && reg_rdata[ST_STOPPED] === 1'b1) begin
          stopped_idle_check();
        end
        if (!taken_we && taken_addr == R_STATUS) begin
          check(reg_rdata[ST_TIMING_IGN] === m_timing_ignored,
                $sformatf("STATUS %h: timing_ignored %b, the writes so far leave %b",
                          reg_rdata, reg_rdata[ST_TIMING_IGN], m_timing_ignored));
        end
      end else begin
        check(reg_ack === 1'b0, $sformatf("reg_ack outside cycle %0d after a taken request", reg_ack_cycle));
        check(reg_rdata === 32'h0, $sformatf("reg_rdata %h outside a read acknowledgement", reg_rdata));
      end
      if (ack_due > 0) begin
        ack_due--;
      end
      taken_now = !take_reset && reg_req === 1'b1 && reg_ack !== 1'b1 && !taken_last;
      if (taken_now) begin
        ack_due = reg_ack_cycle;
        taken_we = reg_we;
        taken_addr = reg_addr;
      end
      taken_last = taken_now;
    end
  end

  // ------------------------------------------------------------------
  // STATUS.stopped = 1 means no DFI transfer in flight (specification,
  // section 5.7). The read value is taken at the edge where reg_ack
  // rises, the edge before the one that sees reg_ack here, whatever the
  // latency, so it shows the cycle that began two edges before this one:
  // from that cycle's first edge on, neither DFI model may owe a transfer.
  // ------------------------------------------------------------------
  function automatic void stopped_idle_check();
    for (int ch = 0; ch < 2; ch++) begin
      check($realtime - dfi_owed_until[ch] > 2.5 * mclk_period,
            $sformatf("STATUS.stopped read as 1 with a DFI transfer of channel %0d in flight %0.1f ns before, stopped needs no run or transfer in flight",
                      ch, $realtime - dfi_owed_until[ch]));
    end
  endfunction

  // ------------------------------------------------------------------
  // Port server: accesses queued together go out back to back
  // ------------------------------------------------------------------
  task automatic serve(input reg_access_t r);
    int unsigned acks_then;
    int wait_cycles;
    logic [31:0] data;
    acks_then = acks;
    if (r.we && r.addr == R_DFICTRL) begin
      m_dfictrl_time = $realtime + 1.0e6;
    end
    reg_req = 1'b1;
    reg_we = r.we;
    reg_addr = r.addr;
    reg_wdata = r.wdata;
    wait_cycles = 0;
    do begin
      @(posedge mclk);
      #0.1;
      wait_cycles++;
      if (wait_cycles > 20000) begin
        fail($sformatf("register access to %h never acknowledged", r.addr));
        break;
      end
    end while (acks == acks_then);
    data = ack_data;
    if (r.we && acks != acks_then) begin
      mirror_write(r.addr, r.wdata);
    end
    reg_result[reg_done + 1] = data;
    if (dcmd_exact) begin
      reg_acted[reg_done + 1] = reg_act_edge;
    end
    reg_done++;
    #0.9;
    reg_req = 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge mclk);
      #1;
      while (reg_q.size() > 0) begin
        serve(reg_q.pop_front());
      end
    end
  end

endmodule
