// Directed check of the hclk-side latencies of a clk reset
//
// The interface (section Resets) gives, counted in hclk rising edges after
// rst_n falls: STATUS.clk_reset from the third, STATUS.phase INIT with
// init_done low from the fourth, ERROR.migration_aborted from the third and
// the cmd_dropped of a command that the reset cancelled from the fourth. Each
// round pulses rst_n for 1.5 ns between two hclk edges, so that no edge falls
// inside the pulse, and samples one read at edge K. A bit must be absent at
// the edge before its latency and present at its latency. The migration case
// opens an inbound migration with START_IN alone; the cancelled command is a
// START_IN written while the directory clears. Prints reset_latency: PASS or
// FAIL lines, and ends with $finish.

`timescale 1ns/1ps

module reset_latency_tb;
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

  int failures = 0;

  initial forever #0.5 clk = ~clk;

  initial begin
    #1.37;
    forever begin
      hclk = 1;
      #2;
      hclk = 0;
      #2;
    end
  end

  initial begin
    #200_000;
    $display("reset_latency: FAIL, watchdog");
    $finish;
  end

  // one transfer whose address phase is sampled at the next hclk edge
  task automatic transfer(input bit write, input logic [11:0] addr, input logic [31:0] data,
                          output logic [31:0] rdata);
    @(posedge hclk);
    #0.3;
    ahb_sel = 1;
    ahb_trans = 2'b10;
    ahb_addr = addr;
    ahb_write = write;
    @(posedge hclk);
    #0.3;
    ahb_sel = 0;
    ahb_trans = 2'b00;
    ahb_wdata = data;
    #3.4;
    rdata = ahb_rdata;
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    repeat (200) begin
      transfer(0, REG_STATUS, '0, status);
      if (status[6] && status[10:8] == 3'd0) return;
    end
    $display("reset_latency: FAIL, the directory did not clear");
    failures++;
  endtask

  // pulse rst_n between two edges, then sample a read at edge k after the fall
  task automatic pulse_and_read(input int k, input logic [11:0] addr, output logic [31:0] value);
    realtime edge0;
    @(posedge hclk);
    edge0 = $realtime;
    #0.5 rst_n = 0;
    #1.5 rst_n = 1;
    #(edge0 + 4.0 * (k - 1) + 0.3 - $realtime);
    ahb_sel = 1;
    ahb_trans = 2'b10;
    ahb_addr = addr;
    ahb_write = 0;
    #4.0;
    ahb_sel = 0;
    ahb_trans = 2'b00;
    #3.4;
    value = ahb_rdata;
  endtask

  task automatic expect_bit(input string what, input int k, input bit value, input bit wanted);
    if (value !== wanted) begin
      $display("reset_latency: FAIL %s at hclk edge %0d reads %b, expected %b", what, k, value, wanted);
      failures++;
    end
    else $display("reset_latency: %s at hclk edge %0d reads %b as expected", what, k, value);
  endtask

  // an inbound migration of cluster 0 that stays open: START_IN, taken and shown in STATUS
  task automatic open_migration();
    logic [31:0] value;
    transfer(1, REG_COMMAND, 32'h1, value);
    repeat (40) begin
      transfer(0, REG_STATUS, '0, value);
      if (!value[24] && value[10:8] == 3'd1) return;
    end
    $display("reset_latency: FAIL, START_IN did not open a migration");
    failures++;
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] unused;
    #20;
    hresetn = 1;
    rst_n = 1;
    wait_idle();

    // STATUS.clk_reset: absent at the second edge, present at the third
    for (int k = 2; k <= 3; k++) begin
      pulse_and_read(k, REG_STATUS, value);
      expect_bit("STATUS.clk_reset", k, value[25], k >= 3);
      wait_idle();
    end

    // STATUS.phase INIT and init_done low: not yet at the third edge, from the fourth
    for (int k = 3; k <= 4; k++) begin
      pulse_and_read(k, REG_STATUS, value);
      expect_bit("STATUS.phase INIT", k, value[10:8] == 3'd6, k >= 4);
      expect_bit("STATUS.init_done low", k, !value[6], k >= 4);
      wait_idle();
    end

    // ERROR.migration_aborted: absent at the second edge, present at the third
    for (int k = 2; k <= 3; k++) begin
      open_migration();
      pulse_and_read(k, REG_ERROR, value);
      expect_bit("ERROR.migration_aborted", k, value[1], k >= 3);
      expect_bit("ERROR.cmd_dropped in a migration", k, value[0], 0);
      transfer(1, REG_ERROR, 32'h3, unused);
      wait_idle();
    end

    // ERROR.cmd_dropped of a START_IN that waits while the directory clears:
    // absent at the third edge, present at the fourth
    for (int k = 3; k <= 4; k++) begin
      pulse_and_read(2, REG_STATUS, value);
      repeat (4) @(posedge hclk);
      transfer(1, REG_COMMAND, 32'h1, unused);
      transfer(0, REG_STATUS, '0, value);
      expect_bit("STATUS.cmd_pending while the directory clears", k, value[24], 1);
      pulse_and_read(k, REG_ERROR, value);
      expect_bit("ERROR.cmd_dropped of a cancelled command", k, value[0], k >= 4);
      expect_bit("ERROR.migration_aborted with no migration", k, value[1], 0);
      transfer(1, REG_ERROR, 32'h3, unused);
      wait_idle();
    end

    if (failures == 0) $display("reset_latency: PASS");
    else $display("reset_latency: FAIL, %0d reads differ from the interface", failures);
    $finish;
  end
endmodule
