// Inbound drain progress and the KEPT peak

`timescale 1ns/1ps

module drain_progress_tb;
  logic clk = 0, rst_n = 0, hclk = 0, hresetn = 0;
  logic         lk_req_valid = 0;
  logic         lk_req_ready;
  logic [39:0]  lk_req_addr = '0;
  logic [7:0]   lk_req_txid = '0;
  logic         lk_rsp_valid;
  logic [7:0]   lk_rsp_txid;
  logic         lk_rsp_hit;
  logic [11:0]  lk_rsp_core_mask;
  logic [2:0]   lk_rsp_wake;
  logic         fn_alloc_valid = 0;
  logic [33:0]  fn_alloc_addr = '0;
  logic         fn_retire_valid = 0;
  logic [33:0]  fn_retire_addr = '0;
  logic         fn_throttle;
  logic         mi_valid = 0;
  logic         mi_ready;
  logic [127:0] mi_data = '0;
  logic [10:0]  mi_index = '0;
  logic         mi_last = 0;
  logic         mo_valid;
  logic         mo_ready = 1;
  logic [127:0] mo_data;
  logic [10:0]  mo_index;
  logic         mo_last;
  logic         bi_valid;
  logic         bi_ready = 1;
  logic [127:0] bi_data;
  logic [10:0]  bi_index;
  logic         ahb_sel = 0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 0;
  logic [2:0]   ahb_size = 3'b010;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  assign ahb_ready = ahb_readyout;

  chitose_sdh dut (.*);

  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_PARAM   = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_STATUS  = 12'h00C;
  localparam logic [11:0] REG_KEPT    = 12'h014;

  localparam logic [2:0] CMD_START_IN       = 3'd1;
  localparam logic [2:0] CMD_START_OUT      = 3'd2;
  localparam logic [2:0] CMD_COMMIT         = 3'd3;
  localparam logic [2:0] CMD_INVALIDATE_SET = 3'd4;

  localparam int IDLE        = 0;
  localparam int IN_STREAM   = 1;
  localparam int IN_DRAIN    = 2;
  localparam int WAIT_COMMIT = 3;
  localparam int CLOSING     = 4;
  localparam int INVALIDATE  = 7;

  localparam logic [1:0] AWAKE        = 2'd0;
  localparam logic [1:0] MIGRATING_IN = 2'd1;
  localparam logic [1:0] RESIDENT     = 2'd2;

  localparam real HCLK_PERIOD = 4.0;
  localparam int  KEPT_DEPTH  = 64;

  localparam int PROGRESS_LIMIT = 20_000;
  localparam int POLL_CYCLES    = 200;
  localparam int COMMIT_DRAIN   = 8;

  localparam int NO_LOOKUPS  = 0;
  localparam int EVERY_CYCLE = 1;
  localparam int EVERY_OTHER = 2;

  real   period_ns = 1.0;
  string scenario = "full_rate";
  int    seed = 1;
  int    depth = 32;
  logic [31:0] block_id = '0;
  string reasons[$];

  function automatic string phase_name(input int phase);
    case (phase)
      0: return "IDLE";
      1: return "IN_STREAM";
      2: return "IN_DRAIN";
      3: return "WAIT_COMMIT";
      4: return "CLOSING";
      5: return "OUT_WALK";
      6: return "INIT";
      default: return "INVALIDATE";
    endcase
  endfunction

  function automatic void fail(input string reason);
    reasons.push_back(reason);
    $display("drain_progress: %s: %s", scenario, reason);
  endfunction

  // clocks, clk in whole picoseconds
  initial begin
    int period_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    #(high_ps / 1000.0);
    forever begin
      clk = 1;
      #(high_ps / 1000.0);
      clk = 0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  initial begin
    #1.37;
    forever begin
      hclk = 1;
      #(HCLK_PERIOD / 2);
      hclk = 0;
      #(HCLK_PERIOD / 2);
    end
  end

  initial begin
    #400_000;
    fail($sformatf("watchdog at %0t ns", $time));
    finish_run();
  end

  // --------------------------------------------------------------------
  // clk side: lookups, home node, streams

  typedef struct {
    logic [33:0] line;
    longint      due;
    longint      response;
    bit          auto_retire;
    int          retire_after;
  } alloc_t;

  typedef struct {
    logic [127:0] data;
    logic [10:0]  index;
    bit           last;
  } beat_t;

  longint cycle = 0;
  bit     started = 0;

  // lookup source
  int          lookup_mode = NO_LOOKUPS;
  longint      lookups_stop_at = -1;
  logic [10:0] lookup_sets[$];
  bit          lookup_taken = 0;
  logic [33:0] lookup_line[int];
  longint      outstanding[int];
  int          lookups_accepted = 0;
  int          responses = 0;
  int          response_faults = 0;

  // home node
  bit          lookup_transactions = 1;
  alloc_t      alloc_queue[$];
  logic [33:0] retire_at[longint];
  bit          throttle_last = 1;
  int          transactions = 0;
  int          allocations = 0;
  int          retires = 0;
  int          in_flight = 0;
  int          in_flight_peak = 0;
  int          delay_peak = 0;
  int          backlog_peak = 0;
  int          throttle_cycles = 0;
  int          throttle_holds = 0;
  longint      last_alloc_at = -1;
  longint      last_retire_at = -1;

  // streams
  beat_t       beats[$];
  longint      beats_from = 0;
  bit          beat_taken = 0;
  int          beats_taken = 0;
  int          bi_percent = 100;
  int          bi_taken = 0;
  bit          bi_pending = 0;
  logic [138:0] bi_held;
  int          bi_faults = 0;

  // closing
  bit          ready_watch = 0;
  int          ready_low_cycles = 0;
  longint      ready_fell_at = -1;
  longint      ready_rose_at = -1;

  // KEPT at an inbound opening
  bit          opening_watch = 0;
  bit          clear_expected = 0;
  int          opening_cluster = 0;
  logic [31:0] status_last = '0;
  int          stale_reads = 0;
  string       stale_pairs[$];

  function automatic logic [33:0] random_line();
    logic [33:0] line;
    line = {$urandom(), $urandom()};
    if (lookup_sets.size() != 0) line[10:0] = lookup_sets[$urandom_range(lookup_sets.size() - 1)];
    return line;
  endfunction

  function automatic logic [7:0] free_txid();
    logic [7:0] txid = lk_req_txid;
    do txid++; while (outstanding.exists(int'(txid)));
    return txid;
  endfunction

  // pick a free retire cycle 20 to 40 cycles after the allocation
  // At most twenty earlier allocations can hold a cycle of the window, since
  // allocations come one per cycle, so one of its 21 cycles is always free.
  function automatic longint retire_slot(input longint at);
    longint free[$];
    for (longint k = at + 20; k <= at + 40; k++)
      if (!retire_at.exists(k)) free.push_back(k);
    return free[$urandom_range(free.size() - 1)];
  endfunction

  task automatic drive_cycle();
    // lookups
    if (lookups_stop_at >= 0 && cycle >= lookups_stop_at) begin
      lookup_mode = NO_LOOKUPS;
      lookups_stop_at = -1;
    end
    if (lookup_taken) lk_req_valid = 0;
    if (lookup_mode == NO_LOOKUPS) lk_req_valid = 0;
    else if (!lk_req_valid && (lookup_mode == EVERY_CYCLE || !lookup_taken)) begin
      lk_req_valid = 1;
      lk_req_addr  = {random_line(), 6'($urandom())};
      lk_req_txid  = free_txid();
    end

    // inbound beats
    if (beat_taken) void'(beats.pop_front());
    if (beats.size() != 0 && cycle >= beats_from) begin
      mi_valid = 1;
      mi_data  = beats[0].data;
      mi_index = beats[0].index;
      mi_last  = beats[0].last;
    end
    else begin
      mi_valid = 0;
      mi_last  = 0;
    end

    bi_ready = $urandom_range(99) < bi_percent;

    // allocation, held for a cycle after fn_throttle
    fn_alloc_valid = 0;
    if (alloc_queue.size() != 0 && alloc_queue[0].due <= cycle) begin
      if (throttle_last) throttle_holds++;
      else begin
        alloc_t next = alloc_queue.pop_front();
        fn_alloc_valid = 1;
        fn_alloc_addr  = next.line;
        if (next.auto_retire) begin
          if (cycle - next.response > delay_peak) delay_peak = int'(cycle - next.response);
          retire_at[retire_slot(cycle)] = next.line;
        end
        else if (next.retire_after > 0) begin
          if (retire_at.exists(cycle + next.retire_after))
            fail($sformatf("two retires planned for cycle %0d", cycle + next.retire_after));
          retire_at[cycle + next.retire_after] = next.line;
        end
      end
    end

    // retire
    fn_retire_valid = 0;
    if (retire_at.exists(cycle)) begin
      fn_retire_valid = 1;
      fn_retire_addr  = retire_at[cycle];
      retire_at.delete(cycle);
    end
  endtask

  task automatic sample_cycle();
    throttle_last = fn_throttle;
    if (started && fn_throttle) throttle_cycles++;

    // lookup accepts and responses
    lookup_taken = lk_req_valid && lk_req_ready;
    if (lookup_taken) begin
      lookup_line[int'(lk_req_txid)] = lk_req_addr[39:6];
      outstanding[int'(lk_req_txid)] = cycle;
      lookups_accepted++;
    end
    if (lk_rsp_valid) begin
      responses++;
      if (!outstanding.exists(int'(lk_rsp_txid))) begin
        response_faults++;
        if (response_faults <= 4)
          $display("drain_progress: response with txid %02h in cycle %0d answers no outstanding lookup", lk_rsp_txid, cycle);
      end
      else begin
        bit migrating = 0;
        outstanding.delete(int'(lk_rsp_txid));
        for (int c = 0; c < 3; c++)
          if (lk_rsp_core_mask[4*c +: 4] != 0 && !lk_rsp_wake[c]) migrating = 1;
        if (migrating && lookup_transactions) begin
          alloc_t next;
          next.line = lookup_line[int'(lk_rsp_txid)];
          next.due = cycle + longint'($urandom_range(2, 1));
          next.response = cycle;
          next.auto_retire = 1;
          next.retire_after = 0;
          alloc_queue.push_back(next);
          transactions++;
          if (alloc_queue.size() > backlog_peak) backlog_peak = alloc_queue.size();
        end
      end
    end

    // transactions in flight at the port
    if (fn_alloc_valid) begin
      allocations++;
      in_flight++;
      last_alloc_at = cycle;
    end
    if (fn_retire_valid) begin
      opening_watch = 0;
      clear_expected = 0;
      retires++;
      in_flight--;
      last_retire_at = cycle;
    end
    if (in_flight > in_flight_peak) in_flight_peak = in_flight;

    // inbound beat
    beat_taken = mi_valid && mi_ready;
    if (beat_taken) beats_taken++;

    // back-invalidate held until taken
    if (bi_pending && (!bi_valid || {bi_index, bi_data} != bi_held)) begin
      bi_faults++;
      if (bi_faults <= 4)
        $display("drain_progress: bi_valid %b in cycle %0d, index %03h, after a transfer of set %03h that was not taken",
                 bi_valid, cycle, bi_index, bi_held[138:128]);
    end
    if (bi_valid && bi_ready) bi_taken++;
    bi_pending = bi_valid && !bi_ready;
    bi_held = {bi_index, bi_data};

    // closing hold
    if (ready_watch && !lk_req_ready) begin
      ready_low_cycles++;
      if (ready_fell_at < 0) ready_fell_at = cycle;
    end
    if (ready_watch && lk_req_ready && ready_fell_at >= 0 && ready_rose_at < 0) ready_rose_at = cycle;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      #(0.2 * period_ns);
      drive_cycle();
      @(negedge clk);
      sample_cycle();
    end
  end

  // --------------------------------------------------------------------
  // AHB and registers

  // run one transfer and return at the edge that ends its data phase
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata);
    @(posedge hclk);
    #0.3;
    ahb_sel   = 1;
    ahb_trans = 2'b10;
    ahb_addr  = addr;
    ahb_write = write;
    @(posedge hclk);
    #0.3;
    ahb_sel   = 0;
    ahb_trans = 2'b00;
    ahb_wdata = data;
    #3.0;
    rdata = ahb_rdata;
    @(posedge hclk);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    transfer(1, addr, data, unused);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] value);
    transfer(0, addr, '0, value);
  endtask

  // KEPT checks of one migration
  logic [31:0] kept_last = '0;
  int     kept_reads = 0;
  int     kept_bad = 0;
  int     kept_count_peak = 0;
  int     kept_peak_last = 0;
  int     kept_full_reads = 0;
  string  kept_bad_reads[$];

  function automatic void new_migration();
    kept_peak_last = 0;
  endfunction

  task automatic read_kept(output logic [31:0] value);
    int count;
    int peak;
    bit stale;
    string what = "";
    read_reg(REG_KEPT, value);
    stale = clear_expected && value != '0;
    if (stale) begin
      stale_reads++;
      if (stale_pairs.size() < 6)
        stale_pairs.push_back($sformatf("STATUS 0x%08h then KEPT 0x%08h in cycle %0d", status_last, value, cycle));
      $display("drain_progress: STATUS 0x%08h then KEPT 0x%08h in cycle %0d, not cleared at the opening of cluster %0d",
               status_last, value, cycle, opening_cluster);
    end
    kept_last = value;
    kept_reads++;
    count = int'(value[6:0]);
    peak = int'(value[14:8]);
    if (value[15]) kept_full_reads++;
    if (count > kept_count_peak) kept_count_peak = count;
    if (peak < count) what = $sformatf("count %0d above peak %0d", count, peak);
    else if (count > KEPT_DEPTH) what = $sformatf("count %0d above %0d", count, KEPT_DEPTH);
    else if (peak < kept_peak_last) what = $sformatf("peak %0d fell from %0d", peak, kept_peak_last);
    if (what != "") begin
      kept_bad++;
      if (kept_bad_reads.size() < 6) kept_bad_reads.push_back($sformatf("0x%08h in cycle %0d (%s)", value, cycle, what));
      $display("drain_progress: KEPT 0x%08h in cycle %0d, %s", value, cycle, what);
    end
    // A stale read carries the last migration's peak, so it does not set this one's.
    if (peak > kept_peak_last && !stale) kept_peak_last = peak;
  endtask

  task automatic read_status(output logic [31:0] status);
    read_reg(REG_STATUS, status);
    status_last = status;
    if (opening_watch && state_of(status, opening_cluster) == MIGRATING_IN && phase_of(status) >= IN_STREAM
        && phase_of(status) <= CLOSING)
      clear_expected = 1;
  endtask

  function automatic logic [1:0] state_of(input logic [31:0] status, input int cluster);
    return status[2*cluster +: 2];
  endfunction

  function automatic int phase_of(input logic [31:0] status);
    return int'(status[10:8]);
  endfunction

  task automatic command(input logic [2:0] code, input int cluster, input int argument);
    write_reg(REG_COMMAND, {5'd0, 11'(argument), 10'd0, 2'(cluster), 1'b0, code});
  endtask

  // poll STATUS until the cluster shows the state with no command pending
  task automatic wait_state(input int cluster, input logic [1:0] state, input int phase, input int limit,
                            output logic [31:0] status, output bit reached);
    longint from = cycle;
    reached = 0;
    while (cycle - from < limit) begin
      read_status(status);
      if (!status[24] && !status[25] && status[6] && state_of(status, cluster) == state
          && (phase < 0 || phase_of(status) == phase)) begin
        reached = 1;
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------
  // entries and images

  function automatic logic [31:0] entry(input logic [22:0] tag, input logic [1:0] state, input int cluster,
                                        input logic [3:0] presence);
    logic [30:0] body;
    body = {tag, state, 2'(cluster), presence};
    return {^body, body};
  endfunction

  function automatic logic [31:0] random_entry(input int cluster, input logic [22:0] tag);
    return entry(tag, 2'($urandom_range(3, 1)), cluster, 4'($urandom_range(15, 1)));
  endfunction

  // distinct random sets, none of them in avoid
  function automatic void random_sets(input int count, input logic [10:0] avoid[$], output logic [10:0] sets[$]);
    bit taken[int];
    sets.delete();
    foreach (avoid[i]) taken[int'(avoid[i])] = 1;
    while (sets.size() < count) begin
      logic [10:0] s = 11'($urandom());
      if (!taken.exists(int'(s))) begin
        taken[int'(s)] = 1;
        sets.push_back(s);
      end
    end
  endfunction

  // beats of the sets, each with ways entries of the cluster, the last with mi_last
  function automatic void image(input logic [10:0] sets[$], input int cluster, input int ways, output beat_t list[$]);
    list.delete();
    foreach (sets[i]) begin
      beat_t beat;
      logic [22:0] tag = 23'($urandom());
      beat.data = '0;
      for (int k = 0; k < ways; k++) beat.data[32*k +: 32] = random_entry(cluster, tag + 23'(k));
      beat.index = sets[i];
      beat.last = (i == sets.size() - 1);
      list.push_back(beat);
    end
  endfunction

  task automatic offer_beats(input beat_t list[$], input longint from);
    beats_from = from;
    foreach (list[i]) beats.push_back(list[i]);
  endtask

  task automatic wait_cycles(input int count);
    longint end_at = cycle + count;
    wait (cycle >= end_at);
  endtask

  // --------------------------------------------------------------------
  // common steps

  task automatic start_block();
    logic [31:0] id;
    logic [31:0] param;
    logic [31:0] status;
    bit          reached;
    #20;
    hresetn = 1;
    rst_n = 1;
    wait_state(0, AWAKE, IDLE, 5000, status, reached);
    if (!reached) begin
      fail($sformatf("STATUS 0x%08h, directory clear not done 5000 cycles after reset", status));
      finish_run();
    end
    read_reg(REG_ID, id);
    block_id = id;
    read_reg(REG_PARAM, param);
    depth = int'(param[7:0]);
    started = 1;
    $display("drain_progress: scenario %s, seed %0d, ID 0x%08h, PARAM 0x%08h, FENCE_DEPTH %0d, idle in cycle %0d",
             scenario, seed, id, param, depth, cycle);
    if (id != 32'h5344_0002) $display("drain_progress: ID 0x%08h is not the revision's, KEPT is expected to read 0", id);
  endtask

  // START_IN and wait until STATUS shows the cluster migrating in
  task automatic start_in(input int cluster, input int mode, output longint written_at);
    logic [31:0] status;
    bit          reached;
    command(CMD_START_IN, cluster, 0);
    written_at = cycle;
    lookup_mode = mode;
    wait_state(cluster, MIGRATING_IN, -1, 2000, status, reached);
    if (!reached) begin
      fail($sformatf("cluster %0d not MIGRATING_IN 2000 cycles after START_IN, STATUS 0x%08h", cluster, status));
      finish_run();
    end
    new_migration();
    $display("drain_progress: START_IN %0d written in cycle %0d, MIGRATING_IN read in cycle %0d, STATUS 0x%08h",
             cluster, written_at, cycle, status);
  endtask

  // poll STATUS and KEPT until WAIT_COMMIT or the limit
  task automatic poll_progress(input longint from, input int limit, input string label, output bit reached,
                               output logic [31:0] status);
    int     seen[8];
    longint next = cycle;
    logic [31:0] kept = '0;
    int     polls = 0;
    int     last_phase = -1;
    reached = 0;
    foreach (seen[i]) seen[i] = 0;
    while (cycle - from < limit) begin
      wait (cycle >= next);
      next = cycle + POLL_CYCLES;
      read_status(status);
      read_kept(kept);
      polls++;
      seen[phase_of(status)]++;
      if (phase_of(status) != last_phase || polls % 10 == 0)
        $display("drain_progress: %s cycle %0d (+%0d): phase %s, fence_count %0d, KEPT 0x%08h, fn_throttle %0d cycles, %0d in flight, backlog %0d, beats %0d",
                 label, cycle, cycle - from, phase_name(phase_of(status)), status[21:16], kept, throttle_cycles,
                 in_flight, alloc_queue.size(), beats_taken);
      last_phase = phase_of(status);
      if (phase_of(status) == WAIT_COMMIT) begin
        reached = 1;
        break;
      end
    end
    $display("drain_progress: %s phases read: IN_STREAM %0d, IN_DRAIN %0d, WAIT_COMMIT %0d, other %0d",
             label, seen[IN_STREAM], seen[IN_DRAIN], seen[WAIT_COMMIT],
             polls - seen[IN_STREAM] - seen[IN_DRAIN] - seen[WAIT_COMMIT]);
  endtask

  // bound on the closing step, in cycles from the COMMIT write to the STATUS read
  // Terms: command crossing 20, last lookup accepted and answered 8,
  // allocation 2, the home node's backlog at one transaction in every two
  // cycles (the kept-write rate that the interface gives for spread banks),
  // last retire 40, the kept entries that a full table, both queues, the stage
  // and a writer can hold, written at one in four cycles into one bank, the
  // quiet count D + 1 and at least 4, STATUS age 28 and one read 12. With
  // bi_ready high in p percent of the cycles, every kept entry may need a
  // back-invalidate, so the backlog and kept terms take ceil(100 / p) cycles
  // per entry when that is slower.
  function automatic int closing_bound(input int backlog, input int drain);
    int per_transfer = (100 + bi_percent - 1) / bi_percent;
    int per_backlog = per_transfer > 2 ? per_transfer : 2;
    int kept_cycles = 4 * per_transfer * (depth + 2 + KEPT_DEPTH + 2);
    return 20 + 8 + 2 + per_backlog * backlog + 40 + kept_cycles + drain + 1 + 4 + 28 + 12;
  endfunction

  // COMMIT and wait for RESIDENT and IDLE within the bound, lookups still offered
  task automatic commit_and_close(input int cluster, input int drain, input string label);
    logic [31:0] status;
    int          bound;
    longint      written_at;
    bit          reached;
    int          backlog = alloc_queue.size();
    bound = closing_bound(backlog, drain);
    ready_watch = 1;
    command(CMD_COMMIT, cluster, drain);
    written_at = cycle;
    $display("drain_progress: %s COMMIT with D %0d written in cycle %0d, backlog %0d, bound %0d cycles",
             label, drain, written_at, backlog, bound);
    reached = 0;
    while (cycle - written_at < bound) begin
      read_status(status);
      if (status[12]) break;
      if (!status[24] && state_of(status, cluster) == RESIDENT && phase_of(status) == IDLE) begin
        reached = 1;
        break;
      end
    end
    wait_cycles(8);
    ready_watch = 0;
    if (status[12]) fail($sformatf("%s COMMIT rejected, STATUS 0x%08h", label, status));
    else if (!reached)
      fail($sformatf("%s cluster %0d not RESIDENT and IDLE within %0d cycles of COMMIT, phase %s, STATUS 0x%08h",
                     label, cluster, bound, phase_name(phase_of(status)), status));
    $display("drain_progress: %s closing: RESIDENT read %0d cycles after COMMIT (bound %0d), lk_req_ready low %0d cycles from cycle %0d to %0d, last allocation in cycle %0d, last retire in cycle %0d",
             label, cycle - 8 - written_at, bound, ready_low_cycles, ready_fell_at, ready_rose_at, last_alloc_at,
             last_retire_at);
    if (reached && ready_fell_at < 0) fail($sformatf("%s lk_req_ready never low during the closing step", label));
  endtask

  // stop the lookups, let the home node finish and check the sticky bits
  task automatic finish_traffic(input string label);
    logic [31:0] status;
    logic [31:0] kept;
    longint      from;
    lookup_mode = NO_LOOKUPS;
    from = cycle;
    wait ((alloc_queue.size() == 0 && retire_at.size() == 0 && outstanding.size() == 0) || cycle - from > 20_000);
    wait_cycles(100);
    if (alloc_queue.size() != 0 || retire_at.size() != 0 || outstanding.size() != 0)
      fail($sformatf("%s traffic not done 20000 cycles after the lookups stopped, %0d lookups unanswered", label,
                     outstanding.size()));
    read_status(status);
    read_kept(kept);
    if (status[11]) fail($sformatf("%s STATUS.fence_overflow set, STATUS 0x%08h", label, status));
    if (status[14]) fail($sformatf("%s STATUS.retire_miss set, STATUS 0x%08h", label, status));
    if (status[13]) fail($sformatf("%s STATUS.entry_error set, STATUS 0x%08h", label, status));
    if (response_faults != 0) fail($sformatf("%s %0d responses answered no outstanding lookup", label, response_faults));
    if (bi_faults != 0) fail($sformatf("%s %0d back-invalidates changed or fell before they were taken", label, bi_faults));
    if (bi_valid) fail($sformatf("%s a back-invalidate of set %03h still not accepted at the end", label, bi_index));
    $display("drain_progress: %s end: STATUS 0x%08h, KEPT 0x%08h, %0d lookups, %0d responses, %0d transactions, %0d allocations, %0d retires",
             label, status, kept, lookups_accepted, responses, transactions, allocations, retires);
    $display("drain_progress: %s kept figures: fn_throttle high %0d cycles, %0d allocations held by it, peak %0d in flight, peak backlog %0d, longest response to allocation %0d cycles",
             label, throttle_cycles, throttle_holds, in_flight_peak, backlog_peak, delay_peak);
    $display("drain_progress: %s KEPT: %0d reads, highest count %0d, last peak %0d, %0d with the full-queue bit, %0d bad, %0d back-invalidates taken",
             label, kept_reads, kept_count_peak, kept_peak_last, kept_full_reads, kept_bad, bi_taken);
  endtask

  // progress with lookups on, then the closing step
  // When WAIT_COMMIT is not read in time, the run has failed. The lookups are
  // then stopped to see whether the drain ends once the home node has retired
  // its backlog, and started again for the closing step, so that the closing
  // is still measured.
  task automatic drain_and_close(input int cluster, input longint start_at, input int mode, input string label);
    logic [31:0] status;
    bit          reached;
    longint      stop_at;
    poll_progress(start_at, PROGRESS_LIMIT, label, reached, status);
    if (reached)
      $display("drain_progress: %s WAIT_COMMIT read %0d cycles after START_IN, with lookups going on", label,
               cycle - start_at);
    else begin
      fail($sformatf("WAIT_COMMIT not read within %0d cycles of START_IN with the lookups going on, phase %s at +%0d, STATUS 0x%08h, KEPT 0x%08h, fn_throttle high %0d cycles, backlog %0d",
                     PROGRESS_LIMIT, phase_name(phase_of(status)), cycle - start_at, status, kept_last, throttle_cycles,
                     alloc_queue.size()));
      lookup_mode = NO_LOOKUPS;
      stop_at = cycle;
      $display("drain_progress: %s lookups stopped in cycle %0d with a backlog of %0d, to see whether the drain ends without them",
               label, stop_at, alloc_queue.size());
      poll_progress(stop_at, 60_000, {label, " without lookups"}, reached, status);
      if (!reached) begin
        fail($sformatf("WAIT_COMMIT not read 60000 cycles after the lookups stopped either, phase %s, STATUS 0x%08h, KEPT 0x%08h, last retire in cycle %0d",
                       phase_name(phase_of(status)), status, kept_last, last_retire_at));
        finish_traffic(label);
        finish_run();
      end
      $display("drain_progress: %s WAIT_COMMIT read in cycle %0d, %0d cycles after the lookups stopped and %0d after the last retire (backlog %0d), lookups started again for the closing step",
               label, cycle, cycle - stop_at, cycle - last_retire_at, alloc_queue.size());
      lookup_mode = mode;
    end
    commit_and_close(cluster, COMMIT_DRAIN, label);
    finish_traffic(label);
  endtask

  // --------------------------------------------------------------------
  // scenarios

  task automatic run_full_rate();
    int          cluster = $urandom_range(2);
    logic [10:0] sets[$];
    logic [10:0] none[$];
    beat_t       list[$];
    longint      start_at;
    random_sets(21, none, sets);
    image(sets, cluster, 2, list);

    // start the migration with lookups in every cycle
    start_in(cluster, EVERY_CYCLE, start_at);
    offer_beats(list, cycle);
    $display("drain_progress: full_rate cluster %0d, 21 beats of two entries offered from cycle %0d", cluster, cycle);
    drain_and_close(cluster, start_at, EVERY_CYCLE, "full_rate");
  endtask

  task automatic run_rated_rate();
    int          resident = $urandom_range(2);
    int          cluster = (resident + 1 + $urandom_range(1)) % 3;
    logic [10:0] sets[$];
    logic [10:0] other[$];
    beat_t       list[$];
    logic [31:0] status;
    bit          reached;
    longint      start_at;

    // make the first cluster resident with four entries in 24 sets
    random_sets(24, other, sets);
    image(sets, resident, 4, list);
    start_in(resident, NO_LOOKUPS, start_at);
    offer_beats(list, cycle);
    wait_state(resident, MIGRATING_IN, WAIT_COMMIT, 5000, status, reached);
    if (!reached) begin
      fail($sformatf("setup: WAIT_COMMIT of cluster %0d not read, STATUS 0x%08h", resident, status));
      finish_run();
    end
    commit_and_close(resident, COMMIT_DRAIN, "rated_rate setup");
    if (reasons.size() != 0) finish_run();
    $display("drain_progress: rated_rate cluster %0d RESIDENT with four entries in 24 sets, cycle %0d", resident, cycle);

    // migrate the second cluster in under lookups of those sets
    lookup_sets = sets;
    bi_percent = 30;
    ready_low_cycles = 0;
    ready_fell_at = -1;
    ready_rose_at = -1;
    start_in(cluster, EVERY_OTHER, start_at);
    random_sets(1, sets, other);
    image(other, cluster, 1, list);
    offer_beats(list, start_at + 400);
    $display("drain_progress: rated_rate cluster %0d, one beat to set %03h offered from cycle %0d, bi_ready 30%%",
             cluster, other[0], start_at + 400);
    drain_and_close(cluster, start_at, EVERY_OTHER, "rated_rate");
  endtask

  // retires into two banks in bursts, KEPT read back to back
  task automatic run_kept_peak();
    int          cluster = $urandom_range(2);
    int          bank_a = $urandom_range(7);
    int          bank_b = (bank_a + 1 + $urandom_range(6)) % 8;
    int          largest = depth < 40 ? depth : 40;
    int          burst_peaks[$];
    logic [31:0] status;
    logic [31:0] kept;
    logic [10:0] none[$];
    logic [10:0] last_set[$];
    beat_t       list[$];
    bit          reached;
    longint      start_at;

    start_in(cluster, NO_LOOKUPS, start_at);
    $display("drain_progress: kept_peak cluster %0d, banks %0d and %0d, bursts of 4 to %0d retires", cluster, bank_a,
             bank_b, largest);

    for (int size = 4; size <= largest; size += 2) begin
      logic [33:0] lines[$];
      longint      burst_at;
      int          reads = 0;
      int          count_top = 0;
      int          after = 0;

      // allocate the burst's lines, alternating between the banks
      for (int i = 0; i < size; i++) begin
        alloc_t next;
        logic [33:0] line = {$urandom(), $urandom()};
        line[2:0] = 3'(i % 2 == 0 ? bank_a : bank_b);
        next.line = line;
        next.due = cycle;
        next.response = cycle;
        next.auto_retire = 0;
        next.retire_after = 0;
        alloc_queue.push_back(next);
        lines.push_back(line);
      end
      wait (alloc_queue.size() == 0);
      wait_cycles(4);

      // start the burst at a random phase of the STATUS copy
      // A new record of the count lasts only a few cycles, against a copy
      // renewed every 24 to 28 cycles, so the seed moves each burst's start.
      wait_cycles($urandom_range(30));

      // retire them in consecutive cycles
      burst_at = cycle + 2;
      foreach (lines[i]) retire_at[burst_at + i] = lines[i];

      // read KEPT during the burst and until the queues and the table are empty
      status = '1;
      while (reads < 2000) begin
        read_kept(kept);
        reads++;
        $display("drain_progress: kept_peak burst of %0d, KEPT 0x%08h in cycle %0d", size, kept, cycle);
        if (int'(kept[6:0]) > count_top) count_top = int'(kept[6:0]);
        if (cycle > burst_at + size + 40) begin
          after++;
          if (kept[6:0] == 0 && after >= 4) begin
            read_status(status);
            if (status[21:16] == 0) break;
          end
        end
      end
      burst_peaks.push_back(int'(kept[14:8]));
      $display("drain_progress: kept_peak burst of %0d retires from cycle %0d: %0d KEPT reads, highest count %0d, KEPT 0x%08h at cycle %0d, fence_count %0d",
               size, burst_at, reads, count_top, kept, cycle, status[21:16]);
      if (kept[6:0] != 0) fail($sformatf("KEPT 0x%08h, lines still waiting 2000 reads after the burst of %0d", kept, size));
      if (status[21:16] != 0) fail($sformatf("STATUS 0x%08h, fence_count not 0 after the burst of %0d", status, size));
      if (reasons.size() != 0) break;
    end

    // end the image and close
    random_sets(1, none, last_set);
    image(last_set, cluster, 1, list);
    offer_beats(list, cycle);
    wait_state(cluster, MIGRATING_IN, WAIT_COMMIT, 5000, status, reached);
    if (!reached) fail($sformatf("WAIT_COMMIT not read after the last beat, STATUS 0x%08h", status));
    else commit_and_close(cluster, COMMIT_DRAIN, "kept_peak");
    read_kept(kept);
    read_kept(kept);
    $display("drain_progress: kept_peak after the migration: KEPT 0x%08h, peaks after each burst %p", kept, burst_peaks);
    finish_traffic("kept_peak");
    if (kept_count_peak == 0)
      fail($sformatf("no KEPT read showed a waiting line in %0d reads (ID 0x%08h), so the peak was not checked",
                     kept_reads, block_id));
  endtask

  // --------------------------------------------------------------------
  // KEPT at the opening of an inbound migration

  localparam int          OPENINGS      = 40;
  localparam int          FILL_LINES    = 36;
  localparam logic [31:0] KEPT_ONE_LINE = 32'h0000_0100;
  localparam logic [31:0] KEPT_FILLED   = 32'h0000_A000;

  int     migrations = 0;
  int     openings = 0;
  int     opening_reads = 0;
  int     behind_invalidate = 0;
  int     resident_wrong = 0;
  string  resident_wrong_reads[$];

  function automatic void bank_sets(input int bank, output logic [10:0] sets[$]);
    sets.delete();
    for (int set = bank; set < 2048; set += 8) sets.push_back(11'(set));
  endfunction

  // poll STATUS until cmd_pending falls
  task automatic wait_taken(input string what, input int limit, output logic [31:0] status);
    longint from = cycle;
    do read_status(status);
    while (status[24] && cycle - from < limit);
    if (status[24]) begin
      fail($sformatf("%s still pending %0d cycles after the write, STATUS 0x%08h", what, limit, status));
      finish_run();
    end
    if (status[12]) begin
      fail($sformatf("%s rejected, STATUS 0x%08h", what, status));
      finish_run();
    end
  endtask

  // START_IN, STATUS until cmd_pending falls, then KEPT in the next transfer
  // stop_after > 0 stops the lookups that many cycles after the write.
  task automatic open_inbound(input int cluster, input int stop_after, input string label);
    logic [31:0] status;
    logic [31:0] kept;
    longint      written_at;
    command(CMD_START_IN, cluster, 0);
    written_at = cycle;
    if (stop_after > 0) lookups_stop_at = written_at + stop_after;
    new_migration();
    opening_cluster = cluster;
    opening_watch = 1;
    clear_expected = 0;
    wait_taken($sformatf("%s START_IN %0d", label, cluster), 2000, status);
    if (clear_expected) opening_reads++;
    read_kept(kept);
    openings++;
    $display("drain_progress: kept_open %s START_IN %0d written in cycle %0d, lookups stopped in cycle %0d, STATUS 0x%08h then KEPT 0x%08h in cycle %0d",
             label, cluster, written_at, stop_after > 0 ? written_at + stop_after : -1, status, kept, cycle);
    if (state_of(status, cluster) != MIGRATING_IN || phase_of(status) < IN_STREAM || phase_of(status) > CLOSING) begin
      fail($sformatf("%s START_IN %0d taken but STATUS 0x%08h shows no inbound migration of it", label, cluster, status));
      finish_run();
    end
  endtask

  // three set invalidations under lookups to their bank, then the opening
  task automatic open_behind_invalidations(input int cluster, input string label);
    int          bank = $urandom_range(7);
    int          stop_after = $urandom_range(200, 60);
    logic [10:0] sets[$];
    logic [31:0] status;

    // lookups to the bank in every cycle
    bank_sets(bank, lookup_sets);
    lookup_mode = EVERY_CYCLE;
    wait_cycles(10);

    // invalidate three sets of the bank, each once the last is taken
    while (sets.size() < 3) begin
      logic [10:0] set = lookup_sets[$urandom_range(lookup_sets.size() - 1)];
      bit          fresh = 1;
      foreach (sets[i]) if (sets[i] == set) fresh = 0;
      if (fresh) sets.push_back(set);
    end
    foreach (sets[i]) begin
      command(CMD_INVALIDATE_SET, 0, int'(sets[i]));
      wait_taken($sformatf("%s INVALIDATE_SET %03h", label, sets[i]), 2000, status);
    end
    if (phase_of(status) == INVALIDATE) behind_invalidate++;
    $display("drain_progress: kept_open %s sets %03h %03h %03h of bank %0d invalidated by cycle %0d, phase %s",
             label, sets[0], sets[1], sets[2], bank, cycle, phase_name(phase_of(status)));

    open_inbound(cluster, stop_after, label);
  endtask

  // fill a queue with lines of one bank while lookups take the bank in every cycle
  task automatic fill_queue(input string label);
    int     bank = $urandom_range(7);
    longint from;
    bank_sets(bank, lookup_sets);
    lookup_mode = EVERY_CYCLE;
    wait_cycles(10);
    from = cycle;
    for (int i = 0; i < FILL_LINES; i++) begin
      alloc_t next;
      next.line = {$urandom(), $urandom()};
      next.line[2:0] = 3'(bank);
      next.due = from + 2 * i;
      next.response = from;
      next.auto_retire = 0;
      next.retire_after = 3;
      alloc_queue.push_back(next);
    end
    wait (alloc_queue.size() == 0 && retire_at.size() == 0);
    wait_cycles(160);
    lookup_mode = NO_LOOKUPS;
    $display("drain_progress: kept_open %s %0d lines of bank %0d retired from cycle %0d, lookups stopped in cycle %0d",
             label, FILL_LINES, bank, from, cycle);
  endtask

  // one line, a full queue in every fourth migration, one beat, COMMIT and RESIDENT
  task automatic complete_inbound(input int cluster, input string label);
    bit          fill;
    logic [31:0] expected;
    logic [31:0] status;
    logic [31:0] kept;
    logic [10:0] none[$];
    logic [10:0] last_set[$];
    beat_t       list[$];
    alloc_t      next;
    bit          reached;

    migrations++;
    fill = migrations % 4 == 0;
    expected = fill ? KEPT_FILLED : KEPT_ONE_LINE;

    // one line, retired 28 cycles after its allocation
    next.line = {$urandom(), $urandom()};
    next.due = cycle;
    next.response = cycle;
    next.auto_retire = 0;
    next.retire_after = 28;
    alloc_queue.push_back(next);
    wait (alloc_queue.size() == 0 && retire_at.size() == 0);

    if (fill) fill_queue(label);

    // the image, one beat
    random_sets(1, none, last_set);
    image(last_set, cluster, 1, list);
    offer_beats(list, cycle);
    wait_state(cluster, MIGRATING_IN, WAIT_COMMIT, 5000, status, reached);
    if (!reached) begin
      fail($sformatf("%s WAIT_COMMIT not read after the beat, STATUS 0x%08h", label, status));
      finish_run();
    end

    // close and read the migration's peak
    ready_low_cycles = 0;
    ready_fell_at = -1;
    ready_rose_at = -1;
    commit_and_close(cluster, 2, label);
    if (reasons.size() != 0) finish_run();
    read_kept(kept);
    $display("drain_progress: kept_open %s KEPT 0x%08h after RESIDENT, expected 0x%08h", label, kept, expected);
    if (kept != expected) begin
      resident_wrong++;
      if (resident_wrong_reads.size() < 6)
        resident_wrong_reads.push_back($sformatf("0x%08h after migration %0d, not 0x%08h", kept, migrations, expected));
    end
  endtask

  task automatic run_kept_open();
    logic [31:0] status;
    bit          reached;
    lookup_transactions = 0;

    // make both clusters resident
    for (int cluster = 0; cluster < 2; cluster++) begin
      string label = $sformatf("migration %0d", migrations + 1);
      open_inbound(cluster, 0, label);
      complete_inbound(cluster, label);
    end

    // wake a cluster and collapse it again behind three set invalidations
    for (int i = 0; i < OPENINGS; i++) begin
      int    cluster = i % 2;
      string label = $sformatf("migration %0d", migrations + 1);
      command(CMD_START_OUT, cluster, 0);
      wait_state(cluster, AWAKE, IDLE, 20_000, status, reached);
      if (!reached) begin
        fail($sformatf("%s cluster %0d not AWAKE and IDLE after START_OUT, STATUS 0x%08h", label, cluster, status));
        finish_run();
      end
      open_behind_invalidations(cluster, label);
      complete_inbound(cluster, label);
      if ((i + 1) % 5 == 0)
        $display("drain_progress: kept_open %0d of %0d openings behind invalidations by cycle %0d, %0d stale KEPT reads",
                 i + 1, OPENINGS, cycle, stale_reads);
    end

    finish_traffic("kept_open");
    $display("drain_progress: kept_open summary: %0d openings behind invalidations (%0d with the phase at INVALIDATE at START_IN), %0d KEPT reads at an opening, %0d stale KEPT reads, %0d wrong after RESIDENT, %0d cycles at %.3f ns",
             OPENINGS, behind_invalidate, opening_reads, stale_reads, resident_wrong, cycle, period_ns);
    if (opening_reads != openings)
      fail($sformatf("%0d of %0d openings gave no STATUS read with the migration open before KEPT", openings - opening_reads,
                     openings));
  endtask

  // --------------------------------------------------------------------
  // verdict

  function automatic string joined(input string items[$]);
    string text = "";
    foreach (items[i]) text = {text, i == 0 ? "" : ", ", items[i]};
    return text;
  endfunction

  task automatic finish_run();
    if (stale_reads != 0) begin
      reasons.push_back($sformatf("%0d of %0d KEPT reads at an inbound opening not cleared: %s", stale_reads,
                                  opening_reads, joined(stale_pairs)));
    end
    if (resident_wrong != 0) begin
      reasons.push_back($sformatf("%0d of %0d KEPT reads after RESIDENT give another peak: %s", resident_wrong,
                                  migrations, joined(resident_wrong_reads)));
    end
    if (kept_bad != 0) begin
      reasons.push_back($sformatf("%0d of %0d KEPT reads break peak >= count, count <= %0d or a peak that never falls: %s",
                                  kept_bad, kept_reads, KEPT_DEPTH, joined(kept_bad_reads)));
    end
    if (reasons.size() == 0) begin
      $display("drain_progress: PASS");
      $finish;
    end
    else begin
      foreach (reasons[i]) $display("drain_progress: FAIL, %s", reasons[i]);
      $fatal(1, "%0d failures in scenario %s", reasons.size(), scenario);
    end
  endtask

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    start_block();
    case (scenario)
      "full_rate":  run_full_rate();
      "rated_rate": run_rated_rate();
      "kept_peak":  run_kept_peak();
      "kept_open":  run_kept_open();
      default:      fail($sformatf("unknown scenario %s", scenario));
    endcase
    finish_run();
  end
endmodule
