// Chitose-SDH reference model

`timescale 1ns/1ps

package sdh_ref_pkg;

  localparam int SETS = 2048;
  localparam int REPLAY_DEPTH = 8;

  localparam int AWAKE = 0;
  localparam int MIGRATING_IN = 1;
  localparam int RESIDENT = 2;
  localparam int MIGRATING_OUT = 3;

  localparam int CMD_START_IN = 1;
  localparam int CMD_START_OUT = 2;
  localparam int CMD_COMMIT = 3;
  localparam int CMD_INVALIDATE_SET = 4;
  localparam int CMD_CLEAR_ERRORS = 5;

  localparam int NO_MIGRATION = 0;
  localparam int INBOUND = 1;
  localparam int OUTBOUND = 2;

  // A fenced lookup must be answered this many cycles after its line was last cleared.
  localparam longint REPLAY_LIMIT = 64;

  // STATUS is renewed every six or seven hclk cycles, so a read shows the clk domain as it was at most
  // 12 hclk cycles earlier.
  localparam longint STATUS_AGE = 48;

  // Orders of the writes into one set that the model follows at most.
  localparam int ORDER_LIMIT = 720;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  typedef bit [127:0] row_list_t[$];

  typedef struct {
    bit         rst_n;
    bit         lk_req_valid;
    bit         lk_req_ready;
    bit [39:0]  lk_req_addr;
    bit [7:0]   lk_req_txid;
    bit         lk_rsp_valid;
    bit [7:0]   lk_rsp_txid;
    bit         lk_rsp_hit;
    bit [11:0]  lk_rsp_core_mask;
    bit [2:0]   lk_rsp_wake;
    bit         fn_alloc_valid;
    bit [33:0]  fn_alloc_addr;
    bit         fn_retire_valid;
    bit [33:0]  fn_retire_addr;
    bit         fn_throttle;
    bit         mi_valid;
    bit         mi_ready;
    bit [127:0] mi_data;
    bit [10:0]  mi_index;
    bit         mi_last;
    bit         mo_valid;
    bit         mo_ready;
    bit [127:0] mo_data;
    bit [10:0]  mo_index;
    bit         mo_last;
    bit         bi_valid;
    bit         bi_ready;
    bit [127:0] bi_data;
    bit [10:0]  bi_index;
  } sdh_ports_t;

  typedef struct {
    bit [127:0] data;
    bit [10:0]  index;
    bit         last;
  } sdh_beat_t;

  // entry fields
  function automatic bit [31:0] make_entry(bit [22:0] tag, bit [1:0] state, bit [1:0] cluster, bit [3:0] presence);
    bit [30:0] body;
    body = {tag, state, cluster, presence};
    return {^body, body};
  endfunction

  function automatic bit parity_error(bit [31:0] entry);
    return ^entry;
  endfunction

  function automatic bit [22:0] entry_tag(bit [31:0] entry);
    return entry[30:8];
  endfunction

  function automatic bit [1:0] entry_state(bit [31:0] entry);
    return entry[7:6];
  endfunction

  function automatic bit [1:0] entry_cluster(bit [31:0] entry);
    return entry[5:4];
  endfunction

  function automatic bit [3:0] entry_presence(bit [31:0] entry);
    return entry[3:0];
  endfunction

  function automatic bit [10:0] line_set(bit [33:0] line);
    return line[10:0];
  endfunction

  function automatic bit [22:0] line_tag(bit [33:0] line);
    return line[33:11];
  endfunction

  function automatic bit [33:0] make_line(bit [22:0] tag, bit [10:0] set);
    return {tag, set};
  endfunction

  function automatic bit [31:0] slot_of(bit [127:0] row, int k);
    return row[32*k +: 32];
  endfunction

  function automatic int entry_count(bit [127:0] data);
    int count = 0;
    for (int k = 0; k < 4; k++)
      if (entry_state(slot_of(data, k)) != 0) count++;
    return count;
  endfunction

  // answer bits of one cluster
  function automatic bit [4:0] cluster_answer(bit [127:0] row, int state, bit [33:0] line, int cluster);
    bit [3:0] mask = '0;
    bit       damaged = 0;
    if (state == AWAKE) return 5'b0;
    if (state != RESIDENT) return 5'b0_1111;
    for (int w = 0; w < 4; w++) begin
      bit [31:0] way = slot_of(row, w);
      if (parity_error(way)) damaged = 1;
      else if (entry_state(way) != 0 && entry_tag(way) == line_tag(line) && entry_cluster(way) == 2'(cluster))
        mask |= entry_presence(way);
    end
    if (damaged) mask = 4'hF;
    return {mask != 0, mask};
  endfunction

  // An own xorshift generator keeps the runs equal on every simulator.
  class sdh_rng;
    bit [63:0] s;

    function new(bit [63:0] seed);
      s = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (s == 0) s = 1;
      void'(next());
    endfunction

    function bit [63:0] next();
      s ^= s << 13;
      s ^= s >> 7;
      s ^= s << 17;
      return s * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned n);
      bit [63:0] value = next();
      if (n == 0) return 0;
      return 32'(value[63:32]) % n;
    endfunction

    function int range(int low, int high);
      return low + int'(below(32'(high - low + 1)));
    endfunction

    function bit chance(int percent);
      return below(100) < 32'(percent);
    endfunction
  endclass

  class sdh_directory;
    bit [127:0] rows[SETS];
    bit [127:0] older[int][$];
    bit [127:0] alternatives[int][$];

    function new();
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < SETS; s++) rows[s] = '0;
      older.delete();
      alternatives.delete();
    endfunction

    function void keep_older(int s, bit [127:0] value);
      row_list_t list;
      if (older.exists(s)) list = older[s];
      foreach (list[i]) if (list[i] == value) return;
      list.push_back(value);
      older[s] = list;
    endfunction

    function void keep_alternatives(int s);
      row_list_t list;
      if (!alternatives.exists(s)) return;
      list = alternatives[s];
      foreach (list[i]) keep_older(s, list[i]);
    endfunction

    // The old row stays readable until the write is known to be done.
    function void write_row(int s, bit [127:0] value);
      if (value == rows[s] && !alternatives.exists(s)) return;
      keep_older(s, rows[s]);
      keep_alternatives(s);
      alternatives.delete(s);
      rows[s] = value;
    endfunction

    // Show every row that the open orders of a set can give, and the rows that they pass through.
    function void show(int s, row_list_t finals, row_list_t passed);
      keep_older(s, rows[s]);
      keep_alternatives(s);
      foreach (passed[i]) keep_older(s, passed[i]);
      alternatives.delete(s);
      rows[s] = finals[0];
      if (finals.size() > 1) alternatives[s] = finals[1:$];
    endfunction

    function void settle(int s);
      if (older.exists(s)) older.delete(s);
    endfunction

    function void settle_all();
      older.delete();
    endfunction

    function row_list_t versions(int s);
      row_list_t list;
      if (older.exists(s)) list = older[s];
      if (alternatives.exists(s)) begin
        row_list_t others = alternatives[s];
        foreach (others[i]) list.push_back(others[i]);
      end
      list.push_back(rows[s]);
      return list;
    endfunction

    // merge one entry
    function bit merge_into(ref bit [127:0] row, input bit [31:0] entry, input int cluster);
      if (!parity_error(entry))
        for (int w = 0; w < 4; w++) begin
          bit [31:0] way = slot_of(row, w);
          if (!parity_error(way) && entry_state(way) != 0 && entry_tag(way) == entry_tag(entry)
              && entry_cluster(way) == 2'(cluster)) begin
            bit [1:0] state = entry_state(way) > entry_state(entry) ? entry_state(way) : entry_state(entry);
            row[32*w +: 32] = make_entry(entry_tag(entry), state, 2'(cluster),
                                         entry_presence(way) | entry_presence(entry));
            return 0;
          end
        end
      for (int w = 0; w < 4; w++) begin
        bit [31:0] way = slot_of(row, w);
        if (entry_state(way) == 0 && !parity_error(way)) begin
          row[32*w +: 32] = entry;
          return 0;
        end
      end
      return 1;
    endfunction

    // merge a beat into a row
    function bit [127:0] merge_data(ref bit [127:0] row, input bit [127:0] data, input int cluster);
      bit [127:0] dropped = '0;
      for (int k = 0; k < 4; k++) begin
        bit [31:0] entry = slot_of(data, k);
        if (entry_state(entry) == 0 || entry_cluster(entry) != 2'(cluster)) continue;
        if (merge_into(row, entry, cluster)) dropped[32*k +: 32] = entry;
      end
      return dropped;
    endfunction

    // outbound slots of a row
    function bit [127:0] take_from(ref bit [127:0] row, input int cluster);
      bit [127:0] beat = '0;
      for (int w = 0; w < 4; w++) begin
        bit [31:0] way = slot_of(row, w);
        if (!parity_error(way) && entry_state(way) != 0 && entry_cluster(way) == 2'(cluster)) begin
          beat[32*w +: 32] = way;
          row[32*w +: 32] = '0;
        end
      end
      return beat;
    endfunction
  endclass

  class sdh_merge_beat;
    longint    accepted;
    bit [10:0] index;
    int        blockers[$];
    bit        wait_alloc;
    longint    unblocked;

    function new(longint cycle, bit [10:0] set);
      accepted = cycle;
      index = set;
      wait_alloc = 0;
      unblocked = -1;
    endfunction
  endclass

  // One write into a set: an inbound beat, or the conservative entry of a kept fence entry. For a kept
  // entry, beat is the last beat of its set that must be merged before it, and also holds the other beats
  // that it is known to wait for.
  class sdh_merge_op;
    int            id;
    bit            kept;
    bit [10:0]     index;
    bit [127:0]    data;
    bit [33:0]     line;
    int            cluster;
    longint        arrived;
    longint        stream_order;
    sdh_merge_beat beat;
    sdh_merge_beat also[$];

    function new();
      id = 0;
      kept = 0;
      index = '0;
      data = '0;
      line = '0;
      cluster = 0;
      arrived = 0;
      stream_order = -1;
      beat = null;
    endfunction

    // Its back-invalidate can come no earlier than the cycle after this one.
    function longint earliest();
      longint at = kept ? arrived : -1;
      if (beat != null) begin
        if (beat.unblocked < 0) return NEVER;
        if (beat.unblocked > at) at = beat.unblocked;
      end
      foreach (also[i]) begin
        if (also[i].unblocked < 0) return NEVER;
        if (also[i].unblocked > at) at = also[i].unblocked;
      end
      return at;
    endfunction

    // It cannot have left the fence table while a beat that it waits for has not passed the merge head.
    function bit surely_held();
      if (beat != null && beat.unblocked < 0) return 1;
      foreach (also[i]) if (also[i].unblocked < 0) return 1;
      return 0;
    endfunction
  endclass

  typedef struct {
    int         id;
    bit [33:0]  line;
    longint     placed;
  } sdh_fence_entry_t;

  class sdh_kept_entry;
    int          id;
    bit [33:0]   line;
    longint      kept_at;
    sdh_merge_op op;
  endclass

  // Active entries are known exactly. A kept entry stays in the list until it is shown to have left the
  // table, by its own back-invalidate, by WAIT_COMMIT or by the end of the closing step.
  class sdh_fence_table;
    sdh_fence_entry_t entries[$];
    sdh_kept_entry kept[$];
    int next_id;

    function new();
      next_id = 1;
    endfunction

    function void clear();
      entries.delete();
      kept.delete();
    endfunction

    function int active_count();
      return entries.size();
    endfunction

    function int kept_count();
      return kept.size();
    endfunction

    function int kept_held();
      int count = 0;
      foreach (kept[i]) if (kept[i].op.surely_held()) count++;
      return count;
    endfunction

    function int least_held();
      return active_count() + kept_held();
    endfunction

    function int most_held();
      return active_count() + kept_count();
    endfunction

    function bit has_active(bit [33:0] line);
      foreach (entries[i]) if (entries[i].line == line) return 1;
      return 0;
    endfunction

    function bit is_active(int id);
      foreach (entries[i]) if (entries[i].id == id) return 1;
      return 0;
    endfunction

    // take out the first active entry of a line
    function int retire(bit [33:0] line);
      for (int i = 0; i < entries.size(); i++)
        if (entries[i].line == line) begin
          int id = entries[i].id;
          entries.delete(i);
          return id;
        end
      return -1;
    endfunction

    function void keep(int id, bit [33:0] line, longint cycle, sdh_merge_op op);
      sdh_kept_entry entry = new();
      entry.id = id;
      entry.line = line;
      entry.kept_at = cycle;
      entry.op = op;
      kept.push_back(entry);
    endfunction

    function longint oldest_active();
      longint oldest = -1;
      foreach (entries[i])
        if (oldest < 0 || entries[i].placed < oldest) oldest = entries[i].placed;
      return oldest;
    endfunction

    function int place(bit [33:0] line, longint cycle);
      sdh_fence_entry_t entry;
      entry.id = next_id++;
      entry.line = line;
      entry.placed = cycle;
      entries.push_back(entry);
      return entry.id;
    endfunction

    function void kept_left(int op_id);
      for (int i = kept.size() - 1; i >= 0; i--)
        if (kept[i].op.id == op_id) kept.delete(i);
    endfunction

    function void kept_left_before(longint cycle);
      for (int i = kept.size() - 1; i >= 0; i--)
        if (kept[i].kept_at <= cycle) kept.delete(i);
    endfunction

    function void drop_kept();
      kept.delete();
    endfunction

    function void active_ids_in_set(bit [10:0] s, ref int ids[$]);
      foreach (entries[i])
        if (line_set(entries[i].line) == s) ids.push_back(entries[i].id);
    endfunction
  endclass

  class sdh_lookup;
    longint    accepted;
    bit [7:0]  txid;
    bit [33:0] line;
    bit        checked;
    bit        fenced;
    longint    first_wake;
    longint    clear_first;
    longint    clear_since;
    longint    answered;
    bit        lost;
    bit        timed_out;
    bit [31:0] allowed[3];
    bit        allowed_set;

    function new(longint cycle, bit [7:0] id, bit [33:0] addr_line);
      accepted = cycle;
      txid = id;
      line = addr_line;
      checked = 0;
      fenced = 0;
      first_wake = -1;
      clear_first = -1;
      clear_since = -1;
      answered = -1;
      lost = 0;
      timed_out = 0;
      allowed_set = 0;
      for (int c = 0; c < 3; c++) allowed[c] = '0;
    endfunction
  endclass

  typedef struct {
    bit [127:0] data;
    int         op;
    bit         kept;
    longint     earliest;
  } sdh_bi_t;

  // One order in which the writes into a set may be done, from a row that the set may hold.
  class sdh_order;
    bit [127:0] start;
    sdh_bi_t    carry[$];
    int         ops[$];
    bit [127:0] walk_take;

    function sdh_order copy();
      sdh_order other = new();
      other.start = start;
      other.carry = carry;
      other.ops = ops;
      other.walk_take = walk_take;
      return other;
    endfunction
  endclass

  // The writes into one set that the interface lets the unit order in more than one way, with the
  // back-invalidates of the set seen so far. Orders that disagree with what was seen are dropped.
  class sdh_set_plan;
    int          index;
    sdh_merge_op ops[$];
    sdh_order    orders[$];
    bit [127:0]  seen[$];
    longint      seen_at[$];

    function new();
      index = 0;
    endfunction
  endclass

  // An outbound beat with every value that the open orders of its set allow.
  class sdh_walk_beat;
    bit [10:0]  index;
    bit         last;
    bit         optional;
    bit [127:0] choices[$];
  endclass

  class sdh_model;
    int fence_depth;
    longint cycle;
    int errors;
    int max_printed;

    sdh_directory directory;
    sdh_fence_table fences;

    // cluster states
    int state[3];
    int pending_state[3];
    longint pending_until[3];
    int state_history[16][3];
    int pending_history[16][3];

    // migration
    int migration_kind;
    int migration_cluster;
    bit stream_open;
    bit start_in_waiting;
    bit start_out_waiting;
    bit wait_commit_seen;
    bit uncertain;
    bit seen_uncertain;
    int uncertain_code;
    int uncertain_cluster;
    bit closing;
    longint drain;
    longint commit_issued;
    longint last_answer;
    longint last_retire;
    longint kept_gone;
    bit closing_late;
    int held_prev;
    longint bi_free_since;
    longint empty_since;
    bit placed_now;

    // sticky error bits
    bit fence_overflow;
    bit cmd_rejected;
    bit entry_error;
    bit retire_miss;
    bit cmd_dropped;
    bit migration_aborted;
    bit aborted_unknown;

    // lookups
    sdh_lookup outstanding[int];
    sdh_lookup recent[$];
    sdh_lookup to_check;
    sdh_lookup to_read;
    sdh_lookup read_next;
    int max_latency;
    int answered_count;

    // previous fence inputs
    bit alloc_prev;
    bit alloc_legal;
    bit throttle_seen;
    bit [33:0] alloc_line_prev;
    bit retire_prev;
    bit [33:0] retire_line_prev;
    bit throttle_high;
    bit throttle_low;

    // streams
    sdh_merge_beat beats[$];
    sdh_walk_beat outbound_beats[$];
    bit mo_pending_prev;
    bit bi_pending_prev;
    bit mi_ready_seen;

    // writes into sets and their order
    sdh_set_plan plans[int];
    sdh_merge_op watched[$];
    sdh_merge_beat last_beat[int];
    sdh_merge_beat prev_beat[int];
    int next_op;
    longint next_stream_order;

    // fence entries held, for STATUS.fence_count
    int least_hist[128];
    int most_hist[128];

    // held output values
    bit [7:0]   hold_txid;
    bit         hold_hit;
    bit [11:0]  hold_mask;
    bit [2:0]   hold_wake;
    bit [127:0] hold_mo_data;
    bit [10:0]  hold_mo_index;
    bit         hold_mo_last;
    bit [127:0] hold_bi_data;
    bit [10:0]  hold_bi_index;

    // reset
    bit judging;
    bit in_reset;
    int reset_cycles;
    longint release_cycle;
    int resets_seen;

    // ready history
    bit ready_hist[64];
    bit exempt_hist[64];
    bit prev_ready;

    function new(int depth);
      fence_depth = depth;
      cycle = 0;
      errors = 0;
      max_printed = 40;
      directory = new();
      fences = new();
      judging = 0;
      in_reset = 0;
      reset_cycles = 0;
      release_cycle = -100;
      resets_seen = 0;
      max_latency = 0;
      answered_count = 0;
      clear_state();
      fence_overflow = 0;
      cmd_rejected = 0;
      entry_error = 0;
      retire_miss = 0;
      cmd_dropped = 0;
      migration_aborted = 0;
      aborted_unknown = 0;
      for (int i = 0; i < 64; i++) begin
        ready_hist[i] = 0;
        exempt_hist[i] = 1;
      end
    endfunction

    function void clear_state();
      for (int c = 0; c < 3; c++) begin
        state[c] = AWAKE;
        pending_state[c] = -1;
        pending_until[c] = -1;
      end
      for (int i = 0; i < 16; i++)
        for (int c = 0; c < 3; c++) begin
          state_history[i][c] = AWAKE;
          pending_history[i][c] = -1;
        end
      migration_kind = NO_MIGRATION;
      migration_cluster = 0;
      stream_open = 0;
      start_in_waiting = 0;
      start_out_waiting = 0;
      wait_commit_seen = 0;
      uncertain = 0;
      seen_uncertain = 0;
      closing = 0;
      closing_late = 0;
      drain = 0;
      commit_issued = 0;
      last_answer = 0;
      last_retire = 0;
      kept_gone = 0;
      held_prev = 0;
      bi_free_since = 0;
      empty_since = 0;
      placed_now = 0;
      outstanding.delete();
      recent.delete();
      to_check = null;
      to_read = null;
      read_next = null;
      alloc_prev = 0;
      alloc_legal = 0;
      throttle_seen = 1;
      retire_prev = 0;
      throttle_high = 1;
      throttle_low = 0;
      beats.delete();
      outbound_beats.delete();
      plans.delete();
      watched.delete();
      last_beat.delete();
      prev_beat.delete();
      next_op = 1;
      next_stream_order = 0;
      for (int i = 0; i < 128; i++) begin
        least_hist[i] = 0;
        most_hist[i] = 0;
      end
      mo_pending_prev = 0;
      bi_pending_prev = 0;
      mi_ready_seen = 0;
      hold_txid = '0;
      hold_hit = 0;
      hold_mask = '0;
      hold_wake = '0;
      hold_mo_data = '0;
      hold_mo_index = '0;
      hold_mo_last = 0;
      hold_bi_data = '0;
      hold_bi_index = '0;
      fences.clear();
      directory.clear();
      prev_ready = 0;
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_printed) $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function bit txid_busy(bit [7:0] txid);
      return outstanding.exists(int'(txid));
    endfunction

    function bit idle();
      return outstanding.size() == 0;
    endfunction

    // commands

    function void command(int code, int cluster, int argument);
      case (code)
        CMD_START_IN:
          if (migration_kind == NO_MIGRATION && cluster < 3 && state[cluster] == AWAKE && pending_state[cluster] < 0) begin
            migration_kind = INBOUND;
            migration_cluster = cluster;
            stream_open = 1;
            start_in_waiting = 1;
            mi_ready_seen = 0;
            wait_commit_seen = 0;
            last_beat.delete();
            prev_beat.delete();
            pending_state[cluster] = MIGRATING_IN;
            pending_until[cluster] = -1;
          end
          else cmd_rejected = 1;
        CMD_START_OUT:
          if (migration_kind == NO_MIGRATION && cluster < 3 && state[cluster] == RESIDENT && pending_state[cluster] < 0) begin
            start_outbound(cluster);
            pending_state[cluster] = MIGRATING_OUT;
            pending_until[cluster] = -1;
            start_out_waiting = 1;
          end
          else cmd_rejected = 1;
        CMD_COMMIT:
          if (migration_kind == INBOUND && wait_commit_seen && !closing) begin
            closing = 1;
            closing_late = 0;
            drain = longint'(argument[7:0]);
            commit_issued = cycle;
          end
          else cmd_rejected = 1;
        CMD_INVALIDATE_SET:
          if (migration_kind == NO_MIGRATION) invalidate_set(argument & 2047);
          else cmd_rejected = 1;
        CMD_CLEAR_ERRORS: begin
          fence_overflow = 0;
          cmd_rejected = 0;
          entry_error = 0;
          retire_miss = 0;
        end
        default: cmd_rejected = 1;
      endcase
    endfunction

    // After a reset of hclk a command may or may not run, so both states stay possible
    // until the bench resolves it.
    function void command_uncertain(int code, int cluster);
      uncertain = 1;
      seen_uncertain = 0;
      uncertain_code = code;
      uncertain_cluster = cluster;
      pending_state[cluster] = code == CMD_START_IN ? MIGRATING_IN : MIGRATING_OUT;
      pending_until[cluster] = -1;
    endfunction

    function void resolve_uncertain(bit ran);
      int cluster = uncertain_cluster;
      uncertain = 0;
      pending_state[cluster] = -1;
      if (!ran) begin
        if (seen_uncertain) fail("a cancelled command showed an effect at the stream ports");
        return;
      end
      command(uncertain_code, cluster, 0);
      state[cluster] = pending_state[cluster];
      pending_state[cluster] = -1;
      start_in_waiting = 0;
      start_out_waiting = 0;
      mi_ready_seen = 1;
    endfunction

    function void start_outbound(int cluster);
      migration_kind = OUTBOUND;
      migration_cluster = cluster;
      outbound_beats.delete();
      for (int s = 0; s < SETS; s++) begin
        sdh_walk_beat beat = new();
        bit some_empty = 0;
        beat.index = 11'(s);
        beat.last = s == SETS - 1;
        if (plans.exists(s)) begin
          sdh_set_plan plan = plans[s];
          if (plan.ops.size() != 0) fail($sformatf("bench case not modelled: set %0d walked with writes still open", s));
          foreach (plan.orders[i]) begin
            bit [127:0] row = plan.orders[i].start;
            bit [127:0] data = directory.take_from(row, cluster);
            plan.orders[i].start = row;
            plan.orders[i].walk_take = data;
            if (data == 0) some_empty = 1;
            if (data != 0 || beat.last) add_choice(beat, data);
          end
          show_plan(plan);
        end
        else begin
          bit [127:0] row = directory.rows[s];
          bit [127:0] data = directory.take_from(row, cluster);
          directory.write_row(s, row);
          if (data != 0 || beat.last) add_choice(beat, data);
        end
        beat.optional = some_empty && !beat.last;
        if (beat.choices.size() > 0) outbound_beats.push_back(beat);
      end
    endfunction

    function bit walk_allows(sdh_walk_beat beat, bit [127:0] data);
      foreach (beat.choices[i]) if (beat.choices[i] == data) return 1;
      return 0;
    endfunction

    function void add_choice(sdh_walk_beat beat, bit [127:0] data);
      foreach (beat.choices[i]) if (beat.choices[i] == data) return;
      beat.choices.push_back(data);
    endfunction

    // confirm states from STATUS
    function void note_status(bit [31:0] status);
      for (int c = 0; c < 3; c++)
        if (pending_state[c] >= 0 && !uncertain && int'(status[2*c +: 2]) == pending_state[c]) begin
          state[c] = pending_state[c];
          pending_state[c] = -1;
          if (c == migration_cluster) begin
            start_in_waiting = 0;
            start_out_waiting = 0;
          end
        end
      if (migration_kind == INBOUND && !stream_open && status[10:8] == 3'd3 && !wait_commit_seen) begin
        wait_commit_seen = 1;
        commit_ready(cycle - STATUS_AGE);
        directory.settle_all();
      end
    endfunction

    function void confirm_row(int s);
      directory.settle(s);
    endfunction

    // reset of the clk domain

    function void reset_cycle(sdh_ports_t p);
      if (!in_reset) begin
        in_reset = 1;
        reset_cycles = 0;
        if (judging) begin
          if (migration_kind != NO_MIGRATION && (start_in_waiting || start_out_waiting || uncertain)) aborted_unknown = 1;
          else if (migration_kind != NO_MIGRATION) migration_aborted = 1;
        end
        clear_state();
        fence_overflow = 0;
        cmd_rejected = 0;
        entry_error = 0;
        retire_miss = 0;
      end
      reset_cycles++;
      if (!judging && reset_cycles >= 2) judging = 1;
      if (judging) check_forced(p, reset_cycles >= 2, "in reset");
    endfunction

    function void check_forced(sdh_ports_t p, bit data_too, string where);
      if (p.lk_req_ready) fail({"lk_req_ready high ", where});
      if (p.mi_ready) fail({"mi_ready high ", where});
      if (p.lk_rsp_valid) fail({"lk_rsp_valid high ", where});
      if (p.mo_valid) fail({"mo_valid high ", where});
      if (p.bi_valid) fail({"bi_valid high ", where});
      if (!p.fn_throttle) fail({"fn_throttle low ", where});
      if (data_too) begin
        if (p.lk_rsp_txid != 0 || p.lk_rsp_hit || p.lk_rsp_core_mask != 0 || p.lk_rsp_wake != 0)
          fail($sformatf("lookup response data not zero %s (txid %02h mask %03h wake %0d hit %0d)", where,
                         p.lk_rsp_txid, p.lk_rsp_core_mask, p.lk_rsp_wake, p.lk_rsp_hit));
        if (p.mo_data != 0 || p.mo_index != 0 || p.mo_last)
          fail($sformatf("outbound data not zero %s (index %0d last %0d)", where, p.mo_index, p.mo_last));
        if (p.bi_data != 0 || p.bi_index != 0)
          fail($sformatf("back-invalidate data not zero %s (index %0d)", where, p.bi_index));
      end
    endfunction

    // one clk cycle

    function void step(sdh_ports_t p);
      int slot;
      cycle++;
      slot = int'(cycle % 64);
      ready_hist[slot] = p.lk_req_ready;
      exempt_hist[slot] = 1;
      if (!p.rst_n) begin
        reset_cycle(p);
        save_history();
        return;
      end
      if (in_reset) begin
        in_reset = 0;
        release_cycle = cycle;
        resets_seen++;
      end
      if (!judging) begin
        save_history();
        return;
      end
      if (cycle <= release_cycle + 2) begin
        check_forced(p, 1, "before the reset is released");
        throttle_high = 0;
        throttle_low = 1;
        save_history();
        prev_ready = p.lk_req_ready;
        return;
      end
      exempt_hist[slot] = closing;

      check_throttle(p);
      fence_cycle(p);
      answer_cycle(p);
      closing_cycle(p);
      accept_cycle(p);
      check_ready_delayed();
      inbound_cycle(p);
      outbound_cycle(p);
      back_invalidate_cycle(p);
      save_history();
      advance_states();
      // An entry placed in this cycle counts from the next, as it does for lookups.
      held_prev = fences.least_held() - int'(placed_now);
      if (held_prev > 0) empty_since = cycle + 1;
      alloc_prev = p.fn_alloc_valid;
      alloc_legal = !throttle_seen;
      throttle_seen = p.fn_throttle;
      alloc_line_prev = p.fn_alloc_addr;
      retire_prev = p.fn_retire_valid;
      retire_line_prev = p.fn_retire_addr;
      prev_ready = p.lk_req_ready;
    endfunction

    function void check_throttle(sdh_ports_t p);
      if (throttle_high && !p.fn_throttle)
        fail($sformatf("fn_throttle low with FENCE_DEPTH or more entries held (%0d active, %0d kept and not yet free to be written)",
                       fences.active_count(), fences.kept_held()));
      if (throttle_low && p.fn_throttle)
        fail($sformatf("fn_throttle high with fewer than FENCE_DEPTH entries held (%0d active, %0d kept and not shown to have left)",
                       fences.active_count(), fences.kept_count()));
    endfunction

    function void fence_cycle(sdh_ports_t p);
      int least = fences.least_held();
      int most = fences.most_held();
      bit woke = 0;
      placed_now = 0;

      // retire processing
      if (retire_prev) begin
        int id = fences.retire(retire_line_prev);
        last_retire = cycle;
        if (id < 0) retire_miss = 1;
        else begin
          woke = 1;
          if (migration_kind == INBOUND) keep_entry(id, retire_line_prev);
          foreach (outstanding[t])
            if (outstanding[t].fenced && outstanding[t].line == retire_line_prev && outstanding[t].first_wake < 0)
              outstanding[t].first_wake = cycle;
        end
      end

      // fence check and directory read
      to_read = read_next;
      read_next = null;
      if (to_check != null) begin
        to_check.checked = 1;
        to_check.fenced = fences.has_active(to_check.line);
        if (to_check.fenced && woke && retire_line_prev == to_check.line) to_check.first_wake = cycle;
        if (!to_check.fenced) read_next = to_check;
        to_check = null;
      end

      // cleared fenced lines
      foreach (outstanding[t]) begin
        sdh_lookup r = outstanding[t];
        if (!r.fenced || !r.checked || r.accepted + 1 >= cycle) continue;
        if (!fences.has_active(r.line)) begin
          if (r.clear_first < 0) r.clear_first = cycle;
          if (r.clear_since < 0) r.clear_since = cycle;
        end
        else r.clear_since = -1;
        if (r.clear_since >= 0 && cycle - r.clear_since > REPLAY_LIMIT && !r.timed_out) begin
          r.timed_out = 1;
          fail($sformatf("fenced lookup txid %02h (accepted %0d) not answered %0d cycles after its line was cleared",
                         r.txid, r.accepted, REPLAY_LIMIT));
        end
      end

      // An allocation sent after a low throttle always finds room.
      if (alloc_prev) begin
        if (!alloc_legal && least < fence_depth + 2 && most >= fence_depth + 2)
          fail("bench case not modelled: an allocation while kept entries may fill the table");
        else if (!alloc_legal && least >= fence_depth + 2) begin
          if (retire_prev) fail("bench case not modelled: an allocation and a retire at a full table");
          fence_overflow = 1;
        end
        else begin
          int id = fences.place(alloc_line_prev, cycle);
          placed_now = 1;
          foreach (beats[i])
            if (beats[i].wait_alloc) beats[i].blockers.push_back(id);
        end
      end
      foreach (beats[i]) beats[i].wait_alloc = 0;

      // throttle bounds
      throttle_high = fences.least_held() >= fence_depth;
      throttle_low = fences.most_held() < fence_depth;
      least_hist[int'(cycle % 128)] = least < fences.least_held() ? least : fences.least_held();
      most_hist[int'(cycle % 128)] = most > fences.most_held() ? most : fences.most_held();
    endfunction

    // STATUS.fence_count against the entries held over the age of a STATUS copy
    function bit fence_count_fits(int value, output int least, output int most);
      least = least_hist[int'(cycle % 128)];
      most = most_hist[int'(cycle % 128)];
      for (longint k = cycle - STATUS_AGE; k <= cycle; k++) begin
        int h = int'((k < 0 ? 0 : k) % 128);
        if (least_hist[h] < least) least = least_hist[h];
        if (most_hist[h] > most) most = most_hist[h];
      end
      return value >= least && value <= most;
    endfunction

    // --------------------------------------------------------------
    // writes into sets

    function sdh_set_plan plan_of(int s);
      if (!plans.exists(s)) begin
        sdh_set_plan plan = new();
        sdh_order order = new();
        plan.index = s;
        order.start = directory.rows[s];
        order.walk_take = '0;
        plan.orders.push_back(order);
        plans[s] = plan;
      end
      return plans[s];
    endfunction

    // A retired entry stays until its conservative entry is written after every beat of its set that
    // was taken before the retire. While such a beat is still buffered, the entry and the other waiting
    // entries of its set wait for every beat buffered at the retire, of any set.
    function void keep_entry(int id, bit [33:0] line);
      sdh_merge_op op = new();
      sdh_merge_beat newest = null;
      bit waits;
      int s = int'(line_set(line));
      op.id = next_op++;
      op.kept = 1;
      op.index = line_set(line);
      op.line = line;
      op.cluster = migration_cluster;
      op.arrived = cycle;
      if (last_beat.exists(s) && last_beat[s].accepted < cycle - 1) op.beat = last_beat[s];
      else if (prev_beat.exists(s) && prev_beat[s].accepted < cycle - 1) op.beat = prev_beat[s];
      foreach (beats[i]) if (beats[i].accepted < cycle - 1) newest = beats[i];
      waits = op.beat != null && op.beat.unblocked < 0;
      foreach (fences.kept[i])
        if (line_set(fences.kept[i].line) == line_set(line) && fences.kept[i].op.surely_held()) begin
          waits = 1;
          if (newest != null) fences.kept[i].op.also.push_back(newest);
          if (fences.kept[i].op.beat != null) op.also.push_back(fences.kept[i].op.beat);
          foreach (fences.kept[i].op.also[j]) op.also.push_back(fences.kept[i].op.also[j]);
        end
      if (waits && newest != null) op.also.push_back(newest);
      fences.keep(id, line, cycle, op);
      add_op(plan_of(s), op);
    endfunction

    function void add_beat(sdh_merge_beat beat, bit [127:0] data);
      sdh_merge_op op = new();
      int s = int'(beat.index);
      op.id = next_op++;
      op.index = beat.index;
      op.data = data;
      op.cluster = migration_cluster;
      op.arrived = cycle;
      op.stream_order = next_stream_order++;
      op.beat = beat;
      if (last_beat.exists(s)) prev_beat[s] = last_beat[s];
      last_beat[s] = beat;
      watched.push_back(op);
      add_op(plan_of(s), op);
    endfunction

    // Order of two writes into one set: -1 when the earlier one must stay first, 1 when the new one
    // must go first, 0 when the interface leaves it free.
    function int precedence(sdh_merge_op earlier, sdh_merge_op later);
      if (!later.kept) return earlier.kept ? 0 : -1;
      if (!earlier.kept) return earlier.arrived < later.arrived - 1 ? -1 : 0;
      if (earlier.line <= later.line) return -1;
      // An earlier entry that still waits now waits with the new one, so the lower goes first.
      if (earlier.surely_held()) return 1;
      return 0;
    endfunction

    function void add_op(sdh_set_plan plan, sdh_merge_op op);
      int rule[$];
      sdh_order grown[$];
      foreach (plan.ops[i]) rule.push_back(precedence(plan.ops[i], op));
      plan.ops.push_back(op);
      foreach (plan.orders[o]) begin
        sdh_order order = plan.orders[o];
        for (int k = 0; k <= order.ops.size(); k++) begin
          bit allowed = 1;
          foreach (order.ops[j])
            if ((j < k && rule[order.ops[j]] == 1) || (j >= k && rule[order.ops[j]] == -1)) allowed = 0;
          if (allowed) begin
            sdh_order next = order.copy();
            next.ops.insert(k, plan.ops.size() - 1);
            grown.push_back(next);
          end
        end
      end
      if (grown.size() > ORDER_LIMIT) begin
        fail($sformatf("bench case not modelled: more than %0d orders of the writes into set %0d", ORDER_LIMIT, plan.index));
        while (grown.size() > ORDER_LIMIT) void'(grown.pop_back());
      end
      plan.orders = grown;
      if (!keep_consistent(plan))
        fail($sformatf("bench: no order of the writes into set %0d agrees with its back-invalidates after a new write", plan.index));
    endfunction

    // replay one order
    function void run_order(sdh_set_plan plan, sdh_order order, output bit [127:0] row, ref sdh_bi_t bis[$],
                            ref row_list_t passed);
      longint ready = -1;
      row = order.start;
      bis = order.carry;
      foreach (order.ops[i]) begin
        sdh_merge_op op = plan.ops[order.ops[i]];
        bit [127:0] dropped = '0;
        longint own = op.earliest();
        if (own > ready) ready = own;
        if (op.kept) begin
          bit [31:0] entry = make_entry(line_tag(op.line), 2'd3, 2'(op.cluster), 4'hF);
          if (directory.merge_into(row, entry, op.cluster)) dropped[31:0] = entry;
        end
        else dropped = directory.merge_data(row, op.data, op.cluster);
        if (dropped != 0) begin
          sdh_bi_t bi;
          bi.data = dropped;
          bi.op = op.id;
          bi.kept = op.kept;
          bi.earliest = ready;
          bis.push_back(bi);
        end
        passed.push_back(row);
      end
    endfunction

    function bit order_fits(sdh_set_plan plan, sdh_order order);
      bit [127:0] row;
      sdh_bi_t bis[$];
      row_list_t passed;
      run_order(plan, order, row, bis, passed);
      if (bis.size() < plan.seen.size()) return 0;
      foreach (plan.seen[i])
        if (bis[i].data != plan.seen[i] || plan.seen_at[i] <= bis[i].earliest) return 0;
      return 1;
    endfunction

    // Drop the orders that disagree with the back-invalidates seen. Returns 0 and keeps them all when
    // none agrees.
    function bit keep_consistent(sdh_set_plan plan);
      sdh_order kept_orders[$];
      foreach (plan.orders[o]) if (order_fits(plan, plan.orders[o])) kept_orders.push_back(plan.orders[o]);
      if (kept_orders.size() == 0) return 0;
      plan.orders = kept_orders;
      show_plan(plan);
      return 1;
    endfunction

    function void show_plan(sdh_set_plan plan);
      row_list_t finals;
      row_list_t passed;
      foreach (plan.orders[o]) begin
        bit [127:0] row;
        sdh_bi_t bis[$];
        bit known = 0;
        run_order(plan, plan.orders[o], row, bis, passed);
        foreach (finals[i]) if (finals[i] == row) known = 1;
        if (!known) finals.push_back(row);
      end
      directory.show(plan.index, finals, passed);
    endfunction

    function string expected_bi_text(sdh_set_plan plan);
      string text = "";
      int shown = 0;
      foreach (plan.orders[o]) begin
        bit [127:0] row;
        sdh_bi_t bis[$];
        row_list_t passed;
        run_order(plan, plan.orders[o], row, bis, passed);
        if (shown == 3) break;
        if (bis.size() > plan.seen.size() - 1) begin
          text = {text, $sformatf(" %032h", bis[plan.seen.size() - 1].data)};
          if (plan.seen_at[plan.seen.size() - 1] <= bis[plan.seen.size() - 1].earliest) text = {text, " (not yet)"};
        end
        else text = {text, " none"};
        shown++;
      end
      return text;
    endfunction

    // a new back-invalidate transfer at the port
    function void see_bi(bit [10:0] index, bit [127:0] data);
      sdh_set_plan plan;
      int position;
      int op_id = -1;
      bit kept = 0;
      bit agreed = 1;
      if (!plans.exists(int'(index))) begin
        fail($sformatf("back-invalidate of set %0d data %032h with none expected", index, data));
        return;
      end
      plan = plans[int'(index)];
      plan.seen.push_back(data);
      plan.seen_at.push_back(cycle);
      position = plan.seen.size() - 1;
      if (!keep_consistent(plan)) begin
        fail($sformatf("back-invalidate of set %0d data %032h, expected%s", index, data, expected_bi_text(plan)));
        void'(plan.seen.pop_back());
        void'(plan.seen_at.pop_back());
        return;
      end

      // what every remaining order takes it for
      foreach (plan.orders[o]) begin
        bit [127:0] row;
        sdh_bi_t bis[$];
        row_list_t passed;
        run_order(plan, plan.orders[o], row, bis, passed);
        if (o == 0) begin
          op_id = bis[position].op;
          kept = bis[position].kept;
        end
        else if (bis[position].op != op_id) agreed = 0;
      end
      if (!agreed) return;
      if (kept) fences.kept_left(op_id);
      else
        foreach (watched[i])
          if (watched[i].id == op_id) begin
            check_beat_order(watched[i]);
            break;
          end
    endfunction

    // position of an op's back-invalidate in an order, or -1
    function int bi_position(sdh_set_plan plan, sdh_order order, int op_id);
      bit [127:0] row;
      sdh_bi_t bis[$];
      row_list_t passed;
      run_order(plan, order, row, bis, passed);
      foreach (bis[i]) if (bis[i].op == op_id) return i;
      return -1;
    endfunction

    // Beats give their back-invalidates in the order in which they were taken, whatever their sets.
    function void check_beat_order(sdh_merge_op beat_op);
      int i = 0;
      while (i < watched.size()) begin
        sdh_merge_op earlier = watched[i];
        sdh_set_plan plan;
        sdh_order clear_orders[$];
        int due = 0;
        if (earlier.stream_order >= beat_op.stream_order) break;
        if (!plans.exists(int'(earlier.index))) begin
          watched.delete(i);
          continue;
        end
        plan = plans[int'(earlier.index)];
        foreach (plan.orders[o]) begin
          int at = bi_position(plan, plan.orders[o], earlier.id);
          if (at >= plan.seen.size()) due++;
          else clear_orders.push_back(plan.orders[o]);
        end
        if (due == 0) begin
          watched.delete(i);
          continue;
        end
        if (earlier.index != beat_op.index) begin
          if (clear_orders.size() == 0)
            fail($sformatf("back-invalidate of the beat of set %0d taken in cycle %0d came before that of the beat of set %0d taken in cycle %0d",
                           beat_op.index, beat_op.arrived, earlier.index, earlier.arrived));
          else begin
            plan.orders = clear_orders;
            show_plan(plan);
            watched.delete(i);
            continue;
          end
        end
        i++;
      end
    endfunction

    // STATUS showed WAIT_COMMIT: every beat is merged, and every kept entry that was held when the copy
    // was taken has been written, with all its back-invalidates taken.
    function void commit_ready(longint written_by);
      fences.kept_left_before(written_by);
      foreach (plans[s]) begin
        sdh_set_plan plan = plans[s];
        sdh_order done[$];
        foreach (plan.orders[o]) begin
          bit [127:0] row;
          sdh_bi_t bis[$];
          row_list_t passed;
          bit complete = 1;
          run_order(plan, plan.orders[o], row, bis, passed);
          for (int i = plan.seen.size(); i < bis.size(); i++) begin
            sdh_merge_op op = null;
            foreach (plan.ops[j]) if (plan.ops[j].id == bis[i].op) op = plan.ops[j];
            if (op == null || !op.kept || op.arrived <= written_by) complete = 0;
          end
          if (complete) done.push_back(plan.orders[o]);
        end
        if (done.size() == 0)
          fail($sformatf("STATUS shows WAIT_COMMIT with a back-invalidate of set %0d not yet sent", s));
        else if (done.size() < plan.orders.size()) begin
          plan.orders = done;
          show_plan(plan);
        end
      end
    endfunction

    // Keep only the orders that owe no back-invalidate.
    function void all_bis_sent(string when);
      foreach (plans[s]) begin
        sdh_set_plan plan = plans[s];
        sdh_order done[$];
        foreach (plan.orders[o]) begin
          bit [127:0] row;
          sdh_bi_t bis[$];
          row_list_t passed;
          run_order(plan, plan.orders[o], row, bis, passed);
          if (bis.size() == plan.seen.size()) done.push_back(plan.orders[o]);
        end
        if (done.size() == 0)
          fail($sformatf("%s with a back-invalidate of set %0d not yet sent", when, s));
        else if (done.size() < plan.orders.size()) begin
          plan.orders = done;
          show_plan(plan);
        end
      end
    endfunction

    // The migration has closed, so later writes follow every open one. Each order becomes its final row
    // and the back-invalidates that it still owes.
    function void close_plans();
      int sets[$];
      foreach (plans[s]) sets.push_back(s);
      foreach (sets[k]) begin
        sdh_set_plan plan = plans[sets[k]];
        sdh_order closed[$];
        foreach (plan.orders[o]) begin
          sdh_order next = new();
          bit [127:0] row;
          sdh_bi_t bis[$];
          row_list_t passed;
          bit known = 0;
          run_order(plan, plan.orders[o], row, bis, passed);
          next.start = row;
          next.walk_take = '0;
          for (int i = plan.seen.size(); i < bis.size(); i++) next.carry.push_back(bis[i]);
          foreach (closed[c]) if (same_order(closed[c], next)) known = 1;
          if (!known) closed.push_back(next);
        end
        plan.ops.delete();
        plan.seen.delete();
        plan.seen_at.delete();
        plan.orders = closed;
        retire_plan(plan);
      end
    endfunction

    function bit same_order(sdh_order a, sdh_order b);
      if (a.start != b.start || a.carry.size() != b.carry.size() || a.ops.size() != 0 || b.ops.size() != 0) return 0;
      foreach (a.carry[i]) if (a.carry[i].data != b.carry[i].data || a.carry[i].op != b.carry[i].op) return 0;
      return 1;
    endfunction

    // A closed set with one possible row and nothing owed goes back to the plain directory.
    function void retire_plan(sdh_set_plan plan);
      sdh_order merged[$];
      foreach (plan.orders[o]) begin
        bit known = 0;
        foreach (merged[m]) if (same_order(merged[m], plan.orders[o])) known = 1;
        if (!known) merged.push_back(plan.orders[o]);
      end
      plan.orders = merged;
      if (plan.ops.size() == 0 && plan.orders.size() == 1 && plan.orders[0].carry.size() == 0) begin
        directory.write_row(plan.index, plan.orders[0].start);
        plans.delete(plan.index);
      end
      else show_plan(plan);
    endfunction

    function void invalidate_set(int s);
      if (plans.exists(s)) begin
        sdh_set_plan plan = plans[s];
        foreach (plan.orders[o]) plan.orders[o].start = '0;
        retire_plan(plan);
      end
      directory.write_row(s, '0);
    endfunction

    // an outbound beat taken, or passed over
    function void walk_seen(sdh_walk_beat beat, bit [127:0] data);
      sdh_set_plan plan;
      sdh_order matching[$];
      if (!plans.exists(int'(beat.index))) return;
      plan = plans[int'(beat.index)];
      foreach (plan.orders[o]) if (plan.orders[o].walk_take == data) matching.push_back(plan.orders[o]);
      if (matching.size() > 0) plan.orders = matching;
      retire_plan(plan);
    endfunction

    // back-invalidates still to come, counting one that waits at the port
    function int bi_unsent();
      int count = bi_pending_prev;
      foreach (plans[s]) count += plan_unsent(plans[s]);
      return count;
    endfunction

    function int plan_unsent(sdh_set_plan plan);
      int least = -1;
      foreach (plan.orders[o]) begin
        bit [127:0] row;
        sdh_bi_t bis[$];
        row_list_t passed;
        run_order(plan, plan.orders[o], row, bis, passed);
        if (least < 0 || bis.size() - plan.seen.size() < least) least = bis.size() - plan.seen.size();
      end
      return least;
    endfunction

    function bit [31:0] allowed_for(int cluster, int states[$], row_list_t rows, bit [33:0] line);
      bit [31:0] allowed = '0;
      foreach (states[i])
        foreach (rows[j]) allowed[cluster_answer(rows[j], states[i], line, cluster)] = 1;
      return allowed;
    endfunction

    function void set_allowed(sdh_lookup r, longint first, longint last);
      row_list_t rows = directory.versions(int'(line_set(r.line)));
      for (int c = 0; c < 3; c++) begin
        int states[$];
        for (longint k = first; k <= last; k++) begin
          int h = int'(k % 16);
          states.push_back(state_history[h][c]);
          if (pending_history[h][c] >= 0) states.push_back(pending_history[h][c]);
        end
        r.allowed[c] = allowed_for(c, states, rows, r.line);
      end
      r.allowed_set = 1;
    endfunction

    function string allowed_text(sdh_lookup r);
      string text = "";
      for (int c = 0; c < 3; c++) begin
        text = {text, $sformatf(" c%0d:", c)};
        for (int code = 0; code < 32; code++)
          if (r.allowed[c][code]) text = {text, $sformatf("%s%b", code[4] ? "w" : "", 4'(code))};
      end
      return text;
    endfunction

    function void answer_cycle(sdh_ports_t p);
      // expected answers
      if (to_read != null) set_allowed(to_read, to_read.accepted + 1, to_read.accepted + 1);

      if (p.lk_rsp_valid) begin
        sdh_lookup r;
        if (!outstanding.exists(int'(p.lk_rsp_txid))) fail($sformatf("response with txid %02h, which no accepted lookup awaits", p.lk_rsp_txid));
        else begin
          r = outstanding[int'(p.lk_rsp_txid)];
          if (!r.checked || (!r.fenced && cycle != r.accepted + 4))
            fail($sformatf("txid %02h accepted in cycle %0d answered in cycle %0d, expected %0d", r.txid, r.accepted, cycle, r.accepted + 4));
          else if (r.fenced && (r.clear_first < 0 || cycle < r.clear_first + 3))
            fail($sformatf("fenced txid %02h answered in cycle %0d before its line was cleared (cleared %0d)", r.txid, cycle, r.clear_first));
          if (r.fenced) set_allowed(r, cycle - 5, cycle - 3);
          check_answer(r, p);
          r.answered = cycle;
          last_answer = cycle;
          answered_count++;
          if (int'(cycle - r.accepted) > max_latency && !r.fenced) max_latency = int'(cycle - r.accepted);
          outstanding.delete(int'(p.lk_rsp_txid));
        end
        hold_txid = p.lk_rsp_txid;
        hold_hit = p.lk_rsp_hit;
        hold_mask = p.lk_rsp_core_mask;
        hold_wake = p.lk_rsp_wake;
      end
      else if (p.lk_rsp_txid != hold_txid || p.lk_rsp_hit != hold_hit || p.lk_rsp_core_mask != hold_mask || p.lk_rsp_wake != hold_wake)
        fail($sformatf("response data changed while lk_rsp_valid is low: txid %02h mask %03h wake %0d hit %0d, held %02h %03h %0d %0d",
                       p.lk_rsp_txid, p.lk_rsp_core_mask, p.lk_rsp_wake, p.lk_rsp_hit, hold_txid, hold_mask, hold_wake, hold_hit));

      foreach (outstanding[t])
        if (outstanding[t].checked && !outstanding[t].fenced && outstanding[t].accepted + 4 == cycle
            && !(p.lk_rsp_valid && p.lk_rsp_txid == outstanding[t].txid)) begin
          fail($sformatf("txid %02h accepted in cycle %0d has no response in cycle %0d", outstanding[t].txid, outstanding[t].accepted, cycle));
          outstanding[t].fenced = 1;
          outstanding[t].clear_first = cycle;
        end
    endfunction

    function void check_answer(sdh_lookup r, sdh_ports_t p);
      bit bad = p.lk_rsp_hit != (p.lk_rsp_core_mask != 0);
      for (int c = 0; c < 3; c++)
        if (!r.allowed[c][{p.lk_rsp_wake[c], p.lk_rsp_core_mask[4*c +: 4]}]) bad = 1;
      if (bad)
        fail($sformatf("txid %02h line %09h: mask %03h wake %03b hit %0d, allowed%s", r.txid, r.line,
                       p.lk_rsp_core_mask, p.lk_rsp_wake, p.lk_rsp_hit, allowed_text(r)));
    endfunction

    function void accept_cycle(sdh_ports_t p);
      if (p.lk_req_valid && p.lk_req_ready) begin
        sdh_lookup r = new(cycle, p.lk_req_txid, p.lk_req_addr[39:6]);
        if (outstanding.exists(int'(p.lk_req_txid))) fail($sformatf("bench reused txid %02h", p.lk_req_txid));
        outstanding[int'(p.lk_req_txid)] = r;
        recent.push_back(r);
        to_check = r;
      end
      while (recent.size() > 0 && (recent[0].answered >= 0 || recent[0].lost) && recent[0].answered < cycle - 24)
        void'(recent.pop_front());
    endfunction

    // Ready is judged eight cycles late, when the fate of every lookup around it is known.
    function void check_ready_delayed();
      longint j = cycle - 8;
      longint t = j - 1;
      int lower = 0;
      int upper = 0;
      bit woken = 0;
      bit ready;
      if (j <= release_cycle + 2 || exempt_hist[int'(j % 64)]) return;
      ready = ready_hist[int'(j % 64)];
      foreach (recent[i]) begin
        sdh_lookup r = recent[i];
        if (r.lost || r.accepted > t) continue;
        if (r.accepted >= t - 2) begin
          lower++;
          upper++;
        end
        else if (r.fenced) begin
          if (r.first_wake < 0 || r.first_wake >= t) lower++;
          if (r.answered < 0 || r.answered - 1 >= t) upper++;
        end
        if (r.fenced && r.first_wake >= 0 && r.first_wake <= j && (r.answered < 0 || j <= r.answered - 1)) woken = 1;
      end
      if (ready && lower >= REPLAY_DEPTH)
        fail($sformatf("lk_req_ready high in cycle %0d with %0d lookups queued or able to reach the replay queue", j, lower));
      if (!ready && upper < REPLAY_DEPTH && !woken)
        fail($sformatf("lk_req_ready low in cycle %0d with only %0d lookups able to reach the replay queue", j, upper));
    endfunction

    function void inbound_cycle(sdh_ports_t p);
      bit open = migration_kind == INBOUND && stream_open;
      if (p.mi_ready && uncertain) seen_uncertain = 1;
      else if (p.mi_ready && !open) fail("mi_ready high while no inbound stream is open");
      if (p.mi_ready && start_in_waiting && !mi_ready_seen) begin
        mi_ready_seen = 1;
        pending_until[migration_cluster] = cycle + 3;
        start_in_waiting = 0;
      end
      if (p.mi_valid && p.mi_ready && open) begin
        sdh_merge_beat beat = new(cycle, p.mi_index);
        for (int k = 0; k < 4; k++)
          if (entry_state(slot_of(p.mi_data, k)) != 0 && entry_cluster(slot_of(p.mi_data, k)) != 2'(migration_cluster))
            entry_error = 1;
        fences.active_ids_in_set(p.mi_index, beat.blockers);
        beat.wait_alloc = p.fn_alloc_valid && line_set(p.fn_alloc_addr) == p.mi_index;
        beats.push_back(beat);
        add_beat(beat, p.mi_data);
        if (p.mi_last) stream_open = 0;
      end

      // merge head order
      for (int i = 0; i < beats.size(); i++) begin
        sdh_merge_beat beat = beats[i];
        bit clear = 1;
        if (beat.unblocked >= 0) continue;
        if (i > 0 && beats[i-1].unblocked < 0) break;
        if (beat.wait_alloc) clear = 0;
        foreach (beat.blockers[k]) if (fences.is_active(beat.blockers[k])) clear = 0;
        if (!clear) break;
        beat.unblocked = cycle;
      end
      while (beats.size() > 0 && beats[0].unblocked >= 0) void'(beats.pop_front());
    endfunction

    function void outbound_cycle(sdh_ports_t p);
      if (mo_pending_prev && !p.mo_valid) fail("mo_valid fell before the beat was taken");
      if (p.mo_valid && uncertain) seen_uncertain = 1;
      else if (p.mo_valid) begin
        if (start_out_waiting) begin
          pending_until[migration_cluster] = cycle + 3;
          start_out_waiting = 0;
        end
        // A set that some orders leave without an entry of the cluster may be passed over.
        while (outbound_beats.size() > 0 && outbound_beats[0].optional && outbound_beats[0].index < p.mo_index) begin
          walk_seen(outbound_beats[0], '0);
          void'(outbound_beats.pop_front());
        end
        if (outbound_beats.size() == 0) fail($sformatf("outbound beat of set %0d with none expected", p.mo_index));
        else if (!walk_allows(outbound_beats[0], p.mo_data) || p.mo_index != outbound_beats[0].index
                 || p.mo_last != outbound_beats[0].last) begin
          string others = "";
          if (outbound_beats[0].choices.size() > 1)
            others = $sformatf(" or %0d other orders", outbound_beats[0].choices.size() - 1);
          fail($sformatf("outbound beat set %0d last %0d data %032h, expected set %0d last %0d data %032h%s",
                         p.mo_index, p.mo_last, p.mo_data, outbound_beats[0].index, outbound_beats[0].last,
                         outbound_beats[0].choices[0], others));
        end
        if (p.mo_ready && outbound_beats.size() > 0) begin
          if (outbound_beats[0].last) begin
            state[migration_cluster] = MIGRATING_OUT;
            pending_state[migration_cluster] = AWAKE;
            pending_until[migration_cluster] = cycle + 3;
            migration_kind = NO_MIGRATION;
          end
          walk_seen(outbound_beats[0], p.mo_data);
          void'(outbound_beats.pop_front());
        end
      end
      if (p.mo_valid && p.mo_ready) begin
        hold_mo_data = p.mo_data;
        hold_mo_index = p.mo_index;
        hold_mo_last = p.mo_last;
      end
      else if (!p.mo_valid && (p.mo_data != hold_mo_data || p.mo_index != hold_mo_index || p.mo_last != hold_mo_last))
        fail($sformatf("outbound data changed while mo_valid is low: set %0d last %0d", p.mo_index, p.mo_last));
      mo_pending_prev = p.mo_valid && !p.mo_ready;
    endfunction

    function void back_invalidate_cycle(sdh_ports_t p);
      if (bi_pending_prev && !p.bi_valid) fail("bi_valid fell before the transfer was taken");
      else if (bi_pending_prev && (p.bi_data != hold_bi_data || p.bi_index != hold_bi_index))
        fail($sformatf("back-invalidate of set %0d changed before it was taken", hold_bi_index));
      else if (p.bi_valid && !bi_pending_prev) see_bi(p.bi_index, p.bi_data);
      if (p.bi_valid) bi_free_since = cycle + 1;
      if (p.bi_valid) begin
        hold_bi_data = p.bi_data;
        hold_bi_index = p.bi_index;
      end
      else if (!p.bi_valid && (p.bi_data != hold_bi_data || p.bi_index != hold_bi_index))
        fail($sformatf("back-invalidate data changed while bi_valid is low: set %0d", p.bi_index));
      bi_pending_prev = p.bi_valid && !p.bi_ready;
    endfunction

    // end of the closing step
    function void closing_cycle(sdh_ports_t p);
      longint settled;
      if (!closing) return;
      settled = last_answer + 1 > last_retire + 1 ? last_answer + 1 : last_retire + 1;
      if (fences.kept_held() > 0) kept_gone = cycle;
      // With no lookup in flight, only the end of the closing step can raise lk_req_ready.
      if (p.lk_req_ready && !prev_ready && outstanding.size() == 0 && cycle > commit_issued && held_prev > 0)
        fail($sformatf("lk_req_ready rose in cycle %0d, ending the closing step while %0d fence entries were held in cycle %0d (%0d kept, oldest active placed in cycle %0d, last response in cycle %0d)",
                       cycle, held_prev, cycle - 1, fences.kept_held(), fences.oldest_active(), last_answer));
      else if (p.lk_req_ready && !prev_ready && outstanding.size() == 0 && cycle > commit_issued
               && empty_since > cycle - closing_quiet())
        fail($sformatf("lk_req_ready rose in cycle %0d, ending the closing step after the fence table was empty from cycle %0d, less than %0d cycles",
                       cycle, empty_since, closing_quiet()));
      else if (p.lk_req_ready && !prev_ready && outstanding.size() == 0 && cycle > commit_issued
               && bi_free_since > cycle - closing_quiet())
        fail($sformatf("lk_req_ready rose in cycle %0d, ending the closing step with no back-invalidate waiting only from cycle %0d, less than %0d cycles",
                       cycle, bi_free_since, closing_quiet()));
      if (p.lk_req_ready && !prev_ready && outstanding.size() == 0 && held_prev == 0 && cycle > commit_issued) begin
        if (cycle < settled + drain - 1)
          fail($sformatf("cluster resident in cycle %0d, before %0d quiet cycles had passed since cycle %0d", cycle, drain, settled));
        state[migration_cluster] = RESIDENT;
        pending_state[migration_cluster] = -1;
        migration_kind = NO_MIGRATION;
        closing = 0;
        fences.drop_kept();
        all_bis_sent("the end of the closing step");
        close_plans();
        directory.settle_all();
      end
      // A bank writes at most one kept entry in every four cycles.
      else if (!closing_late && cycle > (settled > commit_issued ? settled : commit_issued) + drain + 200 + 4 * fences.kept_count()
               && cycle > kept_gone + drain + 200 && cycle > bi_free_since + drain + 200) begin
        closing_late = 1;
        fail($sformatf("closing step did not end, with %0d kept entries not shown to have left the table", fences.kept_count()));
      end
    endfunction

    // quiet cycles that the closing step needs
    function longint closing_quiet();
      return drain + 1 > 4 ? drain + 1 : 4;
    endfunction

    function void save_history();
      int h = int'(cycle % 16);
      for (int c = 0; c < 3; c++) begin
        state_history[h][c] = state[c];
        pending_history[h][c] = pending_state[c];
      end
    endfunction

    function void advance_states();
      for (int c = 0; c < 3; c++)
        if (pending_state[c] >= 0 && pending_until[c] >= 0 && cycle + 1 >= pending_until[c]) begin
          state[c] = pending_state[c];
          pending_state[c] = -1;
          pending_until[c] = -1;
          if (state[c] == AWAKE) directory.settle_all();
        end
    endfunction

    // STATUS fields
    function bit [31:0] status_flags();
      return {17'b0, retire_miss, entry_error, cmd_rejected, fence_overflow, 11'b0};
    endfunction

    function bit [31:0] status_states();
      bit [31:0] value = '0;
      for (int c = 0; c < 3; c++) value[2*c +: 2] = 2'(pending_state[c] >= 0 ? pending_state[c] : state[c]);
      return value;
    endfunction

    function bit states_known();
      for (int c = 0; c < 3; c++) if (pending_state[c] >= 0) return 0;
      return 1;
    endfunction

    function void end_check();
      if (outstanding.size() != 0)
        foreach (outstanding[t])
          fail($sformatf("txid %02h accepted in cycle %0d never answered", outstanding[t].txid, outstanding[t].accepted));
      if (bi_pending_prev) fail($sformatf("back-invalidate of set %0d never taken", hold_bi_index));
      foreach (plans[s]) begin
        int least = plan_unsent(plans[s]);
        if (least > 0) fail($sformatf("%0d back-invalidates of set %0d never sent", least, s));
      end
    endfunction
  endclass

endpackage
