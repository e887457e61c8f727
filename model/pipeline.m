-- Chitose-SDH lookup pipeline, fence table and kept-entry writes

const
  -- bank 0 holds set 0 (lines 0 and 1), bank 1 holds set 1 (line 2)
  SETS: 2;
  LINES: 3;
  WAYS: 2;
  FENCE_DEPTH: 2;
  ENTRIES: 4;
  QUEUE_SIZE: 2;

  -- events offered at the ports in one run, and beats in the stream
  LOOKUPS: 1;
  ALLOCATIONS: 3;
  BEATS: 2;

  -- lines that the home node looks up, allocates and retires (from line 0)
  PORT_LINES: 3;

  -- start states: the set streamed first and the initial rows of both sets
  FIRST_LOW: 1;
  FIRST_HIGH: 1;
  ROW0_LOW: 1;
  ROW0_HIGH: 1;
  ROW1_LOW: 0;
  ROW1_HIGH: 0;

  -- cycles after the last port event by which everything must have drained
  DRAIN: 32;

  -- Rules of the kept-entry path, each of which can be undone to show its
  -- counterexample.
  -- A read at the head of the read queue waits while a writer claims its row.
  KEPT_CLAIM: true;
  -- The kept stage waits while its set is on the inbound engine's row list.
  STAGE_ROW_LIST: true;
  -- The kept stage waits while the crossbar's write queue holds its set.
  STAGE_WRITE_QUEUE: true;
  -- A retire makes the behind entries of its set wait for its own slot.
  SET_BEHIND: true;

  -- Check two kept entries of one set by the row of Where requests meet as
  -- written: the lower line goes first whenever both wait in the table.
  LITERAL_ORDER: false;

type
  set_t: 0..SETS-1;
  line_t: 0..LINES-1;
  way_t: 0..WAYS-1;
  slot_t: 0..QUEUE_SIZE-1;
  beat_slot_t: 0..1;
  id_t: 0..LOOKUPS-1;
  count_t: 0..ENTRIES;
  position_t: 0..ENTRIES-1;
  state_t: 0..3;

  -- no port event, or a line
  port_t: 0..LINES;

  stage_t: record
    valid: boolean;
    id: id_t;
    ln: line_t;
  end;

  -- the request register also carries the expected fence result of a new lookup
  request_t: record
    valid: boolean;
    id: id_t;
    ln: line_t;
    first: boolean;
    expect: boolean;
  end;

  check_t: record
    valid: boolean;
    id: id_t;
    ln: line_t;
    fenced: boolean;
  end;

  slot_entry_t: record
    valid: boolean;
    id: id_t;
    ln: line_t;
    woken: boolean;
  end;

  -- migrating cluster 0, other cluster 1; full is presence 1111
  entry_t: record
    st: state_t;
    ln: line_t;
    cl: 0..1;
    perr: boolean;
    full: boolean;
  end;

  row_t: array [way_t] of entry_t;

  -- the retire register carries whether the set's beat was taken before it
  retire_t: record
    valid: boolean;
    ln: line_t;
    after_beat: boolean;
  end;

  fence_state_t: enum { FREE, ACTIVE, KEPT };

  -- after_beat and order are checks only: the set's beat was taken at the
  -- port before the retire, and the number of kept entries retired earlier
  -- that are still in the table
  fence_entry_t: record
    st: fence_state_t;
    ln: line_t;
    behind: boolean;
    slot: beat_slot_t;
    after_beat: boolean;
    order: 0..ENTRIES-1;
  end;

  kept_t: record
    valid: boolean;
    ln: line_t;
    after_beat: boolean;
  end;

  writer_state_t: enum { W_IDLE, W_READ, W_MERGE, W_WRITE, W_DROP };

  writer_t: record
    st: writer_state_t;
    ln: line_t;
    after_beat: boolean;
    fits: boolean;
    held: row_t;
  end;

  -- where a set's beat is: port register, buffer, engine read register,
  -- crossbar read queue, two return stages, two merge stages, engine write
  -- register, crossbar write queue
  beat_pos_t: enum { B_WAIT, B_PORT, B_BUFFER, B_READ, B_READ_QUEUE, B_RETURN1,
                     B_RETURN2, B_MERGE1, B_MERGE2, B_WRITE, B_WRITE_QUEUE, B_DONE };

  bi_kind_t: enum { BI_NONE, BI_BEAT, BI_KEPT };

var
  -- lookup
  ready: boolean;
  reenter_next: boolean;
  s1: request_t;
  s2: check_t;
  s3: stage_t;
  s4: stage_t;
  queue: array [slot_t] of slot_entry_t;

  -- fence
  alloc_reg: stage_t;
  retire_reg: retire_t;
  table: array [position_t] of fence_entry_t;
  throttle: boolean;
  throttle_last: boolean;

  -- kept stage and writers
  stage: kept_t;
  writer: array [set_t] of writer_t;
  drop_turn: set_t;

  -- inbound engine and crossbar queues
  dir: array [set_t] of row_t;
  beat_order: array [beat_slot_t] of set_t;
  beats_taken: 0..BEATS;
  pos: array [set_t] of beat_pos_t;
  beat_row: array [set_t] of row_t;
  beat_drop: array [set_t] of array [beat_slot_t] of boolean;
  beat_changed: array [set_t] of boolean;
  read_queue: array [slot_t] of set_t;
  read_count: 0..2;
  write_queue: array [slot_t] of set_t;
  write_count: 0..2;

  -- back-invalidates: beats' queue, kept queue, port register
  beat_bi: array [slot_t] of set_t;
  beat_bi_count: 0..2;
  kept_bi: array [slot_t] of line_t;
  kept_bi_count: 0..2;
  kept_turn: boolean;
  bi_kind: bi_kind_t;
  bi_set: set_t;
  bi_line: line_t;

  -- home node and checks
  lookups_left: 0..LOOKUPS;
  allocations_left: 0..ALLOCATIONS;
  open_txn: array [line_t] of 0..ALLOCATIONS;
  answered: array [id_t] of boolean;
  fenced_once: array [id_t] of boolean;
  last_in_order: -1..LOOKUPS-1;
  expected: array [set_t] of row_t;
  fenced_line: array [line_t] of boolean;
  bi_since_retire: array [line_t] of boolean;
  bi_ever: array [line_t] of boolean;
  quiet: 0..DRAIN;

-- Helpers

function set_of(l: line_t): set_t;
begin
  return (l < 2 ? 0 : 1);
end;

-- the cluster's image: set 0 holds lines 0 (slot 0) and 1 (slot 1), set 1 line 2
function beat_has(s: set_t; k: beat_slot_t): boolean;
begin
  return s = 0 | k = 0;
end;

function beat_line(s: set_t; k: beat_slot_t): line_t;
begin
  return (s = 0 ? k : 2);
end;

function beat_entry(s: set_t; k: beat_slot_t): entry_t;
var e: entry_t;
begin
  e.cl := 0;
  e.perr := false;
  e.full := false;
  e.ln := beat_line(s, k);
  e.st := (s = 1 ? 2 : (k = 0 ? 3 : 1));
  return e;
end;

function kept_entry(l: line_t): entry_t;
var e: entry_t;
begin
  e.st := 3;
  e.ln := l;
  e.cl := 0;
  e.perr := false;
  e.full := true;
  return e;
end;

function entry_free(e: entry_t): boolean;
begin
  return e.st = 0 & !e.perr;
end;

procedure clear_entry(var e: entry_t);
begin
  e.st := 0;
  e.perr := false;
  e.full := false;
  undefine e.ln;
  undefine e.cl;
end;

procedure clear_row(var r: row_t);
begin
  for w: way_t do clear_entry(r[w]); end;
end;

function rows_equal(a: row_t; b: row_t): boolean;
begin
  return forall w: way_t do
    a[w].st = b[w].st & a[w].perr = b[w].perr &
    (a[w].st != 0 | a[w].perr ->
      a[w].ln = b[w].ln & a[w].cl = b[w].cl & a[w].full = b[w].full)
  end;
end;

-- merge one entry into a row by the merge rule, true when it is dropped
function merge_entry(var row: row_t; e: entry_t): boolean;
begin
  if e.st = 0 then return false; end;
  if e.cl != 0 then return false; end;
  if !e.perr then
    for w: way_t do
      if !row[w].perr & row[w].st != 0 & row[w].ln = e.ln & row[w].cl = e.cl then
        if e.st > row[w].st then row[w].st := e.st; end;
        row[w].full := row[w].full | e.full;
        return false;
      end;
    end;
  end;
  for w: way_t do
    if entry_free(row[w]) then
      row[w] := e;
      return false;
    end;
  end;
  return true;
end;

function table_count(): count_t;
var n: count_t;
begin
  n := 0;
  for p: position_t do
    if table[p].st != FREE then n := n + 1; end;
  end;
  return n;
end;

function fence_count(): 0..ENTRIES+1;
begin
  return table_count() + (alloc_reg.valid ? 1 : 0);
end;

function active_count(l: line_t): count_t;
var n: count_t;
begin
  n := 0;
  for p: position_t do
    if table[p].st = ACTIVE & table[p].ln = l then n := n + 1; end;
  end;
  return n;
end;

procedure clear_fence_entry(var e: fence_entry_t);
begin
  e.st := FREE;
  e.behind := false;
  undefine e.ln;
  undefine e.slot;
  undefine e.after_beat;
  undefine e.order;
end;

-- place a new ACTIVE entry above every entry of a lower or equal line
procedure table_insert(l: line_t);
var at: 0..ENTRIES;
begin
  at := 0;
  for p: position_t do
    if table[p].st != FREE & table[p].ln <= l then at := p + 1; end;
  end;
  assert at < ENTRIES "fence table position out of range";
  for p := ENTRIES-1 to 1 by -1 do
    if p > at then table[p] := table[p-1]; end;
  end;
  clear_fence_entry(table[at]);
  table[at].st := ACTIVE;
  table[at].ln := l;
end;

procedure table_remove(at: position_t);
begin
  for p: position_t do
    if p >= at & p < ENTRIES-1 then table[p] := table[p+1]; end;
  end;
  clear_fence_entry(table[ENTRIES-1]);
end;

function queue_count(): 0..QUEUE_SIZE;
var n: 0..QUEUE_SIZE;
begin
  n := 0;
  for q: slot_t do
    if queue[q].valid then n := n + 1; end;
  end;
  return n;
end;

function any_woken(): boolean;
begin
  return exists q: slot_t do queue[q].valid & queue[q].woken end;
end;

-- the set is on the inbound engine's row list
function listed(s: set_t): boolean;
begin
  return pos[s] = B_READ | pos[s] = B_READ_QUEUE | pos[s] = B_RETURN1 | pos[s] = B_RETURN2 |
         pos[s] = B_MERGE1 | pos[s] = B_MERGE2 | pos[s] = B_WRITE;
end;

function write_queued(s: set_t): boolean;
begin
  return exists q: slot_t do q < write_count & write_queue[q] = s end;
end;

function claimed(s: set_t): boolean;
begin
  return writer[s].st = W_READ | writer[s].st = W_MERGE | writer[s].st = W_WRITE;
end;

-- the set has been read for a write that has not reached the SRAM yet
function row_open(s: set_t): boolean;
begin
  return pos[s] = B_RETURN1 | pos[s] = B_RETURN2 | pos[s] = B_MERGE1 | pos[s] = B_MERGE2 |
         pos[s] = B_WRITE | pos[s] = B_WRITE_QUEUE |
         writer[s].st = W_MERGE | writer[s].st = W_WRITE;
end;

-- count the buffered beats, the newest of which sits in the last slot
function buffered(): 0..BEATS;
var n: 0..BEATS;
begin
  n := 0;
  for k: beat_slot_t do
    if k < beats_taken then
      if pos[beat_order[k]] != B_PORT then n := n + 1; end;
    end;
  end;
  return n;
end;

-- a beat of the set is in the buffer and its row has not returned
function slot_held(s: set_t): boolean;
begin
  return pos[s] = B_BUFFER | pos[s] = B_READ | pos[s] = B_READ_QUEUE |
         pos[s] = B_RETURN1 | pos[s] = B_RETURN2;
end;

-- the set's beat has been read for its merge
function beat_read(s: set_t): boolean;
begin
  return pos[s] = B_RETURN1 | pos[s] = B_RETURN2 | pos[s] = B_MERGE1 | pos[s] = B_MERGE2 |
         pos[s] = B_WRITE | pos[s] = B_WRITE_QUEUE | pos[s] = B_DONE;
end;

function stream_slot(s: set_t): beat_slot_t;
begin
  return (beat_order[0] = s ? 0 : 1);
end;

function kept_idle(): boolean;
begin
  return !stage.valid & forall s: set_t do writer[s].st = W_IDLE end;
end;

function engine_idle(): boolean;
begin
  return beats_taken = BEATS & forall s: set_t do pos[s] = B_DONE | pos[s] = B_WAIT end &
         read_count = 0 & write_count = 0;
end;

function bi_idle(): boolean;
begin
  return beat_bi_count = 0 & kept_bi_count = 0 & bi_kind = BI_NONE;
end;

-- the closing step could end: every beat written, the table, the stage and
-- the writers empty and every back-invalidate accepted
function closable(): boolean;
begin
  return engine_idle() & fence_count() = 0 & kept_idle() & bi_idle();
end;

-- the directory shows line l for the migrating cluster, or a parity error
-- makes lookups report every core
function covered(l: line_t; need_full: boolean): boolean;
begin
  return exists w: way_t do
    dir[set_of(l)][w].perr |
    (dir[set_of(l)][w].st != 0 & dir[set_of(l)][w].cl = 0 & dir[set_of(l)][w].ln = l &
     (need_full -> dir[set_of(l)][w].full))
  end;
end;

function owned(): boolean;
begin
  return forall l: line_t do
    (stream_slot(set_of(l)) < BEATS -> (covered(l, false) | bi_ever[l])) &
    (fenced_line[l] -> (covered(l, true) | bi_since_retire[l]))
  end;
end;

function drained(): boolean;
begin
  return queue_count() = 0 & !s1.valid & !s2.valid & !s3.valid & !s4.valid &
         !alloc_reg.valid & !retire_reg.valid & closable();
end;

function settled(): boolean;
begin
  return lookups_left = 0 & allocations_left = 0 & beats_taken = BEATS &
         forall l: line_t do open_txn[l] = 0 end;
end;

-- One clk cycle. Port inputs: lookup, allocation and retire (0 none, else
-- line + 1), whether the next inbound beat is taken, whether bi_ready is high.
procedure cycle(lk: port_t; al: port_t; rt: port_t; take_beat: boolean; bi_ready: boolean);
var
  accept: boolean;
  rt_valid: boolean;
  rt_line: line_t;
  fc_fenced: boolean;
  n_s1: request_t;
  n_s2: check_t;
  n_s3: stage_t;
  n_s4: stage_t;
  in_flight: 0..QUEUE_SIZE+4;
  entering_woken: boolean;
  placed: boolean;
  spec_open: 0..ALLOCATIONS;
  occupancy: 0..QUEUE_SIZE;
  lookup_bank: array [set_t] of boolean;
  write_mine: array [set_t] of boolean;
  read_mine: array [set_t] of boolean;
  kept_grant: array [set_t] of boolean;
  read_offer: boolean;
  read_pop: boolean;
  write_pop: boolean;
  row: row_t;
  dropped: boolean;
  s: set_t;
  merged_valid: boolean;
  merged_slot: beat_slot_t;
  front: 0..SETS;
  hd_fenced: boolean;
  ready_at: 0..ENTRIES;
  stage_go: boolean;
  kw_take: boolean;
  hand_on: boolean;
  handed: kept_t;
  retire_at: 0..ENTRIES;
  behind_now: boolean;
  new_slot: beat_slot_t;
  kb_valid: boolean;
  kb_bank: set_t;
  kb_take: boolean;
  bi_make: boolean;
  bi_load: boolean;
  send_kept: boolean;
  send_queue: boolean;
  send_merge: boolean;
  make_set: set_t;
  retire_held: boolean;
  retire_slot: beat_slot_t;
  full_at_start: boolean;
  dropped_line: line_t;
  kept_count: 0..ENTRIES;
begin
  accept := lk != 0;
  occupancy := queue_count();

  -- response in cycle 4
  if s4.valid then
    assert !answered[s4.id] "lookup answered twice";
    answered[s4.id] := true;
    if !fenced_once[s4.id] then
      assert s4.id > last_in_order "unfenced lookups answered out of order";
      last_in_order := s4.id;
    end;
  end;

  -- retire found by equality, lowest active entry of its line
  rt_valid := false;
  undefine rt_line;
  retire_at := ENTRIES;
  if retire_reg.valid then
    assert active_count(retire_reg.ln) > 0 "retire matches no active entry";
    rt_valid := true;
    rt_line := retire_reg.ln;
    for p := ENTRIES-1 to 0 by -1 do
      if table[p].st = ACTIVE & table[p].ln = rt_line then retire_at := p; end;
    end;
  end;

  -- retire compare against the buffer, before anything moves
  retire_held := false;
  undefine retire_slot;
  if rt_valid then
    retire_held := slot_held(set_of(rt_line));
    retire_slot := (buffered() = 0 ? 0 : buffered() - 1);
  end;
  full_at_start := table[ENTRIES-1].st != FREE;
  kept_count := 0;
  for p: position_t do
    if table[p].st = KEPT then kept_count := kept_count + 1; end;
  end;

  -- fence check in cycle 1, without the entry this retire takes out
  fc_fenced := false;
  if s1.valid then
    fc_fenced := active_count(s1.ln) > (rt_valid & rt_line = s1.ln ? 1 : 0);
    if s1.first then
      assert fc_fenced = s1.expect "fence check disagrees with the port timing";
    end;
  end;

  -- bank requests: lookup in cycle 1, heads of the write and read queues
  for b: set_t do
    lookup_bank[b] := s1.valid & set_of(s1.ln) = b;
    write_mine[b] := write_count > 0 & write_queue[0] = b;
  end;
  read_offer := read_count > 0 &
                !(write_count = 2 & write_queue[1] = read_queue[0]) &
                !(KEPT_CLAIM & claimed(read_queue[0]));
  for b: set_t do
    read_mine[b] := read_offer & read_queue[0] = b;
    kept_grant[b] := (writer[b].st = W_READ | writer[b].st = W_WRITE) &
                     !read_mine[b] & !write_mine[b] & !lookup_bank[b];
  end;
  write_pop := write_count > 0 & !lookup_bank[write_queue[0]];
  read_pop := read_offer & !write_mine[read_queue[0]] & !lookup_bank[read_queue[0]];

  -- row returned for the merge in this cycle
  merged_valid := false;
  undefine merged_slot;
  for b: set_t do
    if pos[b] = B_RETURN2 then
      merged_valid := true;
      merged_slot := stream_slot(b);
    end;
  end;

  -- kept stage goes on to its slice
  stage_go := stage.valid & writer[set_of(stage.ln)].st = W_IDLE &
              !(STAGE_ROW_LIST & listed(set_of(stage.ln))) &
              !(STAGE_WRITE_QUEUE & write_queued(set_of(stage.ln)));
  kw_take := !stage.valid | stage_go;

  -- lowest ready entry of the table
  ready_at := ENTRIES;
  for p := ENTRIES-1 to 0 by -1 do
    if table[p].st = KEPT & !table[p].behind then ready_at := p; end;
  end;
  hand_on := ready_at < ENTRIES & kw_take;

  -- dropped kept entry of the bank whose turn it is
  kb_valid := false;
  undefine kb_bank;
  undefine dropped_line;
  for step := SETS-1 to 0 by -1 do
    if writer[(drop_turn + step) % SETS].st = W_DROP then
      kb_valid := true;
      kb_bank := (drop_turn + step) % SETS;
    end;
  end;
  kb_take := kb_valid & kept_bi_count < 2;
  if kb_valid then dropped_line := writer[kb_bank].ln; end;

  -- beat whose drops leave the merge in this cycle
  bi_make := false;
  undefine make_set;
  for b: set_t do
    if pos[b] = B_MERGE2 & exists j: beat_slot_t do beat_drop[b][j] end then
      bi_make := true;
      make_set := b;
    end;
  end;

  -- wake queued lookups of the retired line
  if rt_valid then
    for q: slot_t do
      if queue[q].valid & queue[q].ln = rt_line then queue[q].woken := true; end;
    end;
  end;

  -- woken lookup re-enters at cycle 1
  n_s1.valid := false;
  if reenter_next then
    for q: slot_t do
      if !n_s1.valid & queue[q].valid & queue[q].woken then
        n_s1.valid := true;
        n_s1.id := queue[q].id;
        n_s1.ln := queue[q].ln;
        n_s1.first := false;
        undefine n_s1.expect;
        queue[q].valid := false;
        undefine queue[q].id;
        undefine queue[q].ln;
        undefine queue[q].woken;
      end;
    end;
    assert n_s1.valid "re-entry announced without a woken lookup";
  end;

  -- fenced lookup enters the queue in cycle 2
  if s2.valid & s2.fenced then
    entering_woken := rt_valid & rt_line = s2.ln;
    placed := false;
    for q: slot_t do
      if !placed & !queue[q].valid then
        queue[q].valid := true;
        queue[q].id := s2.id;
        queue[q].ln := s2.ln;
        queue[q].woken := entering_woken;
        placed := true;
      end;
    end;
    assert placed "replay queue overflow";
  end;

  -- accept at the port
  if accept then
    assert ready "lookup accepted while ready is low";
    assert !n_s1.valid "accept collides with a re-entry";
    spec_open := open_txn[lk - 1];
    if rt = lk then spec_open := spec_open - 1; end;
    n_s1.valid := true;
    n_s1.id := LOOKUPS - lookups_left;
    n_s1.ln := lk - 1;
    n_s1.first := true;
    n_s1.expect := spec_open > 0;
    lookups_left := lookups_left - 1;
  end;
  if !n_s1.valid then
    undefine n_s1.id;
    undefine n_s1.ln;
    undefine n_s1.first;
    undefine n_s1.expect;
  end;

  -- cycles 2 to 4
  n_s2.valid := s1.valid;
  if s1.valid then
    n_s2.id := s1.id;
    n_s2.ln := s1.ln;
    n_s2.fenced := fc_fenced;
    if fc_fenced then fenced_once[s1.id] := true; end;
  else
    undefine n_s2.id;
    undefine n_s2.ln;
    undefine n_s2.fenced;
  end;
  n_s3.valid := s2.valid & !s2.fenced;
  if n_s3.valid then
    n_s3.id := s2.id;
    n_s3.ln := s2.ln;
  else
    undefine n_s3.id;
    undefine n_s3.ln;
  end;
  n_s4 := s3;

  -- ready rule and re-entry announcement
  in_flight := occupancy;
  if accept then in_flight := in_flight + 1; end;
  if s1.valid then in_flight := in_flight + 1; end;
  if s2.valid then in_flight := in_flight + 1; end;
  reenter_next := any_woken();
  ready := !reenter_next & in_flight + 1 <= QUEUE_SIZE;

  -- step the writers in the slices
  -- They step before the engine, so that their read checks see the engine
  -- as the cycle began.
  for b: set_t do
    switch writer[b].st
    case W_READ:
      if kept_grant[b] then
        assert !writer[b].after_beat | beat_read(b)
          "kept entry written before a beat of its set taken ahead of its retire";
        assert !row_open(b) "row read while an earlier read of it is not yet written";
        row := dir[b];
        writer[b].fits := !merge_entry(row, kept_entry(writer[b].ln));
        writer[b].held := row;
        dropped := merge_entry(expected[b], kept_entry(writer[b].ln));
        writer[b].st := W_MERGE;
      end;
    case W_MERGE:
      if writer[b].fits then
        writer[b].st := W_WRITE;
      else
        writer[b].st := W_DROP;
        clear_row(writer[b].held);
      end;
    case W_WRITE:
      if kept_grant[b] then
        assert rows_equal(writer[b].held, expected[b]) "kept write differs from the merge rule";
        dir[b] := writer[b].held;
        writer[b].st := W_IDLE;
        undefine writer[b].ln;
        undefine writer[b].after_beat;
        undefine writer[b].fits;
        clear_row(writer[b].held);
      end;
    case W_DROP:
      if kb_take & kb_bank = b then
        writer[b].st := W_IDLE;
        undefine writer[b].ln;
        undefine writer[b].after_beat;
        undefine writer[b].fits;
      end;
    end;
  end;
  if kb_take then drop_turn := (kb_bank + 1) % SETS; end;

  -- engine write reaches the SRAM
  if write_pop then
    s := write_queue[0];
    assert rows_equal(beat_row[s], expected[s]) "beat write differs from the merge rule";
    dir[s] := beat_row[s];
    clear_row(beat_row[s]);
    pos[s] := B_DONE;
    if write_count = 2 then write_queue[0] := write_queue[1]; else undefine write_queue[0]; end;
    undefine write_queue[1];
    write_count := write_count - 1;
  end;

  -- beat pipeline behind the read, oldest stage first
  for b: set_t do
    switch pos[b]
    case B_WRITE:
      assert write_count < 2 "crossbar write queue overflow";
      write_queue[write_count] := b;
      write_count := write_count + 1;
      pos[b] := B_WRITE_QUEUE;
    case B_MERGE2:
      if beat_changed[b] then
        pos[b] := B_WRITE;
      else
        pos[b] := B_DONE;
        clear_row(beat_row[b]);
      end;
    case B_MERGE1:
      pos[b] := B_MERGE2;
    case B_RETURN2:
      pos[b] := B_MERGE1;
    case B_RETURN1:
      pos[b] := B_RETURN2;
    end;
  end;

  -- engine read: the row is merged with the beat as it is read
  if read_pop then
    s := read_queue[0];
    assert !row_open(s) "row read while an earlier read of it is not yet written";
    row := dir[s];
    beat_changed[s] := false;
    for j: beat_slot_t do
      beat_drop[s][j] := false;
      if beat_has(s, j) then
        beat_drop[s][j] := merge_entry(row, beat_entry(s, j));
        if !beat_drop[s][j] then beat_changed[s] := true; end;
      end;
    end;
    beat_row[s] := row;
    for j: beat_slot_t do
      if beat_has(s, j) then dropped := merge_entry(expected[s], beat_entry(s, j)); end;
    end;
    pos[s] := B_RETURN1;
    if read_count = 2 then read_queue[0] := read_queue[1]; else undefine read_queue[0]; end;
    undefine read_queue[1];
    read_count := read_count - 1;
  end;

  -- engine read register pushes into the crossbar read queue
  for b: set_t do
    if pos[b] = B_READ then
      assert read_count < 2 "crossbar read queue overflow";
      read_queue[read_count] := b;
      read_count := read_count + 1;
      pos[b] := B_READ_QUEUE;
    end;
  end;

  -- stage loads the writer of its set
  if stage_go then
    s := set_of(stage.ln);
    writer[s].st := W_READ;
    writer[s].ln := stage.ln;
    writer[s].after_beat := stage.after_beat;
    undefine writer[s].fits;
    clear_row(writer[s].held);
  end;

  -- merge head: the oldest buffered beat passes unless its set is fenced
  front := SETS;
  for j := SETS-1 to 0 by -1 do
    if j < beats_taken & pos[beat_order[j]] = B_BUFFER then front := j; end;
  end;
  if front < SETS then
    s := beat_order[front];
    hd_fenced := (alloc_reg.valid & set_of(alloc_reg.ln) = s) |
                 exists p: position_t do table[p].st = ACTIVE & set_of(table[p].ln) = s end;
    if !hd_fenced then
      assert forall l: line_t do set_of(l) = s -> open_txn[l] = 0 end
        "job passes the head while its set is fenced";
      pos[s] := B_READ;
    end;
  end;

  -- port register writes the buffer
  for b: set_t do
    if pos[b] = B_PORT then pos[b] := B_BUFFER; end;
  end;

  -- back-invalidate port: accepted transfer, then the next load
  bi_load := bi_kind = BI_NONE | bi_ready;
  if bi_kind != BI_NONE & bi_ready then
    if bi_kind = BI_KEPT then
      bi_since_retire[bi_line] := true;
      bi_ever[bi_line] := true;
    else
      for j: beat_slot_t do
        if beat_has(bi_set, j) then
          if beat_drop[bi_set][j] then
            bi_since_retire[beat_line(bi_set, j)] := true;
            bi_ever[beat_line(bi_set, j)] := true;
          end;
        end;
      end;
    end;
  end;
  send_kept := kept_bi_count > 0 & (!(beat_bi_count != 0 | bi_make) | kept_turn);
  send_queue := !send_kept & beat_bi_count != 0;
  send_merge := !send_kept & bi_make & beat_bi_count = 0;
  if bi_load then
    if send_kept | send_queue | send_merge then kept_turn := !send_kept; end;
    bi_kind := BI_NONE;
    undefine bi_set;
    undefine bi_line;
    if send_kept then
      bi_kind := BI_KEPT;
      bi_line := kept_bi[0];
      if kept_bi_count = 2 then kept_bi[0] := kept_bi[1]; else undefine kept_bi[0]; end;
      undefine kept_bi[1];
      kept_bi_count := kept_bi_count - 1;
    elsif send_queue then
      bi_kind := BI_BEAT;
      bi_set := beat_bi[0];
      if beat_bi_count = 2 then beat_bi[0] := beat_bi[1]; else undefine beat_bi[0]; end;
      undefine beat_bi[1];
      beat_bi_count := beat_bi_count - 1;
    elsif send_merge then
      bi_kind := BI_BEAT;
      bi_set := make_set;
    end;
  end;
  if bi_make & !(bi_load & send_merge) then
    assert beat_bi_count < 2 "beat back-invalidate queue overflow";
    beat_bi[beat_bi_count] := make_set;
    beat_bi_count := beat_bi_count + 1;
  end;
  if kb_take then
    kept_bi[kept_bi_count] := dropped_line;
    kept_bi_count := kept_bi_count + 1;
  end;

  -- order of two kept entries of one set, judged on the table as it stood
  if hand_on then
    for p: position_t do
      if p != ready_at & table[p].st = KEPT &
         set_of(table[p].ln) = set_of(table[ready_at].ln) & table[p].ln < table[ready_at].ln then
        assert !(LITERAL_ORDER | !table[p].behind | table[p].order < table[ready_at].order)
          "kept entry handed on ahead of a lower line of its set";
      end;
    end;
  end;

  -- fence table: retire keeps its entry, others of its set wait with it
  behind_now := false;
  undefine new_slot;
  if rt_valid then
    s := set_of(rt_line);
    new_slot := retire_slot;
    behind_now := (retire_held |
                   (SET_BEHIND & exists p: position_t do
                      table[p].st = KEPT & table[p].behind & set_of(table[p].ln) = s end)) &
                  !(merged_valid & merged_slot = new_slot);
  end;
  for p: position_t do
    if table[p].st = KEPT & table[p].behind then
      if rt_valid & SET_BEHIND & set_of(table[p].ln) = set_of(rt_line) then
        table[p].behind := behind_now;
        table[p].slot := new_slot;
      elsif merged_valid & table[p].slot = merged_slot then
        table[p].behind := false;
      end;
      if !table[p].behind then undefine table[p].slot; end;
    end;
  end;
  if rt_valid then
    table[retire_at].st := KEPT;
    table[retire_at].behind := behind_now;
    table[retire_at].after_beat := retire_reg.after_beat;
    table[retire_at].order := kept_count;
    if behind_now then table[retire_at].slot := new_slot; end;
  end;

  -- hand the lowest ready entry on to the stage
  if hand_on then
    for p: position_t do
      if table[p].st = KEPT & p != ready_at & table[p].order > table[ready_at].order then
        table[p].order := table[p].order - 1;
      end;
    end;
    handed.valid := true;
    handed.ln := table[ready_at].ln;
    handed.after_beat := table[ready_at].after_beat;
    table_remove(ready_at);
  end;
  if kw_take then
    if hand_on then
      stage := handed;
    else
      stage.valid := false;
      undefine stage.ln;
      undefine stage.after_beat;
    end;
  end;

  -- throttle, then insert the registered allocation
  throttle_last := throttle;
  if alloc_reg.valid then
    assert !full_at_start "allocation into a full fence table";
    table_insert(alloc_reg.ln);
  end;
  throttle := table_count() >= FENCE_DEPTH;

  -- port registers
  alloc_reg.valid := al != 0;
  if al != 0 then
    alloc_reg.ln := al - 1;
    allocations_left := allocations_left - 1;
    fenced_line[al - 1] := true;
    bi_since_retire[al - 1] := false;
  else
    undefine alloc_reg.ln;
  end;
  retire_reg.valid := rt != 0;
  if rt != 0 then
    retire_reg.ln := rt - 1;
    retire_reg.after_beat := exists j: beat_slot_t do
      j < beats_taken & beat_order[j] = set_of(rt - 1) end;
    open_txn[rt - 1] := open_txn[rt - 1] - 1;
    bi_since_retire[rt - 1] := false;
  else
    undefine retire_reg.ln;
    undefine retire_reg.after_beat;
  end;
  if al != 0 then open_txn[al - 1] := open_txn[al - 1] + 1; end;
  if take_beat then
    pos[beat_order[beats_taken]] := B_PORT;
    beats_taken := beats_taken + 1;
  end;

  s1 := n_s1;
  s2 := n_s2;
  s3 := n_s3;
  s4 := n_s4;

  -- forget a merged beat once its back-invalidate has left
  for b: set_t do
    if pos[b] = B_DONE & !(bi_kind = BI_BEAT & bi_set = b) &
       !(exists q: slot_t do q < beat_bi_count & beat_bi[q] = b end) then
      for j: beat_slot_t do undefine beat_drop[b][j]; end;
    end;
    if pos[b] = B_DONE | pos[b] = B_WRITE | pos[b] = B_WRITE_QUEUE then
      undefine beat_changed[b];
    end;
  end;

  -- count the cycles after the last port event, until everything is empty
  if settled() & lk = 0 & al = 0 & rt = 0 & !drained() then
    assert quiet < DRAIN "not drained in time after the last port event";
    quiet := quiet + 1;
  else
    quiet := 0;
  end;
end;

-- Start state, one per beat order and pair of initial rows

ruleset first_set: FIRST_LOW..FIRST_HIGH; init0: ROW0_LOW..ROW0_HIGH; init1: ROW1_LOW..ROW1_HIGH do
  startstate "after reset"
    ready := true;
    reenter_next := false;
    s1.valid := false;
    undefine s1.id; undefine s1.ln; undefine s1.first; undefine s1.expect;
    s2.valid := false;
    undefine s2.id; undefine s2.ln; undefine s2.fenced;
    s3.valid := false;
    undefine s3.id; undefine s3.ln;
    s4.valid := false;
    undefine s4.id; undefine s4.ln;
    for q: slot_t do
      queue[q].valid := false;
      undefine queue[q].id; undefine queue[q].ln; undefine queue[q].woken;
    end;
    alloc_reg.valid := false;
    undefine alloc_reg.id; undefine alloc_reg.ln;
    retire_reg.valid := false;
    undefine retire_reg.ln; undefine retire_reg.after_beat;
    for p: position_t do clear_fence_entry(table[p]); end;
    for l: line_t do
      open_txn[l] := 0;
      fenced_line[l] := false;
      bi_since_retire[l] := false;
      bi_ever[l] := false;
    end;
    throttle := false;
    throttle_last := false;

    stage.valid := false;
    undefine stage.ln; undefine stage.after_beat;
    for b: set_t do
      writer[b].st := W_IDLE;
      undefine writer[b].ln; undefine writer[b].after_beat; undefine writer[b].fits;
      clear_row(writer[b].held);
    end;
    drop_turn := 0;

    -- set 0 starts empty, with one or two ways of the other cluster, with a
    -- parity error or with a way of the migrating cluster; set 1 starts
    -- empty or full of the other cluster
    for b: set_t do clear_row(dir[b]); end;
    switch init0
    case 1:
      dir[0][0].st := 2; dir[0][0].ln := 0; dir[0][0].cl := 1;
    case 2:
      dir[0][0].st := 2; dir[0][0].ln := 0; dir[0][0].cl := 1;
      dir[0][1].st := 1; dir[0][1].ln := 1; dir[0][1].cl := 1;
    case 3:
      dir[0][0].st := 1; dir[0][0].perr := true; dir[0][0].ln := 1; dir[0][0].cl := 1;
    case 4:
      dir[0][1].st := 1; dir[0][1].ln := 0; dir[0][1].cl := 0;
    end;
    if init1 = 1 then
      for w: way_t do
        dir[1][w].st := 1; dir[1][w].ln := 2; dir[1][w].cl := 1;
      end;
    end;
    expected := dir;

    -- stream order of the two beats
    beat_order[0] := first_set;
    beat_order[1] := 1 - first_set;
    beats_taken := 0;
    for b: set_t do
      pos[b] := B_WAIT;
      clear_row(beat_row[b]);
      for j: beat_slot_t do undefine beat_drop[b][j]; end;
      undefine beat_changed[b];
    end;
    for q: slot_t do
      undefine read_queue[q];
      undefine write_queue[q];
      undefine beat_bi[q];
      undefine kept_bi[q];
    end;
    read_count := 0;
    write_count := 0;
    beat_bi_count := 0;
    kept_bi_count := 0;
    kept_turn := false;
    bi_kind := BI_NONE;
    undefine bi_set;
    undefine bi_line;

    lookups_left := LOOKUPS;
    allocations_left := ALLOCATIONS;
    for i: id_t do
      answered[i] := false;
      fenced_once[i] := false;
    end;
    last_in_order := -1;
    quiet := 0;
  end;
end;

-- One rule per combination of port inputs

ruleset lk: port_t; al: port_t; rt: port_t; take_beat: boolean; bi_ready: boolean do
  rule "clk"
    !(settled() & drained()) &
    (lk != 0 -> ready & lookups_left > 0 & lk <= PORT_LINES) &
    (al != 0 -> !throttle_last & allocations_left > 0 & al <= PORT_LINES) &
    (rt != 0 -> open_txn[rt - 1] > 0) &
    (take_beat -> beats_taken < BEATS) &
    (!bi_ready -> bi_kind != BI_NONE & !settled())
  ==>
    cycle(lk, al, rt, take_beat, bi_ready);
  end;
end;

rule "drained"
  settled() & drained()
==>
  assert forall i: id_t do answered[i] end "lookup never answered";
  assert forall b: set_t do rows_equal(dir[b], expected[b]) end
    "directory differs from the merge rule";
  assert owned() "line of the migrating cluster neither listed nor back-invalidated";
end;

-- Properties

invariant "queued lookup keeps an active entry of its line"
  forall q: slot_t do
    (queue[q].valid & !queue[q].woken) -> active_count(queue[q].ln) > 0
  end;

invariant "fenced lookup entering the queue keeps an active entry"
  (s2.valid & s2.fenced) -> active_count(s2.ln) > 0;

invariant "fence table within its size"
  fence_count() <= ENTRIES;

invariant "line of the migrating cluster listed or back-invalidated once the closing step could end"
  closable() -> owned();

invariant "directory follows the merge rule once the closing step could end"
  closable() -> forall b: set_t do rows_equal(dir[b], expected[b]) end;
