diff -ruN a/rtl/chitose_sdh.sv b/rtl/chitose_sdh.sv
--- a/rtl/chitose_sdh.sv
+++ b/rtl/chitose_sdh.sv
@@ -143,6 +143,7 @@
 
   // fence table
   logic        inbound_open;
+  logic        inbound_opening;
   logic        fence_empty;
   logic [5:0]  fence_count;
   logic        fence_overflow;
@@ -210,27 +211,28 @@
       .WAIT_DEPTH  (WAIT_DEPTH),
       .READY_DEPTH (READY_DEPTH)
   ) u_store (
-      .clk            (clk),
-      .rst            (rst),
-      .scan_en        (scan_en),
-      .inbound_open   (inbound_open),
-      .kept_any       (kept_any),
-      .table_open     (fence_inbound_open),
-      .rt_valid       (rt_valid),
-      .rt_line        (rt_line),
-      .retire_behind  (retire_behind),
-      .retire_slot    (retire_slot),
-      .merged_valid   (merged_valid),
-      .merged_slot    (merged_slot),
-      .table_kw_valid (table_kw_valid),
-      .table_kw_line  (table_kw_line),
-      .stage_take     (kw_take),
-      .kw_valid       (kw_valid),
-      .kw_line        (kw_line),
-      .busy           (store_busy),
-      .count          (store_count),
-      .peak           (store_peak),
-      .overflow       (store_overflow)
+      .clk             (clk),
+      .rst             (rst),
+      .scan_en         (scan_en),
+      .inbound_open    (inbound_open),
+      .inbound_opening (inbound_opening),
+      .kept_any        (kept_any),
+      .table_open      (fence_inbound_open),
+      .rt_valid        (rt_valid),
+      .rt_line         (rt_line),
+      .retire_behind   (retire_behind),
+      .retire_slot     (retire_slot),
+      .merged_valid    (merged_valid),
+      .merged_slot     (merged_slot),
+      .table_kw_valid  (table_kw_valid),
+      .table_kw_line   (table_kw_line),
+      .stage_take      (kw_take),
+      .kw_valid        (kw_valid),
+      .kw_line         (kw_line),
+      .busy            (store_busy),
+      .count           (store_count),
+      .peak            (store_peak),
+      .overflow        (store_overflow)
   );
 
   // kept entries in the queue and the banks still count for an empty table
@@ -424,6 +426,7 @@
       .fence_overflow (fence_overflow),
       .retire_miss    (retire_miss),
       .inbound_open   (inbound_open),
+      .inbound_opening (inbound_opening),
       .mig_cluster    (mig_cluster),
       .in_start       (in_start),
       .in_written     (in_written),
diff -ruN a/rtl/sdh_control.sv b/rtl/sdh_control.sv
--- a/rtl/sdh_control.sv
+++ b/rtl/sdh_control.sv
@@ -21,6 +21,7 @@
     input  logic        fence_overflow,
     input  logic        retire_miss,
     output logic        inbound_open,
+    output logic        inbound_opening,
 
     output logic [1:0]  mig_cluster,
     output logic        in_start,
@@ -124,6 +125,9 @@
   assign do_clear      = cmd_take & clear_legal;
   assign rejected      = cmd_take & ~legal;
 
+  // the inbound migration opens at the next edge
+  assign inbound_opening = do_start_in;
+
   // count the closing drain
   // The count lasts at least four quiet cycles. The fence table only reads
   // empty once the banks have written every kept entry.
diff -ruN a/rtl/sdh_kept_store.sv b/rtl/sdh_kept_store.sv
--- a/rtl/sdh_kept_store.sv
+++ b/rtl/sdh_kept_store.sv
@@ -9,6 +9,7 @@
     input  logic        scan_en,
 
     input  logic        inbound_open,
+    input  logic        inbound_opening,
     input  logic        kept_any,
     output logic        table_open,
 
@@ -197,19 +198,19 @@
   assign count = held;
 
   // peak and overflow of the current or last inbound migration
-  // The peak register takes a new record one edge after the count, so the
-  // larger of both is shown.
-  logic       open_before;
+  // Both clear at the edge that opens the next migration, which is the edge
+  // that moves the phase to IN_STREAM, so that no status copy shows the new
+  // phase beside the last migration's values. No line waits and no retire is
+  // kept in the cycle before. The peak register takes a new record one edge
+  // after the count, so the larger of both is shown.
   logic [6:0] peak_held;
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      open_before <= 1'b0;
-      peak_held   <= '0;
-      overflow    <= 1'b0;
+      peak_held <= '0;
+      overflow  <= 1'b0;
     end else begin
-      open_before <= inbound_open;
-      if (inbound_open & ~open_before) begin
+      if (inbound_opening) begin
         peak_held <= '0;
         overflow  <= 1'b0;
       end else begin
