// ==========================================================================
// valerian_amc.sv : deep acquisition memory controller, top level
// ==========================================================================

module valerian_amc
  import amc_pkg::*;
(
  // west: samples and trigger
  input  logic         aclk,
  input  logic [255:0] samp_data,
  input  logic         samp_valid,
  input  logic         trig_strobe,
  input  logic [4:0]   trig_offset,

  // south: DFI channel 0
  input  logic         mclk,
  output logic [55:0]  dfi0_address,
  output logic [11:0]  dfi0_bank,
  output logic [3:0]   dfi0_ras_n,
  output logic [3:0]   dfi0_cas_n,
  output logic [3:0]   dfi0_we_n,
  output logic [3:0]   dfi0_cs_n,
  output logic [3:0]   dfi0_cke,
  output logic [3:0]   dfi0_odt,
  output logic [3:0]   dfi0_reset_n,
  output logic [3:0]   dfi0_wrdata_en,
  output logic [127:0] dfi0_wrdata,
  output logic [15:0]  dfi0_wrdata_mask,
  output logic [3:0]   dfi0_rddata_en,
  input  logic [127:0] dfi0_rddata,
  input  logic [3:0]   dfi0_rddata_valid,
  output logic         dfi0_init_start,
  input  logic         dfi0_init_complete,

  // south: DFI channel 1
  output logic [55:0]  dfi1_address,
  output logic [11:0]  dfi1_bank,
  output logic [3:0]   dfi1_ras_n,
  output logic [3:0]   dfi1_cas_n,
  output logic [3:0]   dfi1_we_n,
  output logic [3:0]   dfi1_cs_n,
  output logic [3:0]   dfi1_cke,
  output logic [3:0]   dfi1_odt,
  output logic [3:0]   dfi1_reset_n,
  output logic [3:0]   dfi1_wrdata_en,
  output logic [127:0] dfi1_wrdata,
  output logic [15:0]  dfi1_wrdata_mask,
  output logic [3:0]   dfi1_rddata_en,
  input  logic [127:0] dfi1_rddata,
  input  logic [3:0]   dfi1_rddata_valid,
  output logic         dfi1_init_start,
  input  logic         dfi1_init_complete,

  // north: readback
  input  logic         dclk,
  output logic [63:0]  rb_data,
  output logic         rb_valid,
  input  logic         rb_ready,

  // north: registers
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic         reg_ack,

  // north: reset and test
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // --------------------------------------------------------------------
  // Resets and clock gates
  // --------------------------------------------------------------------
  logic rst_an;
  logic rst_mn;
  logic rst_dn;
  logic aclk_g;
  logic mclk_g;
  logic acq_cg_en;
  logic mdp_cg_en;

  amc_rst_sync u_rst_sync_a (.clk(aclk), .rst_n(rst_n), .test_mode(test_mode), .rst_sync_n(rst_an));
  amc_rst_sync u_rst_sync_m (.clk(mclk), .rst_n(rst_n), .test_mode(test_mode), .rst_sync_n(rst_mn));
  amc_rst_sync u_rst_sync_d (.clk(dclk), .rst_n(rst_n), .test_mode(test_mode), .rst_sync_n(rst_dn));

  amc_cg u_cg_acq (.clk(aclk), .en(acq_cg_en), .scan_en(scan_en), .gclk(aclk_g));
  amc_cg u_cg_mdp (.clk(mclk), .en(mdp_cg_en), .scan_en(scan_en), .gclk(mclk_g));

  // Scan chains are stitched after placement; the RTL ties them off
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------
  logic        cfg_run;
  logic        cfg_single;
  logic [7:0]  cfg_seg_last;
  logic [4:0]  cfg_seg_log2;
  logic [23:0] cfg_pre;
  logic [23:0] cfg_post;
  logic [31:0] cfg_t0;
  logic [31:0] cfg_t1;
  logic [31:0] cfg_t2;
  logic        cfg_t_chg;
  logic [31:0] cfg_dfi_t;
  logic        cfg_reset_n;
  logic        cfg_cke;
  logic        cfg_init_start;
  logic        cfg_sched_en;
  logic        cfg_odt_en;
  logic        dcmd_valid0;
  logic        dcmd_valid1;
  logic [23:0] dcmd_word;
  logic        dcmd_busy0;
  logic        dcmd_busy1;
  logic        rb_start;
  logic [7:0]  rb_seg;
  logic        st_stopped;
  logic        st_running;
  logic        st_clearing;
  logic        st_rb_busy;
  logic        st_rb_held;
  logic        st_rb_refused;
  logic        st_rb_uncaptured;
  logic [8:0]  st_last_seg;
  logic [15:0] drops_gray;
  logic [15:0] refused_gray;
  logic        rec_start;

  logic        port_req;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [31:0] port_wdata;
  logic [31:0] port_rdata;

  // Port registers stand at the reg_* pins, the register file beside the
  // schedulers that use its fields
  amc_regport u_regport (
    .mclk       (mclk),
    .rst_mn     (rst_mn),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .port_req   (port_req),
    .port_we    (port_we),
    .port_addr  (port_addr),
    .port_wdata (port_wdata),
    .port_rdata (port_rdata)
  );

  amc_regs u_regs (
    .mclk             (mclk),
    .rst_mn           (rst_mn),
    .port_req         (port_req),
    .port_we          (port_we),
    .port_addr        (port_addr),
    .port_wdata       (port_wdata),
    .port_rdata       (port_rdata),
    .cfg_run          (cfg_run),
    .cfg_single       (cfg_single),
    .cfg_seg_last     (cfg_seg_last),
    .cfg_seg_log2     (cfg_seg_log2),
    .cfg_pre          (cfg_pre),
    .cfg_post         (cfg_post),
    .cfg_t0           (cfg_t0),
    .cfg_t1           (cfg_t1),
    .cfg_t2           (cfg_t2),
    .cfg_t_chg        (cfg_t_chg),
    .cfg_dfi_t        (cfg_dfi_t),
    .cfg_reset_n      (cfg_reset_n),
    .cfg_cke          (cfg_cke),
    .cfg_init_start   (cfg_init_start),
    .cfg_sched_en     (cfg_sched_en),
    .cfg_odt_en       (cfg_odt_en),
    .dcmd_valid0      (dcmd_valid0),
    .dcmd_valid1      (dcmd_valid1),
    .dcmd_word        (dcmd_word),
    .dcmd_busy0       (dcmd_busy0),
    .dcmd_busy1       (dcmd_busy1),
    .rb_start         (rb_start),
    .rb_seg           (rb_seg),
    .st_stopped       (st_stopped),
    .st_running       (st_running),
    .st_clearing      (st_clearing),
    .st_rb_busy       (st_rb_busy),
    .st_rb_held       (st_rb_held),
    .st_rb_refused    (st_rb_refused),
    .st_rb_uncaptured (st_rb_uncaptured),
    .st_last_seg      (st_last_seg),
    .init_complete    ({dfi1_init_complete, dfi0_init_complete}),
    .rec_start        (rec_start),
    .drops_gray       (drops_gray),
    .refused_gray     (refused_gray)
  );

  assign dfi0_cke        = {4{cfg_cke}};
  assign dfi1_cke        = {4{cfg_cke}};
  assign dfi0_reset_n    = {4{cfg_reset_n}};
  assign dfi1_reset_n    = {4{cfg_reset_n}};
  assign dfi0_init_start = cfg_init_start;
  assign dfi1_init_start = cfg_init_start;

  // --------------------------------------------------------------------
  // Ingress and event FIFO
  // --------------------------------------------------------------------
  logic         acq_run;
  logic [7:0]   rec_seg_last;
  logic [4:0]   rec_seg_log2;
  logic [23:0]  rec_pre;
  logic [23:0]  rec_post;
  logic         rec_single;
  logic         hold_req;
  logic [7:0]   hold_seg;
  logic         hold_grant;
  logic         hold_refuse;
  logic         stop_ack;
  logic         samp_wr_en;
  logic [255:0] samp_wr_data;
  logic         full0;
  logic         full1;
  logic         ev_wr;
  logic [EV_W-1:0] ev_wr_data;
  logic         ev_full;

  amc_ingress u_ingress (
    .aclk          (aclk),
    .aclk_g        (aclk_g),
    .rst_an        (rst_an),
    .samp_data     (samp_data),
    .samp_valid    (samp_valid),
    .trig_strobe   (trig_strobe),
    .trig_offset   (trig_offset),
    .acq_run       (acq_run),
    .rec_seg_last  (rec_seg_last),
    .rec_seg_log2  (rec_seg_log2),
    .rec_pre       (rec_pre),
    .rec_post      (rec_post),
    .rec_single    (rec_single),
    .hold_req      (hold_req),
    .hold_seg      (hold_seg),
    .hold_grant    (hold_grant),
    .hold_refuse   (hold_refuse),
    .cg_en         (acq_cg_en),
    .stop_ack      (stop_ack),
    .wr_en         (samp_wr_en),
    .wr_data       (samp_wr_data),
    .full0         (full0),
    .full1         (full1),
    .ev_wr         (ev_wr),
    .ev_data       (ev_wr_data),
    .ev_full       (ev_full),
    .drops_gray    (drops_gray),
    .refused_gray  (refused_gray)
  );

  logic [3:0]      ev_wptr_m;
  logic [3:0]      ev_rd_ptr0;
  logic [3:0]      ev_rd_ptr1;
  logic [3:0]      ev_rel_ptr;
  logic [EV_W-1:0] ev_rd_data0;
  logic [EV_W-1:0] ev_rd_data1;

  amc_evfifo u_evfifo (
    .aclk      (aclk),
    .aclk_g    (aclk_g),
    .rst_an    (rst_an),
    .wr_en     (ev_wr),
    .wr_data   (ev_wr_data),
    .full      (ev_full),
    .mclk      (mclk),
    .rst_mn    (rst_mn),
    .wptr_m    (ev_wptr_m),
    .rd_ptr0   (ev_rd_ptr0),
    .rd_ptr1   (ev_rd_ptr1),
    .rd_data0  (ev_rd_data0),
    .rd_data1  (ev_rd_data1),
    .rel_ptr   (ev_rel_ptr)
  );

  // --------------------------------------------------------------------
  // Record manager
  // --------------------------------------------------------------------
  logic [FIFO_AW:0]  wptr_m0;
  logic [FIFO_AW:0]  wptr_m1;
  logic              fifo_empty0;
  logic              fifo_empty1;
  logic              wr_run_valid0;
  logic              wr_run_valid1;
  logic [ADDR_W-1:0] wr_run_addr0;
  logic [ADDR_W-1:0] wr_run_addr1;
  logic [2:0]        wr_run_len0;
  logic [2:0]        wr_run_len1;
  logic              wr_claim0;
  logic              wr_claim1;
  logic [2:0]        wr_claim_len0;
  logic [2:0]        wr_claim_len1;
  logic              rd_run_valid0;
  logic              rd_run_valid1;
  logic [ADDR_W-1:0] rd_run_addr0;
  logic [ADDR_W-1:0] rd_run_addr1;
  logic [2:0]        rd_run_len0;
  logic [2:0]        rd_run_len1;
  logic              rd_claim0;
  logic              rd_claim1;
  logic [2:0]        rd_claim_len0;
  logic [2:0]        rd_claim_len1;
  logic              rb_active;
  logic              ch_busy0;
  logic              ch_busy1;
  logic              rb_go;
  logic [4:0]        rb_offset;
  logic [24:0]       rb_words;
  logic              rb_busy;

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
    .wptr_m0          (wptr_m0),
    .wptr_m1          (wptr_m1),
    .fifo_empty0      (fifo_empty0),
    .fifo_empty1      (fifo_empty1),
    .wr_run_valid0    (wr_run_valid0),
    .wr_run_addr0     (wr_run_addr0),
    .wr_run_len0      (wr_run_len0),
    .wr_claim0        (wr_claim0),
    .wr_claim_len0    (wr_claim_len0),
    .wr_run_valid1    (wr_run_valid1),
    .wr_run_addr1     (wr_run_addr1),
    .wr_run_len1      (wr_run_len1),
    .wr_claim1        (wr_claim1),
    .wr_claim_len1    (wr_claim_len1),
    .rd_run_valid0    (rd_run_valid0),
    .rd_run_addr0     (rd_run_addr0),
    .rd_run_len0      (rd_run_len0),
    .rd_claim0        (rd_claim0),
    .rd_claim_len0    (rd_claim_len0),
    .rd_run_valid1    (rd_run_valid1),
    .rd_run_addr1     (rd_run_addr1),
    .rd_run_len1      (rd_run_len1),
    .rd_claim1        (rd_claim1),
    .rd_claim_len1    (rd_claim_len1),
    .rb_active        (rb_active),
    .ch_busy0         (ch_busy0),
    .ch_busy1         (ch_busy1),
    .rb_go            (rb_go),
    .rb_offset        (rb_offset),
    .rb_words         (rb_words),
    .rb_busy          (rb_busy),
    .mdp_en           (mdp_cg_en),
    .st_stopped       (st_stopped),
    .st_running       (st_running),
    .st_clearing      (st_clearing),
    .st_rb_busy       (st_rb_busy),
    .st_rb_held       (st_rb_held),
    .st_rb_refused    (st_rb_refused),
    .st_rb_uncaptured (st_rb_uncaptured),
    .st_last_seg      (st_last_seg)
  );

  // --------------------------------------------------------------------
  // Channels
  // --------------------------------------------------------------------
  logic         ret_valid0;
  logic         ret_valid1;
  logic [127:0] ret_data0;
  logic [127:0] ret_data1;
  logic         ret_pop0;
  logic         ret_pop1;

  amc_channel u_ch0 (
    .aclk             (aclk),
    .aclk_g           (aclk_g),
    .rst_an           (rst_an),
    .mclk             (mclk),
    .mclk_g           (mclk_g),
    .rst_mn           (rst_mn),
    .wr_en            (samp_wr_en),
    .wr_data          (samp_wr_data[127:0]),
    .full             (full0),
    .cfg_sched_en     (cfg_sched_en),
    .cfg_odt_en       (cfg_odt_en),
    .cfg_t0           (cfg_t0),
    .cfg_t1           (cfg_t1),
    .cfg_t2           (cfg_t2),
    .cfg_t_chg        (cfg_t_chg),
    .cfg_dfi_t        (cfg_dfi_t),
    .dcmd_valid       (dcmd_valid0),
    .dcmd_word        (dcmd_word),
    .dcmd_busy        (dcmd_busy0),
    .wptr_m           (wptr_m0),
    .fifo_empty       (fifo_empty0),
    .wr_run_valid     (wr_run_valid0),
    .wr_run_addr      (wr_run_addr0),
    .wr_run_len       (wr_run_len0),
    .wr_claim         (wr_claim0),
    .wr_claim_len     (wr_claim_len0),
    .rb_active        (rb_active),
    .rd_run_valid     (rd_run_valid0),
    .rd_run_addr      (rd_run_addr0),
    .rd_run_len       (rd_run_len0),
    .rd_claim         (rd_claim0),
    .rd_claim_len     (rd_claim_len0),
    .busy             (ch_busy0),
    .ret_valid        (ret_valid0),
    .ret_data         (ret_data0),
    .ret_pop          (ret_pop0),
    .dfi_address      (dfi0_address),
    .dfi_bank         (dfi0_bank),
    .dfi_ras_n        (dfi0_ras_n),
    .dfi_cas_n        (dfi0_cas_n),
    .dfi_we_n         (dfi0_we_n),
    .dfi_cs_n         (dfi0_cs_n),
    .dfi_odt          (dfi0_odt),
    .dfi_wrdata_en    (dfi0_wrdata_en),
    .dfi_wrdata       (dfi0_wrdata),
    .dfi_wrdata_mask  (dfi0_wrdata_mask),
    .dfi_rddata_en    (dfi0_rddata_en),
    .dfi_rddata       (dfi0_rddata),
    .dfi_rddata_valid (dfi0_rddata_valid)
  );

  amc_channel u_ch1 (
    .aclk             (aclk),
    .aclk_g           (aclk_g),
    .rst_an           (rst_an),
    .mclk             (mclk),
    .mclk_g           (mclk_g),
    .rst_mn           (rst_mn),
    .wr_en            (samp_wr_en),
    .wr_data          (samp_wr_data[255:128]),
    .full             (full1),
    .cfg_sched_en     (cfg_sched_en),
    .cfg_odt_en       (cfg_odt_en),
    .cfg_t0           (cfg_t0),
    .cfg_t1           (cfg_t1),
    .cfg_t2           (cfg_t2),
    .cfg_t_chg        (cfg_t_chg),
    .cfg_dfi_t        (cfg_dfi_t),
    .dcmd_valid       (dcmd_valid1),
    .dcmd_word        (dcmd_word),
    .dcmd_busy        (dcmd_busy1),
    .wptr_m           (wptr_m1),
    .fifo_empty       (fifo_empty1),
    .wr_run_valid     (wr_run_valid1),
    .wr_run_addr      (wr_run_addr1),
    .wr_run_len       (wr_run_len1),
    .wr_claim         (wr_claim1),
    .wr_claim_len     (wr_claim_len1),
    .rb_active        (rb_active),
    .rd_run_valid     (rd_run_valid1),
    .rd_run_addr      (rd_run_addr1),
    .rd_run_len       (rd_run_len1),
    .rd_claim         (rd_claim1),
    .rd_claim_len     (rd_claim_len1),
    .busy             (ch_busy1),
    .ret_valid        (ret_valid1),
    .ret_data         (ret_data1),
    .ret_pop          (ret_pop1),
    .dfi_address      (dfi1_address),
    .dfi_bank         (dfi1_bank),
    .dfi_ras_n        (dfi1_ras_n),
    .dfi_cas_n        (dfi1_cas_n),
    .dfi_we_n         (dfi1_we_n),
    .dfi_cs_n         (dfi1_cs_n),
    .dfi_odt          (dfi1_odt),
    .dfi_wrdata_en    (dfi1_wrdata_en),
    .dfi_wrdata       (dfi1_wrdata),
    .dfi_wrdata_mask  (dfi1_wrdata_mask),
    .dfi_rddata_en    (dfi1_rddata_en),
    .dfi_rddata       (dfi1_rddata),
    .dfi_rddata_valid (dfi1_rddata_valid)
  );

  // --------------------------------------------------------------------
  // Readback
  // --------------------------------------------------------------------
  amc_readback u_rb (
    .mclk_g     (mclk_g),
    .rst_mn     (rst_mn),
    .dclk       (dclk),
    .rst_dn     (rst_dn),
    .rb_go      (rb_go),
    .rb_offset  (rb_offset),
    .rb_words   (rb_words),
    .ret_valid0 (ret_valid0),
    .ret_data0  (ret_data0),
    .ret_pop0   (ret_pop0),
    .ret_valid1 (ret_valid1),
    .ret_data1  (ret_data1),
    .ret_pop1   (ret_pop1),
    .rb_busy    (rb_busy),
    .rb_data    (rb_data),
    .rb_valid   (rb_valid),
    .rb_ready   (rb_ready)
  );

endmodule
