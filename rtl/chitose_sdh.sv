// Chitose-SDH top

// The fence table depth of a derivative comes from its design description,
// as a define, since the sign-off runs the top with no parameter override.
`ifndef SDH_FENCE_DEPTH
`define SDH_FENCE_DEPTH 32
`endif

module chitose_sdh #(
    parameter int FENCE_DEPTH = `SDH_FENCE_DEPTH
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         hclk,
    input  logic         hresetn,

    input  logic         lk_req_valid,
    output logic         lk_req_ready,
    input  logic [39:0]  lk_req_addr,
    input  logic [7:0]   lk_req_txid,
    output logic         lk_rsp_valid,
    output logic [7:0]   lk_rsp_txid,
    output logic         lk_rsp_hit,
    output logic [11:0]  lk_rsp_core_mask,
    output logic [2:0]   lk_rsp_wake,

    input  logic         fn_alloc_valid,
    input  logic [33:0]  fn_alloc_addr,
    input  logic         fn_retire_valid,
    input  logic [33:0]  fn_retire_addr,
    output logic         fn_throttle,

    input  logic         mi_valid,
    output logic         mi_ready,
    input  logic [127:0] mi_data,
    input  logic [10:0]  mi_index,
    input  logic         mi_last,

    output logic         mo_valid,
    input  logic         mo_ready,
    output logic [127:0] mo_data,
    output logic [10:0]  mo_index,
    output logic         mo_last,

    output logic         bi_valid,
    input  logic         bi_ready,
    output logic [127:0] bi_data,
    output logic [10:0]  bi_index,

    input  logic         ahb_sel,
    input  logic [11:0]  ahb_addr,
    input  logic [1:0]   ahb_trans,
    input  logic         ahb_write,
    input  logic [2:0]   ahb_size,
    input  logic [31:0]  ahb_wdata,
    input  logic         ahb_ready,
    output logic [31:0]  ahb_rdata,
    output logic         ahb_readyout,
    output logic         ahb_resp,

    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

  // scan chains are stitched in the layout
  assign scan_out = 8'h00;

  // clk domain reset
  logic rst;

  sdh_reset_sync u_rst_sync (
      .clk    (clk),
      .rst_n  (rst_n),
      .rst    (rst)
  );

  // cluster states and lookup control
  logic [5:0]  cluster_state;
  logic        lk_hold;
  logic        lk_idle;

  // lookup to fence
  logic        fc_valid;
  logic [33:0] fc_line;
  logic        fc_fenced;
  logic        rt_valid;
  logic [33:0] rt_line;

  // lookup broadcast to the slices
  logic        bl_valid;
  logic [2:0]  bl_bank;
  logic [7:0]  bl_row;
  logic [22:0] bl_tag;

  // slice result back to the lookup
  logic        br_valid;
  logic [11:0] br_mask;
  logic        br_perr;

  sdh_lookup u_lookup (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .lk_req_valid     (lk_req_valid),
      .lk_req_ready     (lk_req_ready),
      .lk_req_addr      (lk_req_addr),
      .lk_req_txid      (lk_req_txid),
      .lk_rsp_valid     (lk_rsp_valid),
      .lk_rsp_txid      (lk_rsp_txid),
      .lk_rsp_hit       (lk_rsp_hit),
      .lk_rsp_core_mask (lk_rsp_core_mask),
      .lk_rsp_wake      (lk_rsp_wake),
      .cluster_state    (cluster_state),
      .hold             (lk_hold),
      .idle             (lk_idle),
      .fc_valid         (fc_valid),
      .fc_line          (fc_line),
      .fc_fenced        (fc_fenced),
      .rt_valid         (rt_valid),
      .rt_line          (rt_line),
      .bl_valid         (bl_valid),
      .bl_bank          (bl_bank),
      .bl_row           (bl_row),
      .bl_tag           (bl_tag),
      .br_valid         (br_valid),
      .br_mask          (br_mask),
      .br_perr          (br_perr)
  );

  // fence table
  logic        inbound_open;
  logic        fence_empty;
  logic [5:0]  fence_count;
  logic        fence_overflow;
  logic        retire_miss;
  logic [10:0] hd_index;
  logic        hd_valid;
  logic        hd_fenced;
  logic        table_empty;
  logic        retire_behind;
  logic [5:0]  retire_slot;
  logic        merged_valid;
  logic [5:0]  merged_slot;
  logic        kw_valid;
  logic [33:0] kw_line;
  logic        kw_take;
  logic        kept_any;
  logic        kept_busy;
  logic        kept_open;
  logic        bi_busy;

  sdh_fence #(
      .FENCE_DEPTH (FENCE_DEPTH)
  ) u_fence (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .fn_alloc_valid  (fn_alloc_valid),
      .fn_alloc_addr   (fn_alloc_addr),
      .fn_retire_valid (fn_retire_valid),
      .fn_retire_addr  (fn_retire_addr),
      .fn_throttle     (fn_throttle),
      .fc_valid        (fc_valid),
      .fc_line         (fc_line),
      .fc_fenced       (fc_fenced),
      .rt_valid        (rt_valid),
      .rt_line         (rt_line),
      .hd_valid        (hd_valid),
      .hd_index        (hd_index),
      .hd_fenced       (hd_fenced),
      .inbound_open    (inbound_open),
      .retire_behind   (retire_behind),
      .retire_slot     (retire_slot),
      .merged_valid    (merged_valid),
      .merged_slot     (merged_slot),
      .kw_valid        (kw_valid),
      .kw_line         (kw_line),
      .kw_take         (kw_take),
      .kept_any        (kept_any),
      .empty           (table_empty),
      .count           (fence_count),
      .overflow        (fence_overflow),
      .retire_miss     (retire_miss)
  );

  // kept entries in the banks still count for an empty table
  // So does a back-invalidate that has not been taken, because a dropped kept
  // entry must reach the cluster before it is made RESIDENT.
  assign kept_open   = kept_any | kept_busy;
  assign fence_empty = table_empty & ~kept_busy & ~bi_busy;

  // engine row ports, one per engine, shared by the crossbar
  logic         in_rd_valid;
  logic [10:0]  in_rd_index;
  logic         in_rd_ready;
  logic         in_wr_valid;
  logic [10:0]  in_wr_index;
  logic [127:0] in_wr_data;
  logic         in_wr_ready;
  logic         out_rd_valid;
  logic [10:0]  out_rd_index;
  logic         out_rd_ready;
  logic         out_wr_valid;
  logic [10:0]  out_wr_index;
  logic [127:0] out_wr_data;
  logic         out_wr_ready;
  logic         eng_rdata_valid;
  logic [10:0]  eng_rdata_index;
  logic [127:0] eng_rdata;
  logic         out_select;
  logic [10:0]  stage_index;
  logic         stage_listed;
  logic         kb_valid;
  logic [10:0]  kb_index;
  logic [31:0]  kb_entry;
  logic         kb_take;

  // migration control
  logic         in_start;
  logic [1:0]   mig_cluster;
  logic         in_written;
  logic         in_idle;
  logic         inv_start;
  logic [10:0]  inv_index;
  logic         entry_error;
  logic         out_start;
  logic         out_done;
  logic         out_idle;

  sdh_migrate_in u_migrate_in (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .mi_valid     (mi_valid),
      .mi_ready     (mi_ready),
      .mi_data      (mi_data),
      .mi_index     (mi_index),
      .mi_last      (mi_last),
      .bi_valid     (bi_valid),
      .bi_ready     (bi_ready),
      .bi_data      (bi_data),
      .bi_index     (bi_index),
      .start        (in_start),
      .cluster      (mig_cluster),
      .written      (in_written),
      .idle         (in_idle),
      .inv_start    (inv_start),
      .inv_index    (inv_index),
      .entry_error  (entry_error),
      .hd_valid     (hd_valid),
      .hd_index     (hd_index),
      .hd_fenced    (hd_fenced),
      .rt_index     (rt_line[10:0]),
      .retire_behind (retire_behind),
      .retire_slot  (retire_slot),
      .merged_valid (merged_valid),
      .merged_slot  (merged_slot),
      .stage_index  (stage_index),
      .stage_listed (stage_listed),
      .kb_valid     (kb_valid),
      .kb_index     (kb_index),
      .kb_entry     (kb_entry),
      .kb_take      (kb_take),
      .kept_open    (kept_open),
      .bi_busy      (bi_busy),
      .rd_valid     (in_rd_valid),
      .rd_index     (in_rd_index),
      .rd_ready     (in_rd_ready),
      .wr_valid     (in_wr_valid),
      .wr_index     (in_wr_index),
      .wr_data      (in_wr_data),
      .wr_ready     (in_wr_ready),
      .rdata_valid  (eng_rdata_valid & ~out_select),
      .rdata_index  (eng_rdata_index),
      .rdata        (eng_rdata)
  );

  sdh_migrate_out u_migrate_out (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .mo_valid     (mo_valid),
      .mo_ready     (mo_ready),
      .mo_data      (mo_data),
      .mo_index     (mo_index),
      .mo_last      (mo_last),
      .start        (out_start),
      .cluster      (mig_cluster),
      .done         (out_done),
      .idle         (out_idle),
      .rd_valid     (out_rd_valid),
      .rd_index     (out_rd_index),
      .rd_ready     (out_rd_ready),
      .wr_valid     (out_wr_valid),
      .wr_index     (out_wr_index),
      .wr_data      (out_wr_data),
      .wr_ready     (out_wr_ready),
      .rdata_valid  (eng_rdata_valid & out_select),
      .rdata_index  (eng_rdata_index),
      .rdata        (eng_rdata)
  );

  // crossbar and bank slices
  logic         init_done;

  sdh_xbar u_xbar (
      .clk           (clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .bl_valid      (bl_valid),
      .bl_bank       (bl_bank),
      .bl_row        (bl_row),
      .bl_tag        (bl_tag),
      .br_valid      (br_valid),
      .br_mask       (br_mask),
      .br_perr       (br_perr),
      .out_select    (out_select),
      .in_rd_valid   (in_rd_valid),
      .in_rd_index   (in_rd_index),
      .in_rd_ready   (in_rd_ready),
      .in_wr_valid   (in_wr_valid),
      .in_wr_index   (in_wr_index),
      .in_wr_data    (in_wr_data),
      .in_wr_ready   (in_wr_ready),
      .out_rd_valid  (out_rd_valid),
      .out_rd_index  (out_rd_index),
      .out_rd_ready  (out_rd_ready),
      .out_wr_valid  (out_wr_valid),
      .out_wr_index  (out_wr_index),
      .out_wr_data   (out_wr_data),
      .out_wr_ready  (out_wr_ready),
      .rdata_valid   (eng_rdata_valid),
      .rdata_index   (eng_rdata_index),
      .rdata         (eng_rdata),
      .cluster       (mig_cluster),
      .kw_valid      (kw_valid),
      .kw_line       (kw_line),
      .kw_take       (kw_take),
      .stage_index   (stage_index),
      .stage_listed  (stage_listed),
      .kb_valid      (kb_valid),
      .kb_index      (kb_index),
      .kb_entry      (kb_entry),
      .kb_take       (kb_take),
      .kept_busy     (kept_busy),
      .init_done     (init_done)
  );

  // command crossing and control
  logic        cmd_valid;
  logic [2:0]  cmd_code;
  logic [1:0]  cmd_cluster;
  logic [10:0] cmd_arg;
  logic        cmd_take;
  logic [21:0] clk_status;

  sdh_control u_control (
      .clk            (clk),
      .rst            (rst),
      .cmd_valid      (cmd_valid),
      .cmd_code       (cmd_code),
      .cmd_cluster    (cmd_cluster),
      .cmd_arg        (cmd_arg),
      .cmd_take       (cmd_take),
      .status         (clk_status),
      .init_done      (init_done),
      .cluster_state  (cluster_state),
      .lk_hold        (lk_hold),
      .lk_idle        (lk_idle),
      .fence_empty    (fence_empty),
      .fence_count    (fence_count),
      .fence_overflow (fence_overflow),
      .retire_miss    (retire_miss),
      .inbound_open   (inbound_open),
      .mig_cluster    (mig_cluster),
      .in_start       (in_start),
      .in_written     (in_written),
      .in_idle        (in_idle),
      .inv_start      (inv_start),
      .inv_index      (inv_index),
      .entry_error    (entry_error),
      .out_start      (out_start),
      .out_done       (out_done),
      .out_idle       (out_idle),
      .out_select     (out_select)
  );

  // hclk side
  logic        h_cmd_valid;
  logic [2:0]  h_cmd_code;
  logic [1:0]  h_cmd_cluster;
  logic [10:0] h_cmd_arg;
  logic        h_cmd_busy;
  logic        h_cmd_cancel;
  logic [21:0] h_status;
  logic        h_clk_reset;

  sdh_cdc u_cdc (
      .clk           (clk),
      .rst           (rst),
      .hclk          (hclk),
      .hresetn       (hresetn),
      .h_cmd_valid   (h_cmd_valid),
      .h_cmd_code    (h_cmd_code),
      .h_cmd_cluster (h_cmd_cluster),
      .h_cmd_arg     (h_cmd_arg),
      .h_cmd_busy    (h_cmd_busy),
      .h_cmd_cancel  (h_cmd_cancel),
      .h_status      (h_status),
      .h_clk_reset   (h_clk_reset),
      .cmd_valid     (cmd_valid),
      .cmd_code      (cmd_code),
      .cmd_cluster   (cmd_cluster),
      .cmd_arg       (cmd_arg),
      .cmd_take      (cmd_take),
      .status        (clk_status)
  );

  sdh_ahb_regs #(
      .FENCE_DEPTH (FENCE_DEPTH)
  ) u_regs (
      .hclk          (hclk),
      .hresetn       (hresetn),
      .ahb_sel       (ahb_sel),
      .ahb_addr      (ahb_addr),
      .ahb_trans     (ahb_trans),
      .ahb_write     (ahb_write),
      .ahb_size      (ahb_size),
      .ahb_wdata     (ahb_wdata),
      .ahb_ready     (ahb_ready),
      .ahb_rdata     (ahb_rdata),
      .ahb_readyout  (ahb_readyout),
      .ahb_resp      (ahb_resp),
      .cmd_valid     (h_cmd_valid),
      .cmd_code      (h_cmd_code),
      .cmd_cluster   (h_cmd_cluster),
      .cmd_arg       (h_cmd_arg),
      .cmd_busy      (h_cmd_busy),
      .cmd_cancel    (h_cmd_cancel),
      .status        (h_status),
      .clk_reset     (h_clk_reset)
  );

endmodule
