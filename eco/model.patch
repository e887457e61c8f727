--- a/model/Makefile
+++ b/model/Makefile
@@ -7,7 +7,9 @@
 TIME_LIMIT ?= 300
 
 RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck
-CFLAGS = -O2 -mcx16
+
+# The generated checkers run about a third faster at -O3 than at -O2.
+CFLAGS = -O3 -mcx16
 
 export BUILD RUMUR RUMUR_FLAGS CC CFLAGS TIME_LIMIT
 
@@ -17,7 +19,8 @@
 	pipeline:pipeline: \
 	pipeline_rows:pipeline:ALLOCATIONS=2,FIRST_LOW=0,ROW0_LOW=0,ROW0_HIGH=2,ROW1_LOW=1,ROW1_HIGH=1 \
 	pipeline_rows_marked:pipeline:ALLOCATIONS=2,FIRST_LOW=0,ROW0_LOW=3,ROW0_HIGH=4,ROW1_LOW=1,ROW1_HIGH=1 \
-	pipeline_lookups:pipeline:LOOKUPS=3,ALLOCATIONS=4,BEATS=0,PORT_LINES=2,FIRST_LOW=0,FIRST_HIGH=0,ROW0_LOW=0,ROW0_HIGH=2
+	pipeline_lookups:pipeline:LOOKUPS=3,ALLOCATIONS=4,BEATS=0,PORT_LINES=2,FIRST_LOW=0,FIRST_HIGH=0,ROW0_LOW=0,ROW0_HIGH=2 \
+	pipeline_queues_one:pipeline:WAIT_DEPTH=1,READY_DEPTH=1
 
 # name, model, constants that undo one rule (and the size it needs)
 VARIANTS = \
@@ -27,13 +30,25 @@
 	reset_during_wake:messages:RESET_DURING_WAKE=true \
 	no_claim:pipeline:KEPT_CLAIM=false \
 	stage_row_list:pipeline:STAGE_ROW_LIST=false \
-	stage_write_queue:pipeline:STAGE_WRITE_QUEUE=false,LOOKUPS=2 \
-	no_set_behind:pipeline:SET_BEHIND=false,FIRST_LOW=0,FIRST_HIGH=0 \
-	literal_order:pipeline:LITERAL_ORDER=true
+	stage_write_queue:pipeline:STAGE_WRITE_QUEUE=false,LOOKUPS=2,ALLOCATIONS=2 \
+	no_set_behind:pipeline:SET_BEHIND=false,FIRST_LOW=0,FIRST_HIGH=0,WAIT_DEPTH=1,READY_DEPTH=1 \
+	literal_order:pipeline:LITERAL_ORDER=true,WAIT_DEPTH=1,READY_DEPTH=1 \
+	retire_order:pipeline:RETIRE_ORDER=true,WAIT_DEPTH=1,READY_DEPTH=1 \
+	all_writes_in_order:pipeline:ORDER_ALL_WRITES=true \
+	no_store:pipeline:STORE=false \
+	full_drop:pipeline:FULL_STAYS=false \
+	store_past_kept:pipeline:TABLE_KEPT_FIRST=false,WAIT_DEPTH=1,READY_DEPTH=1 \
+	store_no_mark:pipeline:STORE_MARK=false \
+	store_first_ready:pipeline:STORE_IN_ORDER=false \
+	ready_past_waiting:pipeline:WAIT_SET=false \
+	waiting_first:pipeline:READY_FIRST=false \
+	full_waiting_to_ready:pipeline:WAIT_FULL_STAYS=false,WAIT_DEPTH=1 \
+	close_without_store:pipeline:CLOSE_WAITS_FOR_STORE=false
 
 NAMES = $(foreach size,$(SIZES),$(firstword $(subst :, ,$(size))))
+VARIANT_NAMES = $(foreach variant,$(VARIANTS),variant-$(firstword $(subst :, ,$(variant))))
 
-.PHONY: all variants clean check-tools $(NAMES)
+.PHONY: all variants clean check-tools $(NAMES) $(VARIANT_NAMES)
 
 all: $(NAMES)
 	@echo "models: all passed"
@@ -47,13 +62,14 @@
 	@size="$(filter $@:%,$(SIZES))"; rest=$${size#*:}; \
 	./check.sh pass $${rest%%:*} $@ $${rest#*:}
 
-# Each variant undoes one rule of the models and must fail.
-variants: check-tools
-	@for v in $(VARIANTS); do \
-		name=$${v%%:*}; rest=$${v#*:}; \
-		./check.sh fail $${rest%%:*} $${rest%%:*}_$$name $${rest#*:} || exit 1; \
-	done
+# Each variant undoes one rule of the models and must fail. They can run side
+# by side with -j.
+variants: $(VARIANT_NAMES)
 	@echo "models: every variant fails as expected"
 
+$(VARIANT_NAMES): variant-%: check-tools
+	@variant="$(filter $*:%,$(VARIANTS))"; rest=$${variant#*:}; \
+	./check.sh fail $${rest%%:*} $${rest%%:*}_$* $${rest#*:}
+
 clean:
 	rm -rf $(BUILD)
--- a/model/messages.m
+++ b/model/messages.m
@@ -87,6 +87,8 @@
   filt: array [cluster_t] of array [line_t] of boolean;
   refill: array [cluster_t] of boolean;
   bi_pending: array [cluster_t] of array [line_t] of boolean;
+  -- pending and accepted before the phase reached WAIT_COMMIT
+  bi_early: array [cluster_t] of array [line_t] of boolean;
   fill: array [cluster_t] of fill_t;
 
   -- home node and software
@@ -306,6 +308,7 @@
       hold[c][l] := 0;
       filt[c][l] := false;
       bi_pending[c][l] := false;
+      bi_early[c][l] := false;
     end;
   end;
   for w: way_t do clear_way(w); end;
@@ -494,7 +497,10 @@
 ==>
   assert power[mig_cluster] = COLLAPSING "back-invalidate to a cluster that is not collapsing";
   for l: line_t do
-    if bi_lines[l] then bi_pending[mig_cluster][l] := true; end;
+    if bi_lines[l] then
+      bi_pending[mig_cluster][l] := true;
+      if phase = IN_STREAM | phase = IN_DRAIN then bi_early[mig_cluster][l] := true; end;
+    end;
     bi_lines[l] := false;
   end;
   bi_valid := false;
@@ -509,20 +515,23 @@
     hold[c][l] := 0;
     filt[c][l] := false;
     bi_pending[c][l] := false;
+    bi_early[c][l] := false;
   end;
 end;
 
+-- The beat's drops must have been accepted. Kept entries and the
+-- back-invalidates of dropped kept entries may still wait, because steady
+-- retires would otherwise hold the phase in IN_DRAIN.
 rule "WAIT_COMMIT"
-  phase = IN_DRAIN & !bi_valid & !busy &
-  forall l: line_t do kept[l] = 0 end
+  phase = IN_DRAIN & !(bi_valid & !bi_from_kept)
 ==>
   phase := WAIT_COMMIT;
 end;
 
--- software confirms every back-invalidate before it commits
+-- software confirms the back-invalidates accepted before WAIT_COMMIT
 rule "COMMIT"
   phase = WAIT_COMMIT &
-  forall l: line_t do !bi_pending[mig_cluster][l] end
+  forall l: line_t do !bi_early[mig_cluster][l] end
 ==>
   phase := CLOSING;
 end;
--- a/model/pipeline.m
+++ b/model/pipeline.m
@@ -8,6 +8,8 @@
   FENCE_DEPTH: 2;
   ENTRIES: 4;
   QUEUE_SIZE: 2;
+  WAIT_DEPTH: 2;
+  READY_DEPTH: 2;
 
   -- events offered at the ports in one run, and beats in the stream
   LOOKUPS: 1;
@@ -42,6 +44,36 @@
   -- Check two kept entries of one set by the row of Where requests meet as
   -- written: the lower line goes first whenever both wait in the table.
   LITERAL_ORDER: false;
+  -- Check them by the revision's row of Chitose-SDH interface: in the order
+  -- of their retires.
+  RETIRE_ORDER: false;
+  -- Check every kept write against the earlier retires of its set, not only
+  -- the lines from the queues.
+  ORDER_ALL_WRITES: false;
+
+  -- Rules of the waiting-line queues, each of which can be undone in the
+  -- same way.
+  -- A retire during the migration leaves the table for a queue.
+  STORE: true;
+  -- A retire that finds a queue full stays in the table.
+  FULL_STAYS: true;
+  -- A full waiting queue keeps the retire in the table even when the ready
+  -- queue has room. Undone, a line of a set with no line waiting goes to
+  -- the ready queue then.
+  WAIT_FULL_STAYS: true;
+  -- A retire stays in the table while the table holds a kept entry.
+  TABLE_KEPT_FIRST: true;
+  -- A line whose set has a line in the waiting queue waits behind it.
+  WAIT_SET: true;
+  -- The waiting queue hands on its head only once its mark is clear.
+  STORE_MARK: true;
+  -- The waiting queue hands on its head only, not the first line with a
+  -- clear mark.
+  STORE_IN_ORDER: true;
+  -- The ready queue's head goes to the stage before the waiting queue's.
+  READY_FIRST: true;
+  -- The closing step waits for both queues to be empty.
+  CLOSE_WAITS_FOR_STORE: true;
 
 type
   set_t: 0..SETS-1;
@@ -52,6 +84,9 @@
   id_t: 0..LOOKUPS-1;
   count_t: 0..ENTRIES;
   position_t: 0..ENTRIES-1;
+  wait_slot_t: 0..WAIT_DEPTH-1;
+  ready_slot_t: 0..READY_DEPTH-1;
+  retire_id_t: 0..ALLOCATIONS-1;
   state_t: 0..3;
 
   -- no port event, or a line
@@ -97,31 +132,49 @@
 
   row_t: array [way_t] of entry_t;
 
-  -- the retire register carries whether the set's beat was taken before it
+  -- the retire register carries whether the set's beat was taken before it,
+  -- and the retire's number in the run
   retire_t: record
     valid: boolean;
     ln: line_t;
     after_beat: boolean;
+    id: retire_id_t;
   end;
 
   fence_state_t: enum { FREE, ACTIVE, KEPT };
 
-  -- after_beat and order are checks only: the set's beat was taken at the
-  -- port before the retire, and the number of kept entries retired earlier
-  -- that are still in the table
+  -- after_beat and id are checks only: the set's beat was taken at the port
+  -- before the retire, and the retire's number
   fence_entry_t: record
     st: fence_state_t;
     ln: line_t;
     behind: boolean;
     slot: beat_slot_t;
     after_beat: boolean;
-    order: 0..ENTRIES-1;
+    id: retire_id_t;
   end;
 
+  wait_entry_t: record
+    ln: line_t;
+    behind: boolean;
+    slot: beat_slot_t;
+    after_beat: boolean;
+    id: retire_id_t;
+  end;
+
+  ready_entry_t: record
+    ln: line_t;
+    after_beat: boolean;
+    id: retire_id_t;
+  end;
+
+  -- queued is a check only: the line came from a waiting-line queue
   kept_t: record
     valid: boolean;
     ln: line_t;
     after_beat: boolean;
+    id: retire_id_t;
+    queued: boolean;
   end;
 
   writer_state_t: enum { W_IDLE, W_READ, W_MERGE, W_WRITE, W_DROP };
@@ -130,6 +183,8 @@
     st: writer_state_t;
     ln: line_t;
     after_beat: boolean;
+    id: retire_id_t;
+    queued: boolean;
     fits: boolean;
     held: row_t;
   end;
@@ -159,6 +214,12 @@
   throttle: boolean;
   throttle_last: boolean;
 
+  -- waiting-line queues, head first
+  waiting: array [wait_slot_t] of wait_entry_t;
+  wait_count: 0..WAIT_DEPTH;
+  ready_lines: array [ready_slot_t] of ready_entry_t;
+  ready_count: 0..READY_DEPTH;
+
   -- kept stage and writers
   stage: kept_t;
   writer: array [set_t] of writer_t;
@@ -198,6 +259,10 @@
   fenced_line: array [line_t] of boolean;
   bi_since_retire: array [line_t] of boolean;
   bi_ever: array [line_t] of boolean;
+  retires: 0..ALLOCATIONS;
+  written: array [retire_id_t] of boolean;
+  -- a retire found a queue full since the table last held no kept entry
+  store_filled: boolean;
   quiet: 0..DRAIN;
 
 -- Helpers
@@ -323,7 +388,85 @@
   undefine e.ln;
   undefine e.slot;
   undefine e.after_beat;
-  undefine e.order;
+  undefine e.id;
+end;
+
+procedure clear_wait_entry(var e: wait_entry_t);
+begin
+  e.behind := false;
+  undefine e.ln;
+  undefine e.slot;
+  undefine e.after_beat;
+  undefine e.id;
+end;
+
+procedure clear_ready_entry(var e: ready_entry_t);
+begin
+  undefine e.ln;
+  undefine e.after_beat;
+  undefine e.id;
+end;
+
+-- take the waiting queue's entry out at a place, the later ones move up
+procedure wait_remove(at: wait_slot_t);
+begin
+  for q: wait_slot_t do
+    if q >= at & q < WAIT_DEPTH-1 then waiting[q] := waiting[q+1]; end;
+  end;
+  clear_wait_entry(waiting[WAIT_DEPTH-1]);
+  wait_count := wait_count - 1;
+end;
+
+procedure ready_pop();
+begin
+  for q: ready_slot_t do
+    if q < READY_DEPTH-1 then ready_lines[q] := ready_lines[q+1]; end;
+  end;
+  clear_ready_entry(ready_lines[READY_DEPTH-1]);
+  ready_count := ready_count - 1;
+end;
+
+function set_waiting(s: set_t): boolean;
+begin
+  return exists q: wait_slot_t do q < wait_count & set_of(waiting[q].ln) = s end;
+end;
+
+-- a line of the set earlier than the given retire waits in either queue
+function queued_before(s: set_t; id: retire_id_t): boolean;
+begin
+  return (exists q: wait_slot_t do
+            q < wait_count & set_of(waiting[q].ln) = s & waiting[q].id < id end) |
+         (exists q: ready_slot_t do
+            q < ready_count & set_of(ready_lines[q].ln) = s & ready_lines[q].id < id end);
+end;
+
+function kept_in_table(): count_t;
+var n: count_t;
+begin
+  n := 0;
+  for p: position_t do
+    if table[p].st = KEPT then n := n + 1; end;
+  end;
+  return n;
+end;
+
+-- transactions allocated at the port and not yet retired by the table
+function open_transactions(): 0..ALLOCATIONS;
+var n: 0..ALLOCATIONS;
+begin
+  n := (retire_reg.valid ? 1 : 0);
+  for l: line_t do n := n + open_txn[l]; end;
+  return n;
+end;
+
+-- an unwritten retire of the set earlier than the given one waits in the
+-- table, a queue or the stage
+function earlier_waiting(s: set_t; id: retire_id_t): boolean;
+begin
+  return (exists p: position_t do
+            table[p].st = KEPT & set_of(table[p].ln) = s & table[p].id < id end) |
+         queued_before(s, id) |
+         (stage.valid & set_of(stage.ln) = s & stage.id < id);
 end;
 
 -- place a new ACTIVE entry above every entry of a lower or equal line
@@ -439,11 +582,12 @@
   return beat_bi_count = 0 & kept_bi_count = 0 & bi_kind = BI_NONE;
 end;
 
--- the closing step could end: every beat written, the table, the stage and
--- the writers empty and every back-invalidate accepted
+-- the closing step could end: every beat written, the table, the queues,
+-- the stage and the writers empty and every back-invalidate accepted
 function closable(): boolean;
 begin
-  return engine_idle() & fence_count() = 0 & kept_idle() & bi_idle();
+  return engine_idle() & fence_count() = 0 & kept_idle() & bi_idle() &
+         (CLOSE_WAITS_FOR_STORE -> wait_count = 0 & ready_count = 0);
 end;
 
 -- the directory shows line l for the migrating cluster, or a parity error
@@ -468,7 +612,7 @@
 function drained(): boolean;
 begin
   return queue_count() = 0 & !s1.valid & !s2.valid & !s3.valid & !s4.valid &
-         !alloc_reg.valid & !retire_reg.valid & closable();
+         !alloc_reg.valid & !retire_reg.valid & wait_count = 0 & ready_count = 0 & closable();
 end;
 
 function settled(): boolean;
@@ -515,6 +659,7 @@
   handed: kept_t;
   retire_at: 0..ENTRIES;
   behind_now: boolean;
+  held_now: boolean;
   new_slot: beat_slot_t;
   kb_valid: boolean;
   kb_bank: set_t;
@@ -529,7 +674,19 @@
   retire_slot: beat_slot_t;
   full_at_start: boolean;
   dropped_line: line_t;
-  kept_count: 0..ENTRIES;
+  wait_room: boolean;
+  ready_room: boolean;
+  room: boolean;
+  to_store: boolean;
+  to_wait: boolean;
+  to_ready: boolean;
+  set_held: boolean;
+  lost: boolean;
+  stays: boolean;
+  take_at: 0..WAIT_DEPTH;
+  wait_go: boolean;
+  ready_go: boolean;
+  leaving: kept_t;
 begin
   accept := lk != 0;
   occupancy := queue_count();
@@ -565,10 +722,18 @@
     retire_slot := (buffered() = 0 ? 0 : buffered() - 1);
   end;
   full_at_start := table[ENTRIES-1].st != FREE;
-  kept_count := 0;
-  for p: position_t do
-    if table[p].st = KEPT then kept_count := kept_count + 1; end;
-  end;
+
+  -- a line of the retire's set in the waiting queue, as the cycle began
+  set_held := rt_valid & WAIT_SET & set_waiting(set_of(rt_line));
+
+  -- retire leaves for a queue while both have room and the table holds no kept entry
+  wait_room := wait_count < WAIT_DEPTH;
+  ready_room := ready_count < READY_DEPTH;
+  room := ready_room & (wait_room | !WAIT_FULL_STAYS & !set_held);
+  to_store := rt_valid & STORE & room & !(TABLE_KEPT_FIRST & kept_in_table() > 0);
+  lost := rt_valid & STORE & !room & !FULL_STAYS;
+  stays := rt_valid & !to_store & !lost;
+  if rt_valid & STORE & !room then store_filled := true; end;
 
   -- fence check in cycle 1, without the entry this retire takes out
   fc_fenced := false;
@@ -618,6 +783,22 @@
   end;
   hand_on := ready_at < ENTRIES & kw_take;
 
+  -- otherwise the ready queue's head, else the waiting queue's head once its mark is clear
+  take_at := WAIT_DEPTH;
+  ready_go := false;
+  if kw_take & !hand_on then
+    for q := WAIT_DEPTH-1 to 0 by -1 do
+      if q < wait_count & !(STORE_MARK & waiting[q].behind) & (STORE_IN_ORDER -> q = 0) then
+        take_at := q;
+      end;
+    end;
+    if ready_count > 0 & (READY_FIRST | take_at = WAIT_DEPTH) then
+      ready_go := true;
+      take_at := WAIT_DEPTH;
+    end;
+  end;
+  wait_go := take_at < WAIT_DEPTH;
+
   -- dropped kept entry of the bank whose turn it is
   kb_valid := false;
   undefine kb_bank;
@@ -742,7 +923,14 @@
       if kept_grant[b] then
         assert !writer[b].after_beat | beat_read(b)
           "kept entry written before a beat of its set taken ahead of its retire";
+        undefine writer[b].after_beat;
         assert !row_open(b) "row read while an earlier read of it is not yet written";
+        assert !written[writer[b].id] "retire written twice";
+        assert !((writer[b].queued | ORDER_ALL_WRITES) & earlier_waiting(b, writer[b].id))
+          "kept write ahead of an earlier retire of its set";
+        written[writer[b].id] := true;
+        undefine writer[b].id;
+        undefine writer[b].queued;
         row := dir[b];
         writer[b].fits := !merge_entry(row, kept_entry(writer[b].ln));
         writer[b].held := row;
@@ -762,7 +950,6 @@
         dir[b] := writer[b].held;
         writer[b].st := W_IDLE;
         undefine writer[b].ln;
-        undefine writer[b].after_beat;
         undefine writer[b].fits;
         clear_row(writer[b].held);
       end;
@@ -770,7 +957,6 @@
       if kb_take & kb_bank = b then
         writer[b].st := W_IDLE;
         undefine writer[b].ln;
-        undefine writer[b].after_beat;
         undefine writer[b].fits;
       end;
     end;
@@ -852,6 +1038,8 @@
     writer[s].st := W_READ;
     writer[s].ln := stage.ln;
     writer[s].after_beat := stage.after_beat;
+    writer[s].id := stage.id;
+    writer[s].queued := stage.queued;
     undefine writer[s].fits;
     clear_row(writer[s].held);
   end;
@@ -934,26 +1122,57 @@
     for p: position_t do
       if p != ready_at & table[p].st = KEPT &
          set_of(table[p].ln) = set_of(table[ready_at].ln) & table[p].ln < table[ready_at].ln then
-        assert !(LITERAL_ORDER | !table[p].behind | table[p].order < table[ready_at].order)
+        assert !(LITERAL_ORDER | !table[p].behind | table[p].id < table[ready_at].id)
           "kept entry handed on ahead of a lower line of its set";
       end;
+      if p != ready_at & table[p].st = KEPT &
+         set_of(table[p].ln) = set_of(table[ready_at].ln) then
+        assert !(RETIRE_ORDER & table[p].id < table[ready_at].id)
+          "kept entry handed on ahead of an earlier retire of its set";
+      end;
     end;
   end;
 
-  -- fence table: retire keeps its entry, others of its set wait with it
+  -- lines of one set leave the queues in the order of their retires
+  undefine leaving;
+  leaving.valid := false;
+  if ready_go then
+    leaving.valid := true;
+    leaving.ln := ready_lines[0].ln;
+    leaving.after_beat := ready_lines[0].after_beat;
+    leaving.id := ready_lines[0].id;
+    leaving.queued := true;
+  elsif wait_go then
+    leaving.valid := true;
+    leaving.ln := waiting[take_at].ln;
+    leaving.after_beat := waiting[take_at].after_beat;
+    leaving.id := waiting[take_at].id;
+    leaving.queued := true;
+  end;
+  if leaving.valid then
+    assert !queued_before(set_of(leaving.ln), leaving.id)
+      "line leaves a queue ahead of an earlier retire of its set";
+  end;
+
+  -- mark of a retire: a beat of its set is buffered, or in the table a kept
+  -- entry of its set waits
+  held_now := false;
   behind_now := false;
   undefine new_slot;
   if rt_valid then
     s := set_of(rt_line);
     new_slot := retire_slot;
+    held_now := retire_held & !(merged_valid & merged_slot = new_slot);
     behind_now := (retire_held |
                    (SET_BEHIND & exists p: position_t do
                       table[p].st = KEPT & table[p].behind & set_of(table[p].ln) = s end)) &
                   !(merged_valid & merged_slot = new_slot);
   end;
+
+  -- fence table: retire keeps its entry, others of its set wait with it
   for p: position_t do
     if table[p].st = KEPT & table[p].behind then
-      if rt_valid & SET_BEHIND & set_of(table[p].ln) = set_of(rt_line) then
+      if stays & SET_BEHIND & set_of(table[p].ln) = set_of(rt_line) then
         table[p].behind := behind_now;
         table[p].slot := new_slot;
       elsif merged_valid & table[p].slot = merged_slot then
@@ -962,36 +1181,72 @@
       if !table[p].behind then undefine table[p].slot; end;
     end;
   end;
-  if rt_valid then
+  if stays then
     table[retire_at].st := KEPT;
     table[retire_at].behind := behind_now;
     table[retire_at].after_beat := retire_reg.after_beat;
-    table[retire_at].order := kept_count;
+    table[retire_at].id := retire_reg.id;
     if behind_now then table[retire_at].slot := new_slot; end;
   end;
 
-  -- hand the lowest ready entry on to the stage
+  -- lowest ready entry of the table, else a queue's head, to the stage
   if hand_on then
-    for p: position_t do
-      if table[p].st = KEPT & p != ready_at & table[p].order > table[ready_at].order then
-        table[p].order := table[p].order - 1;
-      end;
-    end;
     handed.valid := true;
     handed.ln := table[ready_at].ln;
     handed.after_beat := table[ready_at].after_beat;
-    table_remove(ready_at);
+    handed.id := table[ready_at].id;
+    handed.queued := false;
+  elsif leaving.valid then
+    handed := leaving;
+    if ready_go then ready_pop(); else wait_remove(take_at); end;
   end;
   if kw_take then
-    if hand_on then
+    if hand_on | leaving.valid then
       stage := handed;
     else
       stage.valid := false;
       undefine stage.ln;
       undefine stage.after_beat;
+      undefine stage.id;
+      undefine stage.queued;
     end;
   end;
 
+  -- waiting marks clear as the row of their beat returns
+  for q: wait_slot_t do
+    if q < wait_count & waiting[q].behind & merged_valid & waiting[q].slot = merged_slot then
+      waiting[q].behind := false;
+      undefine waiting[q].slot;
+    end;
+  end;
+
+  -- retire enters the waiting queue when it is behind or its set waits there
+  -- The waiting queue can be full here only with WAIT_FULL_STAYS undone.
+  to_wait := to_store & (held_now | set_held) & wait_room;
+  to_ready := to_store & !to_wait;
+  if to_wait then
+    waiting[wait_count].ln := rt_line;
+    waiting[wait_count].behind := held_now;
+    if held_now then waiting[wait_count].slot := new_slot; end;
+    waiting[wait_count].after_beat := retire_reg.after_beat;
+    waiting[wait_count].id := retire_reg.id;
+    wait_count := wait_count + 1;
+  end;
+  if to_ready then
+    ready_lines[ready_count].ln := rt_line;
+    ready_lines[ready_count].after_beat := retire_reg.after_beat;
+    ready_lines[ready_count].id := retire_reg.id;
+    ready_count := ready_count + 1;
+  end;
+
+  -- free the entries that leave the table, the higher place first
+  if hand_on & ready_at > retire_at then table_remove(ready_at); end;
+  if to_store | lost then table_remove(retire_at); end;
+  if hand_on & ready_at < retire_at then table_remove(ready_at); end;
+
+  -- forget a full queue once the table holds no kept entry
+  if kept_in_table() = 0 then store_filled := false; end;
+
   -- throttle, then insert the registered allocation
   throttle_last := throttle;
   if alloc_reg.valid then
@@ -1015,11 +1270,14 @@
     retire_reg.ln := rt - 1;
     retire_reg.after_beat := exists j: beat_slot_t do
       j < beats_taken & beat_order[j] = set_of(rt - 1) end;
+    retire_reg.id := retires;
+    retires := retires + 1;
     open_txn[rt - 1] := open_txn[rt - 1] - 1;
     bi_since_retire[rt - 1] := false;
   else
     undefine retire_reg.ln;
     undefine retire_reg.after_beat;
+    undefine retire_reg.id;
   end;
   if al != 0 then open_txn[al - 1] := open_txn[al - 1] + 1; end;
   if take_beat then
@@ -1073,8 +1331,15 @@
     alloc_reg.valid := false;
     undefine alloc_reg.id; undefine alloc_reg.ln;
     retire_reg.valid := false;
-    undefine retire_reg.ln; undefine retire_reg.after_beat;
+    undefine retire_reg.ln; undefine retire_reg.after_beat; undefine retire_reg.id;
     for p: position_t do clear_fence_entry(table[p]); end;
+    for q: wait_slot_t do clear_wait_entry(waiting[q]); end;
+    wait_count := 0;
+    for q: ready_slot_t do clear_ready_entry(ready_lines[q]); end;
+    ready_count := 0;
+    store_filled := false;
+    retires := 0;
+    for r: retire_id_t do written[r] := false; end;
     for l: line_t do
       open_txn[l] := 0;
       fenced_line[l] := false;
@@ -1085,10 +1350,11 @@
     throttle_last := false;
 
     stage.valid := false;
-    undefine stage.ln; undefine stage.after_beat;
+    undefine stage.ln; undefine stage.after_beat; undefine stage.id; undefine stage.queued;
     for b: set_t do
       writer[b].st := W_IDLE;
       undefine writer[b].ln; undefine writer[b].after_beat; undefine writer[b].fits;
+      undefine writer[b].id; undefine writer[b].queued;
       clear_row(writer[b].held);
     end;
     drop_turn := 0;
@@ -1173,6 +1439,7 @@
   assert forall b: set_t do rows_equal(dir[b], expected[b]) end
     "directory differs from the merge rule";
   assert owned() "line of the migrating cluster neither listed nor back-invalidated";
+  assert forall r: retire_id_t do r < retires -> written[r] end "retire never written";
 end;
 
 -- Properties
@@ -1193,3 +1460,17 @@
 
 invariant "directory follows the merge rule once the closing step could end"
   closable() -> forall b: set_t do rows_equal(dir[b], expected[b]) end;
+
+invariant "every retire written once the closing step could end"
+  closable() -> forall r: retire_id_t do r < retires -> written[r] end;
+
+invariant "marks of the waiting queue rise from its head"
+  forall q: wait_slot_t do forall r: wait_slot_t do
+    (q < r & r < wait_count & waiting[q].behind & waiting[r].behind) -> waiting[q].slot <= waiting[r].slot
+  end end;
+
+invariant "table holds a kept entry only after a retire found a queue full"
+  kept_in_table() > 0 -> store_filled;
+
+invariant "fence count is the transactions in flight unless a retire found a queue full"
+  !store_filled -> fence_count() = open_transactions();
