// Directory bank slice

module sdh_bank #(
    parameter int BANK = 0
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         bl_valid,
    input  logic [2:0]   bl_bank,
    input  logic [7:0]   bl_row,
    input  logic [22:0]  bl_tag,

    output logic         result_valid,
    output logic [11:0]  result_mask,
    output logic [3:0]   result_perr,

    input  logic         wr_valid,
    input  logic [10:0]  wr_index,
    input  logic [127:0] wr_data,

    input  logic         rd_valid,
    input  logic [10:0]  rd_index,

    output logic [127:0] read_data,
    output logic         done,

    input  logic [1:0]   kept_cluster,
    input  logic         kept_load,
    input  logic [33:0]  kept_line,
    output logic         kept_free,
    output logic         kept_claim,
    output logic [7:0]   kept_row,
    output logic         kept_drop,
    output logic [31:0]  kept_entry,
    input  logic         kept_dropped
);

  localparam logic [2:0] BANK_ID = BANK[2:0];

  // kept-entry writer states
  localparam logic [2:0] KEPT_IDLE  = 3'd0;
  localparam logic [2:0] KEPT_READ  = 3'd1;
  localparam logic [2:0] KEPT_MERGE = 3'd2;
  localparam logic [2:0] KEPT_WRITE = 3'd3;
  localparam logic [2:0] KEPT_DROP  = 3'd4;

  logic [2:0]  kept_state;
  logic        kept_access;
  logic        kept_fits;
  logic [22:0] kept_tag;

  assign kept_access = (kept_state == KEPT_READ) | (kept_state == KEPT_WRITE);

  // arbitrate, lookup first
  // The crossbar pops its queues by the same order. A kept-entry access takes
  // only a cycle that nothing else wants.
  logic lookup_grant;
  logic write_mine;
  logic read_mine;
  logic write_grant;
  logic read_grant;
  logic kept_grant;
  logic clear_active;
  logic clear_grant;

  assign lookup_grant = bl_valid & (bl_bank == BANK_ID);
  assign write_mine = wr_valid & (wr_index[2:0] == BANK_ID);
  assign read_mine = rd_valid & (rd_index[2:0] == BANK_ID);

  assign write_grant = write_mine & ~lookup_grant;
  assign read_grant = read_mine & ~write_mine & ~lookup_grant;
  assign kept_grant = kept_access & ~read_mine & ~write_mine & ~lookup_grant;
  assign clear_grant = clear_active & ~rst & ~read_mine & ~write_mine & ~lookup_grant;

  // SRAM port
  // The late lookup row goes through the last mux. Write data is zero only
  // during the clear, because no engine operation or kept entry is taken
  // before init_done.
  logic [7:0]   queue_row;
  logic [7:0]   sram_address;
  logic         sram_enable;
  logic         sram_write;
  logic [127:0] sram_write_data;
  logic [7:0]   clear_row;
  logic [127:0] kept_data;

  assign queue_row = write_mine ? wr_index[10:3] : (read_mine ? rd_index[10:3] : (kept_access ? kept_row : clear_row));

  assign sram_address = lookup_grant ? bl_row : queue_row;
  assign sram_enable = lookup_grant | write_grant | read_grant | kept_grant | clear_grant;
  assign sram_write = write_grant | clear_grant | (kept_grant & (kept_state == KEPT_WRITE));
  assign sram_write_data = clear_active ? '0 : (write_mine ? wr_data : kept_data);

  sdh_sram_256x128 u_sram (
      .clk          (clk),
      .enable       (sram_enable),
      .write_enable (sram_write),
      .address      (sram_address),
      .write_data   (sram_write_data),
      .read_data    (read_data)
  );

  // clear after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b1;
      clear_row <= '0;
    end else if (clear_grant) begin
      clear_active <= (clear_row != 8'hff);
      clear_row <= clear_row + 8'd1;
    end
  end

  assign done = ~clear_active;

  // take a kept entry
  logic kept_line_clk;

  sdh_clock_gate u_kept_line_gate (
      .clk         (clk),
      .enable      (kept_load),
      .test_enable (scan_en),
      .gated_clk   (kept_line_clk)
  );

  always_ff @(posedge kept_line_clk) begin
    kept_tag <= kept_line[33:11];
    kept_row <= kept_line[10:3];
  end

  // build the conservative entry
  logic [30:0] kept_body;

  assign kept_body  = {kept_tag, 2'd3, kept_cluster, 4'hf};
  assign kept_entry = {^kept_body, kept_body};

  // merge it into the row read in the cycle before
  // A good way of the migrating cluster with the same tag becomes the entry,
  // since the OR of the presences and the higher state give the entry itself.
  // Otherwise the lowest free way takes it, and with neither it is dropped.
  // The merged row is held, so that the read and the write each need only one
  // cycle of the port that nothing else wants. A writer that had to read
  // again whenever it lost the cycle after its read was held off for as long
  // as lookups took its bank in every other cycle.
  logic [3:0] way_match;
  logic [3:0] way_free;
  logic [3:0] match_first;
  logic [3:0] free_first;
  logic [3:0] kept_target;

  for (genvar way = 0; way < 4; way++) begin : kept_compare
    logic [31:0] entry;
    logic        good;

    assign entry          = read_data[32*way +: 32];
    assign good           = ~^entry;
    assign way_free[way]  = good & (entry[7:6] == 2'd0);
    assign way_match[way] = good & (entry[7:6] != 2'd0) & (entry[5:4] == kept_cluster) & (entry[30:8] == kept_tag);
  end

  assign match_first = way_match & ~{way_match[2:0], 1'b0} & ~{way_match[1:0], 2'b0} & ~{way_match[0], 3'b0};
  assign free_first  = way_free & ~{way_free[2:0], 1'b0} & ~{way_free[1:0], 2'b0} & ~{way_free[0], 3'b0};
  assign kept_target = (|way_match) ? match_first : free_first;
  assign kept_fits   = |kept_target;

  logic kept_data_clk;

  sdh_clock_gate u_kept_data_gate (
      .clk         (clk),
      .enable      (kept_state == KEPT_MERGE),
      .test_enable (scan_en),
      .gated_clk   (kept_data_clk)
  );

  always_ff @(posedge kept_data_clk) begin
    for (int way = 0; way < 4; way++) begin
      kept_data[32*way +: 32] <= kept_target[way] ? kept_entry : read_data[32*way +: 32];
    end
  end

  // step the kept-entry writer
  always_ff @(posedge clk) begin
    if (rst) begin
      kept_state <= KEPT_IDLE;
    end else begin
      case (kept_state)
        KEPT_IDLE:
          if (kept_load)
            kept_state <= KEPT_READ;
        KEPT_READ:
          if (kept_grant)
            kept_state <= KEPT_MERGE;
        KEPT_MERGE:
          kept_state <= kept_fits ? KEPT_WRITE : KEPT_DROP;
        KEPT_WRITE:
          if (kept_grant)
            kept_state <= KEPT_IDLE;
        KEPT_DROP:
          if (kept_dropped)
            kept_state <= KEPT_IDLE;
        default:
          kept_state <= KEPT_IDLE;
      endcase
    end
  end

  assign kept_free  = (kept_state == KEPT_IDLE);
  assign kept_claim = ~kept_free & (kept_state != KEPT_DROP);
  assign kept_drop  = (kept_state == KEPT_DROP);

  // lookup pipeline control
  logic lookup_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_pending <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lookup_pending <= lookup_grant;
      result_valid <= lookup_pending;
    end
  end

  // held tag
  logic        tag_clk;
  logic [22:0] held_tag;

  sdh_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (lookup_grant),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    held_tag <= bl_tag;
  end

  // four-way compare
  // Results are forced to zero until the clear is done, because uncleared rows
  // hold no defined entries. Every cluster is AWAKE until then anyway.
  logic        compare_enable;
  logic [3:0]  way_hit;
  logic [3:0]  way_perr;
  logic [11:0] way_mask [4];
  logic [11:0] lookup_mask;

  assign compare_enable = lookup_pending & ~clear_active;

  for (genvar way = 0; way < 4; way++) begin : way_compare
    logic [31:0] entry;

    assign entry = read_data[32*way +: 32];
    assign way_hit[way] = (entry[30:8] == held_tag) & (entry[7:6] != 2'd0);
    assign way_perr[way] = ^entry;

    // merge presence by cluster, cluster 3 matches none
    for (genvar cluster = 0; cluster < 3; cluster++) begin : cluster_merge
      assign way_mask[way][4*cluster +: 4] = (way_hit[way] && entry[5:4] == cluster) ? entry[3:0] : 4'd0;
    end
  end

  assign lookup_mask = way_mask[0] | way_mask[1] | way_mask[2] | way_mask[3];

  // result register
  // Cleared in the cycle after each result, so that the crossbar can OR the
  // slices without a select. Parity errors stay per way to keep the path from
  // the SRAM short.
  logic result_clk;
  logic result_load;

  assign result_load = compare_enable & ~rst;

  sdh_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (rst | lookup_pending | result_valid),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_mask <= lookup_mask & {12{result_load}};
    result_perr <= way_perr & {4{result_load}};
  end

endmodule
