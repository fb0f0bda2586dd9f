// ==========================================================================
// amc_channel.sv : one memory channel, FIFO to DFI
// ==========================================================================

module amc_channel
  import amc_pkg::*;
(
  // clocks and resets
  input  logic                aclk,
  input  logic                aclk_g,
  input  logic                rst_an,
  input  logic                mclk,
  input  logic                mclk_g,
  input  logic                rst_mn,

  // ingress side
  input  logic                wr_en,
  input  logic [127:0]        wr_data,
  output logic                full,

  // settings
  input  logic                cfg_sched_en,
  input  logic                cfg_odt_en,
  input  logic [31:0]         cfg_t0,
  input  logic [31:0]         cfg_t1,
  input  logic [31:0]         cfg_t2,
  input  logic                cfg_t_chg,
  input  logic [31:0]         cfg_dfi_t,
  input  logic                dcmd_valid,
  input  logic [23:0]         dcmd_word,
  output logic                dcmd_busy,

  // record manager: write runs
  output logic [FIFO_AW:0]    wptr_m,
  output logic                fifo_empty,
  input  logic                wr_run_valid,
  input  logic [ADDR_W-1:0]   wr_run_addr,
  input  logic [2:0]          wr_run_len,
  output logic                wr_claim,
  output logic [2:0]          wr_claim_len,

  // record manager: read runs
  input  logic                rb_active,
  input  logic                rd_run_valid,
  input  logic [ADDR_W-1:0]   rd_run_addr,
  input  logic [2:0]          rd_run_len,
  output logic                rd_claim,
  output logic [2:0]          rd_claim_len,
  output logic                busy,

  // readback
  output logic                ret_valid,
  output logic [127:0]        ret_data,
  input  logic                ret_pop,

  // DFI
  output logic [55:0]         dfi_address,
  output logic [11:0]         dfi_bank,
  output logic [3:0]          dfi_ras_n,
  output logic [3:0]          dfi_cas_n,
  output logic [3:0]          dfi_we_n,
  output logic [3:0]          dfi_cs_n,
  output logic [3:0]          dfi_odt,
  output logic [3:0]          dfi_wrdata_en,
  output logic [127:0]        dfi_wrdata,
  output logic [15:0]         dfi_wrdata_mask,
  output logic [3:0]          dfi_rddata_en,
  input  logic [127:0]        dfi_rddata,
  input  logic [3:0]          dfi_rddata_valid
);

  logic         fetch;
  logic         wr_issue;
  logic         rd_issue;
  logic         ret_room;
  logic         sched_busy;
  logic         dfi_busy;
  logic [127:0] fifo_rdata;

  assign busy = sched_busy | dfi_busy;

  // write FIFO
  amc_wfifo u_wfifo (
    .aclk       (aclk),
    .aclk_g     (aclk_g),
    .rst_an     (rst_an),
    .wr_en      (wr_en),
    .wr_data    (wr_data),
    .full       (full),
    .mclk_g     (mclk_g),
    .rst_mn     (rst_mn),
    .rd_en      (fetch),
    .rd_data    (fifo_rdata),
    .wptr_m     (wptr_m),
    .empty      (fifo_empty)
  );

  // scheduler, on free mclk
  amc_sched u_sched (
    .mclk         (mclk),
    .rst_mn       (rst_mn),
    .cfg_sched_en (cfg_sched_en),
    .cfg_odt_en   (cfg_odt_en),
    .cfg_t0       (cfg_t0),
    .cfg_t1       (cfg_t1),
    .cfg_t2       (cfg_t2),
    .cfg_t_chg    (cfg_t_chg),
    .dcmd_valid   (dcmd_valid),
    .dcmd_word    (dcmd_word),
    .dcmd_busy    (dcmd_busy),
    .wr_run_valid (wr_run_valid),
    .wr_run_addr  (wr_run_addr),
    .wr_run_len   (wr_run_len),
    .wr_claim     (wr_claim),
    .wr_claim_len (wr_claim_len),
    .rb_active    (rb_active),
    .rd_run_valid (rd_run_valid),
    .rd_run_addr  (rd_run_addr),
    .rd_run_len   (rd_run_len),
    .rd_claim     (rd_claim),
    .rd_claim_len (rd_claim_len),
    .ret_room     (ret_room),
    .dfi_busy     (dfi_busy),
    .fetch        (fetch),
    .wr_issue     (wr_issue),
    .rd_issue     (rd_issue),
    .busy         (sched_busy),
    .dfi_address  (dfi_address),
    .dfi_bank     (dfi_bank),
    .dfi_ras_n    (dfi_ras_n),
    .dfi_cas_n    (dfi_cas_n),
    .dfi_we_n     (dfi_we_n),
    .dfi_cs_n     (dfi_cs_n),
    .dfi_odt      (dfi_odt)
  );

  // DFI data path, on gated mclk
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

endmodule
