# ==========================================================================
# counts_rtl.patch : DROPS and REFUSED read 0 until their clear crosses
# ==========================================================================
# Applied with patch -p1 to a copy of rtl/ (make eco-src).

--- a/rtl/amc_recmgr.sv
+++ b/rtl/amc_recmgr.sv
@@ -24,6 +24,7 @@
   output logic [23:0]       rec_post,
   output logic              rec_single,
   output logic              acq_run,
+  output logic              rec_start,
   input  logic              stop_ack,
 
   // registers: readback request
@@ -152,7 +153,6 @@
   run_state_t        run_state;
   logic              ack_seen;
   rb_state_t         rb_state;
-  logic              rec_start;
   logic              clean;
   logic [7:0]        sweep_addr;
   logic [ADDR_W-1:0] pos_mask;
--- a/rtl/amc_regs.sv
+++ b/rtl/amc_regs.sv
@@ -56,6 +56,7 @@
   input  logic        st_rb_uncaptured,
   input  logic [8:0]  st_last_seg,
   input  logic [1:0]  init_complete,
+  input  logic        rec_start,
 
   // aclk counters as Gray codes
   input  logic [15:0] drops_gray,
@@ -305,6 +306,33 @@
     .q     (refused_gray_sync)
   );
 
+  // Counts of the new record
+  // From a record start each count reads 0 until its synchronised code has
+  // read 0, since the ingress clears the count in one step and the code
+  // can change in many bits at once; the code is 0 only once every bit of
+  // the clear has crossed.
+  logic drops_clearing;
+  logic refused_clearing;
+
+  always_ff @(posedge mclk or negedge rst_mn) begin
+    if (!rst_mn) begin
+      drops_clearing   <= 1'b0;
+      refused_clearing <= 1'b0;
+    end else begin
+      if (rec_start) begin
+        drops_clearing <= 1'b1;
+      end else if (drops_gray_sync == 16'h0000) begin
+        drops_clearing <= 1'b0;
+      end
+
+      if (rec_start) begin
+        refused_clearing <= 1'b1;
+      end else if (refused_gray_sync == 16'h0000) begin
+        refused_clearing <= 1'b0;
+      end
+    end
+  end
+
   // Gray to binary
   function automatic logic [15:0] from_gray(input logic [15:0] gray);
     logic [15:0] count;
@@ -353,6 +381,12 @@
     endcase
   end
 
+  // A count under its clear reads 0
+  logic count_clearing;
+
+  assign count_clearing = ((reg_addr == ADDR_DROPS) & drops_clearing)
+                        | ((reg_addr == ADDR_REFUSED) & refused_clearing);
+
   // ------------------------------------------------------------------------
   // Acknowledgement
   // ------------------------------------------------------------------------
@@ -365,7 +399,7 @@
     end else begin
       reg_ack <= take;
       if (read || reg_ack) begin
-        reg_rdata <= read ? read_value : 32'h0000_0000;
+        reg_rdata <= (read && !count_clearing) ? read_value : 32'h0000_0000;
       end
     end
   end
--- a/rtl/valerian_amc.sv
+++ b/rtl/valerian_amc.sv
@@ -130,6 +130,7 @@
   logic [8:0]  st_last_seg;
   logic [15:0] drops_gray;
   logic [15:0] refused_gray;
+  logic        rec_start;
 
   amc_regs u_regs (
     .mclk             (mclk),
@@ -172,6 +173,7 @@
     .st_rb_uncaptured (st_rb_uncaptured),
     .st_last_seg      (st_last_seg),
     .init_complete    ({dfi1_init_complete, dfi0_init_complete}),
+    .rec_start        (rec_start),
     .drops_gray       (drops_gray),
     .refused_gray     (refused_gray)
   );
@@ -310,6 +312,7 @@
     .rec_post         (rec_post),
     .rec_single       (rec_single),
     .acq_run          (acq_run),
+    .rec_start        (rec_start),
     .stop_ack         (stop_ack),
     .rb_start         (rb_start),
     .rb_seg           (rb_seg),
