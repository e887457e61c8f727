diff -ruN a/tests/reset_latency_tb.sv b/tests/reset_latency_tb.sv
--- a/tests/reset_latency_tb.sv
+++ b/tests/reset_latency_tb.sv
@@ -1,14 +1,16 @@
-// Directed check of the hclk-side latencies of a clk reset
+// Directed check of the hclk-side latencies of a clk reset, revision chitose_sdh-feco
 //
-// The interface (section Resets) gives, counted in hclk rising edges after
-// rst_n falls: STATUS.clk_reset from the third, STATUS.phase INIT with
-// init_done low from the fourth, ERROR.migration_aborted from the third and
-// the cmd_dropped of a command that the reset cancelled from the fourth. Each
-// round pulses rst_n for 1.5 ns between two hclk edges, so that no edge falls
-// inside the pulse, and samples one read at edge K. A bit must be absent at
-// the edge before its latency and present at its latency. The migration case
-// opens an inbound migration with START_IN alone; the cancelled command is a
-// START_IN written while the directory clears. Prints reset_latency: PASS or
+// The interface (section Resets, and the revision's table) gives, counted in
+// hclk rising edges after rst_n falls: STATUS.clk_reset from the third,
+// STATUS.phase INIT with init_done low from the fourth, and both ERROR bits
+// from the fourth, each from its own cause. A command that the reset cancels
+// keeps STATUS.cmd_pending high at the third edge. Each round pulses rst_n
+// for 1.5 ns between two hclk edges, so that no edge falls inside the pulse,
+// and samples one read at edge K. A bit must be absent at the edge before its
+// latency and present at its latency. The cases are an inbound migration
+// opened by START_IN alone, a START_IN written while the directory clears, a
+// reset as soon as START_IN has opened the inbound stream, and a COMMIT
+// written in WAIT_COMMIT just before the reset. Prints reset_latency: PASS or
 // FAIL lines, and ends with $finish.
 
 `timescale 1ns/1ps
@@ -152,6 +154,39 @@
     failures++;
   endtask
 
+  // START_IN of cluster 0, returning as soon as clk has opened the inbound stream
+  task automatic open_stream();
+    logic [31:0] unused;
+    transfer(1, REG_COMMAND, 32'h1, unused);
+    repeat (400) begin
+      @(negedge clk);
+      if (mi_ready) return;
+    end
+    $display("reset_latency: FAIL, START_IN did not raise mi_ready");
+    failures++;
+  endtask
+
+  // an inbound migration of cluster 0 with its last beat merged, waiting for COMMIT
+  task automatic wait_commit();
+    logic [31:0] value;
+    open_stream();
+    mi_valid = 1;
+    mi_last = 1;
+    mi_index = 11'd5;
+    mi_data = '0;
+    while (!mi_ready) @(negedge clk);
+    @(posedge clk);
+    #0.2;
+    mi_valid = 0;
+    mi_last = 0;
+    repeat (100) begin
+      transfer(0, REG_STATUS, '0, value);
+      if (!value[24] && value[10:8] == 3'd3) return;
+    end
+    $display("reset_latency: FAIL, the migration did not reach WAIT_COMMIT");
+    failures++;
+  endtask
+
   initial begin
     logic [31:0] value;
     logic [31:0] unused;
@@ -175,15 +210,53 @@
       wait_idle();
     end
 
-    // ERROR.migration_aborted: absent at the second edge, present at the third
-    for (int k = 2; k <= 3; k++) begin
+    // ERROR.migration_aborted: absent at the third edge, present at the fourth
+    for (int k = 3; k <= 4; k++) begin
       open_migration();
       pulse_and_read(k, REG_ERROR, value);
-      expect_bit("ERROR.migration_aborted", k, value[1], k >= 3);
+      expect_bit("ERROR.migration_aborted", k, value[1], k >= 4);
       expect_bit("ERROR.cmd_dropped in a migration", k, value[0], 0);
       transfer(1, REG_ERROR, 32'h3, unused);
       wait_idle();
     end
+
+    // ERROR.migration_aborted of a stream that clk opened just before the reset, while STATUS may
+    // not show it yet: absent at the third edge, present at the fourth, with no cmd_dropped
+    for (int k = 3; k <= 4; k++) begin
+      open_stream();
+      pulse_and_read(k, REG_ERROR, value);
+      expect_bit("ERROR.migration_aborted of a stream just opened", k, value[1], k >= 4);
+      expect_bit("ERROR.cmd_dropped of a START_IN already taken", k, value[0], 0);
+      transfer(1, REG_ERROR, 32'h3, unused);
+      wait_idle();
+    end
+
+    // both bits of a COMMIT that the reset cancels in WAIT_COMMIT: absent at the third edge, present
+    // at the fourth
+    for (int k = 3; k <= 4; k++) begin
+      wait_commit();
+      transfer(1, REG_COMMAND, 32'h3, unused);
+      pulse_and_read(k, REG_ERROR, value);
+      expect_bit("ERROR.migration_aborted of a cancelled COMMIT", k, value[1], k >= 4);
+      expect_bit("ERROR.cmd_dropped of a cancelled COMMIT", k, value[0], k >= 4);
+      transfer(1, REG_ERROR, 32'h3, unused);
+      wait_idle();
+    end
+
+    // STATUS.cmd_pending of a START_IN that waits while the directory clears:
+    // still high at the third edge with no ERROR bit yet, and low with
+    // cmd_dropped shown two edges after the report
+    for (int k = 3; k <= 6; k += 3) begin
+      pulse_and_read(2, REG_STATUS, value);
+      repeat (4) @(posedge hclk);
+      transfer(1, REG_COMMAND, 32'h1, unused);
+      pulse_and_read(k, REG_STATUS, value);
+      expect_bit("STATUS.cmd_pending of a cancelled command", k, value[24], k < 4);
+      expect_bit("STATUS.errors cmd_dropped of a cancelled command", k, value[26], k >= 4);
+      expect_bit("STATUS.errors migration_aborted with no migration", k, value[27], 0);
+      transfer(1, REG_ERROR, 32'h3, unused);
+      wait_idle();
+    end
 
     // ERROR.cmd_dropped of a START_IN that waits while the directory clears:
     // absent at the third edge, present at the fourth
