// Chitose-SDH top-level testbench

`timescale 1ns/1ps

module chitose_sdh_tb;
  import sdh_ref_pkg::*;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_PARAM = 12'h004;
  localparam bit [11:0] REG_COMMAND = 12'h008;
  localparam bit [11:0] REG_STATUS = 12'h00C;
  localparam bit [11:0] REG_ERROR = 12'h010;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_IN_STREAM = 1;
  localparam int PHASE_IN_DRAIN = 2;
  localparam int PHASE_WAIT_COMMIT = 3;
  localparam int PHASE_OUT_WALK = 5;
  localparam int PHASE_INIT = 6;

  localparam real HCLK_PERIOD = 4.0;

  // table depth that the build sets
`ifdef SDH_FENCE_DEPTH
  localparam int BUILD_DEPTH = `SDH_FENCE_DEPTH;
`else
  localparam int BUILD_DEPTH = 32;
`endif

  // ports
  logic         clk = 0;
  logic         rst_n = 0;
  logic         hclk = 0;
  logic         hresetn = 0;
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
  logic         mo_ready = 0;
  logic [127:0] mo_data;
  logic [10:0]  mo_index;
  logic         mo_last;
  logic         bi_valid;
  logic         bi_ready = 0;
  logic [127:0] bi_data;
  logic [10:0]  bi_index;
  logic         ahb_sel = 0;
  logic [11:0]  ahb_addr = '0;
  logic [1:0]   ahb_trans = '0;
  logic         ahb_write = 0;
  logic [2:0]   ahb_size = '0;
  logic [31:0]  ahb_wdata = '0;
  logic         ahb_ready;
  logic [31:0]  ahb_rdata;
  logic         ahb_readyout;
  logic         ahb_resp;
  logic         scan_en = 0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  // bus HREADY
  bit other_slave_wait = 0;
  assign ahb_ready = ahb_readyout && !other_slave_wait;

  chitose_sdh dut (.*);

  // run control
  real        period_ns = 1.0;
  string      test_name = "workload";
  int         seed = 0;
  sdh_rng     rng;
  sdh_model   model;
  longint     cycle = 0;
  event       tick;
  string      figures[$];
  bit         finishing = 0;

  // what a time-out report names
  string      part_name = "";
  bit [31:0]  status_last = '0;
  longint     status_last_at = -1;
  string      command_last = "none";
  longint     command_at = -1;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2);
    forever begin
      clk = 1;
      #(period_ns / 2);
      clk = 0;
      #(period_ns / 2);
    end
  end

  // hclk off the clk edges
  initial begin
    #1.37;
    forever begin
      hclk = 1;
      #(HCLK_PERIOD / 2);
      hclk = 0;
      #(HCLK_PERIOD / 2);
    end
  end

  // watchdog
  initial begin
    #1_000_000;
    $display("ERROR cycle %0d: %s at the watchdog: %s", cycle, timeout_head(0), pending_text());
    $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test_name, cycle);
    $finish;
  end

  // --------------------------------------------------------------------
  // home node: lookups and fences

  typedef struct {
    bit [39:0] addr;
    longint    at;
    int        label;
  } lookup_t;

  typedef struct {
    bit [33:0] line;
    longint    at;
    bit        ignore_throttle;
    int        retire_after;
  } fence_op_t;

  lookup_t    lookups[$];
  bit         lk_busy = 0;
  bit [39:0]  lk_addr_now = '0;
  bit [7:0]   lk_txid_now = '0;
  int         lk_label_now = -1;
  longint     lk_offered_at = 0;
  longint     lk_driven_at = 0;
  bit         lk_measured = 0;
  bit [7:0]   next_txid = '0;
  bit [33:0]  txid_line[256];
  int         txid_label[256];
  longint     label_accept[int];
  longint     label_answer[int];
  bit [11:0]  label_mask[int];
  int         label_next = 1000;
  int         snoop_gap = 0;
  bit         snoop_random_tags = 1;
  longint     last_snoop = 0;
  bit [33:0]  snoop_lines[$];
  int         snoops_offered = 0;
  int         snoops_first = 0;

  fence_op_t  allocs[$];
  fence_op_t  retires[$];
  bit         throttle_seen = 1;

  // home node fence policy
  bit         home_fences = 0;
  bit         home_holds = 0;
  int         home_cluster = 1;
  int         home_retire_min = 3;
  int         home_retire_max = 12;
  int         home_fence_every = 1;
  int         home_answers = 0;
  int         retire_spacing = 0;
  longint     retire_sent = -100;
  bit         fenced_lines[bit [33:0]];

  // snoops that follow the inbound stream through one bank
  bit         snoop_follow = 0;
  int         snoop_bank = 0;
  int         follow_behind = 32;
  int         follow_ahead = 24;
  bit [22:0]  bank_tags[int];
  int         mi_position = 0;
  int         retires_ahead = 0;
  int         retires_behind = 0;
  bit [33:0]  timed_lines[$];
  longint     retire_cycle[bit [33:0]];
  longint     take_cycle[int];

  // fn_throttle must stay low while this is set
  bit         throttle_banned = 0;
  longint     throttle_banned_at = -1;
  string      throttle_banned_what = "";

  // workload limits
  bit         workload_checks = 0;
  longint     throttle_first = -1;
  int         throttle_cycles = 0;
  int         throttle_rises = 0;
  bit         throttle_prev = 0;
  longint     wait_first = -1;
  int         snoops_waited = 0;
  longint     wait_longest = 0;
  int         active_peak = 0;
  int         status_peak = 0;

  // cluster side: streams
  typedef struct {
    sdh_beat_t beat;
    longint    at;
  } timed_beat_t;

  timed_beat_t mi_beats[$];
  bit          mi_busy = 0;
  sdh_beat_t   mi_now;
  longint      mi_offered_at = -1;
  int          mo_mode = 0;
  int          bi_mode = 0;

  // stream figures
  longint     mi_first = -1;
  longint     mi_final = -1;
  longint     mi_entries = 0;
  longint     mo_first = -1;
  longint     mo_final = -1;
  longint     mo_entries = 0;
  bit         measure = 0;
  bit         rate_watch = 0;
  longint     rate_takes[$];
  bit         rate_trace[$];
  longint     rate_full = -1;
  longint     bi_seen[int];
  bit [127:0] bi_taken[int][$];

  // reset bookkeeping
  bit         rst_low_seen = 0;
  longint     rst_release = -100;

  // hclk rising edges since rst_n last fell, strictly after the fall, for the
  // reads that the interface times from it (section Resets): a read of ERROR
  // sampled at the third edge shows migration_aborted, and at the fourth
  // cmd_dropped of a command that the reset cancelled
  localparam int ABORTED_RST_LATENCY = 3;
  localparam int DROPPED_RST_LATENCY = 4;
  realtime    rst_fell_at = 0;
  int         hclk_since_rst_fall = 0;

  always @(negedge rst_n) begin
    rst_fell_at = $realtime;
    hclk_since_rst_fall = 0;
  end

  always @(posedge hclk)
    if ($realtime > rst_fell_at) hclk_since_rst_fall++;

  int         hclk_in_rst_pulse = 0;
  realtime    rst_low_ns = 0;

  always @(posedge rst_n) begin
    hclk_in_rst_pulse = hclk_since_rst_fall;
    rst_low_ns = $realtime - rst_fell_at;
  end

  // ready edges and taken back-invalidates
  bit         ready_prev = 0;
  longint     ready_fell = -1;
  longint     ready_rose = -1;
  longint     bi_taken_at = -1;

  function automatic bit [39:0] addr_of(bit [33:0] line);
    return {line, 6'(rng.below(64))};
  endfunction

  // a line of the snooped bank near the set last taken by the inbound stream
  function automatic bit [33:0] line_near_stream();
    int s = mi_position + rng.range(-follow_behind, follow_ahead);
    if (s < 0) s = 0;
    if (s > SETS / 2 - 1) s = SETS / 2 - 1;
    s = (s & ~7) | snoop_bank;
    return make_line(bank_tags[s], 11'(s));
  endfunction

  function automatic bit [7:0] fresh_txid();
    for (int i = 0; i < 256; i++) begin
      bit [7:0] candidate = next_txid;
      next_txid++;
      if (!model.txid_busy(candidate)) return candidate;
    end
    model.fail("bench ran out of transaction IDs");
    return '0;
  endfunction

  function automatic bit fence_port_open();
    return rst_n && cycle > rst_release + 3;
  endfunction

  function automatic void insert_sorted(ref fence_op_t queue[$], input fence_op_t op);
    int at = queue.size();
    while (at > 0 && queue[at-1].at > op.at) at--;
    queue.insert(at, op);
  endfunction

  // drive clk inputs
  function automatic void drive_cycle();
    // snoop source
    if (snoop_gap > 0 && !lk_busy && lookups.size() == 0 && cycle >= last_snoop + snoop_gap
        && (snoop_lines.size() > 0 || snoop_follow)) begin
      lookup_t l;
      bit [33:0] line = snoop_follow ? line_near_stream() : snoop_lines[rng.below(snoop_lines.size())];
      if (snoop_random_tags && rng.chance(25)) line = make_line(23'(rng.next()), line_set(line));
      l.addr = addr_of(line);
      l.at = cycle;
      l.label = -1;
      lookups.push_back(l);
      last_snoop = cycle;
    end

    // The home node holds back a snoop while it could not fence it.
    if (!lk_busy && lookups.size() > 0 && lookups[0].at <= cycle && !(home_holds && throttle_seen)) begin
      lookup_t l = lookups.pop_front();
      lk_busy = 1;
      lk_addr_now = l.addr;
      lk_txid_now = fresh_txid();
      lk_label_now = l.label;
      lk_offered_at = l.at;
      lk_driven_at = cycle;
      lk_measured = measure;
      txid_line[lk_txid_now] = l.addr[39:6];
      txid_label[lk_txid_now] = l.label;
      if (measure) snoops_offered++;
    end
    lk_req_valid = lk_busy;
    lk_req_addr = lk_busy ? lk_addr_now : 40'(rng.next());
    lk_req_txid = lk_busy ? lk_txid_now : 8'(rng.next());

    // fence allocate and retire
    fn_alloc_valid = 0;
    fn_alloc_addr = 34'(rng.next());
    if (fence_port_open() && allocs.size() > 0 && allocs[0].at <= cycle && (allocs[0].ignore_throttle || !throttle_seen)) begin
      fence_op_t op = allocs.pop_front();
      fn_alloc_valid = 1;
      fn_alloc_addr = op.line;
      if (op.retire_after > 0) begin
        op.at = cycle + op.retire_after;
        op.retire_after = 0;
        insert_sorted(retires, op);
      end
    end
    fn_retire_valid = 0;
    fn_retire_addr = 34'(rng.next());
    if (fence_port_open() && retires.size() > 0 && retires[0].at <= cycle && cycle >= retire_sent + retire_spacing) begin
      fence_op_t op = retires.pop_front();
      fn_retire_valid = 1;
      fn_retire_addr = op.line;
      retire_sent = cycle;
      retire_cycle[op.line] = cycle;
      if (snoop_follow && int'(line_set(op.line)) > mi_position) retires_ahead++;
      else if (snoop_follow) retires_behind++;
    end

    // inbound stream
    if (!mi_busy && mi_beats.size() > 0 && mi_beats[0].at <= cycle) begin
      timed_beat_t b = mi_beats.pop_front();
      mi_busy = 1;
      mi_now = b.beat;
      mi_offered_at = cycle;
    end
    mi_valid = mi_busy;
    mi_data = mi_busy ? mi_now.data : {rng.next(), rng.next()};
    mi_index = mi_busy ? mi_now.index : 11'(rng.next());
    mi_last = mi_busy ? mi_now.last : rng.chance(50);

    // sink ready modes
    mo_ready = mo_mode == 0 || (mo_mode == 1 && rng.chance(60));
    bi_ready = bi_mode == 0 || (bi_mode == 1 && rng.chance(60));
  endfunction

  // sample clk outputs
  function automatic void sample_cycle();
    sdh_ports_t p;
    p.rst_n = rst_n;
    p.lk_req_valid = lk_req_valid;
    p.lk_req_ready = lk_req_ready;
    p.lk_req_addr = lk_req_addr;
    p.lk_req_txid = lk_req_txid;
    p.lk_rsp_valid = lk_rsp_valid;
    p.lk_rsp_txid = lk_rsp_txid;
    p.lk_rsp_hit = lk_rsp_hit;
    p.lk_rsp_core_mask = lk_rsp_core_mask;
    p.lk_rsp_wake = lk_rsp_wake;
    p.fn_alloc_valid = fn_alloc_valid;
    p.fn_alloc_addr = fn_alloc_addr;
    p.fn_retire_valid = fn_retire_valid;
    p.fn_retire_addr = fn_retire_addr;
    p.fn_throttle = fn_throttle;
    p.mi_valid = mi_valid;
    p.mi_ready = mi_ready;
    p.mi_data = mi_data;
    p.mi_index = mi_index;
    p.mi_last = mi_last;
    p.mo_valid = mo_valid;
    p.mo_ready = mo_ready;
    p.mo_data = mo_data;
    p.mo_index = mo_index;
    p.mo_last = mo_last;
    p.bi_valid = bi_valid;
    p.bi_ready = bi_ready;
    p.bi_data = bi_data;
    p.bi_index = bi_index;
    model.step(p);

    if (!rst_n) rst_low_seen = 1;
    else if (rst_low_seen) begin
      rst_low_seen = 0;
      rst_release = cycle;
    end

    // lookups
    if (lk_req_valid && lk_req_ready) begin
      if (lk_measured && lk_offered_at == cycle) snoops_first++;
      else if (lk_measured && workload_checks) begin
        snoops_waited++;
        if (cycle - lk_offered_at > wait_longest) wait_longest = cycle - lk_offered_at;
        if (wait_first < 0) begin
          int replaying = 0;
          foreach (model.outstanding[t]) if (model.outstanding[t].fenced) replaying++;
          wait_first = cycle;
          if (lk_driven_at > lk_offered_at)
            model.fail($sformatf("workload: a snoop offered in cycle %0d was held back by fn_throttle until cycle %0d and taken in cycle %0d",
                                 lk_offered_at, lk_driven_at, cycle));
          else
            model.fail($sformatf("workload: a snoop offered in cycle %0d waited for lk_req_ready until cycle %0d, with %0d fenced lookups in the replay queue",
                                 lk_offered_at, cycle, replaying));
        end
      end
      if (lk_label_now >= 0) label_accept[lk_label_now] = cycle;
      lk_busy = 0;
    end
    if (lk_rsp_valid && rst_n) begin
      int label = txid_label[lk_rsp_txid];
      if (label >= 0) begin
        label_answer[label] = cycle;
        label_mask[label] = lk_rsp_core_mask;
      end
      txid_label[lk_rsp_txid] = -1;
      if (home_fences && lk_rsp_core_mask[4*home_cluster +: 4] != 0 && !lk_rsp_wake[home_cluster]) begin
        home_answers++;
        if (home_answers % home_fence_every == 0) begin
          fence_op_t op;
          op.line = txid_line[lk_rsp_txid];
          op.at = cycle + 1;
          op.ignore_throttle = 0;
          op.retire_after = rng.range(home_retire_min, home_retire_max);
          insert_sorted(allocs, op);
          fenced_lines[op.line] = 1;
        end
      end
    end
    throttle_seen = fn_throttle;
    if (workload_checks && rst_n) begin
      if (model.fences.active_count() > active_peak) active_peak = model.fences.active_count();
      if (fn_throttle) begin
        throttle_cycles++;
        if (!throttle_prev) throttle_rises++;
        if (throttle_first < 0) begin
          throttle_first = cycle;
          model.fail($sformatf("workload: fn_throttle rose after initialization, with %0d active fence entries and %0d kept entries not known to be written",
                               model.fences.active_count(), model.fences.kept_count()));
        end
      end
      throttle_prev = fn_throttle;
    end
    if (throttle_banned && rst_n && fn_throttle && throttle_banned_at < 0) begin
      throttle_banned_at = cycle;
      model.fail($sformatf("%s: fn_throttle rose, with %0d active fence entries and %0d kept entries not known to be written",
                           throttle_banned_what, model.fences.active_count(), model.fences.kept_count()));
    end

    // streams
    if (mi_valid && mi_ready) begin
      mi_busy = 0;
      mi_position = int'(mi_index);
      take_cycle[int'(mi_index)] = cycle;
      if (measure) begin
        if (mi_first < 0) mi_first = cycle;
        mi_final = cycle;
        mi_entries += 4;
      end
    end
    if (rate_watch && mi_valid && (mi_ready || rate_takes.size() > 0)) begin
      rate_trace.push_back(mi_ready);
      if (mi_ready) rate_takes.push_back(cycle);
      else if (rate_full < 0) rate_full = cycle;
    end
    if (mo_valid && mo_ready && measure) begin
      if (mo_first < 0) mo_first = cycle;
      mo_final = cycle;
      mo_entries += entry_count(mo_data);
    end
    if (bi_valid && !bi_seen.exists(int'(bi_index))) bi_seen[int'(bi_index)] = cycle;
    if (bi_valid && bi_ready && rst_n) begin
      bit [127:0] taken[$];
      if (bi_taken.exists(int'(bi_index))) taken = bi_taken[int'(bi_index)];
      taken.push_back(bi_data);
      bi_taken[int'(bi_index)] = taken;
      bi_taken_at = cycle;
    end
    if (rst_n && ready_prev && !lk_req_ready) ready_fell = cycle;
    if (rst_n && !ready_prev && lk_req_ready) ready_rose = cycle;
    ready_prev = rst_n && lk_req_ready;

    if (model.errors > model.max_printed && !finishing) begin
      finishing = 1;
      $display("BENCH FAIL %0d errors in test %s, stopped at cycle %0d", model.errors, test_name, cycle);
      $finish;
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      -> tick;
      #(period_ns * 0.1);
      if (model != null) drive_cycle();
      #(period_ns * 0.85);
      if (model != null) sample_cycle();
    end
  end

  // --------------------------------------------------------------------
  // AHB-Lite master

  bit ahb_data_phase = 0;
  bit ahb_judging = 0;
  int hresetn_low_edges = 0;

  // idle AHB responses, and HRDATA cleared by an edge that finds hresetn low
  initial begin
    bit reset_edge;
    forever begin
      @(posedge hclk);
      reset_edge = !hresetn;
      if (reset_edge) hresetn_low_edges++;
      if (hresetn_low_edges >= 2) ahb_judging = 1;
      #(HCLK_PERIOD - 0.4);
      if (ahb_judging && !ahb_data_phase && (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0))
        model.fail($sformatf("AHB HREADYOUT %b HRESP %b outside a transfer", ahb_readyout, ahb_resp));
      if (ahb_judging && reset_edge && ahb_rdata !== 32'd0)
        model.fail($sformatf("AHB HRDATA %08h after an hclk edge with hresetn low, zero expected", ahb_rdata));
    end
  end

  task automatic ahb_idle_drive();
    ahb_sel = 0;
    ahb_trans = 2'b00;
    ahb_addr = 12'(rng.next());
    ahb_write = rng.chance(50);
    ahb_size = 3'(rng.next());
  endtask

  // one data-phase cycle
  task automatic ahb_data_cycle(output bit readyout, output bit resp);
    #(HCLK_PERIOD - 0.3 - 0.2);
    readyout = ahb_readyout;
    resp = ahb_resp;
  endtask

  // single transfer
  task automatic ahb_transfer(input bit write, input bit [11:0] addr, input bit [2:0] size, input bit [31:0] wdata,
                              output bit [31:0] rdata, output bit error);
    bit readyout;
    bit resp;
    @(posedge hclk);
    #0.3;
    ahb_sel = 1;
    ahb_trans = 2'b10;
    ahb_addr = addr;
    ahb_write = write;
    ahb_size = size;
    @(posedge hclk);
    #0.3;
    ahb_idle_drive();
    ahb_wdata = write ? wdata : 32'(rng.next());
    ahb_data_phase = 1;
    ahb_data_cycle(readyout, resp);
    rdata = ahb_rdata;
    error = 0;
    if (readyout && resp) model.fail("AHB ERROR response of one cycle");
    else if (!readyout && !resp) model.fail("AHB wait state");
    else if (!readyout) begin
      error = 1;
      @(posedge hclk);
      #0.3;
      ahb_data_cycle(readyout, resp);
      if (!readyout || !resp) model.fail($sformatf("AHB ERROR response second cycle HREADYOUT %b HRESP %b", readyout, resp));
    end
    ahb_data_phase = 0;
  endtask

  task automatic read_reg(input bit [11:0] addr, output bit [31:0] data);
    bit error;
    ahb_transfer(0, addr, 3'b010, '0, data, error);
    if (error) model.fail($sformatf("AHB read of %03h gave ERROR", addr));
    if (addr == REG_STATUS) begin
      model.note_status(data);
      status_last = data;
      status_last_at = cycle;
    end
  endtask

  task automatic write_reg(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] unused;
    bit error;
    ahb_transfer(1, addr, 3'b010, data, unused, error);
    if (error) model.fail($sformatf("AHB write of %03h gave ERROR", addr));
  endtask

  // back-to-back writes
  task automatic ahb_write_pair(input bit [11:0] first_addr, input bit [31:0] first_data,
                                input bit [11:0] second_addr, input bit [31:0] second_data);
    bit readyout;
    bit resp;
    @(posedge hclk);
    #0.3;
    ahb_sel = 1;
    ahb_trans = 2'b10;
    ahb_addr = first_addr;
    ahb_write = 1;
    ahb_size = 3'b010;
    @(posedge hclk);
    #0.3;
    ahb_addr = second_addr;
    ahb_wdata = first_data;
    ahb_data_phase = 1;
    ahb_data_cycle(readyout, resp);
    if (!readyout || resp) model.fail("first of two back-to-back writes not served");
    @(posedge hclk);
    #0.3;
    ahb_idle_drive();
    ahb_wdata = second_data;
    ahb_data_cycle(readyout, resp);
    if (!readyout || resp) model.fail("second of two back-to-back writes not served");
    ahb_data_phase = 0;
  endtask

  // cycle without a transfer
  task automatic ahb_no_transfer(input bit sel, input bit [1:0] trans, input bit [11:0] addr, input bit [31:0] wdata);
    @(posedge hclk);
    #0.3;
    ahb_sel = sel;
    ahb_trans = trans;
    ahb_addr = addr;
    ahb_write = 1;
    ahb_size = 3'b010;
    @(posedge hclk);
    #0.3;
    ahb_idle_drive();
    ahb_wdata = wdata;
    @(posedge hclk);
  endtask

  // pipelined reads
  task automatic ahb_read_burst(input bit [11:0] addrs[$], output bit [31:0] values[$]);
    bit readyout;
    bit resp;
    values.delete();
    @(posedge hclk);
    #0.3;
    foreach (addrs[i]) begin
      ahb_sel = 1;
      ahb_trans = i == 0 ? 2'b10 : 2'b11;
      ahb_addr = addrs[i];
      ahb_write = 0;
      ahb_size = 3'b010;
      if (i > 0) begin
        ahb_data_phase = 1;
        ahb_data_cycle(readyout, resp);
        if (!readyout || resp) model.fail("pipelined read not served");
        values.push_back(ahb_rdata);
        @(posedge hclk);
        #0.3;
      end
      else begin
        @(posedge hclk);
        #0.3;
      end
    end
    ahb_idle_drive();
    ahb_data_phase = 1;
    ahb_data_cycle(readyout, resp);
    if (!readyout || resp) model.fail("pipelined read not served");
    values.push_back(ahb_rdata);
    ahb_data_phase = 0;
  endtask

  task automatic read_status(output bit [31:0] status);
    read_reg(REG_STATUS, status);
  endtask

  // --------------------------------------------------------------------
  // time-out reports

  function automatic string phase_name(int phase);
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

  function automatic string state_name(int state);
    case (state)
      AWAKE: return "AWAKE";
      MIGRATING_IN: return "MIGRATING_IN";
      RESIDENT: return "RESIDENT";
      default: return "MIGRATING_OUT";
    endcase
  endfunction

  function automatic string command_name(int code);
    case (code)
      CMD_START_IN: return "START_IN";
      CMD_START_OUT: return "START_OUT";
      CMD_COMMIT: return "COMMIT";
      CMD_INVALIDATE_SET: return "INVALIDATE_SET";
      CMD_CLEAR_ERRORS: return "CLEAR_ERRORS";
      default: return $sformatf("code %0d", code);
    endcase
  endfunction

  // join at most eight items
  function automatic string join_items(string items[$]);
    string text = "";
    foreach (items[i]) begin
      if (i == 8) return $sformatf("%s and %0d more", text, items.size() - 8);
      if (i > 0) text = {text, ", "};
      text = {text, items[i]};
    end
    return text;
  endfunction

  function automatic void add_group(ref string text, input string group);
    if (group == "") return;
    if (text != "") text = {text, "; "};
    text = {text, group};
  endfunction

  function automatic string timeout_head(longint since);
    string run = test_name;
    if (part_name != "") run = {test_name, " part ", part_name};
    return $sformatf("test %s timed out after %0d cycles", run, cycle - since);
  endfunction

  function automatic string status_text(bit [31:0] status, longint read_at);
    if (read_at < 0) return "no STATUS read yet";
    return $sformatf("STATUS %08h read in cycle %0d (phase %s, clusters 0 to 2 %s %s %s, fence_count %0d, cmd_pending %0d)",
                     status, read_at, phase_name(int'(status[10:8])), state_name(int'(status[1:0])),
                     state_name(int'(status[3:2])), state_name(int'(status[5:4])), status[21:16], status[24]);
  endfunction

  function automatic string command_text();
    if (command_at < 0) return "no command written";
    return $sformatf("last command %s in cycle %0d", command_last, command_at);
  endfunction

  // lookups accepted, offered and planned
  function automatic string lookup_text();
    string items[$];
    string text;
    foreach (model.outstanding[t]) begin
      sdh_lookup r = model.outstanding[t];
      string item = $sformatf("txid %02h line %09h accepted in %0d", r.txid, r.line, r.accepted);
      if (r.fenced) item = {item, " fenced"};
      items.push_back(item);
    end
    if (lk_busy) items.push_back($sformatf("txid %02h line %09h offered since %0d", lk_txid_now, lk_addr_now[39:6], lk_driven_at));
    foreach (lookups[i]) items.push_back($sformatf("line %09h due in %0d", lookups[i].addr[39:6], lookups[i].at));
    if (items.size() == 0) return "";
    text = $sformatf("%0d lookups open: %s", items.size(), join_items(items));
    if (home_holds && throttle_seen && lookups.size() > 0) text = {text, " (held back by fn_throttle)"};
    return text;
  endfunction

  function automatic string fence_op_text();
    string items[$];
    string text;
    foreach (allocs[i]) items.push_back($sformatf("allocate %09h due in %0d", allocs[i].line, allocs[i].at));
    foreach (retires[i]) items.push_back($sformatf("retire %09h due in %0d", retires[i].line, retires[i].at));
    if (items.size() == 0) return "";
    text = $sformatf("%0d allocations and %0d retires queued: %s", allocs.size(), retires.size(), join_items(items));
    if (allocs.size() > 0 && throttle_seen) text = {text, " (fn_throttle high)"};
    if (!fence_port_open()) text = {text, " (port closed by the reset)"};
    return text;
  endfunction

  // A kept entry that is not known to wait may have been handed on without a trace at the ports, so
  // an entry's place is given from the entries surely held below it to every entry that may be.
  // Waiting kept entries come first, then the other kept lines from the last retired, then active ones.
  function automatic string table_text();
    bit [33:0] sure_lines[$];
    bit [33:0] held_lines[$];
    bit [33:0] listed[$];
    string items[$];
    int waiting = 0;
    foreach (model.fences.entries[i]) sure_lines.push_back(model.fences.entries[i].line);
    foreach (model.fences.kept[i])
      if (model.fences.kept[i].op.surely_held()) begin
        sure_lines.push_back(model.fences.kept[i].line);
        waiting++;
      end
    foreach (model.fences.entries[i]) held_lines.push_back(model.fences.entries[i].line);
    foreach (model.fences.kept[i]) held_lines.push_back(model.fences.kept[i].line);
    if (held_lines.size() == 0) return "";

    for (int pass = 0; pass < 3; pass++) begin
      int kept_size = model.fences.kept.size();
      int count = pass == 2 ? model.fences.entries.size() : kept_size;
      for (int n = 0; n < count; n++) begin
        int i = pass == 1 ? kept_size - 1 - n : n;
        bit [33:0] line;
        int low = 0;
        int high = 0;
        bit repeated = 0;
        string item;
        if (pass == 2) line = model.fences.entries[i].line;
        else begin
          if (model.fences.kept[i].op.surely_held() != (pass == 0)) continue;
          line = model.fences.kept[i].line;
          foreach (listed[k]) if (listed[k] == line) repeated = 1;
          if (repeated) continue;
          listed.push_back(line);
        end
        foreach (sure_lines[k]) if (sure_lines[k] < line) low++;
        foreach (held_lines[k]) if (held_lines[k] < line) high++;
        if (high > model.fence_depth + 1) high = model.fence_depth + 1;
        if (low < high) item = $sformatf("entry %0d to %0d line %09h", low, high, line);
        else item = $sformatf("entry %0d line %09h", low, line);
        if (pass == 0) item = {item, " kept waiting"};
        else if (pass == 1) item = {item, " kept"};
        else item = {item, " active"};
        items.push_back(item);
      end
    end
    return $sformatf("fence table with %0d active, %0d waiting and %0d other kept entries: %s",
                     model.fences.active_count(), waiting, model.fences.kept_count() - waiting, join_items(items));
  endfunction

  function automatic string inbound_text();
    string items[$];
    if (mi_busy) items.push_back($sformatf("set %0d offered since %0d", mi_now.index, mi_offered_at));
    foreach (mi_beats[i]) items.push_back($sformatf("set %0d due in %0d", mi_beats[i].beat.index, mi_beats[i].at));
    if (items.size() == 0) return "";
    return $sformatf("%0d inbound beats not taken: %s", items.size(), join_items(items));
  endfunction

  // beats taken but not yet past the merge head, with the fences that hold them
  function automatic string merge_text();
    string items[$];
    foreach (model.beats[i]) begin
      string item = $sformatf("set %0d taken in %0d", model.beats[i].index, model.beats[i].accepted);
      foreach (model.beats[i].blockers[k])
        foreach (model.fences.entries[e])
          if (model.fences.entries[e].id == model.beats[i].blockers[k])
            item = {item, $sformatf(" held by %09h", model.fences.entries[e].line)};
      items.push_back(item);
    end
    if (items.size() == 0) return "";
    return $sformatf("%0d beats before the merge head: %s", items.size(), join_items(items));
  endfunction

  function automatic string backinv_text();
    string items[$];
    string text;
    if (model.bi_pending_prev) items.push_back($sformatf("set %0d at the port", model.hold_bi_index));
    foreach (model.plans[s]) begin
      int unsent = model.plan_unsent(model.plans[s]);
      if (unsent > 0) items.push_back($sformatf("%0d of set %0d", unsent, s));
    end
    if (items.size() == 0) return "";
    text = {"back-invalidates owed: ", join_items(items)};
    if (bi_mode == 2) text = {text, " (sink held off)"};
    return text;
  endfunction

  function automatic string outbound_text();
    string items[$];
    string text;
    foreach (model.outbound_beats[i]) begin
      string item = $sformatf("set %0d", model.outbound_beats[i].index);
      if (model.outbound_beats[i].optional) item = {item, " or none"};
      items.push_back(item);
    end
    if (items.size() == 0) return "";
    text = $sformatf("%0d outbound beats of cluster %0d not taken: %s", items.size(), model.migration_cluster,
                     join_items(items));
    if (mo_mode == 2) text = {text, " (sink held off)"};
    return text;
  endfunction

  // everything still open, for the waits on STATUS and the watchdog
  function automatic string pending_text();
    string text = "";
    add_group(text, status_text(status_last, status_last_at));
    add_group(text, command_text());
    add_group(text, lookup_text());
    add_group(text, fence_op_text());
    add_group(text, table_text());
    add_group(text, inbound_text());
    add_group(text, merge_text());
    add_group(text, backinv_text());
    add_group(text, outbound_text());
    return text;
  endfunction

  // --------------------------------------------------------------------
  // helpers

  task automatic stop_bench(input string why);
    if (why != "") begin
      model.fail(why);
      if (model.errors > model.max_printed) $display("ERROR cycle %0d: %s", cycle, why);
    end
    finish_bench();
  endtask

  task automatic finish_bench();
    if (finishing) forever @(tick);
    finishing = 1;
    model.end_check();
    foreach (figures[i]) $display("%s", figures[i]);
    $display("test %s: %0d cycles, %0d lookups answered, %0d errors", test_name, cycle, model.answered_count, model.errors);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in test %s", model.errors, test_name);
    $finish;
    forever @(tick);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_hclk(input int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic look(input bit [33:0] line, input longint at, input int label = -1);
    lookup_t l;
    l.addr = addr_of(line);
    l.at = at;
    l.label = label;
    lookups.push_back(l);
  endtask

  task automatic alloc(input bit [33:0] line, input longint at, input bit ignore_throttle = 0);
    fence_op_t op;
    op.line = line;
    op.at = at;
    op.ignore_throttle = ignore_throttle;
    op.retire_after = 0;
    insert_sorted(allocs, op);
  endtask

  task automatic retire(input bit [33:0] line, input longint at);
    fence_op_t op;
    op.line = line;
    op.at = at;
    op.ignore_throttle = 0;
    op.retire_after = 0;
    insert_sorted(retires, op);
  endtask

  task automatic send_beat(input bit [10:0] index, input bit [127:0] data, input bit last, input longint at = 0);
    timed_beat_t b;
    b.beat.data = data;
    b.beat.index = index;
    b.beat.last = last;
    b.at = at;
    mi_beats.push_back(b);
  endtask

  task automatic send_image(input sdh_beat_t image[$]);
    foreach (image[i]) send_beat(image[i].index, image[i].data, image[i].last);
  endtask

  // wait for lookups
  task automatic wait_lookups_done(input int limit = 2000);
    int waited = 0;
    longint since = cycle;
    while (lookups.size() > 0 || lk_busy || !model.idle()) begin
      @(tick);
      if (++waited > limit) begin
        string text = lookup_text();
        add_group(text, fence_op_text());
        stop_bench({timeout_head(since), " waiting for lookups: ", text});
      end
    end
    wait_cycles(2);
  endtask

  task automatic wait_fences_done(input int limit = 4000);
    int waited = 0;
    longint since = cycle;
    while (allocs.size() > 0 || retires.size() > 0) begin
      @(tick);
      if (++waited > limit) begin
        string text = fence_op_text();
        add_group(text, table_text());
        stop_bench({timeout_head(since), " waiting for fence operations: ", text});
      end
    end
    wait_cycles(4);
  endtask

  task automatic wait_inbound_sent(input int limit = 20000);
    int waited = 0;
    longint since = cycle;
    while (mi_beats.size() > 0 || mi_busy) begin
      @(tick);
      if (++waited > limit) begin
        string text = inbound_text();
        add_group(text, merge_text());
        stop_bench({timeout_head(since), " waiting for inbound beats: ", text});
      end
    end
  endtask

  // drain an inbound migration and commit it
  // A run's throttle check ends once WAIT_COMMIT is reached.
  task automatic commit_inbound(input int cluster, input int limit = 3000);
    wait_lookups_done();
    home_fences = 0;
    wait_fences_done();
    wait_phase(PHASE_WAIT_COMMIT, limit);
    throttle_banned = 0;
    command(CMD_COMMIT, 0, 4);
    wait_cluster(cluster, RESIDENT, limit);
  endtask

  task automatic wait_outbound_done(input int limit = 20000);
    int waited = 0;
    longint since = cycle;
    while (model.migration_kind == OUTBOUND || model.outbound_beats.size() > 0) begin
      @(tick);
      if (++waited > limit) begin
        string text = outbound_text();
        if (text == "") text = $sformatf("no outbound beat owed, walk of cluster %0d still open", model.migration_cluster);
        stop_bench({timeout_head(since), " waiting for the outbound walk: ", text});
      end
    end
  endtask

  // poll STATUS
  task automatic wait_status(input bit [31:0] mask, input bit [31:0] value, input string what, input int limit = 3000);
    bit [31:0] status;
    int polls = 0;
    longint since = cycle;
    do begin
      read_status(status);
      if (++polls > limit)
        stop_bench($sformatf("%s and %0d STATUS reads waiting for %s, STATUS & %08h to read %08h: %s", timeout_head(since),
                             polls, what, mask, value, pending_text()));
    end while ((status & mask) != value);
  endtask

  task automatic wait_phase(input int phase, input int limit = 3000);
    wait_status(32'h0000_0700, 32'(phase) << 8, $sformatf("phase %s", phase_name(phase)), limit);
  endtask

  task automatic wait_cluster(input int cluster, input int state, input int limit = 3000);
    wait_status(32'h3 << (2 * cluster), 32'(state) << (2 * cluster), $sformatf("cluster %0d %s", cluster, state_name(state)), limit);
  endtask

  task automatic wait_not_pending();
    wait_status(32'h0100_0000, 32'h0, "the command crossing to empty");
  endtask

  // issue a command
  task automatic command(input int code, input int cluster = 0, input int argument = 0, input int delay_hclk = 0);
    wait_not_pending();
    if (delay_hclk > 0) wait_hclk(delay_hclk);
    write_reg(REG_COMMAND, {5'b0, 11'(argument), 10'b0, 2'(cluster), 1'b0, 3'(code)});
    model.command(code, cluster, argument);
    command_last = $sformatf("%s cluster %0d argument %0d", command_name(code), cluster, argument);
    command_at = cycle;
  endtask

  // check quiet STATUS
  task automatic check_status(input int phase, input string where);
    bit [31:0] status;
    bit [31:0] expected;
    bit [31:0] mask;
    wait_hclk(12);
    read_status(status);
    expected = model.status_states() | model.status_flags();
    expected[6] = 1;
    expected[10:8] = 3'(phase);
    expected[27:26] = {model.migration_aborted, model.cmd_dropped};
    mask = 32'hFFC0_FFFF;
    if (!model.states_known()) mask[5:0] = '0;
    if (model.aborted_unknown) mask[27] = 0;
    if ((status & mask) != (expected & mask))
      model.fail($sformatf("STATUS %08h at %s, expected %08h (mask %08h)", status, where, expected, mask));
    check_fence_count(status, where);
  endtask

  // fence_count lies between the entries surely held and those that may still be held
  task automatic check_fence_count(input bit [31:0] status, input string where);
    int least;
    int most;
    if (!model.fence_count_fits(int'(status[21:16]), least, most))
      model.fail($sformatf("STATUS.fence_count %0d at %s, expected %0d to %0d", status[21:16], where, least, most));
  endtask

  task automatic check_error_reg(input string where);
    bit [31:0] value;
    read_reg(REG_ERROR, value);
    if (model.aborted_unknown) value[1] = model.migration_aborted;
    if (value != {30'b0, model.migration_aborted, model.cmd_dropped})
      model.fail($sformatf("ERROR %08h at %s, expected %08h", value, where, {30'b0, model.migration_aborted, model.cmd_dropped}));
  endtask

  // ERROR after rst_n: the clk reset reaches hclk through a two-flop synchronizer, and ERROR shows it
  // from the hclk rising edge after rst_n falls that the interface gives for the bit (section Resets).
  // read_reg's address phase is sampled at the second hclk rising edge after it starts, so the read
  // starts two edges before the latency: it is then sampled at that edge, or at the first that it can
  // reach after a longer pulse.
  task automatic check_error_after_rst_n(input string where, input int latency);
    int sampled;
    wait (hclk_since_rst_fall >= latency - 2);
    check_error_reg(where);
    sampled = hclk_since_rst_fall;
    $display("test %s: ERROR %s read at hclk edge %0d after rst_n fell, rst_n low %0.3f ns with %0d hclk edges",
             test_name, where, sampled, rst_low_ns, hclk_in_rst_pulse);
    if (sampled < latency)
      model.fail($sformatf("bench: ERROR %s read at hclk edge %0d after rst_n fell, before the latency of %0d",
                           where, sampled, latency));
  endtask

  task automatic clear_errors();
    command(CMD_CLEAR_ERRORS);
    wait_not_pending();
    wait_hclk(8);
  endtask

  // inbound migration
  task automatic migrate_in(input int cluster, input sdh_beat_t image[$], input int drain = 0);
    command(CMD_START_IN, cluster);
    send_image(image);
    wait_inbound_sent();
    wait_phase(PHASE_WAIT_COMMIT);
    command(CMD_COMMIT, 0, drain);
    wait_cluster(cluster, RESIDENT);
    wait_hclk(2);
    if (model.state[cluster] != RESIDENT || model.migration_kind != NO_MIGRATION)
      model.fail($sformatf("cluster %0d resident in STATUS but the closing step was not seen at the ports", cluster));
  endtask

  task automatic migrate_out(input int cluster);
    command(CMD_START_OUT, cluster);
    wait_outbound_done();
    wait_cluster(cluster, AWAKE);
  endtask

  function automatic sdh_beat_t empty_last_beat(bit [10:0] index);
    sdh_beat_t beat;
    beat.data = '0;
    beat.index = index;
    beat.last = 1;
    return beat;
  endfunction

  // build an image
  function automatic void make_image(ref sdh_beat_t image[$], input int cluster, input int sets[$], input int per_set,
                                     input bit record = 1);
    foreach (sets[i]) begin
      sdh_beat_t beat;
      beat.data = '0;
      beat.index = 11'(sets[i]);
      beat.last = i == sets.size() - 1;
      for (int k = 0; k < per_set; k++) begin
        bit [22:0] tag = 23'(rng.next());
        beat.data[32*k +: 32] = make_entry(tag, 2'(rng.range(1, 3)), 2'(cluster), 4'(rng.next()));
        if (record) snoop_lines.push_back(make_line(tag, 11'(sets[i])));
      end
      image.push_back(beat);
    end
  endfunction

  function automatic void pick_sets(ref int sets[$], input int count, input int avoid[$] = {});
    bit used[int];
    foreach (avoid[i]) used[avoid[i]] = 1;
    while (sets.size() < count) begin
      int s = int'(rng.below(SETS));
      if (!used.exists(s)) begin
        used[s] = 1;
        sets.push_back(s);
      end
    end
  endfunction

  // lines of one set
  function automatic void lines_of_set(ref bit [33:0] lines[$], input int s);
    for (int w = 0; w < 4; w++) begin
      bit [31:0] way = slot_of(model.directory.rows[s], w);
      if (entry_state(way) != 0) lines.push_back(make_line(entry_tag(way), 11'(s)));
    end
    lines.push_back(make_line(23'(rng.next()), 11'(s)));
  endfunction

  // single lookups
  task automatic probe(input bit [33:0] lines[$]);
    foreach (lines[i]) begin
      look(lines[i], cycle + 1);
      wait_lookups_done();
    end
  endtask

  task automatic start_bench();
    bit [31:0] param;
    rst_n = 0;
    hresetn = 0;
    wait_cycles(10);
    @(posedge hclk);
    #0.3;
    hresetn = 1;
    wait_cycles(3);
    #(period_ns * 0.4);
    rst_n = 1;
    wait_cycles(4);
    read_reg(REG_PARAM, param);
    if (param[7:0] < 2 || param[7:0] > 60) stop_bench($sformatf("PARAM %08h gives no usable FENCE_DEPTH", param));
    if (param[7:0] != BUILD_DEPTH) stop_bench($sformatf("PARAM %08h gives FENCE_DEPTH %0d, the build sets %0d", param, param[7:0], BUILD_DEPTH));
    model.fence_depth = int'(param[7:0]);
    $display("test %s: FENCE_DEPTH %0d, waiting for the directory to clear", test_name, model.fence_depth);
    wait_status(32'h0000_0040, 32'h0000_0040, "init_done");
    check_status(PHASE_IDLE, "start");
  endtask

  // --------------------------------------------------------------------
  // workload

  // Poll STATUS while a stream of cluster 1 runs, for the peak of fence_count.
  task automatic watch_stream(input bit outbound);
    int polls = 0;
    longint since = cycle;
    while (outbound ? (model.migration_kind == OUTBOUND || model.outbound_beats.size() > 0) : (mi_beats.size() > 0 || mi_busy)) begin
      bit [31:0] status;
      read_status(status);
      if (int'(status[21:16]) > status_peak) status_peak = int'(status[21:16]);
      if (++polls > 5000) begin
        string text = outbound ? outbound_text() : inbound_text();
        if (!outbound) add_group(text, merge_text());
        add_group(text, status_text(status_last, status_last_at));
        stop_bench($sformatf("%s and %0d STATUS reads waiting for the %s stream to end: %s", timeout_head(since), polls,
                             outbound ? "outbound" : "inbound", text));
      end
    end
  endtask

  task automatic test_workload();
    sdh_beat_t image[$];
    bit [33:0] probes[$];
    real rate_in = 0.0;
    real rate_out = 0.0;
    start_bench();
    workload_checks = 1;

    // one entry per set
    for (int s = 0; s < SETS; s++) begin
      sdh_beat_t beat;
      bit [22:0] tag = 23'(rng.next());
      beat.data = '0;
      beat.data[31:0] = make_entry(tag, 2'(rng.range(1, 3)), 2'd0, 4'(rng.range(1, 15)));
      beat.index = 11'(s);
      beat.last = s == SETS - 1;
      image.push_back(beat);
      snoop_lines.push_back(make_line(tag, 11'(s)));
    end
    $display("test workload: cluster 0 streams in one entry per set");
    migrate_in(0, image, 0);

    // full image of cluster 1
    image.delete();
    for (int s = 0; s < SETS; s++) begin
      sdh_beat_t beat;
      beat.data = '0;
      beat.index = 11'(s);
      beat.last = s == SETS - 1;
      for (int k = 0; k < 4; k++) begin
        bit [22:0] tag = 23'(rng.next());
        if (k == 1 && rng.chance(30)) tag = entry_tag(slot_of(model.directory.rows[s], 0));
        beat.data[32*k +: 32] = make_entry(tag, 2'(rng.range(1, 3)), 2'd1, 4'(rng.next()));
        snoop_lines.push_back(make_line(tag, 11'(s)));
      end
      image.push_back(beat);
    end
    // The home node fences every snoop of the migrating cluster and holds back snoops while throttled.
    $display("test workload: cluster 1 streams in a full image under fenced snoops");
    home_cluster = 1;
    home_retire_min = 20;
    home_retire_max = 40;
    home_holds = 1;
    home_fences = 1;
    snoop_gap = 2;
    measure = 1;
    command(CMD_START_IN, 1);
    send_image(image);
    watch_stream(0);
    measure = 0;
    snoop_gap = 0;
    commit_inbound(1);

    // resident entries of both clusters
    for (int i = 0; i < 48; i++) probes.push_back(snoop_lines[rng.below(snoop_lines.size())]);
    probe(probes);

    $display("test workload: cluster 1 streams out under fenced snoops");
    mo_mode = 0;
    measure = 1;
    snoop_gap = 2;
    home_fences = 1;
    command(CMD_START_OUT, 1);
    watch_stream(1);
    measure = 0;
    snoop_gap = 0;
    wait_lookups_done();
    home_fences = 0;
    home_holds = 0;
    wait_fences_done();
    wait_cluster(1, AWAKE);
    check_status(PHASE_IDLE, "end of workload");

    if (mi_final >= mi_first && mi_first >= 0) begin
      rate_in = real'(mi_entries) / real'(mi_final - mi_first + 1);
      figures.push_back($sformatf("FIGURE migrate_in_entries_per_cycle %0.3f", rate_in));
    end
    if (mo_final >= mo_first && mo_first >= 0) begin
      rate_out = real'(mo_entries) / real'(mo_final - mo_first + 1);
      figures.push_back($sformatf("FIGURE migrate_out_entries_per_cycle %0.3f", rate_out));
    end
    if (snoops_offered > 0)
      figures.push_back($sformatf("FIGURE snoop_accept_ratio %0.3f", real'(snoops_first) / real'(snoops_offered)));
    $display("test workload: %0d inbound entries over cycles %0d to %0d, %0d outbound entries over cycles %0d to %0d, %0d of %0d snoops taken at once",
             mi_entries, mi_first, mi_final, mo_entries, mo_first, mo_final, snoops_first, snoops_offered);
    $display("test workload: at most %0d fence entries in STATUS and %0d active entries", status_peak, active_peak);
    if (throttle_first < 0) $display("test workload: fn_throttle never high after initialization");
    else $display("test workload: fn_throttle high in %0d cycles, %0d times, first in cycle %0d", throttle_cycles, throttle_rises, throttle_first);
    $display("test workload: %0d snoops waited, the longest for %0d cycles", snoops_waited, wait_longest);
    if (rate_in < 2.0) model.fail($sformatf("workload: inbound stream of %0.3f entries per cycle, below 2.0", rate_in));
    if (rate_out < 2.0) model.fail($sformatf("workload: outbound stream of %0.3f entries per cycle, below 2.0", rate_out));
  endtask

  // --------------------------------------------------------------------
  // latency

  task automatic test_latency();
    sdh_beat_t image0[$];
    sdh_beat_t image2[$];
    sdh_beat_t beat;
    bit [33:0] lines[$];
    bit [22:0] shared_tag = 23'h40_0A5C;
    start_bench();

    // cluster 0 image
    beat.data = '0;
    beat.index = 11'd100;
    beat.last = 0;
    beat.data[31:0] = make_entry(shared_tag, 2'd2, 2'd0, 4'b0101);
    beat.data[63:32] = make_entry(23'h00_1234, 2'd1, 2'd0, 4'b0000);
    image0.push_back(beat);
    beat.data = '0;
    beat.index = 11'd2047;
    beat.data[95:64] = make_entry(23'h7F_FFFF, 2'd3, 2'd0, 4'b1111);
    image0.push_back(beat);
    beat.data = '0;
    beat.index = 11'd0;
    beat.last = 1;
    beat.data[127:96] = make_entry(23'h00_0001, 2'd1, 2'd0, 4'b0010);
    image0.push_back(beat);

    // cluster 2 image
    beat.data = '0;
    beat.index = 11'd100;
    beat.last = 1;
    beat.data[31:0] = make_entry(shared_tag, 2'd3, 2'd2, 4'b1000);
    beat.data[63:32] = make_entry(23'h00_0001, 2'd1, 2'd2, 4'b0001);
    image2.push_back(beat);

    lines.push_back(make_line(shared_tag, 11'd100));
    lines.push_back(make_line(shared_tag ^ 23'h40_0000, 11'd100));
    lines.push_back(make_line(23'h00_1234, 11'd100));
    lines.push_back(make_line(23'h7F_FFFF, 11'd2047));
    lines.push_back(make_line(23'h00_0001, 11'd0));
    lines.push_back(make_line(23'h00_0001, 11'd100));
    lines.push_back(make_line(23'h00_0001, 11'd1));

    $display("test latency: every cluster awake");
    probe(lines);
    command(CMD_START_IN, 0);
    wait_cluster(0, MIGRATING_IN);
    $display("test latency: cluster 0 migrating in");
    probe(lines);
    send_image(image0);
    wait_inbound_sent();
    wait_phase(PHASE_WAIT_COMMIT);
    command(CMD_COMMIT, 0, 2);
    wait_cluster(0, RESIDENT);
    $display("test latency: cluster 0 resident");
    probe(lines);
    command(CMD_START_IN, 2);
    wait_cluster(2, MIGRATING_IN);
    probe(lines);
    send_image(image2);
    wait_inbound_sent();
    wait_phase(PHASE_WAIT_COMMIT);
    command(CMD_COMMIT, 0, 0);
    wait_cluster(2, RESIDENT);
    $display("test latency: clusters 0 and 2 resident");
    probe(lines);

    // The walk stalls on mo_ready to hold cluster 0 in MIGRATING_OUT.
    mo_mode = 2;
    command(CMD_START_OUT, 0);
    wait_cluster(0, MIGRATING_OUT);
    $display("test latency: cluster 0 migrating out");
    probe(lines);
    mo_mode = 1;
    wait_outbound_done();
    wait_cluster(0, AWAKE);
    probe(lines);
    check_status(PHASE_IDLE, "end of latency");
    figures.push_back($sformatf("FIGURE lookup_latency_cycles %0d", model.max_latency));
  endtask

  // --------------------------------------------------------------------
  // fence

  function automatic void expect_answer(int label, longint expected, string what);
    if (!label_accept.exists(label) || !label_answer.exists(label))
      model.fail($sformatf("%s: lookup %0d not accepted or not answered", what, label));
    else if (label_answer[label] != expected)
      model.fail($sformatf("%s: lookup accepted in cycle %0d answered in cycle %0d, expected %0d",
                           what, label_accept[label], label_answer[label], expected));
  endfunction

  function automatic void expect_answer_after(int label, longint earliest, string what);
    if (!label_accept.exists(label) || !label_answer.exists(label))
      model.fail($sformatf("%s: lookup %0d not accepted or not answered", what, label));
    else if (label_answer[label] < earliest)
      model.fail($sformatf("%s: lookup accepted in cycle %0d answered in cycle %0d, before cycle %0d",
                           what, label_accept[label], label_answer[label], earliest));
  endfunction

  function automatic void expect_accept(int label, longint expected, string what);
    if (!label_accept.exists(label) || label_accept[label] != expected)
      model.fail($sformatf("%s: lookup %0d not accepted in cycle %0d", what, label, expected));
  endfunction

  task automatic test_fence();
    sdh_beat_t image[$];
    int sets[$];
    int label = 0;
    bit [33:0] lines[$];
    bit [31:0] status;
    start_bench();
    pick_sets(sets, 40);
    make_image(image, 0, sets, 2);
    migrate_in(0, image, 0);

    // fence rule
    $display("test fence: allocation against lookups one cycle either side");
    for (int i = 0; i < 8; i++) begin
      bit [33:0] line = snoop_lines[rng.below(snoop_lines.size())];
      longint t = cycle + 4;
      alloc(line, t);
      for (int d = -1; d <= 2; d++) look(line, t + d, label + d + 1);
      retire(line, t + 20 + i);
      wait_lookups_done();
      for (int d = -1; d <= 2; d++) expect_accept(label + d + 1, t + d, "fence rule");
      expect_answer(label, t + 3, "fence rule, lookup the cycle before the allocation");
      expect_answer(label + 1, t + 4, "fence rule, lookup in the cycle of the allocation");
      expect_answer_after(label + 2, t + 20 + i + 4, "fence rule, lookup the cycle after the allocation");
      expect_answer_after(label + 3, t + 20 + i + 4, "fence rule, lookup two cycles after the allocation");
      label += 4;
    end

    // retire offsets
    $display("test fence: retire from two cycles before to three after a lookup");
    for (int d = -2; d <= 3; d++) begin
      bit [33:0] line = snoop_lines[rng.below(snoop_lines.size())];
      longint a = cycle + 8;
      alloc(line, a - 5);
      look(line, a, label);
      retire(line, a + d);
      wait_lookups_done();
      expect_accept(label, a, "retire offset");
      if (d <= 0) expect_answer(label, a + 4, $sformatf("retire %0d cycles from the lookup", d));
      else expect_answer_after(label, a + d + 4, $sformatf("retire %0d cycles from the lookup", d));
      label++;
    end

    // replayed lookups
    $display("test fence: second retire at every offset from a replay");
    for (int e = 1; e <= 7; e++) begin
      bit [33:0] line = snoop_lines[rng.below(snoop_lines.size())];
      longint a = cycle + 8;
      alloc(line, a - 5);
      alloc(line, a - 4);
      look(line, a, label);
      retire(line, a + 2);
      retire(line, a + 2 + e);
      look(line, a + 1, label + 1);
      wait_lookups_done();
      expect_answer_after(label, a + 2 + e + 4, $sformatf("replayed lookup, second retire %0d cycles after the first", e));
      expect_answer_after(label + 1, a + 2 + e + 4, "second replayed lookup");
      label += 2;
    end

    // allocation and retire together
    $display("test fence: allocation and retire of one line in one cycle");
    clear_errors();
    begin
      bit [33:0] line = snoop_lines[rng.below(snoop_lines.size())];
      longint t = cycle + 4;
      alloc(line, t);
      retire(line, t);
      look(line, t + 2, label);
      retire(line, t + 30);
      wait_lookups_done();
      expect_answer_after(label, t + 34, "retire that missed");
      label++;
    end
    wait_fences_done();
    check_status(PHASE_IDLE, "after a retire that missed");
    if (!model.retire_miss) model.fail("bench: the retire did not miss in the model");

    // two allocations of a line
    clear_errors();
    begin
      bit [33:0] line = snoop_lines[rng.below(snoop_lines.size())];
      longint t = cycle + 4;
      alloc(line, t);
      alloc(line, t + 1);
      look(line, t + 3, label);
      retire(line, t + 10);
      look(line, t + 14, label + 1);
      retire(line, t + 30);
      wait_lookups_done();
      expect_answer_after(label, t + 34, "two allocations, first lookup");
      expect_answer_after(label + 1, t + 34, "two allocations, second lookup");
      label += 2;
    end
    wait_fences_done();
    check_status(PHASE_IDLE, "after two allocations of one line");

    // beats held by a fence
    $display("test fence: inbound beats held by a fenced line of their set");
    begin
      sdh_beat_t full[$];
      int held_sets[$];
      bit [33:0] fenced_line;
      longint t;
      longint retire_at;
      pick_sets(held_sets, 3, sets);
      make_image(full, 1, held_sets, 4);
      full[2].last = 0;
      command(CMD_START_IN, 1);
      send_image(full);
      wait_inbound_sent();
      wait_cycles(60);
      fenced_line = make_line(entry_tag(slot_of(full[0].data, 2)), 11'(held_sets[0]));
      t = cycle + 2;
      retire_at = t + 150;
      alloc(fenced_line, t);
      send_beat(11'(held_sets[0]), {96'b0, make_entry(23'(rng.next()), 2'd1, 2'd1, 4'b0011)}, 0, t + 1);
      send_beat(11'(held_sets[1]), {make_entry(23'(rng.next()), 2'd2, 2'd1, 4'b1000), 96'b0}, 0, t + 1);
      send_beat(11'(held_sets[2]), {32'b0, make_entry(23'(rng.next()), 2'd2, 2'd1, 4'b0100), 64'b0}, 1, t + 1);
      retire(fenced_line, retire_at);
      bi_seen.delete();
      wait_fences_done();
      wait_phase(PHASE_WAIT_COMMIT);
      for (int i = 0; i < 3; i++)
        if (!bi_seen.exists(held_sets[i])) model.fail($sformatf("no back-invalidate for held set %0d", held_sets[i]));
        else if (bi_seen[held_sets[i]] <= retire_at + 1)
          model.fail($sformatf("back-invalidate of set %0d in cycle %0d, before the retire in cycle %0d took effect",
                               held_sets[i], bi_seen[held_sets[i]], retire_at));
      command(CMD_COMMIT, 0, 0);
      wait_cluster(1, RESIDENT);
      lines.delete();
      lines.push_back(fenced_line);
      lines_of_set(lines, held_sets[1]);
      probe(lines);
      migrate_out(1);
    end
    check_status(PHASE_IDLE, "end of fence");
  endtask

  // --------------------------------------------------------------------
  // replay

  task automatic test_replay();
    sdh_beat_t image[$];
    int sets[$];
    pick_sets(sets, 16);
    make_image(image, 0, sets, 2);
    migrate_in(0, image, 0);
    for (int fill = 5; fill <= 7; fill++) begin
      bit [33:0] line = snoop_lines[rng.below(snoop_lines.size())];
      bit [33:0] other = snoop_lines[rng.below(snoop_lines.size())];
      longint t = cycle + 2;
      longint burst;
      int accepted;
      $display("test replay: queue filled to %0d", fill);
      alloc(line, t);
      if (other != line) alloc(other, t + 1);
      for (int i = 0; i < fill; i++) look(line, t + 3 + 4 * i);
      burst = t + 3 + 4 * fill + 4;

      // unfenced lookups back to back
      for (int i = 0; i < 10; i++) look(make_line(23'(rng.next()), 11'(rng.next())), burst);
      burst += 30;
      for (int i = 0; i < 16; i++) look(i % 3 == 2 ? other : line, burst);
      wait_cycles(int'(burst - cycle) + 40);
      accepted = model.outstanding.size();
      $display("test replay: %0d fenced lookups waiting", accepted);
      if (accepted != REPLAY_DEPTH)
        model.fail($sformatf("%0d fenced lookups accepted while the replay queue holds %0d", accepted, REPLAY_DEPTH));

      // retires under fresh lookups
      retire(line, cycle + 2);
      if (other != line) retire(other, cycle + 9);
      for (int i = 0; i < 20; i++) look(i % 4 == 0 ? line : make_line(23'(rng.next()), 11'(rng.next())), cycle + 3);
      wait_lookups_done();
      wait_fences_done();
    end
    check_status(PHASE_IDLE, "end of replay");
  endtask

  // --------------------------------------------------------------------
  // throttle

  localparam int TOP_PROBES = 12;

  // a line whose tag begins with its rank, so that lines sort by rank whatever their sets
  function automatic bit [33:0] ranked_line(int rank, int s);
    return make_line({6'(rank), 17'(rng.next())}, 11'(s));
  endfunction

  // One round of twelve kept probes at the top of FENCE_DEPTH - 1 entries. The blocking line at the
  // bottom holds the merge while 32 beats and then a full beat of each probe's set are buffered, and
  // each probe is retired in the cycle after its beat is taken, so it must be dropped. The 32 beats
  // keep the beat half a buffer older than each probe's beat waiting as well. The probe sixth from the
  // top is retired first, so that it leaves first and the waiting probes above it move down past its
  // place.
  task automatic kept_top_round(input int fillers, input int tail, input bit last, ref int used[$]);
    int sets[$];
    int order[$];
    bit [33:0] blocker;
    bit [33:0] probes[$];
    longint t;
    pick_sets(sets, 1 + TOP_PROBES + 32 + tail, used);
    foreach (sets[i]) used.push_back(sets[i]);
    blocker = ranked_line(0, sets[0]);
    for (int k = 0; k < TOP_PROBES; k++) probes.push_back(ranked_line(fillers + 1 + k, sets[1 + k]));

    // fill the table
    t = cycle + 2;
    alloc(blocker, t);
    foreach (probes[k]) alloc(probes[k], t + 1 + k);
    wait_fences_done();

    // hold the merge at the blocking line's set
    send_beat(11'(sets[0]), filler(1, blocker, blocker), 0);
    for (int i = 0; i < 32; i++) send_beat(11'(sets[1 + TOP_PROBES + i]), filler(1, blocker, blocker), 0);
    wait_inbound_sent();

    // retire each probe in the cycle after its beat is taken
    order.push_back(TOP_PROBES - 6);
    for (int k = 0; k < TOP_PROBES; k++) if (k != TOP_PROBES - 6) order.push_back(k);
    foreach (order[i]) begin
      int k = order[i];
      send_beat(11'(sets[1 + k]), filler(4, probes[k], probes[k]), 0, cycle + 1);
      wait_inbound_sent();
      retire(probes[k], cycle);
      wait_cycles(1);
    end

    // send the tail and release the merge
    for (int i = 0; i < tail; i++)
      send_beat(11'(sets[1 + TOP_PROBES + 32 + i]), filler(1, blocker, blocker), last && i == tail - 1);
    retire(blocker, cycle + 2);
    wait_fences_done();
    wait_inbound_sent();
    wait_status(32'h003F_0000, 32'(fillers) << 16, "the kept probes to leave the fence table", 200);
  endtask

  // Kept entries in the upper part of the table, with cluster 1 migrating in. The first round takes 96
  // beats, so the second one finds the buffer half its size further on and its probes take slots in
  // the other half. The pairs at the end share a set with their neighbour and are retired upper line
  // first, from the top down, after the stream, when no beat can make a kept entry wait.
  task automatic kept_top_table();
    int depth = model.fence_depth;
    int fillers = depth - 2 - TOP_PROBES;
    int used[$];
    int pair_sets[$];
    bit [33:0] held[$];
    int count = 0;
    longint t;
    if (fillers < 2) stop_bench($sformatf("bench: FENCE_DEPTH %0d leaves no room below %0d kept probes", depth, TOP_PROBES));
    pick_sets(pair_sets, (depth + 1) / 2);
    used = pair_sets;
    for (int p = 0; p < depth - 1; p++) held.push_back(ranked_line(1 + p, pair_sets[p / 2]));

    // open the stream under the fillers
    $display("test throttle: %0d kept probes at the top of %0d fence entries", TOP_PROBES, depth - 1);
    command(CMD_START_IN, 1);
    t = cycle + 2;
    for (int p = 0; p < fillers; p++) alloc(held[p], t + p);
    wait_fences_done();
    kept_top_round(fillers, 51, 0, used);
    kept_top_round(fillers, 4, 1, used);
    wait_phase(PHASE_WAIT_COMMIT, 300);

    // retire pairs of one set, upper lines first
    $display("test throttle: pairs of one set in %0d fence entries, upper lines retired first", depth - 1);
    t = cycle + 2;
    for (int p = fillers; p < depth - 1; p++) alloc(held[p], t + p - fillers);
    wait_fences_done();
    t = cycle + 2;
    for (int p = depth - 2; p >= 0; p--) if (p % 2 == 1) retire(held[p], t + 2 * count++);
    for (int p = depth - 2; p >= 0; p--) if (p % 2 == 0) retire(held[p], t + 2 * count++);
    wait_fences_done();
    wait_status(32'h003F_0000, 32'h0, "the kept pairs to leave the fence table", 200);

    // close and walk out
    command(CMD_COMMIT, 0, 4);
    wait_cluster(1, RESIDENT, 300);
    migrate_out(1);
  endtask

  task automatic test_throttle();
    bit [33:0] lines[$];
    int depth;
    longint t;
    start_bench();
    depth = model.fence_depth;
    for (int i = 0; i < depth + 48; i++) lines.push_back(make_line(23'(rng.next()), 11'(rng.next())));

    $display("test throttle: %0d entries", depth - 1);
    t = cycle + 2;
    for (int i = 0; i < depth - 1; i++) alloc(lines[i], t + i);
    wait_fences_done();
    check_status(PHASE_IDLE, "FENCE_DEPTH - 1 entries");

    // allocations up to the spares
    $display("test throttle: allocations every cycle up to the spare entries");
    t = cycle + 2;
    for (int i = depth - 1; i < depth + 4; i++) alloc(lines[i], t);
    wait_cycles(12);
    if (allocs.size() != 2) model.fail($sformatf("home node sent %0d allocations past FENCE_DEPTH - 1, expected 3", 5 - allocs.size()));
    check_status(PHASE_IDLE, "full table");

    $display("test throttle: one allocation into the full table");
    allocs[0].ignore_throttle = 1;
    allocs[0].at = cycle + 1;
    wait_cycles(4);
    allocs.delete();
    check_status(PHASE_IDLE, "after the overflow");
    if (!model.fence_overflow) model.fail("bench: the overflow did not occur in the model");

    // retire every line
    t = cycle + 2;
    for (int i = 0; i <= depth + 2; i++) retire(lines[i], t + i);
    wait_fences_done();
    check_status(PHASE_IDLE, "after every retire");
    clear_errors();
    check_status(PHASE_IDLE, "after CLEAR_ERRORS");

    // steady allocation and retire
    $display("test throttle: allocation and retire in every cycle");
    t = cycle + 2;
    for (int i = 0; i < depth - 1; i++) alloc(lines[i], t + i);
    t += depth + 4;
    for (int i = 0; i < 40; i++) begin
      alloc(lines[depth - 1 + i], t + i);
      retire(lines[i], t + i);
    end
    alloc(lines[depth + 39], t + 44);
    alloc(lines[depth + 40], t + 45);
    wait_fences_done();
    wait_cycles(6);
    t = cycle + 2;
    for (int i = 40; i < depth + 41; i++) retire(lines[i], t + i - 40);
    wait_fences_done();
    check_status(PHASE_IDLE, "after steady allocation and retire");

    // Fill the table with one line and allocate a line that first differs from it in one bit, so that
    // every occupied entry compares the same pair. An entry that sorts the pair wrongly leaves the
    // table with one copy too few of the held line and one too many of the placed line, which the
    // lookups after the retires show.
    $display("test throttle: allocations into a table of one line, for every bit of the line address");
    for (int position = 0; position < 34; position++)
      for (int variant = 0; variant < 4; variant++) begin
        bit [33:0] low = 34'(rng.next());
        bit [33:0] high;
        bit [33:0] held;
        bit [33:0] placed;
        low[position] = 0;
        high = low;
        high[position] = 1;
        if (variant[0]) high = (high & ~((34'd1 << position) - 1)) | (~low & ((34'd1 << position) - 1));
        held = variant[1] ? low : high;
        placed = variant[1] ? high : low;

        // fill to the spare entries
        t = cycle + 2;
        for (int i = 0; i <= depth; i++) alloc(held, t + i);
        alloc(placed, t + depth + 1);
        wait_fences_done();
        if (!fn_throttle) model.fail($sformatf("fn_throttle low with %0d entries of one line", depth + 2));

        // retire and look up both lines
        t = cycle + 2;
        retire(placed, t);
        look(placed, t + 2);
        for (int i = 0; i <= depth; i++) retire(held, t + 1 + i);
        look(held, t + depth + 4);
        look(placed, t + depth + 5);
        wait_fences_done();
        wait_lookups_done();
      end

    kept_top_table();
    check_status(PHASE_IDLE, "end of throttle");
  endtask

  // --------------------------------------------------------------------
  // parity

  task automatic test_parity();
    sdh_beat_t image[$];
    sdh_beat_t beat;
    bit [33:0] lines[$];
    bit [22:0] bad_tag = 23'h2A_AAAA;
    bit [31:0] bad_entry;
    int target = 777;
    int twin = 1500;
    start_bench();

    // clusters 0 and 2 resident
    beat.data = '0;
    beat.index = 11'(target);
    beat.last = 0;
    beat.data[31:0] = make_entry(23'h11_1111, 2'd2, 2'd0, 4'b0001);
    image.push_back(beat);
    beat.index = 11'(twin);
    beat.last = 1;
    beat.data[31:0] = make_entry(23'h22_2222, 2'd1, 2'd0, 4'b0110);
    image.push_back(beat);
    migrate_in(0, image, 0);
    image.delete();
    beat.index = 11'(target);
    beat.last = 1;
    beat.data = '0;
    beat.data[63:32] = make_entry(23'h33_3333, 2'd3, 2'd2, 4'b0100);
    image.push_back(beat);
    migrate_in(2, image, 0);

    lines_of_set(lines, target);
    lines_of_set(lines, twin);
    probe(lines);

    $display("test parity: a parity error planted through the stream");
    command(CMD_START_IN, 1);
    bad_entry = make_entry(bad_tag, 2'd2, 2'd1, 4'b0011) ^ 32'h8000_0000;
    send_beat(11'(target), {96'b0, bad_entry}, 0);
    for (int i = 0; i < 24; i++) begin
      look(lines[i % lines.size()], cycle + 2 + i);
    end
    wait_lookups_done();

    // merge into the damaged set
    send_beat(11'(target), {64'b0, make_entry(23'h44_4444, 2'd1, 2'd1, 4'b1000), make_entry(bad_tag, 2'd1, 2'd1, 4'b0100)}, 0);
    // bad copy of a good entry
    send_beat(11'(twin), {96'b0, make_entry(23'h55_5555, 2'd1, 2'd1, 4'b0001)}, 0);
    send_beat(11'(twin), {96'b0, make_entry(23'h55_5555, 2'd2, 2'd1, 4'b0010) ^ 32'h8000_0000}, 1);
    wait_inbound_sent();
    wait_phase(PHASE_WAIT_COMMIT);
    lines.push_back(make_line(bad_tag, 11'(target)));
    lines.push_back(make_line(23'h55_5555, 11'(twin)));
    probe(lines);
    command(CMD_COMMIT, 0, 0);
    wait_cluster(1, RESIDENT);
    $display("test parity: every core reported for the damaged sets");
    probe(lines);

    migrate_out(1);
    probe(lines);

    $display("test parity: INVALIDATE_SET clears the damaged sets");
    command(CMD_INVALIDATE_SET, 0, target);
    command(CMD_INVALIDATE_SET, 0, twin);
    wait_not_pending();
    wait_hclk(24);
    model.confirm_row(target);
    model.confirm_row(twin);
    probe(lines);
    check_status(PHASE_IDLE, "end of parity");
  endtask

  // --------------------------------------------------------------------
  // backinv

  task automatic test_backinv();
    sdh_beat_t image[$];
    sdh_beat_t beat;
    bit [33:0] lines[$];
    bit [33:0] dropped[$];
    bit [31:0] status;
    int sets[$];
    int last_set;
    longint started;
    start_bench();
    pick_sets(sets, 24);
    last_set = sets[23];

    // shared last set
    make_image(image, 0, sets, 1);
    migrate_in(0, image, 0);
    image.delete();
    beat.data = '0;
    beat.index = 11'(last_set);
    beat.last = 1;
    beat.data[95:64] = make_entry(23'(rng.next()), 2'd2, 2'd2, 4'b1001);
    image.push_back(beat);
    migrate_in(2, image, 0);

    $display("test backinv: full sets with the sink held off for 1000 cycles");
    image.delete();
    make_image(image, 1, sets, 4);
    foreach (image[i])
      if (i < 23) image[i].data[127:96] = '0;
    for (int k = 0; k < 4; k++) begin
      bit [31:0] entry = slot_of(image[23].data, k);
      if (k >= 2) dropped.push_back(make_line(entry_tag(entry), 11'(last_set)));
    end
    lines_of_set(lines, last_set);
    foreach (dropped[i]) lines.push_back(dropped[i]);
    for (int k = 0; k < 2; k++) lines.push_back(make_line(entry_tag(slot_of(image[23].data, k)), 11'(last_set)));

    bi_mode = 2;
    command(CMD_START_IN, 1);
    send_image(image);
    started = cycle;

    // lookups around the last write
    for (int i = 0; i < 120; i++) look(lines[i % lines.size()], started + 2 + i);
    wait_inbound_sent();
    wait_lookups_done();
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < dropped.size(); i++) look(dropped[i], cycle + 2 + i);
      wait_lookups_done();
      read_status(status);
      if (!(status[10:8] inside {PHASE_IN_STREAM, PHASE_IN_DRAIN}) || status[3:2] != MIGRATING_IN)
        model.fail($sformatf("STATUS %08h while back-invalidates wait, expected phase IN_STREAM or IN_DRAIN", status));
      wait_cycles(200);
    end
    if (cycle - started < 1000) wait_cycles(int'(1000 - (cycle - started)));

    // COMMIT before WAIT_COMMIT is rejected
    clear_errors();
    command(CMD_COMMIT, 0, 0);
    check_status(PHASE_IN_DRAIN, "COMMIT while back-invalidates wait");
    clear_errors();

    bi_mode = 1;
    wait_phase(PHASE_WAIT_COMMIT);
    look(dropped[0], cycle + 2);
    wait_lookups_done();
    check_status(PHASE_WAIT_COMMIT, "back-invalidates taken");
    command(CMD_COMMIT, 0, 16);
    wait_cluster(1, RESIDENT);
    $display("test backinv: cluster 1 resident, dropped lines absent");
    probe(lines);
    bi_mode = 0;
    migrate_out(1);

    // A kept entry leaves the table when its bank takes it, so its fence entry is gone while its own
    // back-invalidate waits at the port.
    $display("test backinv: a kept entry dropped into a back-invalidate of its own");
    begin
      int depth = model.fence_depth;
      int used[$] = sets;
      int full_set[$];
      int other_sets[$];
      bit [127:0] full_data = '0;
      bit [33:0] kept_line;
      bit [33:0] others[$];
      longint taken;
      int waited = 0;
      pick_sets(full_set, 1, used);
      used.push_back(full_set[0]);
      pick_sets(other_sets, depth, used);
      for (int k = 0; k < 4; k++) full_data[32*k +: 32] = make_entry(23'(rng.next()), 2'(rng.range(1, 3)), 2'd1, 4'(rng.range(1, 15)));
      do kept_line = make_line(23'(rng.next()), 11'(full_set[0]));
      while (line_tag(kept_line) inside {entry_tag(full_data[31:0]), entry_tag(full_data[63:32]), entry_tag(full_data[95:64]),
                                         entry_tag(full_data[127:96])});
      for (int i = 0; i < depth - 1; i++) others.push_back(make_line(23'(rng.next()), 11'(other_sets[i])));

      bi_mode = 2;
      command(CMD_START_IN, 1);
      send_beat(11'(full_set[0]), full_data, 0);
      wait_inbound_sent();
      wait_cycles(40);
      alloc(kept_line, cycle + 2);
      foreach (others[i]) alloc(others[i], cycle + 3 + i);
      wait_fences_done();
      if (!fn_throttle) model.fail($sformatf("fn_throttle low with %0d fence entries", depth));
      retire(kept_line, cycle + 2);
      send_beat(11'(other_sets[depth - 1]), '0, 1, cycle + 4);
      wait_fences_done();
      wait_inbound_sent();

      // held transfer
      while (!bi_seen.exists(full_set[0]) && waited < 300) begin
        wait_cycles(1);
        waited++;
      end
      if (!bi_seen.exists(full_set[0])) model.fail($sformatf("no back-invalidate for full set %0d", full_set[0]));
      else $display("test backinv: back-invalidate of the kept entry waits from cycle %0d", bi_seen[full_set[0]]);
      for (int i = 0; i < 6; i++) begin
        bit [31:0] seen;
        wait_cycles(50);
        read_status(seen);
        if (seen[21:16] != 6'(depth - 1) || !(seen[10:8] inside {PHASE_IN_STREAM, PHASE_IN_DRAIN}))
          model.fail($sformatf("STATUS %08h while the back-invalidate of a written kept entry waits, expected %0d fence entries and phase IN_STREAM or IN_DRAIN",
                               seen, depth - 1));
        if (fn_throttle) model.fail($sformatf("fn_throttle high with %0d active entries while the back-invalidate of a written kept entry waits", depth - 1));
      end

      // release the sink
      bi_taken_at = -1;
      bi_mode = 0;
      wait_cycles(8);
      taken = bi_taken_at;
      if (taken < 0) model.fail("back-invalidate of the kept entry not taken");
      else $display("test backinv: back-invalidate taken in cycle %0d", taken);
      wait_hclk(16);
      read_status(status);
      if (status[21:16] != 6'(depth - 1))
        model.fail($sformatf("STATUS %08h after the back-invalidate was taken, expected %0d fence entries", status, depth - 1));

      // finish the migration
      foreach (others[i]) retire(others[i], cycle + 2 + 3 * i);
      wait_fences_done();
      wait_phase(PHASE_WAIT_COMMIT);
      check_status(PHASE_WAIT_COMMIT, "after the dropped kept entry");
      command(CMD_COMMIT, 0, 8);
      wait_cluster(1, RESIDENT);
      lines.delete();
      lines.push_back(kept_line);
      lines_of_set(lines, full_set[0]);
      for (int i = 0; i < 4; i++) lines.push_back(others[i]);
      probe(lines);
      migrate_out(1);
      sets = used;
      foreach (other_sets[i]) sets.push_back(other_sets[i]);
    end

    // The kept entry's transfer meets those of three beats of other sets at a held sink, in any order.
    $display("test backinv: a dropped kept entry among the back-invalidates of beats");
    begin
      int full_sets[$];
      int last_set[$];
      bit [33:0] kept_line;
      bit [33:0] extra_lines[$];
      sdh_beat_t beats[$];
      pick_sets(full_sets, 4, sets);
      pick_sets(last_set, 1, {sets, full_sets});
      make_image(beats, 1, full_sets, 4, 0);
      foreach (beats[i]) beats[i].last = 0;

      // three sets overfilled
      for (int i = 0; i < 3; i++) begin
        sdh_beat_t beat;
        bit [22:0] tag = 23'(rng.next());
        beat.data = {64'b0, make_entry(tag, 2'd1, 2'd1, 4'(i + 1)), 32'b0};
        beat.index = 11'(full_sets[i]);
        beat.last = 0;
        beats.push_back(beat);
        extra_lines.push_back(make_line(tag, 11'(full_sets[i])));
      end
      do kept_line = make_line(23'(rng.next()), 11'(full_sets[3]));
      while (line_tag(kept_line) inside {entry_tag(slot_of(beats[3].data, 0)), entry_tag(slot_of(beats[3].data, 1)),
                                         entry_tag(slot_of(beats[3].data, 2)), entry_tag(slot_of(beats[3].data, 3))});

      bi_mode = 2;
      command(CMD_START_IN, 1);
      send_image(beats);
      wait_inbound_sent();
      wait_cycles(60);
      alloc(kept_line, cycle + 2);
      retire(kept_line, cycle + 8);
      send_beat(11'(last_set[0]), '0, 1, cycle + 12);
      wait_fences_done();
      wait_inbound_sent();

      // four transfers held
      wait_cycles(150);
      read_status(status);
      if (!(status[10:8] inside {PHASE_IN_STREAM, PHASE_IN_DRAIN}))
        model.fail($sformatf("STATUS %08h while four back-invalidates wait, expected phase IN_STREAM or IN_DRAIN", status));
      check_fence_count(status, "four back-invalidates waiting");
      if (model.bi_unsent() != 4)
        model.fail($sformatf("bench: %0d back-invalidates expected, planned 4", model.bi_unsent()));

      // release the sink
      bi_mode = 0;
      wait_status(32'h003F_0000, 32'h0, "the dropped kept entry to leave the fence table", 60);
      wait_phase(PHASE_WAIT_COMMIT);
      check_status(PHASE_WAIT_COMMIT, "after the queued back-invalidates");
      command(CMD_COMMIT, 0, 0);
      wait_cluster(1, RESIDENT);
      lines.delete();
      lines.push_back(kept_line);
      foreach (extra_lines[i]) lines.push_back(extra_lines[i]);
      foreach (full_sets[i]) lines_of_set(lines, full_sets[i]);
      probe(lines);
      migrate_out(1);
    end

    // The closing step waits until every back-invalidate has been accepted, that of a kept entry too.
    $display("test backinv: a kept entry dropped as the closing step starts, with the sink held off");
    begin
      int full_set[$];
      bit [127:0] full_data = '0;
      bit [33:0] kept_line;
      bit [31:0] seen;
      pick_sets(full_set, 1, sets);
      for (int k = 0; k < 4; k++) full_data[32*k +: 32] = make_entry(23'(rng.next()), 2'(rng.range(1, 3)), 2'd1, 4'(rng.range(1, 15)));
      do kept_line = make_line(23'(rng.next()), 11'(full_set[0]));
      while (line_tag(kept_line) inside {entry_tag(full_data[31:0]), entry_tag(full_data[63:32]), entry_tag(full_data[95:64]),
                                         entry_tag(full_data[127:96])});
      command(CMD_START_IN, 1);
      send_beat(11'(full_set[0]), full_data, 1);
      wait_inbound_sent();
      alloc(kept_line, cycle + 2);
      wait_fences_done();
      wait_phase(PHASE_WAIT_COMMIT);
      bi_mode = 2;
      command(CMD_COMMIT, 0, 4);
      retire(kept_line, cycle + 2);
      wait_fences_done();

      // held transfer
      wait_cycles(200);
      read_status(seen);
      if (seen[3:2] != 2'(MIGRATING_IN))
        model.fail($sformatf("STATUS %08h while the back-invalidate of a kept entry waits in the closing step, expected cluster 1 MIGRATING_IN", seen));
      bi_mode = 0;
      wait_cluster(1, RESIDENT);
      lines.delete();
      lines.push_back(kept_line);
      lines_of_set(lines, full_set[0]);
      probe(lines);
      migrate_out(1);
    end
    check_status(PHASE_IDLE, "end of backinv");
  endtask

  // --------------------------------------------------------------------
  // closing

  // Open an inbound migration and hold its last beat back, checking that the phase stays IN_STREAM.
  task automatic stream_round(input int cluster, input int delay_hclk = 0);
    bit [31:0] status;
    bit opened = 0;
    longint last_at;
    command(CMD_START_IN, cluster, 0, delay_hclk);
    last_at = cycle + 80;
    send_beat(11'(rng.next()), {96'b0, make_entry(23'(rng.next()), 2'd1, 2'(cluster), 4'(rng.range(1, 15)))}, 0);
    send_beat(11'(rng.next()), '0, 1, last_at);
    while (cycle < last_at - 10) begin
      read_status(status);
      if (int'(status[2*cluster +: 2]) == MIGRATING_IN) opened = 1;
      if (!(status[10:8] == PHASE_IN_STREAM || (!opened && status[10:8] == PHASE_IDLE)))
        model.fail($sformatf("STATUS %08h before the last beat of cluster %0d, expected phase IN_STREAM", status, cluster));
    end
    if (!opened) model.fail($sformatf("cluster %0d not MIGRATING_IN before its last beat", cluster));
    wait_inbound_sent();
    wait_phase(PHASE_WAIT_COMMIT);
  endtask

  // Commit with an optional fence around the closing step and return the cycles in which ready fell and rose.
  task automatic closing_round(input int cluster, input int drain, input int alloc_delay, input int hold,
                               input int delay_hclk, output longint written, output longint fell, output longint rose);
    bit [33:0] line = make_line(23'(rng.next()), 11'(rng.next()));
    int waited = 0;
    command(CMD_COMMIT, 0, drain, delay_hclk);
    written = cycle;
    if (alloc_delay >= 0) begin
      alloc(line, written + alloc_delay);
      retire(line, written + alloc_delay + hold);
    end

    // A lookup waits from the start of the closing step and is taken when ready rises.
    while (ready_fell <= written) begin
      @(tick);
      if (++waited > 2000)
        stop_bench($sformatf("%s waiting for lk_req_ready to fall after COMMIT of cluster %0d with D %0d, written in cycle %0d, last rise in cycle %0d: %s",
                             timeout_head(written), cluster, drain, written, ready_rose, pending_text()));
    end
    fell = ready_fell;
    look(line, fell + 1);
    while (ready_rose <= fell) begin
      @(tick);
      if (++waited > 4000)
        stop_bench($sformatf("%s waiting for lk_req_ready to rise after COMMIT of cluster %0d with D %0d, written in cycle %0d, fell in cycle %0d: %s",
                             timeout_head(written), cluster, drain, written, fell, pending_text()));
    end
    rose = ready_rose;
    wait_cluster(cluster, RESIDENT);
    wait_lookups_done();
    wait_fences_done();
  endtask


  task automatic test_closing();
    sdh_beat_t image[$];
    int sets[$];
    int snoop_sets[$];
    bit [33:0] probes[$];
    start_bench();
    pick_sets(sets, 12);
    make_image(image, 0, sets, 1);
    migrate_in(0, image, 0);

    // cluster 1 image with room
    image.delete();
    snoop_lines.delete();
    pick_sets(snoop_sets, 16, sets);
    make_image(image, 1, snoop_sets, 1);
    command(CMD_START_IN, 1);
    send_image(image);
    wait_inbound_sent();
    wait_phase(PHASE_WAIT_COMMIT);

    // Snoops keep to known lines, because every conservative entry needs a free way.
    $display("test closing: snoops every other cycle, each answer fenced");
    snoop_random_tags = 0;
    home_fences = 1;
    home_cluster = 1;
    snoop_gap = 2;
    for (int i = 0; i < 6; i++) begin
      bit [31:0] status;
      wait_cycles(50);
      read_status(status);
      $display("test closing: cycle %0d, %0d fence entries in STATUS, %0d active and %0d kept in the model",
               cycle, status[21:16], model.fences.active_count(), model.fences.kept_count());
    end
    command(CMD_COMMIT, 0, 40);
    wait_cycles(40);
    snoop_gap = 0;
    wait_cluster(1, RESIDENT, 5000);
    home_fences = 0;
    wait_lookups_done();
    wait_fences_done();
    $display("test closing: cluster 1 resident, conservative entries visible");
    foreach (snoop_lines[i]) probes.push_back(snoop_lines[i]);
    probe(probes);
    migrate_out(1);

    // Sweep one fence across the end of the count, in back-to-back migrations of every cluster.
    $display("test closing: a fence allocated at every offset around the end of the closing step");
    migrate_out(0);
    begin
      int drains[3] = '{0, 1, 5};
      int round = 0;
      foreach (drains[d]) begin
        int drain = drains[d];
        int quiet = drain + 1 > 4 ? drain + 1 : 4;
        longint written;
        longint fell;
        longint rose;
        int latency;
        int span;
        bit covered[int];
        int tries = 0;
        int offset = -1;
        while (1) begin
          int cluster = round % 3;
          int delay;
          if (round > 0 && cluster == 0)
            for (int c = 0; c < 3; c++) migrate_out(c);
          stream_round(cluster, round % 4);
          if (offset < 0) begin
            closing_round(cluster, drain, -1, 0, round % 4, written, fell, rose);
            latency = int'(fell - written);
            span = int'(rose - fell);
            $display("test closing: D %0d, ready low %0d cycles after COMMIT, closing step of %0d cycles", drain, latency, span);
            if (span < quiet) model.fail($sformatf("closing step of %0d cycles with D %0d, expected at least %0d", span, drain, quiet));
          end
          else begin
            int hold = 2 + offset % 4;
            delay = latency + offset;
            closing_round(cluster, drain, delay, hold, round % 4, written, fell, rose);
            covered[int'(written + delay - fell)] = 1;
            $display("test closing: D %0d, allocation %0d cycles into the closing step, held %0d, resident after %0d cycles",
                     drain, written + delay - fell, hold, rose - fell);
            // COMMIT crosses from hclk, so its latency follows the two clocks' phase when clk is not a
            // whole fraction of hclk: the next try aims with this round's latency
            latency = int'(fell - written);
          end
          round++;

          // next uncovered offset
          offset = 0;
          while (offset <= span + 1 && covered.exists(offset)) offset++;
          if (offset > span + 1) break;
          if (++tries > span + 12) begin
            model.fail($sformatf("D %0d: allocation %0d cycles into the closing step could not be placed", drain, offset));
            break;
          end
        end
      end
      for (int c = 0; c < 3; c++)
        if (model.state[c] == RESIDENT) migrate_out(c);
    end
    check_status(PHASE_IDLE, "end of closing");
  endtask

  // --------------------------------------------------------------------
  // migrate

  // Two lines that first differ in one bit, with equal or opposite bits below it in the same field.
  function automatic void ordered_pair(int position, bit opposite, ref bit used[int], output bit [33:0] low, output bit [33:0] high);
    bit [33:0] below;
    below = position >= 11 ? ((34'd1 << position) - 1) & ~34'h7FF : (34'd1 << position) - 1;
    do begin
      low = 34'(rng.next());
      low[position] = 0;
      high = low;
      high[position] = 1;
      if (opposite) high = (high & ~below) | (~low & below);
    end while (line_set(low) == 0 || line_set(high) == 0 || used.exists(int'(line_set(low)))
               || used.exists(int'(line_set(high))) || low == 0);
    used[int'(line_set(low))] = 1;
    used[int'(line_set(high))] = 1;
  endfunction

  // filler entries of cluster 1 with tags other than the pair's
  function automatic bit [127:0] filler(int count, bit [33:0] low, bit [33:0] high);
    bit [127:0] data = '0;
    for (int k = 0; k < count; k++) begin
      bit [22:0] tag;
      do tag = 23'(rng.next());
      while (tag == line_tag(low) || tag == line_tag(high));
      data[32*k +: 32] = make_entry(tag, 2'(rng.range(1, 3)), 2'd1, 4'(rng.range(1, 15)));
    end
    return data;
  endfunction

  task automatic test_migrate();
    sdh_beat_t image[$];
    sdh_beat_t beat;
    int sets[$];
    bit [33:0] lines[$];
    bit [33:0] kept_line;
    bit [33:0] early_line;
    bit [33:0] lone_line;
    bit [33:0] missed_line;
    bit [33:0] out_lines[$];
    longint t;
    start_bench();
    pick_sets(sets, 160);

    // beat before START_IN
    $display("test migrate: a beat offered before START_IN");
    send_beat(11'(sets[0]), {96'b0, make_entry(23'(rng.next()), 2'd1, 2'd1, 4'b0001)}, 0);
    wait_cycles(60);
    if (!mi_busy) model.fail("inbound beat taken while no migration is open");
    command(CMD_START_IN, 1);
    wait_inbound_sent();

    // unordered sets and foreign entries
    $display("test migrate: sets in any order, foreign entries, mi_last with beats buffered");
    clear_errors();
    make_image(image, 1, sets[1:149], 3);
    foreach (image[i]) begin
      image[i].last = 0;
      if (i % 17 == 5) image[i].data[95:64] = make_entry(23'(rng.next()), 2'd1, 2'd2, 4'b1111);
      if (i % 23 == 7) image[i].data[127:96] = make_entry(entry_tag(slot_of(image[i].data, 0)), 2'd3, 2'd1, 4'b0100);
    end
    send_image(image);
    wait_inbound_sent();
    wait_cycles(100);

    // beat past the head
    t = cycle + 4;
    early_line = make_line(23'(rng.next()), 11'(sets[151]));
    send_beat(11'(sets[151]), {64'b0, make_entry(line_tag(early_line), 2'd2, 2'd1, 4'b0001), 32'b0}, 0, t);
    alloc(early_line, t + 40);
    retire(early_line, t + 60);

    // beat held for its line
    kept_line = make_line(23'(rng.next()), 11'(sets[150]));
    alloc(kept_line, t + 30);
    send_beat(11'(sets[150]), {96'b0, make_entry(line_tag(kept_line), 2'd1, 2'd1, 4'b0010)}, 0, t + 32);
    retire(kept_line, t + 70);

    // retire without a beat
    lone_line = make_line(23'(rng.next()), 11'(sets[152]));
    alloc(lone_line, t + 35);
    retire(lone_line, t + 80);

    // retire matching no entry
    missed_line = make_line(23'(rng.next()), 11'(sets[153]));
    retire(missed_line, t + 85);

    // last beat behind others
    for (int i = 153; i < 159; i++)
      send_beat(11'(sets[i]), {64'b0, make_entry(23'(rng.next()), 2'd1, 2'd1, 4'(i)), 32'b0}, 0, t + 90);
    send_beat(11'(sets[159]), {make_entry(23'(rng.next()), 2'd2, 2'd1, 4'b1001), 96'b0}, 1, t + 90);
    wait_inbound_sent();
    wait_fences_done();
    wait_phase(PHASE_WAIT_COMMIT);
    check_status(PHASE_WAIT_COMMIT, "foreign entries seen");
    command(CMD_COMMIT, 0, 0);
    wait_cluster(1, RESIDENT);
    lines.push_back(kept_line);
    lines.push_back(early_line);
    lines.push_back(lone_line);
    lines.push_back(missed_line);
    for (int i = 0; i < 12; i++) lines_of_set(lines, sets[1 + 5 * i]);
    probe(lines);

    // retires during the walk
    $display("test migrate: outbound walk with back-pressure and retires");
    mo_mode = 1;
    for (int i = 0; i < 8; i++) out_lines.push_back(make_line(23'(rng.next()), 11'(rng.next())));
    command(CMD_START_OUT, 1);
    wait_cycles(40);
    foreach (out_lines[i]) begin
      alloc(out_lines[i], cycle + 2 + 3 * i);
      retire(out_lines[i], cycle + 12 + 3 * i);
    end
    wait_outbound_done();
    wait_cluster(1, AWAKE);
    mo_mode = 0;

    // empty image and walk
    $display("test migrate: empty image and the closing beat of set 2047");
    image.delete();
    image.push_back(empty_last_beat(11'(rng.next())));
    migrate_in(1, image, 3);
    probe(out_lines);
    migrate_out(1);

    // Pairs of kept lines that first differ in every bit of the line address. A beat of each set of the
    // pair waits at the merge head behind the pair's own fences, so both entries are kept before either
    // may be written, and the lower one must go first.
    $display("test migrate: kept entries written lowest line address first");
    begin
      bit [33:0] lows[$];
      bit [33:0] highs[$];
      bit [127:0] rows[$];
      bit used[int];
      image.delete();
      for (int position = 0; position < 34; position++)
        for (int variant = 0; variant < 2; variant++) begin
          bit [33:0] low;
          bit [33:0] high;
          sdh_beat_t row;
          ordered_pair(position, variant, used, low, high);
          lows.push_back(low);
          highs.push_back(high);
          row.last = 0;
          row.index = line_set(low);
          row.data = filler(line_set(low) == line_set(high) ? 3 : 4, low, high);
          image.push_back(row);
          rows.push_back(row.data);
          if (line_set(low) != line_set(high)) begin
            row.index = line_set(high);
            row.data = filler(4, low, high);
            image.push_back(row);
          end
          rows.push_back(row.data);
        end
      command(CMD_START_IN, 1);
      send_image(image);
      wait_inbound_sent();
      wait_cycles(60);
      foreach (lows[i]) begin
        bit low_first = i % 2 == 1;
        bit one_set = line_set(lows[i]) == line_set(highs[i]);
        t = cycle + 2;
        alloc(low_first ? lows[i] : highs[i], t);
        alloc(low_first ? highs[i] : lows[i], t + 1);

        // held beats that add presence to a filler entry and take no way
        send_beat(line_set(lows[i]), {96'b0, make_entry(entry_tag(rows[2 * i][31:0]), 2'd1, 2'd1, 4'b0001)}, 0, t + 3);
        if (!one_set)
          send_beat(line_set(highs[i]), {96'b0, make_entry(entry_tag(rows[2 * i + 1][31:0]), 2'd1, 2'd1, 4'b0001)}, 0, t + 3);
        retire(highs[i], t + 11);
        retire(lows[i], t + 12);
        wait_fences_done();
        wait_inbound_sent();
        wait_cycles(80);
      end
      send_beat(11'(rng.next()), '0, 1);
      wait_inbound_sent();
      wait_phase(PHASE_WAIT_COMMIT);
      check_status(PHASE_WAIT_COMMIT, "kept pairs written");
      command(CMD_COMMIT, 0, 0);
      wait_cluster(1, RESIDENT);
      lines.delete();
      foreach (lows[i]) begin
        lines.push_back(lows[i]);
        lines.push_back(highs[i]);
      end
      probe(lines);
      migrate_out(1);
    end

    merge_rate();
    check_status(PHASE_IDLE, "end of migrate");
  endtask

  // A stream offered one beat per cycle into empty sets, with no lookup, no fence and bi_ready high,
  // must be taken in consecutive cycles until the 64-beat buffer fills after about 200 beats, and then
  // at five beats in seven cycles. The first check allows 5% below 200.
  task automatic merge_rate();
    sdh_beat_t stream[$];
    int run = 0;
    int beats;
    longint span;
    longint from;
    string pattern = "";
    $display("test migrate: a stream offered every cycle into empty sets, with nothing else running");
    for (int s = 0; s < SETS; s++) begin
      sdh_beat_t beat;
      if (model.directory.rows[s] != 0 || model.plans.exists(s)) stop_bench($sformatf("bench: set %0d not empty before the rate stream", s));
      beat.index = 11'(s);
      beat.last = s == SETS - 1;
      for (int k = 0; k < 4; k++) beat.data[32*k +: 32] = make_entry(23'(rng.next()), 2'(rng.range(1, 3)), 2'd2, 4'(rng.range(1, 15)));
      stream.push_back(beat);
    end
    bi_mode = 0;
    mo_mode = 0;
    command(CMD_START_IN, 2);
    rate_takes.delete();
    rate_trace.delete();
    rate_watch = 1;
    send_image(stream);
    wait_inbound_sent();
    rate_watch = 0;

    // beats taken back to back
    while (run + 1 < rate_takes.size() && rate_takes[run + 1] == rate_takes[run] + 1) run++;
    run++;
    if (run < 190)
      model.fail($sformatf("mi_ready fell after %0d beats taken in consecutive cycles (cycle %0d), expected about 200",
                           run, rate_takes[0] + run));

    // rate once the buffer is full
    from = run < rate_takes.size() ? rate_takes[run - 1] : rate_takes[0];
    beats = rate_takes.size() - run;
    span = rate_takes[rate_takes.size() - 1] - from;
    for (int i = 0; i < 36 && run + 64 + i < rate_trace.size(); i++) pattern = {pattern, rate_trace[run + 64 + i] ? "1" : "0"};
    if (span > 0) begin
      $display("test migrate: %0d beats in consecutive cycles from cycle %0d, then %0d beats in %0d cycles (%0.4f per cycle), mi_ready %s",
               run, rate_takes[0], beats, span, real'(beats) / real'(span), pattern);
      if (7 * (beats + 1) < 5 * span)
        model.fail($sformatf("inbound stream took %0d beats in %0d cycles once the buffer was full, below five in seven", beats, span));
    end
    else $display("test migrate: all %0d beats taken in consecutive cycles from cycle %0d", run, rate_takes[0]);

    wait_phase(PHASE_WAIT_COMMIT);
    command(CMD_COMMIT, 0, 0);
    wait_cluster(2, RESIDENT);
    migrate_out(2);
  endtask

  // --------------------------------------------------------------------
  // regs

  task automatic expect_error_response(input bit write, input bit [11:0] addr, input bit [2:0] size, input string what);
    bit [31:0] data;
    bit error;
    ahb_transfer(write, addr, size, 32'hFFFF_FFFF, data, error);
    if (!error) model.fail($sformatf("%s at %03h size %0d gave OKAY, expected ERROR", what, addr, size));
  endtask

  task automatic expect_reg(input bit [11:0] addr, input bit [31:0] value, input string what);
    bit [31:0] data;
    read_reg(addr, data);
    if (data != value) model.fail($sformatf("%s at %03h reads %08h, expected %08h", what, addr, data, value));
  endtask

  task automatic expect_rejected(input int code, input int cluster, input int argument, input int phase, input string what);
    $display("test regs: %s", what);
    command(code, cluster, argument);
    check_status(phase, what);
    if (!model.cmd_rejected) model.fail({"bench: model accepted ", what});
    clear_errors();
  endtask

  task automatic test_regs();
    bit [11:0] unmapped[6] = '{12'h014, 12'h018, 12'h01C, 12'h100, 12'h800, 12'hFFC};
    bit [31:0] param;
    bit [31:0] status;
    sdh_beat_t image[$];
    start_bench();

    $display("test regs: register map");
    expect_reg(REG_ID, 32'h5344_0001, "ID");
    read_reg(REG_PARAM, param);
    if (param[15:8] != param[7:0] + 8'd2 || param[23:16] != 8'd8 || param[31:24] != 0)
      model.fail($sformatf("PARAM %08h", param));
    expect_reg(REG_COMMAND, 0, "COMMAND");
    expect_reg(REG_ERROR, 0, "ERROR");
    foreach (unmapped[i]) expect_reg(unmapped[i], 0, "unmapped word");
    write_reg(REG_ID, 32'hFFFF_FFFF);
    write_reg(REG_PARAM, 32'h0);
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    write_reg(12'h020, 32'hFFFF_FFFF);
    expect_reg(REG_ID, 32'h5344_0001, "ID after a write");
    expect_reg(REG_PARAM, param, "PARAM after a write");
    check_status(PHASE_IDLE, "after writes to read-only words");

    $display("test regs: bad sizes and unaligned addresses");
    expect_error_response(0, REG_ID, 3'b000, "byte read");
    expect_error_response(0, REG_ID, 3'b001, "halfword read");
    expect_error_response(0, REG_STATUS, 3'b011, "doubleword read");
    expect_error_response(0, 12'h002, 3'b010, "unaligned read");
    expect_error_response(1, REG_COMMAND, 3'b001, "halfword write to COMMAND");
    expect_error_response(1, REG_COMMAND + 12'h1, 3'b010, "unaligned write to COMMAND");
    expect_error_response(1, REG_ERROR, 3'b000, "byte write to ERROR");
    wait_hclk(20);
    check_status(PHASE_IDLE, "after ERROR responses");

    // command while one is pending
    $display("test regs: ERROR.cmd_dropped and W1C");
    ahb_write_pair(REG_COMMAND, {29'b0, 3'(CMD_CLEAR_ERRORS)}, REG_COMMAND, {5'b0, 11'd5, 13'b0, 3'(CMD_INVALIDATE_SET)});
    model.cmd_dropped = 1;
    check_error_reg("two commands back to back");
    write_reg(REG_ERROR, 32'h0000_0002);
    check_error_reg("W1C of the other bit");
    write_reg(REG_ERROR, 32'hFFFF_FFFE);
    check_error_reg("W1C without bit 0");
    write_reg(REG_ERROR, 32'h0000_0001);
    model.cmd_dropped = 0;
    check_error_reg("W1C of cmd_dropped");
    check_status(PHASE_IDLE, "after W1C");

    // cycles without a transfer
    $display("test regs: IDLE, BUSY and unselected cycles, SEQ and pipelined reads");
    ahb_no_transfer(1, 2'b00, REG_COMMAND, {26'b0, 2'd0, 1'b0, 3'(CMD_START_IN)});
    ahb_no_transfer(1, 2'b01, REG_COMMAND, {26'b0, 2'd0, 1'b0, 3'(CMD_START_IN)});
    ahb_no_transfer(0, 2'b10, REG_COMMAND, {26'b0, 2'd0, 1'b0, 3'(CMD_START_IN)});
    ahb_no_transfer(0, 2'b10, REG_ERROR, 32'hFFFF_FFFF);
    check_status(PHASE_IDLE, "after cycles that were no transfers");
    begin
      bit [11:0] addrs[$] = '{REG_ID, REG_PARAM, REG_COMMAND, REG_ID, 12'h044};
      bit [31:0] values[$];
      ahb_read_burst(addrs, values);
      if (values.size() != 5 || values[0] != 32'h5344_0001 || values[1] != param || values[2] != 0
          || values[3] != 32'h5344_0001 || values[4] != 0)
        model.fail($sformatf("pipelined reads gave %p", values));
    end

    // address phase under HREADY low
    $display("test regs: HREADY held low by another slave");
    @(posedge hclk);
    #0.3;
    other_slave_wait = 1;
    ahb_sel = 1;
    ahb_trans = 2'b10;
    ahb_addr = REG_COMMAND;
    ahb_write = 1;
    ahb_size = 3'b010;
    ahb_wdata = 32'(rng.next());
    repeat (3) @(posedge hclk);
    #0.3;
    other_slave_wait = 0;
    @(posedge hclk);
    #0.3;
    ahb_idle_drive();
    ahb_wdata = {29'b0, 3'(CMD_CLEAR_ERRORS)};
    ahb_data_phase = 1;
    begin
      bit readyout;
      bit resp;
      ahb_data_cycle(readyout, resp);
      if (!readyout || resp) model.fail("write after a stalled bus not served");
    end
    ahb_data_phase = 0;
    model.command(CMD_CLEAR_ERRORS, 0, 0);
    wait_not_pending();
    check_error_reg("a write held by HREADY low");
    check_status(PHASE_IDLE, "a write held by HREADY low");

    // transfer after an ERROR
    expect_error_response(0, REG_PARAM, 3'b000, "byte read");
    expect_reg(REG_ID, 32'h5344_0001, "ID right after an ERROR response");

    expect_rejected(CMD_START_OUT, 0, 0, PHASE_IDLE, "START_OUT of an awake cluster");
    expect_rejected(CMD_START_IN, 3, 0, PHASE_IDLE, "START_IN of cluster 3");
    expect_rejected(CMD_START_OUT, 3, 0, PHASE_IDLE, "START_OUT of cluster 3");
    expect_rejected(0, 0, 0, PHASE_IDLE, "command code 0");
    expect_rejected(6, 0, 0, PHASE_IDLE, "command code 6");
    expect_rejected(7, 1, 0, PHASE_IDLE, "command code 7");
    expect_rejected(CMD_COMMIT, 0, 0, PHASE_IDLE, "COMMIT with no migration");

    command(CMD_START_IN, 2);
    wait_cluster(2, MIGRATING_IN);
    check_status(PHASE_IN_STREAM, "START_IN");
    expect_rejected(CMD_START_IN, 1, 0, PHASE_IN_STREAM, "second START_IN");
    expect_rejected(CMD_START_OUT, 0, 0, PHASE_IN_STREAM, "START_OUT during a migration");
    expect_rejected(CMD_INVALIDATE_SET, 0, 9, PHASE_IN_STREAM, "INVALIDATE_SET during a migration");
    expect_rejected(CMD_COMMIT, 0, 0, PHASE_IN_STREAM, "COMMIT too early");
    image.push_back(empty_last_beat(11'd3));
    send_image(image);
    wait_inbound_sent();
    wait_phase(PHASE_WAIT_COMMIT);
    command(CMD_COMMIT, 0, 1);
    wait_cluster(2, RESIDENT);
    expect_rejected(CMD_START_IN, 2, 0, PHASE_IDLE, "START_IN of a resident cluster");
    mo_mode = 2;
    command(CMD_START_OUT, 2);
    expect_rejected(CMD_START_OUT, 2, 0, PHASE_OUT_WALK, "second START_OUT");
    mo_mode = 0;
    wait_outbound_done();
    wait_cluster(2, AWAKE);
    command(CMD_INVALIDATE_SET, 0, 2047);

    // Commands written as soon as the crossing empties, at varied hclk delays. Every set that is cleared
    // has a neighbour one bit away that must keep its entry.
    $display("test regs: INVALIDATE_SET of sets one bit apart in quick succession");
    begin
      int targets[$];
      int neighbours[$];
      bit used[int];
      bit [33:0] lines[$];
      image.delete();
      used[2047] = 1;
      for (int position = 0; position < 11; position++)
        for (int polarity = 0; polarity < 2; polarity++) begin
          int target;
          do target = int'(rng.below(SETS));
          while (used.exists(target) || used.exists(target ^ (1 << position)));
          if (((target >> position) & 1) != polarity) target ^= 1 << position;
          used[target] = 1;
          used[target ^ (1 << position)] = 1;
          targets.push_back(target);
          neighbours.push_back(target ^ (1 << position));
        end
      foreach (targets[i]) begin
        sdh_beat_t row;
        bit [22:0] tag = 23'(rng.next());
        row.data = {96'b0, make_entry(tag, 2'd2, 2'd0, 4'(rng.range(1, 15)))};
        row.index = 11'(targets[i]);
        row.last = 0;
        image.push_back(row);
        lines.push_back(make_line(tag, 11'(targets[i])));
        tag = 23'(rng.next());
        row.data = {32'b0, make_entry(tag, 2'd1, 2'd0, 4'(rng.range(1, 15))), 64'b0};
        row.index = 11'(neighbours[i]);
        row.last = i == targets.size() - 1;
        image.push_back(row);
        lines.push_back(make_line(tag, 11'(neighbours[i])));
      end
      migrate_in(0, image, 0);
      probe(lines);
      foreach (targets[i]) command(CMD_INVALIDATE_SET, 0, targets[i], i % 4);
      wait_not_pending();
      wait_hclk(24);
      foreach (targets[i]) model.confirm_row(targets[i]);
      probe(lines);
      check_status(PHASE_IDLE, "after INVALIDATE_SET of every bit");

      // Each COMMIT must close after exactly the quiet time of its own drain value.
      $display("test regs: COMMIT with drain values that set every bit, mixed with other commands");
      begin
        int drains[$] = '{0, 4, 7, 8, 16, 32, 64, 128, 255, 170, 85};
        int excess = -1;
        foreach (drains[i]) begin
          int cluster = 1 + i % 2;
          int quiet = drains[i] + 1 > 4 ? drains[i] + 1 : 4;
          longint written;
          longint fell;
          longint rose;
          command(CMD_START_IN, cluster, 0, i % 4);
          command(CMD_START_OUT, 0, 0, (i + 1) % 4);
          check_status(PHASE_IN_STREAM, "START_OUT during an inbound migration");
          command(CMD_CLEAR_ERRORS, 0, 0, (i + 2) % 4);
          image.delete();
          image.push_back(empty_last_beat(11'(rng.next())));
          send_image(image);
          wait_inbound_sent();
          wait_phase(PHASE_WAIT_COMMIT);
          closing_round(cluster, drains[i], -1, 0, (i + 3) % 4, written, fell, rose);
          $display("test regs: COMMIT D %0d, closing step of %0d cycles", drains[i], rose - fell);
          if (excess < 0) excess = int'(rose - fell) - quiet;
          if (excess < 0 || int'(rose - fell) != quiet + excess)
            model.fail($sformatf("COMMIT with D %0d closed after %0d cycles, expected %0d", drains[i], rose - fell, quiet + excess));
          command(CMD_START_OUT, cluster, 0, i % 4);
          wait_outbound_done();
          wait_cluster(cluster, AWAKE);
        end
      end
      migrate_out(0);
    end
    check_status(PHASE_IDLE, "end of regs");
  endtask

  // --------------------------------------------------------------------
  // reset_clk

  task automatic pulse_rst_n(input int low_cycles, output longint rose);
    @(tick);
    #(period_ns * (0.15 + 0.6 * real'(rng.below(1000)) / 1000.0));
    rst_n = 0;
    if (low_cycles > 1) wait_cycles(low_cycles - 1);
    @(tick);
    #(period_ns * (0.15 + 0.6 * real'(rng.below(1000)) / 1000.0));
    rst_n = 1;
    rose = cycle;
  endtask

  // traffic ended by rst_n
  task automatic drop_traffic();
    allocs.delete();
    retires.delete();
    mi_beats.delete();
    mi_busy = 0;
    snoop_gap = 0;
    home_fences = 0;
    mo_mode = 0;
    bi_mode = 0;
  endtask

  task automatic test_reset_clk();
    sdh_beat_t image[$];
    int sets[$];
    bit [33:0] old_lines[$];
    bit [31:0] status;
    longint rose;
    start_bench();
    for (int round = 0; round < 3; round++) begin
      int length = round == 1 ? 80 : rng.range(2, 9);
      int cluster = round == 2 ? 2 : 0;
      $display("test reset_clk: round %0d, reset of %0d cycles", round, length);
      image.delete();
      sets.delete();
      snoop_lines.delete();
      pick_sets(sets, 24);
      make_image(image, cluster, sets, 2);
      migrate_in(cluster, image, 0);
      old_lines = snoop_lines;

      // migration under snoops and fences
      image.delete();
      begin
        int avoid[$] = sets;
        sets.delete();
        pick_sets(sets, 300, avoid);
      end
      make_image(image, 1, sets, 4, 0);
      snoop_gap = 1;
      bi_mode = 1;
      mo_mode = 1;
      if (round < 2) begin
        command(CMD_START_IN, 1);
        send_image(image);
      end
      else begin
        command(CMD_START_OUT, cluster);
        wait_cluster(cluster, MIGRATING_OUT);
      end
      for (int i = 0; i < 30; i++) begin
        bit [33:0] line = old_lines[rng.below(old_lines.size())];
        alloc(line, cycle + 3 + 4 * i);
        retire(line, cycle + 9 + 4 * i);
      end
      wait_cycles(rng.range(40, 200));
      fork
        pulse_rst_n(length, rose);
        begin
          @(negedge rst_n);
          drop_traffic();
          if (length > 40) begin
            wait_cycles(24);
            read_status(status);
            if (!status[25]) model.fail($sformatf("STATUS %08h long after rst_n fell, expected clk_reset", status));
          end
        end
      join
      // snoops during the clear
      lookups.delete();
      drop_traffic();
      look(old_lines[0], rose + 1);
      snoop_lines = old_lines;
      snoop_gap = 1;
      check_error_after_rst_n("after rst_n in a migration", ABORTED_RST_LATENCY);
      if (!model.migration_aborted) model.fail("bench: no migration was open in the model at the reset");
      write_reg(REG_ERROR, 32'h3);
      model.migration_aborted = 0;
      model.cmd_dropped = 0;
      read_status(status);
      if (status[5:0] != 0 || status[6] || status[10:8] != PHASE_INIT)
        model.fail($sformatf("STATUS %08h while the directory clears, expected every cluster awake and phase INIT", status));

      // command cancelled by rst_n
      if (round == 0) begin
        write_reg(REG_COMMAND, {29'b0, 3'(CMD_START_IN)} | (32'd2 << 4));
        read_status(status);
        if (!status[24]) model.fail($sformatf("STATUS %08h, expected a command waiting while the directory clears", status));
        fork
          pulse_rst_n(rng.range(2, 6), rose);
          begin
            @(negedge rst_n);
            drop_traffic();
          end
        join
        model.cmd_dropped = 1;
        check_error_after_rst_n("a command cancelled by rst_n", DROPPED_RST_LATENCY);
        wait_status(32'h0000_0040, 32'h0000_0040, "init_done");
        write_reg(REG_ERROR, 32'h1);
        model.cmd_dropped = 0;
      end
      wait_status(32'h0000_0040, 32'h0000_0040, "init_done");
      snoop_gap = 0;
      wait_lookups_done();
      check_status(PHASE_IDLE, "after rst_n");

      // old directory gone
      probe(old_lines);
      image.delete();
      image.push_back(empty_last_beat(11'(rng.next())));
      migrate_in(cluster, image, 0);
      probe(old_lines);
      migrate_out(cluster);
      image.delete();
      image.push_back(empty_last_beat(11'(rng.next())));
      migrate_in(1, image, 0);
      migrate_out(1);
    end
    check_status(PHASE_IDLE, "end of reset_clk");
  endtask

  // --------------------------------------------------------------------
  // reset_hclk

  task automatic test_reset_hclk();
    sdh_beat_t image[$];
    int sets[$];
    bit [31:0] status;
    bit [31:0] data;
    start_bench();
    pick_sets(sets, 20);
    make_image(image, 0, sets, 2);
    migrate_in(0, image, 0);
    snoop_gap = 3;

    for (int delay = 0; delay < 8; delay++) begin
      int cluster = delay % 3;
      int code = model.state[cluster] == AWAKE ? CMD_START_IN : CMD_START_OUT;
      bit first_write = delay % 2 == 0;
      bit ran;
      $display("test reset_hclk: hresetn %0d hclk cycles after %s of cluster %0d", delay,
               code == CMD_START_IN ? "START_IN" : "START_OUT", cluster);
      mo_mode = 2;
      wait_not_pending();
      write_reg(REG_COMMAND, {26'b0, 2'(cluster), 1'b0, 3'(code)});
      model.command_uncertain(code, cluster);
      if (delay < 6) wait_hclk(delay);
      else wait_not_pending();

      // hresetn and first transfer
      @(posedge hclk);
      #0.3;
      hresetn = 0;
      repeat (1 + delay % 2) @(posedge hclk);
      #0.3;
      hresetn = 1;
      model.cmd_dropped = 0;
      model.migration_aborted = 0;
      ahb_sel = 1;
      ahb_trans = 2'b10;
      ahb_addr = first_write ? REG_COMMAND : REG_ID;
      ahb_write = first_write;
      ahb_size = 3'b010;
      @(posedge hclk);
      #0.3;
      ahb_idle_drive();
      ahb_wdata = {29'b0, 3'(CMD_CLEAR_ERRORS)};
      ahb_data_phase = 1;
      begin
        bit readyout;
        bit resp;
        ahb_data_cycle(readyout, resp);
        if (!readyout || resp) model.fail("first transfer after hresetn not served");
        if (!first_write && ahb_rdata != 32'h5344_0001) model.fail($sformatf("ID reads %08h right after hresetn", ahb_rdata));
      end
      ahb_data_phase = 0;

      // read back
      read_reg(REG_STATUS, data);
      if (first_write && !data[24]) model.fail($sformatf("STATUS %08h after a write to COMMAND, expected cmd_pending", data));
      if (data[27:26] != 0) model.fail($sformatf("STATUS %08h after hresetn, expected ERROR clear", data));
      check_error_reg("after hresetn");

      // command ran at most once
      wait_not_pending();
      wait_hclk(40);
      read_status(status);
      ran = int'(status[2*cluster +: 2]) != model.state[cluster];
      $display("test reset_hclk: the command %s", ran ? "ran" : "was cancelled");
      if (delay >= 6 && !ran) model.fail("a command taken before hresetn did not run");
      model.resolve_uncertain(ran);
      if (first_write) model.command(CMD_CLEAR_ERRORS, 0, 0);
      wait_hclk(60);
      check_status(ran ? (code == CMD_START_IN ? PHASE_IN_STREAM : PHASE_OUT_WALK) : PHASE_IDLE, "after the command");

      // bring the cluster to rest
      if (ran && code == CMD_START_IN) begin
        image.delete();
        image.push_back(empty_last_beat(11'(rng.next())));
        send_image(image);
        wait_inbound_sent();
        wait_phase(PHASE_WAIT_COMMIT);
        command(CMD_COMMIT, 0, 0);
        wait_cluster(cluster, RESIDENT);
      end
      mo_mode = 0;
      if (ran && code == CMD_START_OUT) begin
        wait_outbound_done();
        wait_cluster(cluster, AWAKE);
      end
      clear_errors();
    end
    snoop_gap = 0;
    wait_lookups_done();
    check_status(PHASE_IDLE, "end of reset_hclk");
  endtask

  // --------------------------------------------------------------------
  // one_bank

  // one entry of a cluster in every set of the lower half, in ascending order
  function automatic void lower_half_image(ref sdh_beat_t image[$], input int cluster);
    image.delete();
    for (int s = 0; s < SETS / 2; s++) begin
      sdh_beat_t beat;
      bit [22:0] tag = 23'(rng.next());
      beat.data = '0;
      beat.data[32*cluster +: 32] = make_entry(tag, 2'(rng.range(1, 3)), 2'(cluster), 4'(rng.range(1, 15)));
      beat.index = 11'(s);
      beat.last = s == SETS / 2 - 1;
      image.push_back(beat);
      if (cluster == 0 && (s & 7) == snoop_bank) bank_tags[s] = tag;
    end
  endfunction

  function automatic void fenced_list(ref bit [33:0] lines[$]);
    lines.delete();
    foreach (fenced_lines[line]) lines.push_back(line);
  endfunction

  // Look up every line, one every other cycle, and compare the cores of one cluster.
  task automatic expect_cores(input bit [33:0] lines[$], input int cluster, input bit [3:0] cores, input string what);
    int first = label_next;
    int wrong = 0;
    foreach (lines[i]) look(lines[i], cycle + 2 + 2 * i, label_next++);
    wait_lookups_done(4 * lines.size() + 200);
    foreach (lines[i]) begin
      bit [11:0] mask = label_mask.exists(first + i) ? label_mask[first + i] : 12'h0;
      if (mask[4*cluster +: 4] != cores) begin
        wrong++;
        model.fail($sformatf("%s: line %09h gives cores %b of cluster %0d (mask %03h), expected %b",
                             what, lines[i], mask[4*cluster +: 4], cluster, mask, cores));
      end
    end
    $display("test %s: %0d lines looked up for %s, %0d wrong", test_name, lines.size(), what, wrong);
  endtask

  // A kept write uses only bank cycles that lookups and the merge leave free. Each phase streams one
  // entry into every set of the lower half in ascending order, while the home node snoops lines of a
  // single bank.
  task automatic test_one_bank();
    sdh_beat_t image[$];
    bit [33:0] upper_lines[$];
    bit [33:0] lines[$];
    longint span;
    longint rose;
    longint stopped;
    int waited;
    int taken;
    start_bench();
    snoop_bank = int'(rng.below(8));
    for (int s = SETS / 2 + snoop_bank; s < SETS; s += 8) upper_lines.push_back(make_line(23'(rng.next()), 11'(s)));

    // The home node sends a transaction to the cluster for every fourth snoop only, and reports
    // retires at least four cycles apart. A retire in every other cycle into one bank would exceed
    // the bank's one kept write in four cycles and fill the table.
    home_fence_every = 4;
    retire_spacing = 4;
    home_retire_min = 20;
    home_retire_max = 40;
    home_holds = 1;
    snoop_random_tags = 0;

    // phase a, fenced lines beside the stream
    $display("test one_bank: cluster 0 streams sets 0 to 1023, bank %0d snooped every other cycle in sets 1024 to 2047",
             snoop_bank);
    lower_half_image(image, 0);
    snoop_lines = upper_lines;
    home_cluster = 0;
    home_fences = 1;
    snoop_gap = 2;
    throttle_banned = 1;
    throttle_banned_what = "one_bank, snoops every other cycle beside the stream";
    command(CMD_START_IN, 0);
    rate_takes.delete();
    rate_trace.delete();
    rate_full = -1;
    rate_watch = 1;
    send_image(image);

    // Once the buffer is full, beats enter as fast as they are merged. Every 1,000 cycles from the
    // first cycle with mi_ready low up to the last beat must take one beat in two, with one beat of
    // slack. A shorter stretch counts as one window.
    wait_inbound_sent();
    rate_watch = 0;
    if (rate_full < 0) $display("test one_bank: all %0d beats taken in consecutive cycles", rate_takes.size());
    else begin
      longint last = rate_takes[rate_takes.size() - 1];
      longint fewest_at = rate_full;
      int first = 0;
      int head;
      int tail;
      int fewest = -1;
      while (first < rate_takes.size() && rate_takes[first] < rate_full) first++;
      span = last - rate_full + 1;
      if (span > 1000) span = 1000;
      head = first;
      tail = first;
      for (longint start = rate_full; start + span - 1 <= last; start++) begin
        while (rate_takes[head] < start) head++;
        while (tail < rate_takes.size() && rate_takes[tail] < start + span) tail++;
        if (fewest < 0 || tail - head < fewest) begin
          fewest = tail - head;
          fewest_at = start;
        end
      end
      $display("test one_bank: %0d beats in consecutive cycles, then %0d beats in cycles %0d to %0d, at least %0d in every %0d cycles (fewest from cycle %0d)",
               first, rate_takes.size() - first, rate_full, last, fewest, span, fewest_at);
      if (2 * (fewest + 1) < span)
        model.fail($sformatf("one_bank: %0d beats merged in the %0d cycles from cycle %0d with bank %0d snooped every other cycle, below one in two",
                             fewest, span, fewest_at, snoop_bank));
    end
    snoop_gap = 0;
    commit_inbound(0);
    fenced_list(lines);
    expect_cores(lines, 0, 4'hF, "kept entries beside the stream");

    // phase b, fenced lines in the stream's sets, behind and ahead of the stream
    $display("test one_bank: cluster 1 streams sets 0 to 1023, bank %0d snooped every other cycle from %0d sets behind to %0d ahead",
             snoop_bank, follow_behind, follow_ahead);
    fenced_lines.delete();
    timed_lines.delete();
    lower_half_image(image, 1);
    mi_position = 0;
    snoop_follow = 1;
    home_cluster = 1;
    home_fences = 1;
    snoop_gap = 2;
    command(CMD_START_IN, 1);
    rate_takes.delete();
    rate_watch = 1;
    for (int s = 0; s < SETS / 4; s++) send_beat(image[s].index, image[s].data, image[s].last);
    wait_inbound_sent();
    span = rate_takes[rate_takes.size() - 1] - rate_takes[0] + 1;
    $display("test one_bank: %0d beats in %0d cycles (%0.4f per cycle) with fenced lines in the stream",
             rate_takes.size(), span, real'(rate_takes.size()) / real'(span));
    rate_watch = 0;

    // In the upper half of the stream, one set in 32 gets a fence that retires from two cycles after
    // its beat is offered to two cycles before. The other fences retire first, and the buffer drains in
    // the 200 cycles after the last beat, which allows a merge rate down to one beat in three cycles.
    // A beat offered with its retire then reaches the merge while the kept entry of its set is being
    // written. The snoops go on.
    for (int s = SETS / 4; s < SETS / 2; s++) begin
      if ((s & 31) == snoop_bank) begin
        int offset = (s - SETS / 4) / 32 % 5 - 2;
        bit [33:0] line = make_line(23'(rng.next()), 11'(s));
        home_fences = 0;
        alloc(line, cycle + 1);
        waited = 0;
        while ((!model.fences.has_active(line) || allocs.size() > 0 || retires.size() > 0 || mi_beats.size() > 0 || mi_busy
                || model.beats.size() > 0) && waited < 3000) begin
          @(tick);
          waited++;
        end
        if (waited >= 3000) begin
          string text = "";
          if (!model.fences.has_active(line)) text = $sformatf("fence of %09h not yet placed", line);
          add_group(text, fence_op_text());
          add_group(text, inbound_text());
          add_group(text, merge_text());
          stop_bench($sformatf("%s waiting for the stream to drain before the timed retire in set %0d: %s",
                               timeout_head(cycle - waited), s, text));
        end
        wait_cycles(200);
        retire(line, cycle + 6);
        send_beat(image[s].index, image[s].data, image[s].last, cycle + 6 + offset);
        wait_cycles(8);
        home_fences = 1;
        timed_lines.push_back(line);
      end
      else send_beat(image[s].index, image[s].data, image[s].last);
    end
    wait_inbound_sent();
    $display("test one_bank: %0d retires came before the beat of their set was taken and %0d after it",
             retires_ahead, retires_behind);
    begin
      string offsets = "";
      foreach (timed_lines[i]) begin
        int s = int'(line_set(timed_lines[i]));
        offsets = {offsets, $sformatf(" %0d", take_cycle[s] - retire_cycle[timed_lines[i]])};
      end
      $display("test one_bank: beats of %0d timed sets taken at these cycles from their retires:%s", timed_lines.size(), offsets);
    end
    snoop_gap = 0;
    snoop_follow = 0;
    commit_inbound(1);
    fenced_list(lines);
    foreach (timed_lines[i]) lines.push_back(timed_lines[i]);
    expect_cores(lines, 1, 4'hF, "kept entries in the stream");

    // phase c, snoops in every cycle
    $display("test one_bank: cluster 2 streams sets 0 to 1023, bank %0d snooped in every cycle", snoop_bank);
    fenced_lines.delete();
    lower_half_image(image, 2);
    snoop_lines = upper_lines;
    home_cluster = 2;
    home_holds = 0;
    home_fences = 1;
    snoop_gap = 1;
    command(CMD_START_IN, 2);
    rate_takes.delete();
    rate_watch = 1;
    send_image(image);
    waited = 0;
    while (!fn_throttle && waited < 3000) begin
      @(tick);
      waited++;
    end
    rose = cycle;
    taken = rate_takes.size();
    if (!fn_throttle)
      model.fail($sformatf("one_bank: fn_throttle still low after %0d cycles of snoops to bank %0d in every cycle", waited, snoop_bank));
    else begin
      bit [31:0] status;
      $display("test one_bank: fn_throttle high in cycle %0d, %0d cycles after START_IN was written, with %0d active fence entries and %0d beats taken",
               rose, waited, model.fences.active_count(), taken);
      read_status(status);
      check_fence_count(status, "snoops in every cycle");
      $display("test one_bank: STATUS.fence_count %0d", status[21:16]);
    end

    // stop the snoops
    wait_cycles(100);
    snoop_gap = 0;
    while (lk_busy || lookups.size() > 0) @(tick);
    stopped = cycle;
    $display("test one_bank: snoops stopped in cycle %0d, %0d beats taken after fn_throttle rose",
             stopped, rate_takes.size() - taken);

    // A free bank writes a kept entry every four cycles, which clears a full table in 136 cycles. Each
    // step below must end within 4,000 cycles, or the run reports a deadlock.
    waited = 0;
    while (fn_throttle && waited < 4000) begin
      @(tick);
      waited++;
    end
    if (fn_throttle) model.fail($sformatf("one_bank: fn_throttle still high %0d cycles after the last snoop", waited));
    else $display("test one_bank: fn_throttle low %0d cycles after the last snoop", waited);
    waited = 0;
    while ((mi_beats.size() > 0 || mi_busy) && waited < 4000) begin
      @(tick);
      waited++;
    end
    if (mi_beats.size() > 0 || mi_busy) begin
      string text = inbound_text();
      add_group(text, merge_text());
      add_group(text, table_text());
      stop_bench($sformatf("%s waiting for the stream to end after fn_throttle fell: %s", timeout_head(cycle - waited), text));
    end
    rate_watch = 0;
    $display("test one_bank: last beat taken in cycle %0d", rate_takes[rate_takes.size() - 1]);
    commit_inbound(2, 500);
    fenced_list(lines);
    expect_cores(lines, 2, 4'hF, "kept entries held back by the snoops");

    // walk every cluster out
    migrate_out(2);
    migrate_out(1);
    migrate_out(0);
    check_status(PHASE_IDLE, "end of one_bank");
  endtask

  // --------------------------------------------------------------------
  // kept_order

  // Two kept lines of set s whose beat leaves one way free. The first line retired waits for that beat.
  // With both_wait the beat is still buffered at the second retire. Otherwise it merges before the
  // second line is allocated, and a held beat of set other keeps the first line waiting past the
  // second retire.
  task automatic kept_pair(input int s, input int other, input bit lower_first, input bit both_wait,
                           output bit [33:0] low, output bit [33:0] high);
    bit [33:0] first;
    bit [33:0] second;
    bit [33:0] hold_line;
    longint t;
    low = make_line(23'(rng.next()), 11'(s));
    do high = make_line(23'(rng.next()), 11'(s));
    while (high == low);
    if (high < low) begin
      first = low;
      low = high;
      high = first;
    end
    first = lower_first ? low : high;
    second = lower_first ? high : low;
    hold_line = make_line(23'(rng.next()), 11'(other));

    t = cycle + 2;
    alloc(first, t);
    alloc(both_wait ? second : hold_line, t + 1);
    send_beat(11'(s), filler(3, low, high), 0, t + 4);
    if (!both_wait) send_beat(11'(other), filler(1, low, high), 0, t + 4);
    retire(first, t + 20);
    if (both_wait) retire(second, t + 24);
    else begin
      alloc(second, t + 60);
      retire(second, t + 80);
      retire(hold_line, t + 110);
    end
    wait_fences_done();
    wait_inbound_sent();
    wait_cycles(60);
  endtask

  // Three kept lines in the order of a counterexample of the pipeline model, with line addresses
  // rising from line 0 to line 3. Lines 0 and 1 lie in set a, whose beat leaves one way free, and
  // line 2 in set b of another bank. Line 2 is retired as the beat of set b is taken and waits in the
  // kept stage until that beat has been written. Line 1 is retired as the beat of set a is taken, so
  // it may be written at once, but it stays in the table behind the stage. Line 0 is retired three
  // cycles later and waits for the beat of set a.
  //
  // The design lists a beat's row four cycles after the beat is taken, later than the model does, so
  // line 3 of set c, in the bank of set b, first keeps that bank's writer busy while line 2 enters the
  // stage. With hold_bank, lookups of that bank in every cycle also stall the writer and both row
  // reads until 31 cycles after line 0 is retired.
  task automatic stage_order(input int set_a, input int set_b, input int set_c, input bit hold_bank,
                             ref bit [33:0] lines[$]);
    bit [22:0] tags[$];
    longint base;
    while (tags.size() < 4) begin
      bit [22:0] tag = 23'(rng.next());
      if (!(tag inside {tags})) tags.push_back(tag);
    end
    tags.sort();
    lines.delete();
    lines.push_back(make_line(tags[0], 11'(set_a)));
    lines.push_back(make_line(tags[1], 11'(set_a)));
    lines.push_back(make_line(tags[2], 11'(set_b)));
    lines.push_back(make_line(tags[3], 11'(set_c)));

    // snoops of the bank of set b
    if (hold_bank) begin
      snoop_lines.delete();
      while (snoop_lines.size() < 16) begin
        int s = 8 * int'(rng.below(SETS / 8)) + set_b % 8;
        if (s != set_b && s != set_c) snoop_lines.push_back(make_line(23'(rng.next()), 11'(s)));
      end
      snoop_gap = 1;
    end

    base = cycle + 30;
    alloc(lines[3], base - 3);
    retire(lines[3], base - 1);
    alloc(lines[2], base - 1);
    retire(lines[2], base);
    send_beat(11'(set_b), filler(1, lines[2], lines[2]), 0, base);
    alloc(lines[1], base + 5);
    retire(lines[1], base + 6);
    send_beat(11'(set_a), filler(3, lines[0], lines[1]), 0, base + 6);
    alloc(lines[0], base + 8);
    retire(lines[0], base + 9);
    if (hold_bank) begin
      wait_cycles(int'(base + 40 - cycle));
      snoop_gap = 0;
    end
    wait_fences_done();
    wait_inbound_sent();
    wait_lookups_done();
    wait_cycles(60);

    // The sequence needs each beat taken in the cycle of its retire.
    if (take_cycle[set_b] != retire_cycle[lines[2]] || take_cycle[set_a] != retire_cycle[lines[1]])
      stop_bench($sformatf("bench: beats of sets %0d and %0d taken in cycles %0d and %0d, retires sent in cycles %0d and %0d",
                           set_b, set_a, take_cycle[set_b], take_cycle[set_a], retire_cycle[lines[2]], retire_cycle[lines[1]]));
  endtask

  task automatic test_kept_order();
    int sets[$];
    bit [33:0] lows[$];
    bit [33:0] highs[$];
    bit [33:0] staged[$];
    bit [33:0] written[$];
    bit [33:0] dropped[$];
    pick_sets(sets, 9);
    command(CMD_START_IN, 1);
    wait_cluster(1, MIGRATING_IN);

    // Every case fills the set, so the entry written second is dropped.
    for (int c = 0; c < 4; c++) begin
      bit [33:0] low;
      bit [33:0] high;
      bit lower_first = c % 2 == 0;
      bit both_wait = c >= 2;
      string first = "higher";
      string wait_text = "the beat of their set merged between the retires";
      if (lower_first) first = "lower";
      if (both_wait) wait_text = "both waiting for the beat of their set";
      $display("test kept_order: set %0d, %s line retired first, %s", sets[2 * c], first, wait_text);
      kept_pair(sets[2 * c], sets[2 * c + 1], lower_first, both_wait, low, high);
      lows.push_back(low);
      highs.push_back(high);
    end

    // three lines through the kept stage
    for (int hold = 0; hold < 2; hold++) begin
      bit [33:0] lines[$];
      int set_a;
      int set_b;
      int set_c;
      string held = "";
      do set_a = int'(rng.below(SETS));
      while (set_a inside {sets});
      sets.push_back(set_a);
      do set_b = int'(rng.below(SETS));
      while (set_b inside {sets} || set_b % 8 == set_a % 8);
      sets.push_back(set_b);
      do set_c = 8 * int'(rng.below(SETS / 8)) + set_b % 8;
      while (set_c inside {sets});
      sets.push_back(set_c);
      if (hold) held = ", the bank of set b held by lookups";
      $display("test kept_order: sets a %0d and b %0d, line 1 ready behind the kept stage while line 0 waits%s",
               set_a, set_b, held);
      stage_order(set_a, set_b, set_c, hold, lines);
      foreach (lines[i]) staged.push_back(lines[i]);
    end
    send_beat(11'(sets[8]), '0, 1);
    wait_inbound_sent();
    wait_phase(PHASE_WAIT_COMMIT);

    // the higher line dropped in every case
    foreach (lows[i]) begin
      int s = int'(line_set(lows[i]));
      bit [127:0] higher = {96'b0, make_entry(line_tag(highs[i]), 2'd3, 2'd1, 4'hF)};
      bit [127:0] lower = {96'b0, make_entry(line_tag(lows[i]), 2'd3, 2'd1, 4'hF)};
      bit [127:0] taken[$];
      if (bi_taken.exists(s)) taken = bi_taken[s];
      if (taken.size() == 1 && taken[0] == higher)
        $display("test kept_order: set %0d, line %09h written before line %09h", s, lows[i], highs[i]);
      else if (taken.size() == 1 && taken[0] == lower)
        model.fail($sformatf("kept_order: set %0d dropped line %09h, so line %09h was written first", s, lows[i], highs[i]));
      else
        model.fail($sformatf("kept_order: set %0d gave %0d back-invalidates, expected one with line %09h", s, taken.size(), highs[i]));
    end

    // Line 0 goes first when line 1 was still in the table once line 0 could be written, and line 1
    // goes first otherwise. The ports do not show the hand-on, so either line may be the one dropped.
    for (int i = 0; i < staged.size(); i += 4) begin
      int s = int'(line_set(staged[i]));
      bit [127:0] line_0 = {96'b0, make_entry(line_tag(staged[i]), 2'd3, 2'd1, 4'hF)};
      bit [127:0] line_1 = {96'b0, make_entry(line_tag(staged[i + 1]), 2'd3, 2'd1, 4'hF)};
      bit [127:0] taken[$];
      if (bi_taken.exists(s)) taken = bi_taken[s];
      if (taken.size() == 1 && taken[0] == line_1) begin
        $display("test kept_order: set %0d, line 0 (%09h) written before line 1 (%09h), lower line first", s, staged[i], staged[i + 1]);
        written.push_back(staged[i]);
        dropped.push_back(staged[i + 1]);
      end
      else if (taken.size() == 1 && taken[0] == line_0) begin
        $display("test kept_order: set %0d, line 1 (%09h) written before line 0 (%09h), in the order of the retires", s, staged[i + 1], staged[i]);
        written.push_back(staged[i + 1]);
        dropped.push_back(staged[i]);
      end
      else
        model.fail($sformatf("kept_order: set %0d gave %0d back-invalidates, expected one with line %09h or line %09h",
                             s, taken.size(), staged[i], staged[i + 1]));
      for (int k = 2; k < 4; k++) begin
        int other = int'(line_set(staged[i + k]));
        if (bi_taken.exists(other))
          model.fail($sformatf("kept_order: %0d back-invalidates of set %0d, which has room for line %09h",
                               bi_taken[other].size(), other, staged[i + k]));
        written.push_back(staged[i + k]);
      end
    end
    command(CMD_COMMIT, 0, 0);
    wait_cluster(1, RESIDENT);
    expect_cores(lows, 1, 4'hF, "lower kept lines");
    expect_cores(highs, 1, 4'h0, "higher kept lines");
    expect_cores(written, 1, 4'hF, "kept lines written through the stage");
    expect_cores(dropped, 1, 4'h0, "kept lines dropped through the stage");
    migrate_out(1);
    check_status(PHASE_IDLE, "end of kept_order");
  endtask

  // --------------------------------------------------------------------

  bit setup_done = 0;

  bit seed_given = 0;

  function automatic int default_seed(string name);
    int value = 0;
    foreach (name[i]) value = value * 31 + int'(name[i]);
    return value;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    seed_given = $value$plusargs("seed=%d", seed);
    if (!seed_given) seed = default_seed(test_name);
    rng = new(64'(seed) * 64'd7919 + 64'd17);
    model = new(32);
    foreach (txid_label[i]) txid_label[i] = -1;
    $display("test %s: seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if (!(test_name inside {"workload", "latency", "fence", "throttle", "parity", "backinv", "closing",
                            "migrate", "regs", "reset_clk", "reset_hclk", "one_bank"}))
      stop_bench($sformatf("unknown test %s", test_name));
    setup_done = 1;
  end

  // Start the second part of a run with both resets, as a run starts. The part draws from a seed of
  // its own name, so that a change to the first part leaves its stimulus alone.
  task automatic start_part(input string name);
    int part_seed = seed_given ? seed : default_seed(name);
    $display("test %s: part %s, seed %0d", test_name, name, part_seed);
    part_name = name;
    rng = new(64'(part_seed) * 64'd7919 + 64'd17);
    snoop_lines.delete();
    fenced_lines.delete();
    bi_seen.delete();
    bi_taken.delete();

    // hresetn clears the ERROR bits
    model.cmd_dropped = 0;
    model.migration_aborted = 0;
    model.aborted_unknown = 0;
    @(posedge hclk);
    #0.3;
    start_bench();
  endtask

  task automatic end_test();
    wait_cycles(20);
    finish_bench();
  endtask

  // Each test runs in a process of its own to keep the compiled functions small.
  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "latency") begin
      test_latency();
      end_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "fence") begin
      test_fence();
      start_part("replay");
      test_replay();
      end_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "throttle") begin
      test_throttle();
      end_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "parity") begin
      test_parity();
      end_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "backinv") begin
      test_backinv();
      start_part("kept_order");
      test_kept_order();
      end_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "closing") begin
      test_closing();
      end_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "migrate") begin
      test_migrate();
      end_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "regs") begin
      test_regs();
      end_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_clk") begin
      test_reset_clk();
      end_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "reset_hclk") begin
      test_reset_hclk();
      end_test();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "one_bank") begin
      test_one_bank();
      end_test();
    end
  end

endmodule
