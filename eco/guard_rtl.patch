--- a/rtl/amc_regs.sv
+++ b/rtl/amc_regs.sv
@@ -82,7 +82,7 @@
   localparam logic [7:0] ADDR_DFI_CTRL = 8'h40;
   localparam logic [7:0] ADDR_DCMD     = 8'h44;
 
-  localparam logic [31:0] ID_VALUE = 32'h414D_4301;
+  localparam logic [31:0] ID_VALUE = 32'h414D_4321;
 
   // ------------------------------------------------------------------------
   // Request decode
@@ -93,6 +93,14 @@
 
   assign write = port_req & port_we;
 
+  // Timing registers take a write only with the scheduler off
+  logic timing_addr;
+  logic timing_write;
+
+  assign timing_addr = (port_addr == ADDR_DRAM_T0) | (port_addr == ADDR_DRAM_T1)
+                     | (port_addr == ADDR_DRAM_T2) | (port_addr == ADDR_DFI_T);
+  assign timing_write = write & ~cfg_sched_en;
+
   // ------------------------------------------------------------------------
   // Record settings and readback segment
   // ------------------------------------------------------------------------
@@ -169,10 +177,10 @@
       cfg_t_chg  <= 1'b0;
     end else begin
       // the words below change only in the cycle after their write
-      cfg_t_chg <= write & ((port_addr == ADDR_DRAM_T0) | (port_addr == ADDR_DRAM_T1)
-                          | (port_addr == ADDR_DRAM_T2));
+      cfg_t_chg <= timing_write & ((port_addr == ADDR_DRAM_T0) | (port_addr == ADDR_DRAM_T1)
+                                 | (port_addr == ADDR_DRAM_T2));
 
-      if (write && port_addr == ADDR_DRAM_T0) begin
+      if (timing_write && port_addr == ADDR_DRAM_T0) begin
         dram_cl   <= port_wdata[3:0];
         dram_cwl  <= port_wdata[7:4];
         dram_trcd <= port_wdata[11:8];
@@ -181,7 +189,7 @@
         dram_trc  <= port_wdata[29:24];
       end
 
-      if (write && port_addr == ADDR_DRAM_T1) begin
+      if (timing_write && port_addr == ADDR_DRAM_T1) begin
         dram_twr  <= port_wdata[4:0];
         dram_twtr <= port_wdata[10:8];
         dram_trtp <= port_wdata[14:12];
@@ -189,7 +197,7 @@
         dram_tfaw <= port_wdata[29:24];
       end
 
-      if (write && port_addr == ADDR_DRAM_T2) begin
+      if (timing_write && port_addr == ADDR_DRAM_T2) begin
         dram_trfc  <= port_wdata[8:0];
         dram_trefi <= port_wdata[31:16];
       end
@@ -218,7 +226,7 @@
       cfg_sched_en   <= 1'b0;
       cfg_odt_en     <= 1'b0;
     end else begin
-      if (write && port_addr == ADDR_DFI_T) begin
+      if (timing_write && port_addr == ADDR_DFI_T) begin
         dfi_wrlat     <= port_wdata[4:0];
         dfi_rddata_en <= port_wdata[12:8];
         dfi_rdlat     <= port_wdata[20:16];
@@ -237,6 +245,23 @@
   assign cfg_dfi_t = {11'b0, dfi_rdlat, 3'b000, dfi_rddata_en, 3'b000, dfi_wrlat};
 
   // ------------------------------------------------------------------------
+  // Ignored timing write
+  // ------------------------------------------------------------------------
+  // Set by a timing write that acts with sched_en = 1, cleared by the next
+  // write to DFI_CTRL
+  logic timing_ignored;
+
+  always_ff @(posedge mclk or negedge rst_mn) begin
+    if (!rst_mn) begin
+      timing_ignored <= 1'b0;
+    end else if (write && port_addr == ADDR_DFI_CTRL) begin
+      timing_ignored <= 1'b0;
+    end else if (write && cfg_sched_en && timing_addr) begin
+      timing_ignored <= 1'b1;
+    end
+  end
+
+  // ------------------------------------------------------------------------
   // Direct DRAM command
   // ------------------------------------------------------------------------
   // A refused write leaves dcmd_word alone, since a pending command may
@@ -339,7 +364,8 @@
   endfunction
 
   // STATUS word
-  assign status = {22'b0,
+  assign status = {21'b0,
+                   timing_ignored,
                    dcmd_busy0 | dcmd_busy1,
                    init_complete_q,
                    st_rb_uncaptured,
