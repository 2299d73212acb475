diff -ru a/rtl/dundee_pur.sv b/rtl/dundee_pur.sv
--- a/rtl/dundee_pur.sv
+++ b/rtl/dundee_pur.sv
@@ -136,6 +136,7 @@
   logic        list_valid;
   logic [NPEAK*PEAK_W-1:0] list_peaks;
   logic [7:0]  list_xid;
+  logic        list_full_set;
   logic        list_arm_missing;
   logic        list_pairs_dropped;
   logic        rec_valid;
@@ -408,7 +409,8 @@
     .list_peaks         (list_peaks),
     .list_xid           (list_xid),
     .list_arm_missing   (list_arm_missing),
-    .list_pairs_dropped (list_pairs_dropped)
+    .list_pairs_dropped (list_pairs_dropped),
+    .list_full_set      (list_full_set)
   );
 
   // ==== MATCHER AND RESULTS ====
@@ -469,6 +471,7 @@
     .slot_start              (slot_start),
     .slot_xid                (slot_xid),
     .sweeping                (sweeping),
+    .list_full_set           (list_full_set),
     .cnt_crossings           (cnt_crossings),
     .cnt_frame_err_a         (cnt_frame_err_a),
     .cnt_frame_err_b         (cnt_frame_err_b),
diff -ru a/rtl/pur_peaklist.sv b/rtl/pur_peaklist.sv
--- a/rtl/pur_peaklist.sv
+++ b/rtl/pur_peaklist.sv
@@ -16,7 +16,8 @@
   output logic [NPEAK*PEAK_W-1:0] list_peaks,         // rank r at [20r+19:20r] = {z, t, height}
   output logic [7:0]              list_xid,
   output logic                    list_arm_missing,
-  output logic                    list_pairs_dropped
+  output logic                    list_pairs_dropped,
+  output logic                    list_full_set
 );
 
   localparam int SLOTS = 8;
@@ -177,4 +178,19 @@
     end
   end
 
+  // LIST-FULL FLAG
+  // The flag is set in the cycle after the load, from the hand-over register, so that it stays off the
+  // merge path. A list is full when its lowest rank holds a peak.
+  logic list_loaded;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      list_loaded <= 1'b0;
+    end else begin
+      list_loaded <= sorted_last;
+    end
+  end
+
+  assign list_full_set = list_loaded && list_peaks[(NPEAK-1)*PEAK_W +: 8] != 8'd0;
+
 endmodule
diff -ru a/rtl/pur_regs.sv b/rtl/pur_regs.sv
--- a/rtl/pur_regs.sv
+++ b/rtl/pur_regs.sv
@@ -18,6 +18,7 @@
   input  logic        slot_start,
   input  logic [7:0]  slot_xid,
   input  logic        sweeping,
+  input  logic        list_full_set,
 
   input  logic        cnt_crossings,
   input  logic        cnt_frame_err_a,
@@ -42,6 +43,7 @@
   localparam logic [5:0] ADDR_ID = 6'h00;
   localparam logic [5:0] ADDR_STATUS = 6'h01;
   localparam logic [5:0] ADDR_COMMIT = 6'h02;
+  localparam logic [5:0] ADDR_REVISION = 6'h03;
   localparam logic [5:0] ADDR_OFFSET_A = 6'h08;
   localparam logic [5:0] ADDR_OFFSET_B = 6'h0C;
   localparam logic [5:0] ADDR_ZLO = 6'h10;
@@ -52,6 +54,7 @@
   localparam logic [5:0] ADDR_COUNTERS = 6'h20;
 
   localparam logic [7:0] BLOCK_CODE = 8'hD5;
+  localparam logic [15:0] REVISION = 16'd1;
   localparam int PLANES = 4;
 
   // COUNTER INDICES
@@ -125,6 +128,8 @@
   logic        commit_pending;
   logic        commit_applied;
   logic [7:0]  status_xid;
+  logic        list_full;
+  logic        list_full_clear;
   logic [7:0]  commit_distance;
   logic        commit_write;
   logic        apply;
@@ -231,8 +236,9 @@
     read_value = '0;
     case (hold_addr)
       ADDR_ID: read_value = {BLOCK_CODE, 8'(NPEAK)};
-      ADDR_STATUS: read_value = {status_xid, 5'd0, commit_pending, commit_applied, sweeping};
+      ADDR_STATUS: read_value = {status_xid, 4'd0, list_full, commit_pending, commit_applied, sweeping};
       ADDR_COMMIT: read_value = {8'd0, commit_xid};
+      ADDR_REVISION: read_value = REVISION;
       ADDR_ZLO: read_value = shadow_zlo;
       ADDR_ZSHIFT: read_value = {12'd0, shadow_zshift};
       ADDR_TLO: read_value = {2'd0, shadow_tlo};
@@ -380,6 +386,20 @@
   assign tshift = active_tshift;
   assign threshold = active_threshold;
 
+  // LIST-FULL FLAG
+  // Write one to clear. A set in the cycle of a clear wins, as a counter keeps its increment.
+  assign list_full_clear = write && hold_addr == ADDR_STATUS && hold_wdata[3];
+
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      list_full <= 1'b0;
+    end else if (list_full_set) begin
+      list_full <= 1'b1;
+    end else if (list_full_clear) begin
+      list_full <= 1'b0;
+    end
+  end
+
   // COUNTERS
   assign increment[CNT_CROSSINGS] = 9'(cnt_crossings);
   assign increment[CNT_FRAME_ERR_A] = 9'(cnt_frame_err_a);
