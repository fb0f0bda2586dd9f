// ==========================================================================
// amc_regs.sv : register file, settings and status
// ==========================================================================

module amc_regs (
  // clock and reset
  input  logic        mclk,
  input  logic        rst_mn,

  // requests from the port registers
  input  logic        port_req,
  input  logic        port_we,
  input  logic [7:0]  port_addr,
  input  logic [31:0] port_wdata,
  output logic [31:0] port_rdata,

  // record settings
  output logic        cfg_run,
  output logic        cfg_single,
  output logic [7:0]  cfg_seg_last,
  output logic [4:0]  cfg_seg_log2,
  output logic [23:0] cfg_pre,
  output logic [23:0] cfg_post,

  // DRAM and DFI settings
  output logic [31:0] cfg_t0,
  output logic [31:0] cfg_t1,
  output logic [31:0] cfg_t2,
  output logic        cfg_t_chg,      // cfg_t0 to cfg_t2 changed this cycle
  output logic [31:0] cfg_dfi_t,
  output logic        cfg_reset_n,
  output logic        cfg_cke,
  output logic        cfg_init_start,
  output logic        cfg_sched_en,
  output logic        cfg_odt_en,

  // direct DRAM commands
  output logic        dcmd_valid0,
  output logic        dcmd_valid1,
  output logic [23:0] dcmd_word,
  input  logic        dcmd_busy0,
  input  logic        dcmd_busy1,

  // readback request
  output logic        rb_start,
  output logic [7:0]  rb_seg,

  // status
  input  logic        st_stopped,
  input  logic        st_running,
  input  logic        st_clearing,
  input  logic        st_rb_busy,
  input  logic        st_rb_held,
  input  logic        st_rb_refused,
  input  logic        st_rb_uncaptured,
  input  logic [8:0]  st_last_seg,
  input  logic [1:0]  init_complete,
  input  logic        rec_start,

  // aclk counters as Gray codes
  input  logic [15:0] drops_gray,
  input  logic [15:0] refused_gray
);

  // ------------------------------------------------------------------------
  // Map
  // ------------------------------------------------------------------------
  localparam logic [7:0] ADDR_ID       = 8'h00;
  localparam logic [7:0] ADDR_CTRL     = 8'h04;
  localparam logic [7:0] ADDR_STATUS   = 8'h08;
  localparam logic [7:0] ADDR_REC_GEOM = 8'h0C;
  localparam logic [7:0] ADDR_REC_PRE  = 8'h10;
  localparam logic [7:0] ADDR_REC_POST = 8'h14;
  localparam logic [7:0] ADDR_RB_CTRL  = 8'h18;
  localparam logic [7:0] ADDR_DROPS    = 8'h1C;
  localparam logic [7:0] ADDR_REFUSED  = 8'h20;
  localparam logic [7:0] ADDR_LAST_SEG = 8'h24;
  localparam logic [7:0] ADDR_DRAM_T0  = 8'h30;
  localparam logic [7:0] ADDR_DRAM_T1  = 8'h34;
  localparam logic [7:0] ADDR_DRAM_T2  = 8'h38;
  localparam logic [7:0] ADDR_DFI_T    = 8'h3C;
  localparam logic [7:0] ADDR_DFI_CTRL = 8'h40;
  localparam logic [7:0] ADDR_DCMD     = 8'h44;

  localparam logic [31:0] ID_VALUE = 32'h414D_4330;

  // ------------------------------------------------------------------------
  // Request decode
  // ------------------------------------------------------------------------
  // port_req is 1 for one cycle a request; the port registers hold the
  // rest until the next request.
  logic write;

  assign write = port_req & port_we;

  // Timing registers take a write only with the scheduler off
  logic timing_addr;
  logic timing_write;

  assign timing_addr = (port_addr == ADDR_DRAM_T0) | (port_addr == ADDR_DRAM_T1)
                     | (port_addr == ADDR_DRAM_T2) | (port_addr == ADDR_DFI_T);
  assign timing_write = write & ~cfg_sched_en;

  // ------------------------------------------------------------------------
  // Record settings and readback segment
  // ------------------------------------------------------------------------
  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      cfg_run      <= 1'b0;
      cfg_single   <= 1'b0;
      cfg_seg_last <= 8'd0;
      cfg_seg_log2 <= 5'd10;
      cfg_pre      <= 24'd16;
      cfg_post     <= 24'd16;
      rb_seg       <= 8'd0;
      rb_start     <= 1'b0;
    end else begin
      if (write && port_addr == ADDR_CTRL) begin
        cfg_run    <= port_wdata[0];
        cfg_single <= port_wdata[1];
      end

      if (write && port_addr == ADDR_REC_GEOM) begin
        cfg_seg_last <= port_wdata[7:0];
        cfg_seg_log2 <= port_wdata[12:8];
      end

      if (write && port_addr == ADDR_REC_PRE) begin
        cfg_pre <= port_wdata[23:0];
      end

      if (write && port_addr == ADDR_REC_POST) begin
        cfg_post <= port_wdata[23:0];
      end

      if (write && port_addr == ADDR_RB_CTRL) begin
        rb_seg <= port_wdata[7:0];
      end

      rb_start <= write & (port_addr == ADDR_RB_CTRL) & port_wdata[8];
    end
  end

  // ------------------------------------------------------------------------
  // DRAM timing, in DRAM clocks
  // ------------------------------------------------------------------------
  // Reset values are the DDR3-800 set at tCK 3 ns
  logic [3:0]  dram_cl;
  logic [3:0]  dram_cwl;
  logic [3:0]  dram_trcd;
  logic [3:0]  dram_trp;
  logic [5:0]  dram_tras;
  logic [5:0]  dram_trc;
  logic [4:0]  dram_twr;
  logic [2:0]  dram_twtr;
  logic [2:0]  dram_trtp;
  logic [2:0]  dram_trrd;
  logic [5:0]  dram_tfaw;
  logic [8:0]  dram_trfc;
  logic [15:0] dram_trefi;

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      dram_cl    <= 4'd5;
      dram_cwl   <= 4'd5;
      dram_trcd  <= 4'd5;
      dram_trp   <= 4'd5;
      dram_tras  <= 6'd13;
      dram_trc   <= 6'd18;
      dram_twr   <= 5'd5;
      dram_twtr  <= 3'd4;
      dram_trtp  <= 3'd4;
      dram_trrd  <= 3'd4;
      dram_tfaw  <= 6'd17;
      dram_trfc  <= 9'd54;
      dram_trefi <= 16'd2600;
      cfg_t_chg  <= 1'b0;
    end else begin
      // the words below change only in the cycle after their write
      cfg_t_chg <= timing_write & ((port_addr == ADDR_DRAM_T0) | (port_addr == ADDR_DRAM_T1)
                                 | (port_addr == ADDR_DRAM_T2));

      if (timing_write && port_addr == ADDR_DRAM_T0) begin
        dram_cl   <= port_wdata[3:0];
        dram_cwl  <= port_wdata[7:4];
        dram_trcd <= port_wdata[11:8];
        dram_trp  <= port_wdata[15:12];
        dram_tras <= port_wdata[21:16];
        dram_trc  <= port_wdata[29:24];
      end

      if (timing_write && port_addr == ADDR_DRAM_T1) begin
        dram_twr  <= port_wdata[4:0];
        dram_twtr <= port_wdata[10:8];
        dram_trtp <= port_wdata[14:12];
        dram_trrd <= port_wdata[18:16];
        dram_tfaw <= port_wdata[29:24];
      end

      if (timing_write && port_addr == ADDR_DRAM_T2) begin
        dram_trfc  <= port_wdata[8:0];
        dram_trefi <= port_wdata[31:16];
      end
    end
  end

  assign cfg_t0 = {2'b00, dram_trc, 2'b00, dram_tras, dram_trp, dram_trcd, dram_cwl, dram_cl};
  assign cfg_t1 = {2'b00, dram_tfaw, 5'b00000, dram_trrd, 1'b0, dram_trtp, 1'b0, dram_twtr, 3'b000, dram_twr};
  assign cfg_t2 = {dram_trefi, 7'b0000000, dram_trfc};

  // ------------------------------------------------------------------------
  // DFI latencies and control
  // ------------------------------------------------------------------------
  logic [4:0] dfi_wrlat;
  logic [4:0] dfi_rddata_en;
  logic [4:0] dfi_rdlat;

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      dfi_wrlat      <= 5'd8;
      dfi_rddata_en  <= 5'd8;
      dfi_rdlat      <= 5'd24;
      cfg_reset_n    <= 1'b0;
      cfg_cke        <= 1'b0;
      cfg_init_start <= 1'b0;
      cfg_sched_en   <= 1'b0;
      cfg_odt_en     <= 1'b0;
    end else begin
      if (timing_write && port_addr == ADDR_DFI_T) begin
        dfi_wrlat     <= port_wdata[4:0];
        dfi_rddata_en <= port_wdata[12:8];
        dfi_rdlat     <= port_wdata[20:16];
      end

      if (write && port_addr == ADDR_DFI_CTRL) begin
        cfg_reset_n    <= port_wdata[0];
        cfg_cke        <= port_wdata[1];
        cfg_init_start <= port_wdata[2];
        cfg_sched_en   <= port_wdata[3];
        cfg_odt_en     <= port_wdata[4];
      end
    end
  end

  assign cfg_dfi_t = {11'b0, dfi_rdlat, 3'b000, dfi_rddata_en, 3'b000, dfi_wrlat};

  // ------------------------------------------------------------------------
  // Ignored timing write
  // ------------------------------------------------------------------------
  // Set by a timing write that acts with sched_en = 1, cleared by the next
  // write to DFI_CTRL
  logic timing_ignored;

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      timing_ignored <= 1'b0;
    end else if (write && port_addr == ADDR_DFI_CTRL) begin
      timing_ignored <= 1'b0;
    end else if (write && cfg_sched_en && timing_addr) begin
      timing_ignored <= 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Direct DRAM command
  // ------------------------------------------------------------------------
  // A refused write leaves dcmd_word alone, since a pending command may
  // still be reading it.
  logic        dcmd_accept;
  logic [13:0] dcmd_address;
  logic [2:0]  dcmd_bank;
  logic [3:0]  dcmd_code;

  assign dcmd_accept = write & (port_addr == ADDR_DCMD) & ~cfg_sched_en & ~dcmd_busy0 & ~dcmd_busy1;

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      dcmd_address <= '0;
      dcmd_bank    <= '0;
      dcmd_code    <= '0;
      dcmd_valid0  <= 1'b0;
      dcmd_valid1  <= 1'b0;
    end else begin
      if (dcmd_accept) begin
        dcmd_address <= port_wdata[13:0];
        dcmd_bank    <= port_wdata[18:16];
        dcmd_code    <= port_wdata[23:20];
      end

      dcmd_valid0 <= dcmd_accept & port_wdata[24];
      dcmd_valid1 <= dcmd_accept & port_wdata[25];
    end
  end

  assign dcmd_word = {dcmd_code, 1'b0, dcmd_bank, 2'b00, dcmd_address};

  // ------------------------------------------------------------------------
  // Status inputs
  // ------------------------------------------------------------------------
  logic [1:0]  init_complete_q;
  logic [15:0] drops_gray_sync;
  logic [15:0] refused_gray_sync;
  logic [31:0] status;

  // init_complete comes from the PHY on mclk: one register, no synchroniser
  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      init_complete_q <= '0;
    end else begin
      init_complete_q <= init_complete;
    end
  end

  // Counter synchronisers
  amc_sync #(.WIDTH(16)) u_sync_drops (
    .clk   (mclk),
    .rst_n (rst_mn),
    .d     (drops_gray),
    .q     (drops_gray_sync)
  );

  amc_sync #(.WIDTH(16)) u_sync_refused (
    .clk   (mclk),
    .rst_n (rst_mn),
    .d     (refused_gray),
    .q     (refused_gray_sync)
  );

  // Counts of the new record
  // From a record start each count reads 0 until its synchronised code has
  // read 0, since the ingress clears the count in one step and the code
  // can change in many bits at once; the code is 0 only once every bit of
  // the clear has crossed.
  logic drops_clearing;
  logic refused_clearing;

  always_ff @(posedge mclk or negedge rst_mn) begin
    if (!rst_mn) begin
      drops_clearing   <= 1'b0;
      refused_clearing <= 1'b0;
    end else begin
      if (rec_start) begin
        drops_clearing <= 1'b1;
      end else if (drops_gray_sync == 16'h0000) begin
        drops_clearing <= 1'b0;
      end

      if (rec_start) begin
        refused_clearing <= 1'b1;
      end else if (refused_gray_sync == 16'h0000) begin
        refused_clearing <= 1'b0;
      end
    end
  end

  // Gray to binary
  function automatic logic [15:0] from_gray(input logic [15:0] gray);
    logic [15:0] count;
    count[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      count[i] = count[i + 1] ^ gray[i];
    end
    return count;
  endfunction

  // STATUS word
  assign status = {21'b0,
                   timing_ignored,
                   dcmd_busy0 | dcmd_busy1,
                   init_complete_q,
                   st_rb_uncaptured,
                   st_rb_refused,
                   st_rb_held,
                   st_rb_busy,
                   st_clearing,
                   st_running,
                   st_stopped};

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    case (port_addr)
      ADDR_ID:       read_value = ID_VALUE;
      ADDR_CTRL:     read_value = {30'b0, cfg_single, cfg_run};
      ADDR_STATUS:   read_value = status;
      ADDR_REC_GEOM: read_value = {19'b0, cfg_seg_log2, cfg_seg_last};
      ADDR_REC_PRE:  read_value = {8'b0, cfg_pre};
      ADDR_REC_POST: read_value = {8'b0, cfg_post};
      ADDR_RB_CTRL:  read_value = {24'b0, rb_seg};
      ADDR_DROPS:    read_value = {16'b0, from_gray(drops_gray_sync)};
      ADDR_REFUSED:  read_value = {16'b0, from_gray(refused_gray_sync)};
      ADDR_LAST_SEG: read_value = {23'b0, st_last_seg};
      ADDR_DRAM_T0:  read_value = cfg_t0;
      ADDR_DRAM_T1:  read_value = cfg_t1;
      ADDR_DRAM_T2:  read_value = cfg_t2;
      ADDR_DFI_T:    read_value = cfg_dfi_t;
      ADDR_DFI_CTRL: read_value = {27'b0, cfg_odt_en, cfg_sched_en, cfg_init_start, cfg_cke, cfg_reset_n};
      default:       read_value = 32'h0000_0000;
    endcase
  end

  // A count under its clear reads 0
  logic count_clearing;

  assign count_clearing = ((port_addr == ADDR_DROPS) & drops_clearing)
                        | ((port_addr == ADDR_REFUSED) & refused_clearing);

  // ------------------------------------------------------------------------
  // Read data to the port registers
  // ------------------------------------------------------------------------
  assign port_rdata = count_clearing ? 32'h0000_0000 : read_value;

endmodule
