// Command and status crossings

module sdh_cdc (
    input  logic        clk,
    input  logic        rst,
    input  logic        hclk,
    input  logic        hresetn,

    input  logic        h_cmd_valid,
    input  logic [2:0]  h_cmd_code,
    input  logic [1:0]  h_cmd_cluster,
    input  logic [10:0] h_cmd_arg,
    output logic        h_cmd_busy,
    output logic        h_cmd_cancel,
    output logic [21:0] h_status,
    output logic        h_clk_reset,

    output logic        cmd_valid,
    output logic [2:0]  cmd_code,
    output logic [1:0]  cmd_cluster,
    output logic [10:0] cmd_arg,
    input  logic        cmd_take,
    input  logic [21:0] status
);

  // STATUS as the control shows it in reset (phase INIT)
  localparam logic [21:0] STATUS_IN_RESET = 22'h000600;

  // A clk reset can be shorter than an hclk period. Stretch it with a flag
  // that stays set until its hclk copy has come back, so hclk never misses it.
  // The OR with rst passes the asynchronous assertion straight on.
  logic clk_reset_flag;
  logic clk_reset_request;
  logic clk_reset_echo;

  assign clk_reset_request = rst | clk_reset_flag;

  // These synchronizers carry resets and have none of their own.
  sdh_sync u_clk_reset_sync (
      .clk (hclk),
      .rst (1'b0),
      .d   (clk_reset_request),
      .q   (h_clk_reset)
  );

  sdh_sync u_clk_reset_echo_sync (
      .clk (clk),
      .rst (1'b0),
      .d   (h_clk_reset),
      .q   (clk_reset_echo)
  );

  always_ff @(posedge clk) begin
    if (rst)
      clk_reset_flag <= 1'b1;
    else if (clk_reset_echo)
      clk_reset_flag <= 1'b0;
  end

  // hresetn lasts at least one hclk period, which spans more than three clk
  // periods, so it reaches clk without stretching. A much faster hclk would
  // need the same flag as the clk reset.
  logic host_reset;

  sdh_sync u_host_reset_sync (
      .clk (clk),
      .rst (1'b0),
      .d   (~hresetn),
      .q   (host_reset)
  );

  // Both ends of each pair stay in reset while either domain is in reset. The
  // clk end is released only after the hclk end has seen the clk reset and
  // left it again, so no request or acknowledge from before the reset survives.
  logic clk_side_reset;
  logic hclk_side_reset;

  assign clk_side_reset  = rst | clk_reset_flag | clk_reset_echo | host_reset;
  assign hclk_side_reset = ~hresetn | h_clk_reset;

  // command and status handshake lines
  logic        request;
  logic        cmd_ack;
  logic        status_request;
  logic        status_ack;

  // hold the command on hclk
  logic        request_acked;
  logic        sent_toggle;
  logic        seen_toggle;
  logic        unreported;
  logic        launch;
  logic [15:0] cmd_payload_hold;

  // A command counts as pending until a STATUS copy taken after its execution
  // has arrived, so that STATUS never shows the state from before a command
  // once cmd_pending has fallen.
  assign unreported = sent_toggle ^ seen_toggle;
  assign h_cmd_busy = h_cmd_valid | request | request_acked | unreported;
  assign launch     = h_cmd_valid & ~request & ~request_acked & ~unreported & ~hclk_side_reset;

  always_ff @(posedge hclk) begin
    if (hclk_side_reset)
      request <= 1'b0;
    else if (launch)
      request <= 1'b1;
    else if (request_acked)
      request <= 1'b0;
  end

  always_ff @(posedge hclk) begin
    if (hclk_side_reset)
      sent_toggle <= 1'b0;
    else
      sent_toggle <= sent_toggle ^ launch;
  end

  // The hold has no reset, so that a reset never changes it under a request
  // that the clk end may still be sampling.
  always_ff @(posedge hclk) begin
    if (launch)
      cmd_payload_hold <= {h_cmd_code, h_cmd_cluster, h_cmd_arg};
  end

  sdh_sync u_cmd_ack_sync (
      .clk (hclk),
      .rst (hclk_side_reset),
      .d   (cmd_ack),
      .q   (request_acked)
  );

  // cancel a command lost to a clk reset
  always_ff @(posedge hclk) begin
    if (!hresetn)
      h_cmd_cancel <= 1'b0;
    else
      h_cmd_cancel <= h_clk_reset & (h_cmd_valid | unreported);
  end

  // take the command on clk
  logic        cmd_request;
  logic        take_toggle;
  logic [15:0] cmd_payload;

  sdh_sync u_cmd_req_sync (
      .clk (clk),
      .rst (clk_side_reset),
      .d   (request),
      .q   (cmd_request)
  );

  always_ff @(posedge clk) begin
    if (clk_side_reset) begin
      cmd_valid   <= 1'b0;
      cmd_ack     <= 1'b0;
      take_toggle <= 1'b0;
      cmd_payload <= 16'd0;
    end else if (cmd_valid) begin
      if (cmd_take) begin
        cmd_valid   <= 1'b0;
        cmd_ack     <= 1'b1;
        take_toggle <= ~take_toggle;
      end
    end else if (cmd_ack) begin
      if (!cmd_request)
        cmd_ack <= 1'b0;
    end else if (cmd_request) begin
      cmd_valid   <= 1'b1;
      cmd_payload <= cmd_payload_hold;
    end
  end

  assign cmd_code    = cmd_payload[15:13];
  assign cmd_cluster = cmd_payload[12:11];
  assign cmd_arg     = cmd_payload[10:0];

  // send STATUS on clk
  logic        status_acked;
  logic        status_hold_taken;
  logic [21:0] status_hold;

  sdh_sync u_status_ack_sync (
      .clk (clk),
      .rst (clk_side_reset),
      .d   (status_ack),
      .q   (status_acked)
  );

  always_ff @(posedge clk) begin
    if (clk_side_reset)
      status_request <= 1'b0;
    else if (status_request == status_acked)
      status_request <= ~status_request;
  end

  // Load the hold only between handshakes. It has no reset for the same
  // reason as the command hold.
  always_ff @(posedge clk) begin
    if (!clk_side_reset && !status_request && !status_acked) begin
      status_hold       <= status;
      status_hold_taken <= take_toggle;
    end
  end

  // receive STATUS on hclk
  logic status_seen;
  logic status_capture;

  sdh_sync u_status_req_sync (
      .clk (hclk),
      .rst (hclk_side_reset),
      .d   (status_request),
      .q   (status_seen)
  );

  assign status_capture = status_seen & ~status_ack;

  always_ff @(posedge hclk) begin
    if (hclk_side_reset) begin
      status_ack  <= 1'b0;
      seen_toggle <= 1'b0;
    end else begin
      status_ack <= status_seen;
      if (status_capture)
        seen_toggle <= status_hold_taken;
    end
  end

  // The copy survives hresetn, because the clk domain keeps running and the
  // first read after hresetn rises must show its state.
  always_ff @(posedge hclk) begin
    if (h_clk_reset)
      h_status <= STATUS_IN_RESET;
    else if (status_capture)
      h_status <= status_hold;
  end

endmodule
