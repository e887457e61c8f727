// Migration control

module sdh_control (
    input  logic        clk,
    input  logic        rst,

    input  logic        cmd_valid,
    input  logic [2:0]  cmd_code,
    input  logic [1:0]  cmd_cluster,
    input  logic [10:0] cmd_arg,
    output logic        cmd_take,
    output logic [21:0] status,
    input  logic        init_done,

    output logic [5:0]  cluster_state,
    output logic        lk_hold,
    input  logic        lk_idle,

    input  logic        fence_empty,
    input  logic [5:0]  fence_count,
    input  logic        fence_overflow,
    input  logic        retire_miss,
    output logic        inbound_open,

    output logic [1:0]  mig_cluster,
    output logic        in_start,
    input  logic        in_written,
    input  logic        in_idle,
    output logic        inv_start,
    output logic [10:0] inv_index,
    input  logic        entry_error,
    output logic        out_start,
    input  logic        out_done,
    input  logic        out_idle,
    output logic        out_select
);

  // phases
  localparam logic [2:0] IDLE        = 3'd0;
  localparam logic [2:0] IN_STREAM   = 3'd1;
  localparam logic [2:0] IN_DRAIN    = 3'd2;
  localparam logic [2:0] WAIT_COMMIT = 3'd3;
  localparam logic [2:0] CLOSING     = 3'd4;
  localparam logic [2:0] OUT_WALK    = 3'd5;
  localparam logic [2:0] INIT        = 3'd6;
  localparam logic [2:0] INVALIDATE  = 3'd7;

  // cluster states
  localparam logic [1:0] AWAKE         = 2'd0;
  localparam logic [1:0] MIGRATING_IN  = 2'd1;
  localparam logic [1:0] RESIDENT      = 2'd2;
  localparam logic [1:0] MIGRATING_OUT = 2'd3;

  // command codes
  localparam logic [2:0] START_IN       = 3'd1;
  localparam logic [2:0] START_OUT      = 3'd2;
  localparam logic [2:0] COMMIT         = 3'd3;
  localparam logic [2:0] INVALIDATE_SET = 3'd4;
  localparam logic [2:0] CLEAR_ERRORS   = 3'd5;

  // The engines show a new job on in_written and in_idle only after they have
  // registered its start pulse. Both are ignored for SETTLE cycles after every
  // start, so that a value left from the previous job is never used.
  localparam logic [2:0] SETTLE = 3'd4;

  logic [2:0]      phase;
  logic [2:0]      phase_next;
  logic [2:0][1:0] state;
  logic            init_ready;
  logic            walk_done;
  logic [2:0]      settle;
  logic [7:0]      drain;
  logic [7:0]      remaining;
  logic [7:0]      remaining_next;

  // register the directory clear flag
  always_ff @(posedge clk) begin
    if (rst)
      init_ready <= 1'b0;
    else
      init_ready <= init_done;
  end

  // look up the named cluster
  logic [1:0] named_state;

  assign named_state = (cmd_cluster == 2'd2) ? state[2] : (cmd_cluster == 2'd1) ? state[1] : state[0];

  // check the command against the phase
  logic named_cluster;
  logic start_in_legal;
  logic start_out_legal;
  logic commit_legal;
  logic invalidate_legal;
  logic clear_legal;
  logic legal;

  assign named_cluster    = (cmd_cluster != 2'd3);
  assign start_in_legal   = (cmd_code == START_IN) & (phase == IDLE) & (named_state == AWAKE);
  assign start_out_legal  = (cmd_code == START_OUT) & (phase == IDLE) & (named_state == RESIDENT);
  assign commit_legal     = (cmd_code == COMMIT) & (phase == WAIT_COMMIT);
  assign invalidate_legal = (cmd_code == INVALIDATE_SET) & (phase == IDLE);
  assign clear_legal      = (cmd_code == CLEAR_ERRORS);
  assign legal            = (named_cluster & (start_in_legal | start_out_legal)) | commit_legal | invalidate_legal | clear_legal;

  // Commands wait in the crossing while the directory is cleared, while a set
  // invalidation runs and while the outbound engine finishes its last write.
  // Every other phase takes them and rejects the illegal ones.
  logic command_ready;
  logic do_start_in;
  logic do_start_out;
  logic do_commit;
  logic do_invalidate;
  logic do_clear;
  logic rejected;

  assign command_ready = (phase != INIT) & (phase != INVALIDATE) & ~walk_done;
  assign cmd_take      = cmd_valid & command_ready;
  assign do_start_in   = cmd_take & named_cluster & start_in_legal;
  assign do_start_out  = cmd_take & named_cluster & start_out_legal;
  assign do_commit     = cmd_take & commit_legal;
  assign do_invalidate = cmd_take & invalidate_legal;
  assign do_clear      = cmd_take & clear_legal;
  assign rejected      = cmd_take & ~legal;

  // count the closing drain
  // The count lasts at least four quiet cycles. The fence table only reads
  // empty once the banks have written every kept entry.
  logic quiet;
  logic closing_done;
  logic [7:0] drain_cycles;

  assign drain_cycles = (cmd_arg[7:0] < 8'd3) ? 8'd3 : cmd_arg[7:0];

  assign quiet        = lk_idle & fence_empty;
  assign closing_done = (phase == CLOSING) & quiet & (remaining == 8'd0);

  always_comb begin
    remaining_next = remaining;
    if (do_commit)
      remaining_next = drain_cycles;
    else if (phase == CLOSING) begin
      if (!quiet)
        remaining_next = drain;
      else if (remaining != 8'd0)
        remaining_next = remaining - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain     <= 8'd0;
      remaining <= 8'd0;
    end else begin
      if (do_commit)
        drain <= drain_cycles;
      remaining <= remaining_next;
    end
  end

  // hold off engine status after a start
  logic settled;

  assign settled = (settle == 3'd0);

  always_ff @(posedge clk) begin
    if (rst)
      settle <= 3'd0;
    else if (do_start_in | do_start_out | do_invalidate)
      settle <= SETTLE;
    else if (!settled)
      settle <= settle - 3'd1;
  end

  // step the phase
  logic walk_finished;

  assign walk_finished = (phase == OUT_WALK) & out_done & ~walk_done;

  always_comb begin
    phase_next = phase;
    case (phase)
      INIT:
        if (init_ready)
          phase_next = IDLE;
      IDLE:
        if (do_start_in)
          phase_next = IN_STREAM;
        else if (do_start_out)
          phase_next = OUT_WALK;
        else if (do_invalidate)
          phase_next = INVALIDATE;
      IN_STREAM:
        if (settled & in_written)
          phase_next = IN_DRAIN;
      // The inbound engine is never idle while a kept entry waits in the
      // table or is being written by a bank.
      IN_DRAIN:
        if (settled & in_written & in_idle)
          phase_next = WAIT_COMMIT;
      WAIT_COMMIT:
        if (do_commit)
          phase_next = CLOSING;
      CLOSING:
        if (closing_done)
          phase_next = IDLE;
      OUT_WALK:
        if (walk_done & out_idle)
          phase_next = IDLE;
      INVALIDATE:
        if (settled & in_idle)
          phase_next = IDLE;
      default:
        phase_next = phase;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase        <= INIT;
      walk_done    <= 1'b0;
      inbound_open <= 1'b0;
      lk_hold      <= 1'b0;
      out_select   <= 1'b0;
    end else begin
      phase        <= phase_next;
      walk_done    <= (phase_next == OUT_WALK) & (walk_done | walk_finished);
      inbound_open <= (phase_next == IN_STREAM) | (phase_next == IN_DRAIN) | (phase_next == WAIT_COMMIT) | (phase_next == CLOSING);
      lk_hold      <= (phase_next == CLOSING);
      out_select   <= (phase_next == OUT_WALK);
    end
  end

  // update the cluster states
  logic [2:0][1:0] state_next;

  always_comb begin
    state_next = state;
    for (int c = 0; c < 3; c++) begin
      if (do_start_in && cmd_cluster == 2'(c))
        state_next[c] = MIGRATING_IN;
      else if (do_start_out && cmd_cluster == 2'(c))
        state_next[c] = MIGRATING_OUT;
      else if (closing_done && mig_cluster == 2'(c))
        state_next[c] = RESIDENT;
      else if (walk_finished && mig_cluster == 2'(c))
        state_next[c] = AWAKE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      state <= {3{AWAKE}};
    else
      state <= state_next;
  end

  assign cluster_state = state;

  // start the engines
  always_ff @(posedge clk) begin
    if (rst) begin
      in_start    <= 1'b0;
      out_start   <= 1'b0;
      inv_start   <= 1'b0;
      mig_cluster <= 2'd0;
      inv_index   <= 11'd0;
    end else begin
      in_start  <= do_start_in;
      out_start <= do_start_out;
      inv_start <= do_invalidate;
      if (do_start_in | do_start_out)
        mig_cluster <= cmd_cluster;
      if (do_invalidate)
        inv_index <= cmd_arg;
    end
  end

  // keep the sticky errors
  logic overflow_seen;
  logic rejected_seen;
  logic entry_error_seen;
  logic retire_miss_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      overflow_seen    <= 1'b0;
      rejected_seen    <= 1'b0;
      entry_error_seen <= 1'b0;
      retire_miss_seen <= 1'b0;
    end else begin
      overflow_seen    <= (overflow_seen & ~do_clear) | fence_overflow;
      rejected_seen    <= (rejected_seen & ~do_clear) | rejected;
      entry_error_seen <= (entry_error_seen & ~do_clear) | entry_error;
      retire_miss_seen <= (retire_miss_seen & ~do_clear) | retire_miss;
    end
  end

  // assemble STATUS
  assign status = {fence_count, 1'b0, retire_miss_seen, entry_error_seen, rejected_seen, overflow_seen,
                   phase, 1'b0, init_ready, cluster_state};

endmodule
