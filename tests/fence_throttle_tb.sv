// Throttle with kept fence entries

`timescale 1ns/1ps

module fence_throttle_tb;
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

  localparam logic [11:0] REG_PARAM   = 12'h004;
  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_STATUS  = 12'h00C;

  localparam logic [2:0] IDLE        = 3'd0;
  localparam logic [2:0] IN_STREAM   = 3'd1;
  localparam logic [2:0] WAIT_COMMIT = 3'd3;

  localparam logic [1:0] RESIDENT = 2'd2;

  localparam real HCLK_PERIOD = 4.0;

  // sets of the head line, the buffered beats and the lines in flight
  localparam logic [10:0] HEAD_SET      = 11'h010;
  localparam logic [10:0] BEAT_SET      = 11'h020;
  localparam logic [10:0] FLIGHT_SET    = 11'h400;
  localparam logic [10:0] REFERENCE_SET = 11'h600;

  real period_ns = 1.0;
  int  depth = 32;
  int  faults = 0;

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
    #200_000;
    $display("fence_throttle: FAIL, watchdog at %0t", $time);
    $finish;
  end

  // count transactions in flight at the port
  // An allocation or retire at the port in cycle t reaches fn_throttle in
  // cycle t+2, so the throttle of cycle c is held against the count after
  // cycle c-2. The sample on the falling edge sees the port values that the
  // next rising edge takes.
  longint cycle = 0;
  int     in_flight = 0;
  int     in_flight_last = 0;
  bit     throttle_last = 1;
  int     since_reset = 0;
  bit     exact = 0;
  int     violations = 0;
  longint first_violation = -1;
  int     first_in_flight = 0;
  int     throttled_cycles = 0;

  always @(negedge clk) begin
    cycle++;
    if (dut.rst) since_reset = 0;
    else since_reset++;

    // check the throttle against the count
    if (since_reset >= 2) begin
      if (fn_throttle) throttled_cycles++;
      if (fn_throttle && in_flight_last < depth) begin
        violations++;
        if (first_violation < 0) begin
          first_violation = cycle;
          first_in_flight = in_flight_last;
          $display("fence_throttle: fn_throttle high in cycle %0d with %0d transactions in flight, table holds %0d",
                   cycle, in_flight_last, dut.u_fence.count);
        end
      end
      if (exact && !fn_throttle && in_flight_last >= depth) begin
        $display("fence_throttle: FAIL, bench: fn_throttle low in cycle %0d with %0d transactions in flight", cycle,
                 in_flight_last);
        faults++;
      end
    end

    // move the count on by this cycle's port
    in_flight_last = in_flight;
    if (fn_alloc_valid && !dut.rst) in_flight++;
    if (fn_retire_valid && !dut.rst) in_flight--;
    throttle_last = fn_throttle;
  end

  task automatic fault(input string what);
    $display("fence_throttle: FAIL, bench: %s", what);
    faults++;
  endtask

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

  // poll STATUS until it shows the phase with no command pending
  task automatic wait_phase(input logic [2:0] phase, output logic [31:0] status);
    repeat (2000) begin
      read_reg(REG_STATUS, status);
      if (!status[25] && !status[24] && status[6] && status[10:8] == phase) return;
    end
    fault($sformatf("STATUS %08h after 2000 reads, waiting for phase %0d", status, phase));
  endtask

  // read STATUS once the hclk copy has been renewed twice
  task automatic settled_status(output logic [31:0] status);
    repeat (16) @(posedge hclk);
    read_reg(REG_STATUS, status);
  endtask

  function automatic logic [31:0] entry(input logic [22:0] tag, input logic [1:0] cluster);
    logic [30:0] body;
    body = {tag, 2'd1, cluster, 4'b0001};
    return {^body, body};
  endfunction

  function automatic logic [33:0] line_of(input logic [22:0] tag, input logic [10:0] set);
    return {tag, set};
  endfunction

  // drive a list of allocations or retires, one in each cycle
  // An allocation waits while fn_throttle was high in the cycle before.
  task automatic port_burst(input bit allocate, input logic [33:0] lines[$]);
    @(posedge clk);
    #(0.2 * period_ns);
    foreach (lines[i]) begin
      while (allocate && throttle_last) begin
        @(posedge clk);
        #(0.2 * period_ns);
      end
      fn_alloc_valid  = allocate;
      fn_retire_valid = !allocate;
      if (allocate) fn_alloc_addr = lines[i];
      else fn_retire_addr = lines[i];
      @(posedge clk);
      #(0.2 * period_ns);
      fn_alloc_valid  = 0;
      fn_retire_valid = 0;
    end
  endtask

  task automatic port_one(input bit allocate, input logic [33:0] line);
    logic [33:0] lines[$];
    lines.push_back(line);
    port_burst(allocate, lines);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // stream beats, one set each, the last with mi_last
  task automatic send_beats(input logic [10:0] sets[$]);
    foreach (sets[i]) begin
      bit ready;
      @(posedge clk);
      #(0.2 * period_ns);
      mi_valid = 1;
      mi_index = sets[i];
      mi_data  = {96'd0, entry(23'h2000 + 23'(i), 2'd0)};
      mi_last  = (i == sets.size() - 1);
      do begin
        @(negedge clk);
        ready = mi_ready;
        @(posedge clk);
      end while (!ready);
    end
    #(0.2 * period_ns);
    mi_valid = 0;
    mi_last  = 0;
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] param;
    logic [33:0] head_line;
    logic [33:0] reference[$];
    logic [33:0] kept[$];
    logic [33:0] flight[$];
    logic [10:0] beat_sets[$];
    int          kept_count;
    int          flight_count;
    int          fence_count;
    bit          reference_throttled;

    #20;
    hresetn = 1;
    rst_n = 1;
    wait_phase(IDLE, status);
    read_reg(REG_PARAM, param);
    depth = param[7:0];
    flight_count = depth / 2;
    kept_count = depth - flight_count;
    $display("fence_throttle: FENCE_DEPTH %0d, table of %0d entries, clk %.3f ns", depth, param[15:8], period_ns);

    // check the count against the throttle with no migration open
    $display("fence_throttle: %0d allocations and retires back to back, no migration open", depth);
    for (int i = 0; i < depth; i++) reference.push_back(line_of(23'h300 + 23'(i), REFERENCE_SET + 11'(i)));
    exact = 1;
    port_burst(1, reference);
    idle_cycles(4);
    reference_throttled = (throttled_cycles > 0);
    port_burst(0, reference);
    idle_cycles(4);
    exact = 0;
    if (!reference_throttled) fault($sformatf("fn_throttle never rose with %0d transactions in flight", depth));
    if (violations != 0) fault("fn_throttle rose early with no migration open");

    // open an inbound migration of cluster 0
    write_reg(REG_COMMAND, 32'h0000_0001);
    wait_phase(IN_STREAM, status);
    $display("fence_throttle: inbound migration of cluster 0 open in cycle %0d", cycle);

    // fence the head set, then buffer beats behind it
    head_line = line_of(23'h100, HEAD_SET);
    port_one(1, head_line);
    idle_cycles(4);
    beat_sets.push_back(HEAD_SET);
    for (int i = 0; i < kept_count; i++) beat_sets.push_back(BEAT_SET + 11'(i));
    send_beats(beat_sets);
    idle_cycles(20);
    $display("fence_throttle: %0d beats sent, the head waits on set %03h", beat_sets.size(), HEAD_SET);

    // retire lines of the buffered sets, so that they are kept and wait
    for (int i = 0; i < kept_count; i++) begin
      kept.push_back(line_of(23'h200 + 23'(i), BEAT_SET + 11'(i)));
      port_one(1, kept[i]);
      port_one(0, kept[i]);
    end
    idle_cycles(8);
    $display("fence_throttle: %0d kept lines retired, 1 transaction in flight, cycle %0d", kept_count, cycle);

    // keep allocating up to half the depth in flight
    for (int i = 1; i < flight_count; i++) begin
      flight.push_back(line_of(23'h400 + 23'(i), FLIGHT_SET + 11'(i)));
      port_one(1, flight[i-1]);
    end
    idle_cycles(20);
    settled_status(status);
    fence_count = status[21:16];
    $display("fence_throttle: %0d transactions in flight, %0d kept, STATUS.fence_count %0d, fn_throttle %b, cycle %0d",
             in_flight, kept_count, fence_count, fn_throttle, cycle);
    if (first_violation >= 0)
      $display("fence_throttle: FAIL fn_throttle high in cycle %0d with %0d transactions in flight (FENCE_DEPTH %0d), STATUS.fence_count %0d",
               first_violation, first_in_flight, depth, fence_count);

    // release the head and retire the rest
    port_one(0, head_line);
    idle_cycles(40);
    port_burst(0, flight);
    $display("fence_throttle: head released and every line retired by cycle %0d", cycle);

    // close the migration
    wait_phase(WAIT_COMMIT, status);
    if (status[21:16] != 0) fault($sformatf("STATUS %08h in WAIT_COMMIT, expected an empty table", status));
    write_reg(REG_COMMAND, 32'h0000_0003);
    wait_phase(IDLE, status);
    if (status[1:0] != RESIDENT) fault($sformatf("STATUS %08h after COMMIT, expected cluster 0 RESIDENT", status));
    if (status[14:11] != 0) fault($sformatf("STATUS %08h, expected no sticky error", status));
    if (fn_throttle) fault("fn_throttle high after the migration");
    $display("fence_throttle: cluster 0 RESIDENT in cycle %0d, STATUS %08h", cycle, status);

    if (faults != 0)
      $display("fence_throttle: FAIL, %0d bench faults, fn_throttle early in %0d cycles", faults, violations);
    else if (violations != 0)
      $display("fence_throttle: FAIL, fn_throttle high with fewer than %0d transactions in flight in %0d cycles, first in cycle %0d",
               depth, violations, first_violation);
    else
      $display("fence_throttle: PASS");
    $finish;
  end
endmodule
