// Bank crossbar

module sdh_xbar (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         bl_valid,
    input  logic [2:0]   bl_bank,
    input  logic [7:0]   bl_row,
    input  logic [22:0]  bl_tag,
    output logic         br_valid,
    output logic [11:0]  br_mask,
    output logic         br_perr,

    input  logic         out_select,

    input  logic         in_rd_valid,
    input  logic [10:0]  in_rd_index,
    output logic         in_rd_ready,
    input  logic         in_wr_valid,
    input  logic [10:0]  in_wr_index,
    input  logic [127:0] in_wr_data,
    output logic         in_wr_ready,

    input  logic         out_rd_valid,
    input  logic [10:0]  out_rd_index,
    output logic         out_rd_ready,
    input  logic         out_wr_valid,
    input  logic [10:0]  out_wr_index,
    input  logic [127:0] out_wr_data,
    output logic         out_wr_ready,

    output logic         rdata_valid,
    output logic [10:0]  rdata_index,
    output logic [127:0] rdata,

    input  logic [1:0]   cluster,
    input  logic         kw_valid,
    input  logic [33:0]  kw_line,
    output logic         kw_take,
    output logic [10:0]  stage_index,
    input  logic         stage_listed,
    output logic         kb_valid,
    output logic [10:0]  kb_index,
    output logic [31:0]  kb_entry,
    input  logic         kb_take,
    output logic         kept_busy,

    output logic         init_done
);

  localparam int BANKS = 8;

  // slice signals
  logic [BANKS-1:0] result_valid;
  logic [11:0]      result_mask [BANKS];
  logic [3:0]       result_perr [BANKS];
  logic [127:0]     bank_read_data [BANKS];
  logic [BANKS-1:0] bank_done;
  logic [BANKS-1:0] kept_free;
  logic [BANKS-1:0] kept_claim;
  logic [7:0]       kept_row [BANKS];
  logic [BANKS-1:0] kept_drop;
  logic [31:0]      kept_entry [BANKS];
  logic [BANKS-1:0] kept_load;
  logic [BANKS-1:0] kept_dropped;

  // engine select
  logic         read_valid;
  logic [10:0]  read_index;
  logic         read_ready;
  logic         write_valid;
  logic [10:0]  write_index;
  logic [127:0] write_data;
  logic         write_ready;

  assign read_valid = out_select ? out_rd_valid : in_rd_valid;
  assign read_index = out_select ? out_rd_index : in_rd_index;
  assign write_valid = out_select ? out_wr_valid : in_wr_valid;
  assign write_index = out_select ? out_wr_index : in_wr_index;
  assign write_data = out_select ? out_wr_data : in_wr_data;

  assign in_rd_ready = read_ready & ~out_select;
  assign out_rd_ready = read_ready & out_select;
  assign in_wr_ready = write_ready & ~out_select;
  assign out_wr_ready = write_ready & out_select;

  // write queue
  // A pop depends on this cycle's lookup, so it only shifts the indices and
  // moves the payload pointer, never 128 load enables. Pops apply the slices'
  // order (lookup, write, read) to bl_* here, to avoid a round trip through
  // the north channels.
  logic         write_push;
  logic         write_pop;
  logic [1:0]   write_queued;
  logic [1:0]   write_queued_next;
  logic [10:0]  write_head_index;
  logic [10:0]  write_second_index;
  logic         write_head_load;
  logic         write_second_load;
  logic         write_data_head;
  logic         write_data_tail;
  logic [127:0] write_slot_data [2];
  logic [127:0] write_head_data;

  assign write_push = write_valid & write_ready;
  assign write_pop = write_queued[0] & ~(bl_valid & (bl_bank == write_head_index[2:0]));

  assign write_head_load = write_pop ? (write_queued[1] | write_push) : (write_push & ~write_queued[0]);
  assign write_second_load = write_push & (write_pop ? write_queued[1] : write_queued[0]);
  assign write_queued_next[0] = write_pop ? (write_queued[1] | write_push) : (write_queued[0] | write_push);
  assign write_queued_next[1] = write_pop ? (write_queued[1] & write_push) : (write_queued[1] | (write_queued[0] & write_push));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_queued <= '0;
      write_data_head <= 1'b0;
      write_data_tail <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      write_queued <= write_queued_next;
      write_data_head <= write_data_head ^ write_pop;
      write_data_tail <= write_data_tail ^ write_push;
      write_ready <= init_done & ~write_queued_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (write_head_load) begin
      write_head_index <= (write_pop && write_queued[1]) ? write_second_index : write_index;
    end
    if (write_second_load) begin
      write_second_index <= write_index;
    end
    if (write_push) begin
      write_slot_data[write_data_tail] <= write_data;
    end
  end

  assign write_head_data = write_slot_data[write_data_head];

  // read queue
  logic        read_push;
  logic        read_pop;
  logic [1:0]  read_queued;
  logic [1:0]  read_queued_next;
  logic [10:0] read_head_index;
  logic [10:0] read_second_index;
  logic        read_head_load;
  logic        read_second_load;
  logic        read_blocked;

  assign read_push = read_valid & read_ready;

  // hold a read behind a queued write of its row
  // The head write can stall on a lookup to its bank while the read's bank is
  // free. A write at the head needs no check, because the slice takes it
  // before a read. A read of a row that a slice is writing a kept entry into
  // waits for that write too.
  logic read_offer;
  logic kept_row_busy;

  assign kept_row_busy = kept_claim[read_head_index[2:0]] & (kept_row[read_head_index[2:0]] == read_head_index[10:3]);
  assign read_offer    = read_queued[0] & ~(write_queued[1] & (write_second_index == read_head_index)) & ~kept_row_busy;

  // pop when the slice takes the head
  assign read_blocked = (write_queued[0] & (write_head_index[2:0] == read_head_index[2:0])) | (bl_valid & (bl_bank == read_head_index[2:0]));
  assign read_pop = read_offer & ~read_blocked;

  assign read_head_load = read_pop ? (read_queued[1] | read_push) : (read_push & ~read_queued[0]);
  assign read_second_load = read_push & (read_pop ? read_queued[1] : read_queued[0]);
  assign read_queued_next[0] = read_pop ? (read_queued[1] | read_push) : (read_queued[0] | read_push);
  assign read_queued_next[1] = read_pop ? (read_queued[1] & read_push) : (read_queued[1] | (read_queued[0] & read_push));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_queued <= '0;
      read_ready <= 1'b0;
    end else begin
      read_queued <= read_queued_next;
      read_ready <= init_done & ~read_queued_next[1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_head_load) begin
      read_head_index <= (read_pop && read_queued[1]) ? read_second_index : read_index;
    end
    if (read_second_load) begin
      read_second_index <= read_index;
    end
  end

  // stage the next kept entry for its slice
  // The entry leaves the fence table as it enters the stage. It goes on once
  // its slice is free and no engine write of its row is listed or queued.
  logic        stage_valid;
  logic        stage_clk;
  logic [33:0] stage_line;
  logic        stage_queued;
  logic        stage_go;

  assign stage_index  = stage_line[10:0];
  assign stage_queued = (write_queued[0] & (write_head_index == stage_line[10:0])) |
                        (write_queued[1] & (write_second_index == stage_line[10:0]));
  assign stage_go     = stage_valid & kept_free[stage_line[2:0]] & ~stage_listed & ~stage_queued;
  assign kw_take      = ~stage_valid | stage_go;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= 1'b0;
    else if (kw_take)
      stage_valid <= kw_valid;
  end

  sdh_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (kw_take & kw_valid),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_line <= kw_line;
  end

  for (genvar b = 0; b < BANKS; b++) begin : kept_select
    assign kept_load[b] = stage_go & (stage_line[2:0] == 3'(b));
  end

  assign kept_busy = stage_valid | ~&kept_free;

  // pass the dropped kept entries on, in turn from bank to bank
  logic [BANKS-1:0] drop_first;
  logic [2:0]       drop_turn;
  logic [2:0]       drop_bank;

  always_comb begin
    kb_valid   = 1'b0;
    drop_bank  = '0;
    for (int step = BANKS - 1; step >= 0; step--) begin
      if (kept_drop[3'(drop_turn + 3'(step))]) begin
        kb_valid  = 1'b1;
        drop_bank = 3'(drop_turn + 3'(step));
      end
    end
    kb_index   = {kept_row[drop_bank], drop_bank};
    kb_entry   = kept_entry[drop_bank];
    drop_first = kb_valid ? (BANKS'(1) << drop_bank) : '0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      drop_turn <= 3'd0;
    else if (kb_take)
      drop_turn <= drop_bank + 3'd1;
  end

  assign kept_dropped = drop_first & {BANKS{kb_take}};

  // bank slices
  for (genvar b = 0; b < BANKS; b++) begin : bank
    sdh_bank #(
        .BANK (b)
    ) u_bank (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .bl_valid     (bl_valid),
        .bl_bank      (bl_bank),
        .bl_row       (bl_row),
        .bl_tag       (bl_tag),
        .result_valid (result_valid[b]),
        .result_mask  (result_mask[b]),
        .result_perr  (result_perr[b]),
        .wr_valid     (write_queued[0]),
        .wr_index     (write_head_index),
        .wr_data      (write_head_data),
        .rd_valid     (read_offer),
        .rd_index     (read_head_index),
        .read_data    (bank_read_data[b]),
        .done         (bank_done[b]),
        .kept_cluster (cluster),
        .kept_load    (kept_load[b]),
        .kept_line    (stage_line),
        .kept_free    (kept_free[b]),
        .kept_claim   (kept_claim[b]),
        .kept_row     (kept_row[b]),
        .kept_drop    (kept_drop[b]),
        .kept_entry   (kept_entry[b]),
        .kept_dropped (kept_dropped[b])
    );
  end

  // result OR
  always_comb begin
    br_mask = '0;
    br_perr = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      br_mask = br_mask | result_mask[b];
      br_perr = br_perr | (|result_perr[b]);
    end
  end

  assign br_valid = |result_valid;

  // read return
  logic             return_pending;
  logic [BANKS-1:0] return_select;
  logic [10:0]      return_index;
  logic [127:0]     return_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_pending <= 1'b0;
    end else begin
      return_pending <= read_pop;
    end
  end

  // follow the head, used only after a pop
  always_ff @(posedge clk) begin
    return_select <= BANKS'(1) << read_head_index[2:0];
    return_index <= read_head_index;
  end

  always_comb begin
    return_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      return_data = return_data | (bank_read_data[b] & {128{return_select[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rdata_valid <= 1'b0;
      rdata_index <= '0;
      rdata <= '0;
    end else begin
      rdata_valid <= return_pending;
      if (return_pending) begin
        rdata_index <= return_index;
        rdata <= return_data;
      end
    end
  end

  assign init_done = &bank_done;

endmodule
