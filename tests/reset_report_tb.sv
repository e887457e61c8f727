// Reset report after a command

`timescale 1ns/1ps

module reset_report_tb;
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

  localparam logic [11:0] REG_COMMAND = 12'h008;
  localparam logic [11:0] REG_STATUS  = 12'h00C;
  localparam logic [11:0] REG_ERROR   = 12'h010;

  localparam logic [2:0] IDLE        = 3'd0;
  localparam logic [2:0] IN_STREAM   = 3'd1;
  localparam logic [2:0] WAIT_COMMIT = 3'd3;
  localparam logic [2:0] CLOSING     = 3'd4;
  localparam logic [2:0] OUT_WALK    = 3'd5;
  localparam logic [2:0] INIT        = 3'd6;

  localparam logic [1:0] RESIDENT = 2'd2;

  localparam real HCLK_PERIOD = 4.0;

  real   period_ns = 1.0;
  int    last_offset = 48;
  int    spread = 7;
  string only_scenario = "";

  int differences = 0;
  int faults = 0;
  int cases = 0;

  function automatic string phase_name(input logic [2:0] phase);
    case (phase)
      3'd0: return "IDLE";
      3'd1: return "IN_STREAM";
      3'd2: return "IN_DRAIN";
      3'd3: return "WAIT_COMMIT";
      3'd4: return "CLOSING";
      3'd5: return "OUT_WALK";
      3'd6: return "INIT";
      default: return "INVALIDATE";
    endcase
  endfunction

  // drive clk in whole picoseconds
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
    #10_000_000;
    $display("reset_report: FAIL, watchdog at %0t", $time);
    $finish;
  end

  // watch the control just before each clk edge
  // Sampling on the falling edge reads what the next rising edge takes. The
  // bench moves rst_n 0.3 periods after a rising edge, so the sample also
  // tells whether that edge is the first one of the reset. The reset edge is
  // that of the control's own reset input: the released block gives it rst,
  // and the revision a register of rst, one edge later.
  bit         armed = 0;
  bit         reset_seen = 0;
  bit         taken = 0;
  logic [2:0] reset_phase;
  longint     cycle = 0;
  longint     take_cycle = 0;
  longint     reset_cycle = 0;

  always @(negedge clk) begin
    cycle++;
    if (armed && !reset_seen) begin
      if (dut.u_control.rst) begin
        reset_seen  = 1;
        reset_phase = dut.u_control.phase;
        reset_cycle = cycle;
      end else if (dut.u_control.cmd_valid && dut.u_control.cmd_take && !taken) begin
        taken      = 1;
        take_cycle = cycle;
      end
    end
  end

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

  task automatic fault(input string what);
    $display("reset_report: FAIL, bench: %s", what);
    faults++;
  endtask

  // poll STATUS until the clk domain is out of reset, in the phase, with no command pending
  task automatic wait_phase(input logic [2:0] phase, output logic [31:0] status);
    repeat (400) begin
      read_reg(REG_STATUS, status);
      if (!status[25] && !status[24] && status[10:8] == phase) return;
    end
    fault($sformatf("STATUS %08h after 400 reads, waiting for phase %s", status, phase_name(phase)));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    wait_phase(IDLE, status);
  endtask

  // make an entry with even parity
  function automatic logic [31:0] entry(input logic [22:0] tag, input logic [1:0] state, input logic [1:0] cluster,
                                        input logic [3:0] presence);
    logic [30:0] body;
    body = {tag, state, cluster, presence};
    return {^body, body};
  endfunction

  // stream a short inbound image, one entry per beat
  task automatic send_beats(input logic [1:0] cluster, input int count);
    for (int i = 0; i < count; i++) begin
      bit ready;
      @(posedge clk);
      #(0.2 * period_ns);
      mi_valid = 1;
      mi_index = 11'(i + 1);
      mi_data  = {96'd0, entry(23'h1000 + 23'(i), 2'd1, cluster, 4'b0001)};
      mi_last  = (i == count - 1);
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

  // open an inbound migration of cluster 0 and bring it to WAIT_COMMIT
  task automatic reach_wait_commit();
    logic [31:0] status;
    write_reg(REG_COMMAND, 32'h0000_0001);
    wait_phase(IN_STREAM, status);
    send_beats(2'd0, 3);
    wait_phase(WAIT_COMMIT, status);
  endtask

  // make cluster 0 resident
  task automatic make_resident();
    logic [31:0] status;
    reach_wait_commit();
    write_reg(REG_COMMAND, 32'h0000_0003);
    wait_phase(IDLE, status);
    if (status[1:0] != RESIDENT) fault($sformatf("cluster 0 not RESIDENT after COMMIT, STATUS %08h", status));
  endtask

  // pulse rst_n 0.3 periods after a clk edge, three periods long
  realtime fall_time;

  task automatic pulse_reset();
    #(0.3 * period_ns);
    rst_n = 0;
    fall_time = $realtime;
    fork
      begin
        #(3.0 * period_ns);
        rst_n = 1;
      end
    join_none
  endtask

  // read ERROR with its address phase sampled at the fourth hclk edge after the fall
  task automatic read_error_after_reset(output logic [31:0] value);
    int edges = 0;
    while (edges < 3) begin
      @(posedge hclk);
      if ($realtime > fall_time) edges++;
    end
    #0.3;
    ahb_sel   = 1;
    ahb_trans = 2'b10;
    ahb_addr  = REG_ERROR;
    ahb_write = 0;
    @(posedge hclk);
    #0.3;
    ahb_sel   = 0;
    ahb_trans = 2'b00;
    #3.0;
    value = ahb_rdata;
  endtask

  // tally of each scenario and period
  string summary[$];
  int    patterns[string];
  int    differing_offsets[$];

  // write ranges of offsets as 7-15,20
  function automatic string ranges(input int values[$]);
    string text = "";
    int    first;
    int    last;
    if (values.size() == 0) return "none";
    first = values[0];
    last  = values[0];
    for (int i = 1; i <= values.size(); i++) begin
      if (i < values.size() && values[i] == last + 1) begin
        last = values[i];
        continue;
      end
      text  = {text, text == "" ? "" : ",", first == last ? $sformatf("%0d", first) : $sformatf("%0d-%0d", first, last)};
      if (i < values.size()) begin
        first = values[i];
        last  = values[i];
      end
    end
    return text;
  endfunction

  // run one case and compare its ERROR read with the rule
  task automatic run_case(input string scenario, input logic [31:0] command, input int delay, input int offset);
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0]  expected;
    logic [1:0]  read;
    bit          accepted;
    bit          reached;
    string       kind;
    string       kinds[$];

    // start from a known state
    wait_idle();
    write_reg(REG_ERROR, 32'h3);
    case (scenario)
      "start_out":           make_resident();
      "commit", "commit_d0": reach_wait_commit();
      "clearing": begin
        @(posedge clk);
        pulse_reset();
        wait_phase(INIT, status);
        write_reg(REG_ERROR, 32'h3);
      end
      default: ;
    endcase

    // write the command with nothing pending
    read_reg(REG_STATUS, status);
    accepted = !status[24] && !status[25];
    if (!accepted) fault($sformatf("%s: COMMAND would be dropped, STATUS %08h", scenario, status));
    repeat (delay) @(posedge hclk);
    reset_seen = 0;
    taken = 0;
    armed = 1;
    write_reg(REG_COMMAND, command);

    // drop rst_n in clk cycle OFFSET after the data phase
    repeat (offset + 1) @(posedge clk);
    pulse_reset();
    read_error_after_reset(value);
    armed = 0;
    if (!reset_seen) fault($sformatf("%s offset %0d: no clk edge saw the reset", scenario, offset));

    // expect the bits of the reset report rule
    // A write that was itself dropped sets cmd_dropped on its own.
    expected[1] = (reset_phase inside {3'd1, 3'd2, 3'd3, 3'd4, 3'd5});
    expected[0] = !accepted || !taken;
    read = value[1:0];

    // check that the scenario was reached
    case (scenario)
      "start_in":  reached = (reset_phase == (taken ? IN_STREAM : IDLE));
      "start_out": reached = (reset_phase == (taken ? OUT_WALK : IDLE));
      "commit":    reached = (reset_phase == (taken ? CLOSING : WAIT_COMMIT));
      "commit_d0": reached = taken ? (reset_phase inside {CLOSING, IDLE}) : (reset_phase == WAIT_COMMIT);
      "rejected":  reached = (reset_phase == IDLE);
      "clearing":  reached = (reset_phase == INIT) && !taken;
      default:     reached = 0;
    endcase
    if (!reached)
      fault($sformatf("%s delay %0d offset %0d: phase %s at the reset with the command %s", scenario, delay, offset,
                      phase_name(reset_phase), taken ? "taken" : "not taken"));

    // name the kind of difference
    if (read[0] && !expected[0]) kinds.push_back("taken command reported dropped");
    if (!read[0] && expected[0]) kinds.push_back("waiting command not reported");
    if (read[1] && !expected[1]) kinds.push_back("migration_aborted with none open");
    if (!read[1] && expected[1]) kinds.push_back("open migration not reported");
    kind = "";
    foreach (kinds[i]) kind = {kind, i == 0 ? "" : ", ", kinds[i]};

    cases++;
    $display("reset_report: %-9s period %.3f ns delay %0d offset %2d phase %-11s %-9s expected %b%b read %b%b %s%s",
             scenario, period_ns, delay, offset, phase_name(reset_phase),
             taken ? $sformatf("taken %2d", reset_cycle - take_cycle) : "not taken",
             expected[1], expected[0], read[1], read[0], read === expected ? "ok" : "DIFFERS",
             kind == "" ? "" : {" (", kind, ")"});
    if (read !== expected) begin
      differences++;
      differing_offsets.push_back(offset);
      patterns[$sformatf("expected %b%b read %b%b (%s)", expected[1], expected[0], read[1], read[0], kind)]++;
    end
  endtask

  task automatic sweep(input string scenario, input logic [31:0] command);
    string by_delay = "";
    int    differing = 0;
    if (only_scenario != "" && only_scenario != scenario) return;
    $display("reset_report: scenario %s at %.3f ns, write delays 0 to %0d hclk cycles, offsets 0 to %0d",
             scenario, period_ns, spread - 1, last_offset);
    patterns.delete();
    for (int delay = 0; delay < spread; delay++) begin
      differing_offsets = {};
      for (int offset = 0; offset <= last_offset; offset++)
        run_case(scenario, command, delay, offset);
      differing += differing_offsets.size();
      by_delay = {by_delay, $sformatf(" d%0d:%s", delay, ranges(differing_offsets))};
    end
    summary.push_back($sformatf("%-9s %.3f ns: %0d of %0d cases differ, offsets by write delay%s", scenario,
                                period_ns, differing, spread * (last_offset + 1), by_delay));
    foreach (patterns[text])
      summary.push_back($sformatf("%-9s %.3f ns:   %0d %s", scenario, period_ns, patterns[text], text));
    $display("reset_report: scenario %s done, %0d of %0d cases differ", scenario, differing,
             spread * (last_offset + 1));
  endtask

  initial begin
    void'($value$plusargs("last_offset=%d", last_offset));
    void'($value$plusargs("spread=%d", spread));
    void'($value$plusargs("scenario=%s", only_scenario));
    #20;
    hresetn = 1;
    rst_n = 1;
    wait_idle();
    $display("reset_report: each case gives the scenario, clk period, hclk cycles before the write, clk cycle of the");
    $display("reset_report: fall after the write, phase at the first reset edge, clk edges from the take to that edge,");
    $display("reset_report: and ERROR[1:0] (migration_aborted, cmd_dropped) as expected and as read");
    $display("reset_report: the reset edge is the first clk edge with dut.u_control.rst high");

    // START_IN of an AWAKE cluster
    sweep("start_in", 32'h0000_0001);
    // START_OUT of a RESIDENT cluster
    sweep("start_out", 32'h0000_0002);
    // COMMIT in WAIT_COMMIT, with the longest drain and with none
    sweep("commit", 32'h00FF_0003);
    sweep("commit_d0", 32'h0000_0003);
    // START_IN of cluster 3, rejected
    sweep("rejected", 32'h0000_0031);
    // START_IN that waits while the directory clears
    sweep("clearing", 32'h0000_0001);

    $display("reset_report: summary at %.3f ns", period_ns);
    foreach (summary[i]) $display("reset_report:   %s", summary[i]);
    if (faults != 0)
      $display("reset_report: FAIL, %0d bench faults, %0d of %0d cases differ at %.3f ns", faults, differences, cases,
               period_ns);
    else if (differences != 0)
      $display("reset_report: FAIL, %0d of %0d cases differ from the rule at %.3f ns", differences, cases, period_ns);
    else
      $display("reset_report: PASS, %0d cases at %.3f ns", cases, period_ns);
    $finish;
  end
endmodule
