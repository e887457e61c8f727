// Lookup pipeline

module sdh_lookup (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        lk_req_valid,
    output logic        lk_req_ready,
    input  logic [39:0] lk_req_addr,
    input  logic [7:0]  lk_req_txid,
    output logic        lk_rsp_valid,
    output logic [7:0]  lk_rsp_txid,
    output logic        lk_rsp_hit,
    output logic [11:0] lk_rsp_core_mask,
    output logic [2:0]  lk_rsp_wake,

    input  logic [5:0]  cluster_state,
    input  logic        hold,
    output logic        idle,

    output logic        fc_valid,
    output logic [33:0] fc_line,
    input  logic        fc_fenced,
    input  logic        rt_valid,
    input  logic [33:0] rt_line,

    output logic        bl_valid,
    output logic [2:0]  bl_bank,
    output logic [7:0]  bl_row,
    output logic [22:0] bl_tag,

    input  logic        br_valid,
    input  logic [11:0] br_mask,
    input  logic        br_perr
);

  localparam int SLOTS = 8;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;

  localparam logic [1:0] RESIDENT = 2'd2;

  // age bit of slots first and second, first below second
  function automatic int pair(input int first, input int second);
    return first * (2 * SLOTS - first - 1) / 2 + (second - first - 1);
  endfunction

  // port registers
  // The port goes straight into flops. The accept is formed behind them from
  // the ready of the same cycle.
  logic        port_valid;
  logic [33:0] port_line;
  logic [7:0]  port_txid;
  logic        ready;
  logic        ready_seen;

  always_ff @(posedge clk) begin
    port_valid <= lk_req_valid;
    port_line  <= lk_req_addr[39:6];
    port_txid  <= lk_req_txid;
  end

  assign lk_req_ready = ready & ~rst;

  // request in cycle 1, new or replayed
  logic        accepted;
  logic        replay_valid;
  logic [33:0] replay_line;
  logic [7:0]  replay_txid;
  logic        request_valid;
  logic [33:0] request_line;
  logic [7:0]  request_txid;

  assign accepted      = port_valid & ready_seen;
  assign request_valid = accepted | replay_valid;
  assign request_line  = replay_valid ? replay_line : port_line;
  assign request_txid  = replay_valid ? replay_txid : port_txid;

  // send it to the fence and the slices
  assign fc_valid = request_valid;
  assign fc_line  = request_line;
  assign bl_valid = request_valid;
  assign bl_bank  = request_line[2:0];
  assign bl_row   = request_line[10:3];
  assign bl_tag   = request_line[33:11];

  // fence result in cycle 2
  logic        check_valid;
  logic        check_fenced;
  logic [33:0] check_line;
  logic [7:0]  check_txid;
  logic [5:0]  check_state;
  logic        check_clk;

  always_ff @(posedge clk) begin
    if (rst)
      check_valid <= 1'b0;
    else
      check_valid <= request_valid;
  end

  always_ff @(posedge clk) begin
    check_fenced <= fc_fenced;
  end

  sdh_clock_gate u_check_gate (
      .clk         (clk),
      .enable      (request_valid),
      .test_enable (scan_en),
      .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_line  <= request_line;
    check_txid  <= request_txid;
    check_state <= cluster_state;
  end

  // slice result in cycle 3
  logic       result_valid;
  logic [7:0] result_txid;
  logic [5:0] result_state;

  always_ff @(posedge clk) begin
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= check_valid & ~check_fenced;
  end

  always_ff @(posedge clk) begin
    result_txid  <= check_txid;
    result_state <= check_state;
  end

  // merge the slice result with the cluster states
  // A migrating cluster reports every core. A resident one reports its
  // presence, or every core when any way of the set has a parity error.
  logic [11:0] merged_mask;
  logic [2:0]  merged_wake;
  logic        merged_hit;

  for (genvar cluster = 0; cluster < 3; cluster++) begin : merge
    logic [1:0] code;
    logic       migrating;
    logic       resident;

    assign code      = result_state[2*cluster +: 2];
    assign migrating = code[0];
    assign resident  = (code == RESIDENT);

    assign merged_mask[4*cluster +: 4] = {4{migrating}} | ({4{resident}} & ({4{br_perr}} | br_mask[4*cluster +: 4]));
    assign merged_wake[cluster]        = resident & (br_perr | (|br_mask[4*cluster +: 4]));
  end

  assign merged_hit = |merged_mask;

  // response register
  logic response_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid   <= 1'b0;
      lk_rsp_txid      <= '0;
      lk_rsp_hit       <= 1'b0;
      lk_rsp_core_mask <= '0;
      lk_rsp_wake      <= '0;
    end else begin
      response_valid <= result_valid;
      if (result_valid) begin
        lk_rsp_txid      <= result_txid;
        lk_rsp_hit       <= merged_hit;
        lk_rsp_core_mask <= merged_mask;
        lk_rsp_wake      <= merged_wake;
      end
    end
  end

  assign lk_rsp_valid = response_valid & ~rst;

  // replay queue
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_woken;
  logic [33:0]      slot_line [SLOTS];
  logic [7:0]       slot_txid [SLOTS];
  logic [PAIRS-1:0] entered_first;
  logic             reenter;

  // order the slots by age
  logic [SLOTS-1:0] older [SLOTS];

  for (genvar i = 0; i < SLOTS; i++) begin : age
    for (genvar j = 0; j < SLOTS; j++) begin : versus
      if (i < j) begin : below
        assign older[i][j] = entered_first[pair(i, j)];
      end else if (i > j) begin : above
        assign older[i][j] = ~entered_first[pair(j, i)];
      end else begin : same
        assign older[i][j] = 1'b0;
      end
    end
  end

  // pick the oldest woken slot
  logic [SLOTS-1:0] woken;
  logic [SLOTS-1:0] oldest_woken;
  logic [SLOTS-1:0] leave;

  assign woken = slot_valid & slot_woken;

  for (genvar i = 0; i < SLOTS; i++) begin : pick
    logic [SLOTS-1:0] woken_older;

    for (genvar j = 0; j < SLOTS; j++) begin : versus
      assign woken_older[j] = woken[j] & older[j][i];
    end

    assign oldest_woken[i] = woken[i] & ~(|woken_older);
  end

  assign leave = oldest_woken & {SLOTS{reenter}};

  // place a fenced lookup in the lowest free slot
  // A slot that is left in this cycle can be taken again at once.
  logic             enter;
  logic             enter_woken;
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] load;

  assign enter       = check_valid & check_fenced;
  assign enter_woken = rt_valid & (check_line == rt_line);
  assign free        = ~slot_valid | leave;
  assign load        = free & (~free + SLOTS'(1)) & {SLOTS{enter}};

  // wake the slots of the retired line
  logic [SLOTS-1:0] wake;
  logic [SLOTS-1:0] slot_valid_next;
  logic [SLOTS-1:0] slot_woken_next;

  for (genvar i = 0; i < SLOTS; i++) begin : slot
    logic        slot_clk;
    logic [33:0] held_line;
    logic [7:0]  held_txid;

    assign wake[i]            = rt_valid & (slot_line[i] == rt_line);
    assign slot_valid_next[i] = load[i] | (slot_valid[i] & ~leave[i]);
    assign slot_woken_next[i] = load[i] ? enter_woken : (slot_woken[i] | wake[i]);

    sdh_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (load[i]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held_line <= check_line;
      held_txid <= check_txid;
    end

    assign slot_line[i] = held_line;
    assign slot_txid[i] = held_txid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_woken <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      slot_woken <= slot_woken_next;
    end
  end

  // mark a new slot younger than every other
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int j = i + 1; j < SLOTS; j++) begin
        if (load[j])
          entered_first[pair(i, j)] <= 1'b1;
        else if (load[i])
          entered_first[pair(i, j)] <= 1'b0;
      end
    end
  end

  // move the oldest woken slot to the request register
  logic [33:0] leave_line;
  logic [7:0]  leave_txid;
  logic        replay_clk;

  always_comb begin
    leave_line = '0;
    leave_txid = '0;
    for (int i = 0; i < SLOTS; i++) begin
      leave_line = leave_line | (slot_line[i] & {34{oldest_woken[i]}});
      leave_txid = leave_txid | (slot_txid[i] & {8{oldest_woken[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      replay_valid <= 1'b0;
    else
      replay_valid <= reenter;
  end

  sdh_clock_gate u_replay_gate (
      .clk         (clk),
      .enable      (reenter),
      .test_enable (scan_en),
      .gated_clk   (replay_clk)
  );

  always_ff @(posedge replay_clk) begin
    replay_line <= leave_line;
    replay_txid <= leave_txid;
  end

  // decide the ready one cycle ahead
  // Counted are the queue, the lookups in cycles 1 and 2 and the one that
  // the port accepts now, plus one that the next cycle may accept. The valid
  // input selects between the two limits, because the accept of this cycle
  // can only be known from the port.
  logic [3:0] occupancy;
  logic [3:0] counted;
  logic       fits_idle;
  logic       fits_accept;
  logic       accept_now;
  logic       port_quiet;
  logic       reenter_next;

  always_comb begin
    occupancy = '0;
    for (int i = 0; i < SLOTS; i++) begin
      occupancy = occupancy + {3'd0, slot_valid[i]};
    end
  end

  assign counted      = occupancy + {3'd0, request_valid} + {3'd0, check_valid};
  assign fits_idle    = (counted <= 4'd7);
  assign fits_accept  = (counted <= 4'd6);
  // re-enter in the cycle after an accept
  // A home node that sends a lookup every other cycle offers none in the
  // cycle after an accept, so the port cycle that a re-entry takes is free.
  // After two cycles without an accept the lookup re-enters anyway.
  assign accept_now   = lk_req_valid & ready;
  assign reenter_next = |(slot_valid_next & slot_woken_next) & (accept_now | port_quiet);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready      <= 1'b0;
      ready_seen <= 1'b0;
      reenter    <= 1'b0;
      port_quiet <= 1'b0;
    end else begin
      ready      <= ~reenter_next & ~hold & (accept_now ? fits_accept : fits_idle);
      ready_seen <= ready;
      reenter    <= reenter_next;
      port_quiet <= ~accept_now;
    end
  end

  // report idle to the closing step
  assign idle = ~request_valid & ~check_valid & ~result_valid & ~(|slot_valid) & ~response_valid;

  // mark the unused inputs
  // Slice results are cleared outside their valid cycle, and the line
  // offset is not part of the lookup.
  logic unused_inputs;

  assign unused_inputs = ^{br_valid, lk_req_addr[5:0]};

endmodule
