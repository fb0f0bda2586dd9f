// ==========================================================================
// amc_sched_miter.sv : the scheduler beside a changed copy of itself
// ==========================================================================
//
// Both copies get the same inputs, every input free in every cycle, with
// the one rule that the interface makes: the reset is asserted in the
// first cycle, so no output is judged from a state that the reset has not
// set (ports and registers document, section 7). The miter forces that
// reset itself, so the proof needs no assumption. Every output of the two
// copies must then agree in every cycle, the first included. The changed
// copy, amc_sched_alt, is written by tests/formal/sched_proof.py from the
// RTL.

module amc_sched_miter
  import amc_pkg::*;
#(
  // 1: the reset is forced in the first cycle (the interface's rule);
  // 0: the reset is free in every cycle, the first included
  parameter bit FORCE_RESET = 1'b1
)
(
  input  logic              mclk,
  input  logic              rst_mn,
  input  logic              cfg_sched_en,
  input  logic              cfg_odt_en,
  input  logic [31:0]       cfg_t0,
  input  logic [31:0]       cfg_t1,
  input  logic [31:0]       cfg_t2,
  input  logic              cfg_t_chg,
  input  logic              dcmd_valid,
  input  logic [23:0]       dcmd_word,
  input  logic              wr_run_valid,
  input  logic [ADDR_W-1:0] wr_run_addr,
  input  logic [2:0]        wr_run_len,
  input  logic              rb_active,
  input  logic              rd_run_valid,
  input  logic [ADDR_W-1:0] rd_run_addr,
  input  logic [2:0]        rd_run_len,
  input  logic              ret_room,
  input  logic              dfi_busy
);

  // Every output of one copy, packed into one vector: dcmd_busy,
  // wr_claim, wr_claim_len, rd_claim, rd_claim_len, fetch, wr_issue,
  // rd_issue, busy and the DFI command bus
  localparam int OUT_W = 1 + 1 + 3 + 1 + 3 + 1 + 1 + 1 + 1 + 56 + 12 + 4 * 5;

  logic [OUT_W-1:0] out_ref;
  logic [OUT_W-1:0] out_alt;

  // First cycle of the trace: the reset is forced in it, and free after
  logic first_q = 1'b1;
  logic rst_now_n;

  always_ff @(posedge mclk) begin
    first_q <= 1'b0;
  end

  assign rst_now_n = FORCE_RESET ? (rst_mn & ~first_q) : rst_mn;

  amc_sched u_ref (
    .mclk         (mclk),
    .rst_mn       (rst_now_n),
    .cfg_sched_en (cfg_sched_en),
    .cfg_odt_en   (cfg_odt_en),
    .cfg_t0       (cfg_t0),
    .cfg_t1       (cfg_t1),
    .cfg_t2       (cfg_t2),
    .cfg_t_chg    (cfg_t_chg),
    .dcmd_valid   (dcmd_valid),
    .dcmd_word    (dcmd_word),
    .dcmd_busy    (out_ref[0]),
    .wr_run_valid (wr_run_valid),
    .wr_run_addr  (wr_run_addr),
    .wr_run_len   (wr_run_len),
    .wr_claim     (out_ref[1]),
    .wr_claim_len (out_ref[4:2]),
    .rb_active    (rb_active),
    .rd_run_valid (rd_run_valid),
    .rd_run_addr  (rd_run_addr),
    .rd_run_len   (rd_run_len),
    .rd_claim     (out_ref[5]),
    .rd_claim_len (out_ref[8:6]),
    .ret_room     (ret_room),
    .dfi_busy     (dfi_busy),
    .fetch        (out_ref[9]),
    .wr_issue     (out_ref[10]),
    .rd_issue     (out_ref[11]),
    .busy         (out_ref[12]),
    .dfi_address  (out_ref[68:13]),
    .dfi_bank     (out_ref[80:69]),
    .dfi_ras_n    (out_ref[84:81]),
    .dfi_cas_n    (out_ref[88:85]),
    .dfi_we_n     (out_ref[92:89]),
    .dfi_cs_n     (out_ref[96:93]),
    .dfi_odt      (out_ref[100:97])
  );

  amc_sched_alt u_alt (
    .mclk         (mclk),
    .rst_mn       (rst_now_n),
    .cfg_sched_en (cfg_sched_en),
    .cfg_odt_en   (cfg_odt_en),
    .cfg_t0       (cfg_t0),
    .cfg_t1       (cfg_t1),
    .cfg_t2       (cfg_t2),
    .cfg_t_chg    (cfg_t_chg),
    .dcmd_valid   (dcmd_valid),
    .dcmd_word    (dcmd_word),
    .dcmd_busy    (out_alt[0]),
    .wr_run_valid (wr_run_valid),
    .wr_run_addr  (wr_run_addr),
    .wr_run_len   (wr_run_len),
    .wr_claim     (out_alt[1]),
    .wr_claim_len (out_alt[4:2]),
    .rb_active    (rb_active),
    .rd_run_valid (rd_run_valid),
    .rd_run_addr  (rd_run_addr),
    .rd_run_len   (rd_run_len),
    .rd_claim     (out_alt[5]),
    .rd_claim_len (out_alt[8:6]),
    .ret_room     (ret_room),
    .dfi_busy     (dfi_busy),
    .fetch        (out_alt[9]),
    .wr_issue     (out_alt[10]),
    .rd_issue     (out_alt[11]),
    .busy         (out_alt[12]),
    .dfi_address  (out_alt[68:13]),
    .dfi_bank     (out_alt[80:69]),
    .dfi_ras_n    (out_alt[84:81]),
    .dfi_cas_n    (out_alt[88:85]),
    .dfi_we_n     (out_alt[92:89]),
    .dfi_cs_n     (out_alt[96:93]),
    .dfi_odt      (out_alt[100:97])
  );

  // The two copies agree at their outputs
  always_comb begin
    assert (out_ref == out_alt);
  end

endmodule
