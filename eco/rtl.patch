diff -ruN a/rtl/chitose_sdh.sv b/rtl/chitose_sdh.sv
--- a/rtl/chitose_sdh.sv
+++ b/rtl/chitose_sdh.sv
@@ -7,7 +7,9 @@
 `endif
 
 module chitose_sdh #(
-    parameter int FENCE_DEPTH = `SDH_FENCE_DEPTH
+    parameter int FENCE_DEPTH = `SDH_FENCE_DEPTH,
+    parameter int WAIT_DEPTH  = 32,
+    parameter int READY_DEPTH = 32
 ) (
     input  logic         clk,
     input  logic         rst_n,
@@ -75,6 +77,17 @@
       .rst    (rst)
   );
 
+  // registered reset of the control and the crossing's clk end
+  // rst rises at any time in the cycle, so registers far apart can first see
+  // it at different edges. The control, the crossing's command end and the
+  // reset evidence take it from this one register instead, so all three see
+  // the reset at one edge, a cycle after the rest of the clk domain.
+  logic rst_control;
+
+  always_ff @(posedge clk) begin
+    rst_control <= rst;
+  end
+
   // cluster states and lookup control
   logic [5:0]  cluster_state;
   logic        lk_hold;
@@ -142,6 +155,9 @@
   logic [5:0]  retire_slot;
   logic        merged_valid;
   logic [5:0]  merged_slot;
+  logic        table_kw_valid;
+  logic [33:0] table_kw_line;
+  logic        fence_inbound_open;
   logic        kw_valid;
   logic [33:0] kw_line;
   logic        kw_take;
@@ -169,13 +185,13 @@
       .hd_valid        (hd_valid),
       .hd_index        (hd_index),
       .hd_fenced       (hd_fenced),
-      .inbound_open    (inbound_open),
+      .inbound_open    (fence_inbound_open),
       .retire_behind   (retire_behind),
       .retire_slot     (retire_slot),
       .merged_valid    (merged_valid),
       .merged_slot     (merged_slot),
-      .kw_valid        (kw_valid),
-      .kw_line         (kw_line),
+      .kw_valid        (table_kw_valid),
+      .kw_line         (table_kw_line),
       .kw_take         (kw_take),
       .kept_any        (kept_any),
       .empty           (table_empty),
@@ -184,11 +200,44 @@
       .retire_miss     (retire_miss)
   );
 
-  // kept entries in the banks still count for an empty table
+  // waiting-line queue between the table's hand-on and the kept stage
+  logic       store_busy;
+  logic [6:0] store_count;
+  logic [6:0] store_peak;
+  logic       store_overflow;
+
+  sdh_kept_store #(
+      .WAIT_DEPTH  (WAIT_DEPTH),
+      .READY_DEPTH (READY_DEPTH)
+  ) u_store (
+      .clk            (clk),
+      .rst            (rst),
+      .scan_en        (scan_en),
+      .inbound_open   (inbound_open),
+      .kept_any       (kept_any),
+      .table_open     (fence_inbound_open),
+      .rt_valid       (rt_valid),
+      .rt_line        (rt_line),
+      .retire_behind  (retire_behind),
+      .retire_slot    (retire_slot),
+      .merged_valid   (merged_valid),
+      .merged_slot    (merged_slot),
+      .table_kw_valid (table_kw_valid),
+      .table_kw_line  (table_kw_line),
+      .stage_take     (kw_take),
+      .kw_valid       (kw_valid),
+      .kw_line        (kw_line),
+      .busy           (store_busy),
+      .count          (store_count),
+      .peak           (store_peak),
+      .overflow       (store_overflow)
+  );
+
+  // kept entries in the queue and the banks still count for an empty table
   // So does a back-invalidate that has not been taken, because a dropped kept
   // entry must reach the cluster before it is made RESIDENT.
-  assign kept_open   = kept_any | kept_busy;
-  assign fence_empty = table_empty & ~kept_busy & ~bi_busy;
+  assign kept_open   = kept_any | store_busy | kept_busy;
+  assign fence_empty = table_empty & ~store_busy & ~kept_busy & ~bi_busy;
 
   // engine row ports, one per engine, shared by the crossbar
   logic         in_rd_valid;
@@ -221,6 +270,7 @@
   logic [1:0]   mig_cluster;
   logic         in_written;
   logic         in_idle;
+  logic         in_drained;
   logic         inv_start;
   logic [10:0]  inv_index;
   logic         entry_error;
@@ -245,6 +295,7 @@
       .cluster      (mig_cluster),
       .written      (in_written),
       .idle         (in_idle),
+      .drained      (in_drained),
       .inv_start    (inv_start),
       .inv_index    (inv_index),
       .entry_error  (entry_error),
@@ -357,7 +408,7 @@
 
   sdh_control u_control (
       .clk            (clk),
-      .rst            (rst),
+      .rst            (rst_control),
       .cmd_valid      (cmd_valid),
       .cmd_code       (cmd_code),
       .cmd_cluster    (cmd_cluster),
@@ -377,6 +428,7 @@
       .in_start       (in_start),
       .in_written     (in_written),
       .in_idle        (in_idle),
+      .in_drained     (in_drained),
       .inv_start      (inv_start),
       .inv_index      (inv_index),
       .entry_error    (entry_error),
@@ -394,11 +446,15 @@
   logic        h_cmd_busy;
   logic        h_cmd_cancel;
   logic [21:0] h_status;
+  logic [14:0] h_kept_status;
   logic        h_clk_reset;
+  logic        h_report_aborted;
+  logic        h_report_dropped;
 
   sdh_cdc u_cdc (
       .clk           (clk),
       .rst           (rst),
+      .rst_control   (rst_control),
       .hclk          (hclk),
       .hresetn       (hresetn),
       .h_cmd_valid   (h_cmd_valid),
@@ -408,17 +464,22 @@
       .h_cmd_busy    (h_cmd_busy),
       .h_cmd_cancel  (h_cmd_cancel),
       .h_status      (h_status),
+      .h_kept_status (h_kept_status),
       .h_clk_reset   (h_clk_reset),
+      .h_report_aborted (h_report_aborted),
+      .h_report_dropped (h_report_dropped),
       .cmd_valid     (cmd_valid),
       .cmd_code      (cmd_code),
       .cmd_cluster   (cmd_cluster),
       .cmd_arg       (cmd_arg),
       .cmd_take      (cmd_take),
-      .status        (clk_status)
+      .status        (clk_status),
+      .kept_status   ({store_overflow, store_peak, store_count})
   );
 
   sdh_ahb_regs #(
-      .FENCE_DEPTH (FENCE_DEPTH)
+      .FENCE_DEPTH (FENCE_DEPTH),
+      .KEPT_DEPTH  (WAIT_DEPTH + READY_DEPTH)
   ) u_regs (
       .hclk          (hclk),
       .hresetn       (hresetn),
@@ -439,7 +500,10 @@
       .cmd_busy      (h_cmd_busy),
       .cmd_cancel    (h_cmd_cancel),
       .status        (h_status),
-      .clk_reset     (h_clk_reset)
+      .kept_status   (h_kept_status),
+      .clk_reset     (h_clk_reset),
+      .report_aborted (h_report_aborted),
+      .report_dropped (h_report_dropped)
   );
 
 endmodule
diff -ruN a/rtl/files.f b/rtl/files.f
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -4,6 +4,7 @@
 rtl/sdh_sram_256x128.sv
 rtl/sdh_rf_64x64.sv
 rtl/sdh_fence.sv
+rtl/sdh_kept_store.sv
 rtl/sdh_lookup.sv
 rtl/sdh_bank.sv
 rtl/sdh_xbar.sv
diff -ruN a/rtl/sdh_ahb_regs.sv b/rtl/sdh_ahb_regs.sv
--- a/rtl/sdh_ahb_regs.sv
+++ b/rtl/sdh_ahb_regs.sv
@@ -1,7 +1,8 @@
 // AHB-Lite registers
 
 module sdh_ahb_regs #(
-    parameter int FENCE_DEPTH = 32
+    parameter int FENCE_DEPTH = 32,
+    parameter int KEPT_DEPTH  = 64
 ) (
     input  logic        hclk,
     input  logic        hresetn,
@@ -24,7 +25,10 @@
     input  logic        cmd_busy,
     input  logic        cmd_cancel,
     input  logic [21:0] status,
-    input  logic        clk_reset
+    input  logic [14:0] kept_status,
+    input  logic        clk_reset,
+    input  logic        report_aborted,
+    input  logic        report_dropped
 );
 
   // word addresses
@@ -33,17 +37,15 @@
   localparam logic [9:0] COMMAND_WORD = 10'h002;
   localparam logic [9:0] STATUS_WORD  = 10'h003;
   localparam logic [9:0] ERROR_WORD   = 10'h004;
+  localparam logic [9:0] KEPT_WORD    = 10'h005;
 
-  localparam logic [31:0] ID_VALUE    = 32'h5344_0001;
-  localparam logic [31:0] PARAM_VALUE = {8'd0, 8'd8, 8'(FENCE_DEPTH + 2), 8'(FENCE_DEPTH)};
+  localparam logic [31:0] ID_VALUE    = 32'h5344_0002;
+  localparam logic [31:0] PARAM_VALUE = {8'(KEPT_DEPTH), 8'd8, 8'(FENCE_DEPTH + 2), 8'(FENCE_DEPTH)};
 
   localparam logic [1:0] NONSEQ = 2'b10;
   localparam logic [1:0] SEQ    = 2'b11;
   localparam logic [2:0] WORD   = 3'b010;
 
-  localparam logic [2:0] PHASE_IDLE = 3'd0;
-  localparam logic [2:0] PHASE_INIT = 3'd6;
-
   // sample the address phase
   logic       transfer;
   logic       unsupported;
@@ -90,7 +92,7 @@
   logic dropped;
 
   assign issue   = command_write & ~cmd_busy;
-  assign dropped = (command_write & cmd_busy) | cmd_cancel;
+  assign dropped = (command_write & cmd_busy) | cmd_cancel | report_dropped;
 
   always_ff @(posedge hclk) begin
     if (!hresetn) begin
@@ -108,20 +110,10 @@
     end
   end
 
-  // catch a clk reset during a migration
-  logic clk_reset_seen;
-  logic migration_open;
+  // a clk reset that cut a migration, as the crossing reports it
   logic aborted;
 
-  assign migration_open = (status[10:8] != PHASE_IDLE) & (status[10:8] != PHASE_INIT);
-  assign aborted        = clk_reset & ~clk_reset_seen & migration_open;
-
-  always_ff @(posedge hclk) begin
-    if (!hresetn)
-      clk_reset_seen <= 1'b0;
-    else
-      clk_reset_seen <= clk_reset;
-  end
+  assign aborted = report_aborted;
 
   // update ERROR, setting before clearing
   logic [1:0] error;
@@ -154,6 +146,7 @@
       PARAM_WORD:  read_value = PARAM_VALUE;
       STATUS_WORD: read_value = status_word;
       ERROR_WORD:  read_value = {30'd0, error_next};
+      KEPT_WORD:   read_value = {16'd0, kept_status[14], kept_status[13:7], 1'b0, kept_status[6:0]};
       default:     read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/sdh_cdc.sv b/rtl/sdh_cdc.sv
--- a/rtl/sdh_cdc.sv
+++ b/rtl/sdh_cdc.sv
@@ -3,6 +3,7 @@
 module sdh_cdc (
     input  logic        clk,
     input  logic        rst,
+    input  logic        rst_control,
     input  logic        hclk,
     input  logic        hresetn,
 
@@ -13,14 +14,18 @@
     output logic        h_cmd_busy,
     output logic        h_cmd_cancel,
     output logic [21:0] h_status,
+    output logic [14:0] h_kept_status,
     output logic        h_clk_reset,
+    output logic        h_report_aborted,
+    output logic        h_report_dropped,
 
     output logic        cmd_valid,
     output logic [2:0]  cmd_code,
     output logic [1:0]  cmd_cluster,
     output logic [10:0] cmd_arg,
     input  logic        cmd_take,
-    input  logic [21:0] status
+    input  logic [21:0] status,
+    input  logic [14:0] kept_status
 );
 
   // STATUS as the control shows it in reset (phase INIT)
@@ -72,10 +77,12 @@
   // Both ends of each pair stay in reset while either domain is in reset. The
   // clk end is released only after the hclk end has seen the clk reset and
   // left it again, so no request or acknowledge from before the reset survives.
+  // The clk end takes rst from the same register as the control, so that the
+  // reset evidence below reads both before either is cleared.
   logic clk_side_reset;
   logic hclk_side_reset;
 
-  assign clk_side_reset  = rst | clk_reset_flag | clk_reset_echo | host_reset;
+  assign clk_side_reset  = rst_control | clk_reset_flag | clk_reset_echo | host_reset;
   assign hclk_side_reset = ~hresetn | h_clk_reset;
 
   // command and status handshake lines
@@ -91,12 +98,13 @@
   logic        unreported;
   logic        launch;
   logic [15:0] cmd_payload_hold;
+  logic        report_waiting;
 
   // A command counts as pending until a STATUS copy taken after its execution
   // has arrived, so that STATUS never shows the state from before a command
   // once cmd_pending has fallen.
   assign unreported = sent_toggle ^ seen_toggle;
-  assign h_cmd_busy = h_cmd_valid | request | request_acked | unreported;
+  assign h_cmd_busy = h_cmd_valid | request | request_acked | unreported | report_waiting;
   assign launch     = h_cmd_valid & ~request & ~request_acked & ~unreported & ~hclk_side_reset;
 
   always_ff @(posedge hclk) begin
@@ -129,12 +137,13 @@
       .q   (request_acked)
   );
 
-  // cancel a command lost to a clk reset
+  // cancel a command written while clk is in reset
+  // A command already in the crossing is judged by the reset evidence below.
   always_ff @(posedge hclk) begin
     if (!hresetn)
       h_cmd_cancel <= 1'b0;
     else
-      h_cmd_cancel <= h_clk_reset & (h_cmd_valid | unreported);
+      h_cmd_cancel <= h_clk_reset & h_cmd_valid;
   end
 
   // take the command on clk
@@ -177,7 +186,7 @@
   // send STATUS on clk
   logic        status_acked;
   logic        status_hold_taken;
-  logic [21:0] status_hold;
+  logic [36:0] status_hold;
 
   sdh_sync u_status_ack_sync (
       .clk (clk),
@@ -197,7 +206,7 @@
   // reason as the command hold.
   always_ff @(posedge clk) begin
     if (!clk_side_reset && !status_request && !status_acked) begin
-      status_hold       <= status;
+      status_hold       <= {kept_status, status};
       status_hold_taken <= take_toggle;
     end
   end
@@ -230,9 +239,115 @@
   // first read after hresetn rises must show its state.
   always_ff @(posedge hclk) begin
     if (h_clk_reset)
-      h_status <= STATUS_IN_RESET;
+      {h_kept_status, h_status} <= {15'd0, STATUS_IN_RESET};
     else if (status_capture)
-      h_status <= status_hold;
+      {h_kept_status, h_status} <= status_hold;
   end
 
+  // reset evidence on clk
+  // The first edge of each clk reset records whether a migration was open and
+  // whether the crossing had acknowledged its command. The registers are
+  // cleared by hresetn alone, so the evidence outlives the reset that it
+  // reports. A report is a toggle of the request with both bits held until the
+  // acknowledge toggles back; a capture while one is in flight waits in the
+  // pending pair.
+  localparam logic [2:0] PHASE_IN_STREAM = 3'd1;
+  localparam logic [2:0] PHASE_OUT_WALK  = 3'd5;
+
+  logic report_armed;
+  logic capture;
+  logic migration_open;
+  logic pending;
+  logic pending_open;
+  logic pending_taken;
+  logic report_request;
+  logic report_open;
+  logic report_taken;
+  logic report_acked;
+  logic report_load;
+
+  always_ff @(posedge clk) begin
+    report_armed <= ~rst_control;
+  end
+
+  assign capture        = rst_control & report_armed;
+  assign migration_open = (status[10:8] >= PHASE_IN_STREAM) & (status[10:8] <= PHASE_OUT_WALK);
+  assign report_load    = (pending | capture) & (report_request == report_acked);
+
+  always_ff @(posedge clk) begin
+    if (host_reset) begin
+      pending        <= 1'b0;
+      pending_open   <= 1'b0;
+      pending_taken  <= 1'b0;
+      report_request <= 1'b0;
+      report_open    <= 1'b0;
+      report_taken   <= 1'b0;
+    end else if (report_load) begin
+      pending        <= 1'b0;
+      pending_open   <= 1'b0;
+      pending_taken  <= 1'b0;
+      report_request <= ~report_request;
+      report_open    <= pending_open | (capture & migration_open);
+      report_taken   <= pending_taken | (capture & cmd_ack);
+    end else if (capture) begin
+      pending       <= 1'b1;
+      pending_open  <= pending_open | migration_open;
+      pending_taken <= pending_taken | cmd_ack;
+    end
+  end
+
+  // These synchronizers are cleared by hresetn alone, as the evidence is.
+  logic report_ack;
+  logic report_seen;
+
+  sdh_sync u_report_req_sync (
+      .clk (hclk),
+      .rst (~hresetn),
+      .d   (report_request),
+      .q   (report_seen)
+  );
+
+  sdh_sync u_report_ack_sync (
+      .clk (clk),
+      .rst (host_reset),
+      .d   (report_ack),
+      .q   (report_acked)
+  );
+
+  // decide the ERROR bits on hclk
+  // The hclk side notes at each sighting of a clk reset whether a command was
+  // in the crossing, and uses a report only once the reset has been sighted,
+  // while it is still seen or after. cmd_pending stays high until then, so a
+  // command is never shown as done before it is known to be dropped or taken.
+  logic reset_sighted;
+  logic reset_seen;
+  logic first_sighting;
+  logic report_use;
+
+  assign first_sighting = h_clk_reset & ~reset_seen;
+  assign report_use     = (report_seen != report_ack) & (reset_sighted | reset_seen) & ~first_sighting;
+
+  // A clk reset that began under hresetn is not sighted again when hresetn
+  // rises: its evidence was cleared by the host reset, and a sighting with no
+  // report to follow would pair the next report with the wrong note.
+  always_ff @(posedge hclk) begin
+    reset_seen <= h_clk_reset;
+  end
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      reset_sighted  <= 1'b0;
+      report_waiting <= 1'b0;
+      report_ack     <= 1'b0;
+    end else begin
+      reset_sighted  <= first_sighting | (reset_sighted & ~report_use);
+      report_waiting <= (report_waiting & ~report_use) | (first_sighting & request & ~request_acked);
+      if (report_use)
+        report_ack <= report_seen;
+    end
+  end
+
+  assign h_report_aborted = report_use & report_open;
+  assign h_report_dropped = report_use & report_waiting & ~report_taken;
+
 endmodule
diff -ruN a/rtl/sdh_control.sv b/rtl/sdh_control.sv
--- a/rtl/sdh_control.sv
+++ b/rtl/sdh_control.sv
@@ -26,6 +26,7 @@
     output logic        in_start,
     input  logic        in_written,
     input  logic        in_idle,
+    input  logic        in_drained,
     output logic        inv_start,
     output logic [10:0] inv_index,
     input  logic        entry_error,
@@ -193,10 +194,10 @@
       IN_STREAM:
         if (settled & in_written)
           phase_next = IN_DRAIN;
-      // The inbound engine is never idle while a kept entry waits in the
-      // table or is being written by a bank.
+      // Kept entries and their back-invalidates are left to the closing
+      // step, since fenced retires can go on making them until lk_hold.
       IN_DRAIN:
-        if (settled & in_written & in_idle)
+        if (settled & in_written & in_drained)
           phase_next = WAIT_COMMIT;
       WAIT_COMMIT:
         if (do_commit)
diff -ruN a/rtl/sdh_kept_store.sv b/rtl/sdh_kept_store.sv
--- a/rtl/sdh_kept_store.sv
+++ b/rtl/sdh_kept_store.sv
@@ -0,0 +1,226 @@
+// Waiting-line queues
+
+module sdh_kept_store #(
+    parameter int WAIT_DEPTH  = 32,
+    parameter int READY_DEPTH = 32
+) (
+    input  logic        clk,
+    input  logic        rst,
+    input  logic        scan_en,
+
+    input  logic        inbound_open,
+    input  logic        kept_any,
+    output logic        table_open,
+
+    input  logic        rt_valid,
+    input  logic [33:0] rt_line,
+    input  logic        retire_behind,
+    input  logic [5:0]  retire_slot,
+    input  logic        merged_valid,
+    input  logic [5:0]  merged_slot,
+
+    input  logic        table_kw_valid,
+    input  logic [33:0] table_kw_line,
+    input  logic        stage_take,
+    output logic        kw_valid,
+    output logic [33:0] kw_line,
+
+    output logic        busy,
+    output logic [6:0]  count,
+    output logic [6:0]  peak,
+    output logic        overflow
+);
+
+  localparam int WAIT_BITS  = $clog2(WAIT_DEPTH);
+  localparam int READY_BITS = $clog2(READY_DEPTH);
+
+  // queue state
+  logic [WAIT_BITS-1:0]  wait_write;
+  logic [WAIT_BITS-1:0]  wait_read;
+  logic [WAIT_BITS:0]    wait_held;
+  logic [READY_BITS-1:0] ready_write;
+  logic [READY_BITS-1:0] ready_read;
+  logic [READY_BITS:0]   ready_held;
+  logic                  full;
+
+  logic [33:0]           wait_line [WAIT_DEPTH];
+  logic [5:0]            wait_slot [WAIT_DEPTH];
+  logic [WAIT_DEPTH-1:0] wait_valid;
+  logic [WAIT_DEPTH-1:0] wait_behind;
+  logic [33:0]           ready_line [READY_DEPTH];
+
+  assign full = (wait_held == (WAIT_BITS+1)'(WAIT_DEPTH)) | (ready_held == (READY_BITS+1)'(READY_DEPTH));
+
+  // gate the table's view of the migration
+  // The table keeps a retire only while a queue is full or the table already
+  // holds kept lines. Otherwise it sees no migration in that cycle and frees
+  // the entry at once, and the line enters a queue. Both terms are registers
+  // or decoded from them, so the gate stays off the retire compare.
+  assign table_open = inbound_open & (full | kept_any);
+
+  // choose the queue
+  // A line whose set has a beat in the inbound buffer waits for it in the
+  // waiting queue. So does a line of a set that already has a line there, so
+  // that lines of one set leave in the order of their retires.
+  logic                  push;
+  logic                  set_waiting;
+  logic [WAIT_DEPTH-1:0] set_match;
+  logic                  merged_now;
+  logic                  push_wait;
+  logic                  push_ready;
+
+  for (genvar i = 0; i < WAIT_DEPTH; i++) begin : wait_compare
+    assign set_match[i] = wait_valid[i] & (wait_line[i][10:0] == rt_line[10:0]);
+  end
+
+  assign push        = rt_valid & inbound_open & ~full & ~kept_any;
+  assign set_waiting = |set_match;
+  assign merged_now  = merged_valid & (merged_slot == retire_slot);
+  assign push_wait   = push & ((retire_behind & ~merged_now) | set_waiting);
+  assign push_ready  = push & ~push_wait;
+
+  // hand on the table's kept line first, then the ready queue, then the
+  // waiting queue's head once its beat has merged
+  logic wait_head_ready;
+  logic ready_any;
+  logic pop_ready;
+  logic pop_wait;
+
+  assign ready_any       = (ready_held != '0);
+  assign wait_head_ready = wait_valid[wait_read] & ~wait_behind[wait_read];
+  assign kw_valid        = table_kw_valid | ready_any | wait_head_ready;
+  assign pop_ready       = stage_take & ~table_kw_valid & ready_any;
+  assign pop_wait        = stage_take & ~table_kw_valid & ~ready_any & wait_head_ready;
+
+  always_comb begin
+    if (table_kw_valid)
+      kw_line = table_kw_line;
+    else if (ready_any)
+      kw_line = ready_line[ready_read];
+    else
+      kw_line = wait_line[wait_read];
+  end
+
+  // pointers and counts
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      wait_write  <= '0;
+      wait_read   <= '0;
+      wait_held   <= '0;
+      ready_write <= '0;
+      ready_read  <= '0;
+      ready_held  <= '0;
+    end else begin
+      if (push_wait)
+        wait_write <= wait_write + 1'b1;
+      if (pop_wait)
+        wait_read <= wait_read + 1'b1;
+      wait_held <= wait_held + (WAIT_BITS+1)'(push_wait) - (WAIT_BITS+1)'(pop_wait);
+      if (push_ready)
+        ready_write <= ready_write + 1'b1;
+      if (pop_ready)
+        ready_read <= ready_read + 1'b1;
+      ready_held <= ready_held + (READY_BITS+1)'(push_ready) - (READY_BITS+1)'(pop_ready);
+    end
+  end
+
+  // waiting entries
+  // The mark clears when the beat in the entry's slot is consumed by the
+  // merge, as the table's does. Slots rise with the order of the retires, so
+  // the head clears first.
+  for (genvar i = 0; i < WAIT_DEPTH; i++) begin : wait_entry
+    logic        write_here;
+    logic        entry_clk;
+    logic [33:0] held_line;
+    logic [5:0]  held_slot;
+
+    assign write_here = push_wait & (wait_write == WAIT_BITS'(i));
+
+    sdh_clock_gate u_entry_gate (
+        .clk         (clk),
+        .enable      (write_here),
+        .test_enable (scan_en),
+        .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      held_line <= rt_line;
+      held_slot <= retire_slot;
+    end
+
+    assign wait_line[i] = held_line;
+    assign wait_slot[i] = held_slot;
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        wait_valid[i]  <= 1'b0;
+        wait_behind[i] <= 1'b0;
+      end else if (write_here) begin
+        wait_valid[i]  <= 1'b1;
+        wait_behind[i] <= retire_behind & ~merged_now;
+      end else begin
+        if (pop_wait && wait_read == WAIT_BITS'(i))
+          wait_valid[i] <= 1'b0;
+        if (merged_valid && merged_slot == held_slot)
+          wait_behind[i] <= 1'b0;
+      end
+    end
+  end
+
+  // ready entries
+  for (genvar i = 0; i < READY_DEPTH; i++) begin : ready_entry
+    logic        write_here;
+    logic        entry_clk;
+    logic [33:0] held_line;
+
+    assign write_here = push_ready & (ready_write == READY_BITS'(i));
+
+    sdh_clock_gate u_entry_gate (
+        .clk         (clk),
+        .enable      (write_here),
+        .test_enable (scan_en),
+        .gated_clk   (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      held_line <= rt_line;
+    end
+
+    assign ready_line[i] = held_line;
+  end
+
+  // lines waiting in both queues
+  logic [6:0] held;
+
+  assign held  = 7'(wait_held) + 7'(ready_held);
+  assign busy  = (held != 7'd0);
+  assign count = held;
+
+  // peak and overflow of the current or last inbound migration
+  // The peak register takes a new record one edge after the count, so the
+  // larger of both is shown.
+  logic       open_before;
+  logic [6:0] peak_held;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      open_before <= 1'b0;
+      peak_held   <= '0;
+      overflow    <= 1'b0;
+    end else begin
+      open_before <= inbound_open;
+      if (inbound_open & ~open_before) begin
+        peak_held <= '0;
+        overflow  <= 1'b0;
+      end else begin
+        if (held > peak_held)
+          peak_held <= held;
+        if (rt_valid & table_open)
+          overflow <= 1'b1;
+      end
+    end
+  end
+
+  assign peak = (held > peak_held) ? held : peak_held;
+
+endmodule
diff -ruN a/rtl/sdh_migrate_in.sv b/rtl/sdh_migrate_in.sv
--- a/rtl/sdh_migrate_in.sv
+++ b/rtl/sdh_migrate_in.sv
@@ -20,6 +20,7 @@
     input  logic [1:0]   cluster,
     output logic         written,
     output logic         idle,
+    output logic         drained,
     input  logic         inv_start,
     input  logic [10:0]  inv_index,
     output logic         entry_error,
@@ -972,30 +973,42 @@
     end
   end
 
+  // mark a held transfer that carries a beat's drops
+  logic bi_beat_held;
+
   always_ff @(posedge clk) begin
-    if (rst)
-      bi_held <= 1'b0;
-    else if (bi_load)
-      bi_held <= send_any;
+    if (rst) begin
+      bi_held      <= 1'b0;
+      bi_beat_held <= 1'b0;
+    end else if (bi_load) begin
+      bi_held      <= send_any;
+      bi_beat_held <= send_queue | send_merge;
+    end
   end
 
   assign bi_valid = bi_held & ~rst;
   assign bi_busy  = bi_held | (|kept_bi_valid) | (bi_count != 3'd0);
 
   // report progress to the control
+  // drained leaves out the kept entries and their back-invalidates, which
+  // retires can go on making for as long as the home node snoops.
+  logic beats_busy;
   logic busy;
   logic quiet;
 
-  assign busy = start | open_q | port_taken | (held != 7'd0) | front_valid | inv_start | inv_pending |
-                (|row_valid) | (pending != 3'd0) | (bi_count != 3'd0) | bi_held | (|kept_bi_valid) | kept_open;
+  assign beats_busy = start | open_q | port_taken | (held != 7'd0) | front_valid | inv_start | inv_pending |
+                      (|row_valid) | (pending != 3'd0) | (bi_count != 3'd0) | bi_beat_held;
+  assign busy       = beats_busy | bi_held | (|kept_bi_valid) | kept_open;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       quiet       <= 1'b0;
+      drained     <= 1'b0;
       written     <= 1'b0;
       entry_error <= 1'b0;
     end else begin
       quiet       <= ~busy;
+      drained     <= ~beats_busy;
       written     <= ~start & (written | (write_done & wr_last) | (settled_early & s3_last));
       entry_error <= s3_valid & s3_foreign;
     end
