// Outbound migration engine

module sdh_migrate_out (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    output logic         mo_valid,
    input  logic         mo_ready,
    output logic [127:0] mo_data,
    output logic [10:0]  mo_index,
    output logic         mo_last,

    input  logic         start,
    input  logic [1:0]   cluster,
    output logic         done,
    output logic         idle,

    output logic         rd_valid,
    output logic [10:0]  rd_index,
    input  logic         rd_ready,
    output logic         wr_valid,
    output logic [10:0]  wr_index,
    output logic [127:0] wr_data,
    input  logic         wr_ready,

    input  logic         rdata_valid,
    input  logic [10:0]  rdata_index,
    input  logic [127:0] rdata
);

  // Rows read and not yet assembled share DEPTH places in each output queue,
  // because read data cannot be held back. The walk reads every set once, so
  // the row list reduces to this count.
  // Queue reads take entry 4 by the pointer's top bit and entries 0 to 3 by
  // its low bits, so that no read can pass the last entry. They hold only
  // for DEPTH 5.
  localparam int DEPTH = 5;

  // advance a queue pointer
  function automatic logic [2:0] step(input logic [2:0] pointer, input logic advance);
    if (!advance)
      step = pointer;
    else if (pointer == 3'(DEPTH - 1))
      step = 3'd0;
    else
      step = pointer + 3'd1;
  endfunction

  // migrating cluster
  logic [1:0] cluster_q;

  always_ff @(posedge clk) begin
    if (rst)
      cluster_q <= 2'd0;
    else if (start)
      cluster_q <= cluster;
  end

  // credits for the output queues
  logic [2:0] pending;
  logic [2:0] beat_count;
  logic [2:0] write_count;
  logic       credit;

  assign credit = ({1'b0, pending} + {1'b0, beat_count} < 4'(DEPTH)) & ({1'b0, pending} + {1'b0, write_count} < 4'(DEPTH));

  // walk the sets in ascending order
  logic        walking;
  logic [10:0] next_set;
  logic        issue;

  assign issue = walking & (~rd_valid | rd_ready) & credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      walking  <= 1'b0;
      next_set <= 11'd0;
    end else if (start) begin
      walking  <= 1'b1;
      next_set <= 11'd0;
    end else if (issue) begin
      walking  <= (next_set != 11'h7ff);
      next_set <= next_set + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_index <= 11'd0;
    end else if (issue) begin
      rd_valid <= 1'b1;
      rd_index <= next_set;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  // capture the row
  logic         row_valid;
  logic         row_clk;
  logic [127:0] row;
  logic [10:0]  row_index;

  sdh_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (rdata_valid),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row       <= rdata;
    row_index <= rdata_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      pending   <= 3'd0;
    end else begin
      row_valid <= rdata_valid;
      pending   <= pending + {2'd0, issue} - {2'd0, row_valid};
    end
  end

  // split the row into the beat and the rest
  logic [3:0]   take;
  logic [127:0] beat;
  logic [127:0] rest;
  logic         row_last;
  logic         beat_make;
  logic         write_make;

  for (genvar w = 0; w < 4; w++) begin : split
    logic [31:0] way;

    assign way     = row[32*w +: 32];
    assign take[w] = ~^way & (way[7:6] != 2'd0) & (way[5:4] == cluster_q);

    assign beat[32*w +: 32] = take[w] ? way : 32'd0;
    assign rest[32*w +: 32] = take[w] ? 32'd0 : way;
  end

  assign row_last   = (row_index == 11'h7ff);
  assign beat_make  = row_valid & ((|take) | row_last);
  assign write_make = row_valid & (|take);

  // beat queue
  logic         mo_load;
  logic         beat_direct;
  logic         beat_from_queue;
  logic         mo_held;
  logic [2:0]   beat_head;
  logic [2:0]   beat_tail;
  logic [127:0] beat_queue_data [DEPTH];
  logic [10:0]  beat_queue_index [DEPTH];
  logic         beat_queue_last [DEPTH];
  logic         mo_clk;

  assign mo_load         = ~mo_held | mo_ready;
  assign beat_from_queue = mo_load & (beat_count != 3'd0);
  assign beat_direct     = mo_load & beat_make & (beat_count == 3'd0);

  // The tail slot is written whether or not the beat goes straight to the
  // port registers, because it is always free while a row is in flight.
  for (genvar q = 0; q < DEPTH; q++) begin : beat_slot_regs
    logic         slot_clk;
    logic [127:0] data;
    logic [10:0]  index;
    logic         last;

    sdh_clock_gate u_beat_queue_gate (
        .clk         (clk),
        .enable      (beat_make && beat_tail == 3'(q)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data  <= beat;
      index <= row_index;
      last  <= row_last;
    end

    assign beat_queue_data[q]  = data;
    assign beat_queue_index[q] = index;
    assign beat_queue_last[q]  = last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_head  <= 3'd0;
      beat_tail  <= 3'd0;
      beat_count <= 3'd0;
    end else begin
      beat_head  <= step(beat_head, beat_from_queue);
      beat_tail  <= step(beat_tail, beat_make & ~beat_direct);
      beat_count <= beat_count + {2'd0, beat_make & ~beat_direct} - {2'd0, beat_from_queue};
    end
  end

  // outbound port registers
  // mo_ready drives the load enable directly to let a beat leave in every
  // cycle. The data keep the last beat while the valid is low.
  sdh_clock_gate u_mo_gate (
      .clk         (clk),
      .enable      (rst | beat_from_queue | beat_direct),
      .test_enable (scan_en),
      .gated_clk   (mo_clk)
  );

  always_ff @(posedge mo_clk) begin
    if (rst) begin
      mo_data  <= 128'd0;
      mo_index <= 11'd0;
      mo_last  <= 1'b0;
    end else if (beat_from_queue) begin
      mo_data  <= beat_head[2] ? beat_queue_data[DEPTH-1] : beat_queue_data[{1'b0, beat_head[1:0]}];
      mo_index <= beat_head[2] ? beat_queue_index[DEPTH-1] : beat_queue_index[{1'b0, beat_head[1:0]}];
      mo_last  <= beat_head[2] ? beat_queue_last[DEPTH-1] : beat_queue_last[{1'b0, beat_head[1:0]}];
    end else begin
      mo_data  <= beat;
      mo_index <= row_index;
      mo_last  <= row_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      mo_held <= 1'b0;
    else if (mo_load)
      mo_held <= beat_from_queue | beat_direct;
  end

  assign mo_valid = mo_held & ~rst;

  // write queue
  logic         write_free;
  logic         write_direct;
  logic         write_from_queue;
  logic [2:0]   write_head;
  logic [2:0]   write_tail;
  logic [127:0] write_queue_data [DEPTH];
  logic [10:0]  write_queue_index [DEPTH];
  logic         wr_clk;

  assign write_free       = ~wr_valid | wr_ready;
  assign write_from_queue = write_free & (write_count != 3'd0);
  assign write_direct     = write_free & write_make & (write_count == 3'd0);

  for (genvar q = 0; q < DEPTH; q++) begin : write_slot_regs
    logic         slot_clk;
    logic [127:0] data;
    logic [10:0]  index;

    sdh_clock_gate u_write_queue_gate (
        .clk         (clk),
        .enable      (write_make && write_tail == 3'(q)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data  <= rest;
      index <= row_index;
    end

    assign write_queue_data[q]  = data;
    assign write_queue_index[q] = index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_head  <= 3'd0;
      write_tail  <= 3'd0;
      write_count <= 3'd0;
    end else begin
      write_head  <= step(write_head, write_from_queue);
      write_tail  <= step(write_tail, write_make & ~write_direct);
      write_count <= write_count + {2'd0, write_make & ~write_direct} - {2'd0, write_from_queue};
    end
  end

  sdh_clock_gate u_wr_gate (
      .clk         (clk),
      .enable      (write_from_queue | write_direct),
      .test_enable (scan_en),
      .gated_clk   (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    if (write_from_queue) begin
      wr_data  <= write_head[2] ? write_queue_data[DEPTH-1] : write_queue_data[{1'b0, write_head[1:0]}];
      wr_index <= write_head[2] ? write_queue_index[DEPTH-1] : write_queue_index[{1'b0, write_head[1:0]}];
    end else begin
      wr_data  <= rest;
      wr_index <= row_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      wr_valid <= 1'b0;
    else if (write_free)
      wr_valid <= write_from_queue | write_direct;
  end

  // see the last beat taken, one cycle late
  logic mo_ready_seen;
  logic last_shown;

  always_ff @(posedge clk) begin
    if (rst) begin
      mo_ready_seen <= 1'b0;
      last_shown    <= 1'b0;
      done          <= 1'b0;
    end else begin
      mo_ready_seen <= mo_ready;
      last_shown    <= mo_held & mo_last;
      done          <= mo_ready_seen & last_shown;
    end
  end

  // report progress to the control
  logic busy;
  logic quiet;

  assign busy = start | walking | rd_valid | (pending != 3'd0) | (beat_count != 3'd0) | mo_held |
                (write_count != 3'd0) | wr_valid;

  always_ff @(posedge clk) begin
    if (rst)
      quiet <= 1'b0;
    else
      quiet <= ~busy;
  end

  assign idle = quiet;

endmodule
