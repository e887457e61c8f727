// Inbound migration engine

module sdh_migrate_in (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         mi_valid,
    output logic         mi_ready,
    input  logic [127:0] mi_data,
    input  logic [10:0]  mi_index,
    input  logic         mi_last,

    output logic         bi_valid,
    input  logic         bi_ready,
    output logic [127:0] bi_data,
    output logic [10:0]  bi_index,

    input  logic         start,
    input  logic [1:0]   cluster,
    output logic         written,
    output logic         idle,
    input  logic         inv_start,
    input  logic [10:0]  inv_index,
    output logic         entry_error,

    output logic         hd_valid,
    output logic [10:0]  hd_index,
    input  logic         hd_fenced,

    input  logic [10:0]  rt_index,
    output logic         retire_behind,
    output logic [5:0]   retire_slot,
    output logic         merged_valid,
    output logic [5:0]   merged_slot,
    input  logic [10:0]  stage_index,
    output logic         stage_listed,
    input  logic         kb_valid,
    input  logic [10:0]  kb_index,
    input  logic [31:0]  kb_entry,
    output logic         kb_take,
    input  logic         kept_open,
    output logic         bi_busy,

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

  // Jobs past the head share DEPTH places in each output queue, because read
  // data cannot be held back. The row list then never needs more than
  // DEPTH + 1 entries (the write register holds one more).
  // Queue reads take entry 4 by the pointer's top bit and entries 0 to 3 by
  // its low bits, so that no read can pass the last entry. They hold only
  // for DEPTH 5.
  localparam int SLOTS = 64;
  localparam int DEPTH = 5;
  localparam int ROWS  = DEPTH + 1;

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

  // port registers
  logic         port_seen;
  logic         ready_q;
  logic         ready_seen;
  logic         port_taken;
  logic         port_clk;
  logic [127:0] port_data;
  logic [10:0]  port_index;
  logic         port_last;

  sdh_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (mi_valid),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data  <= mi_data;
    port_index <= mi_index;
    port_last  <= mi_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_seen  <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      port_seen  <= mi_valid;
      ready_seen <= ready_q;
    end
  end

  assign port_taken = port_seen & ready_seen;
  assign mi_ready   = ready_q & ~rst;

  // buffer slots
  logic [5:0] write_slot;
  logic [5:0] fetch_slot;
  logic [5:0] merge_slot;
  logic [6:0] held;
  logic [6:0] held_next;
  logic [6:0] unread;
  logic       fetch;
  logic       consume;

  assign held_next = held + {6'd0, port_taken} - {6'd0, consume};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 6'd0;
      fetch_slot <= 6'd0;
      merge_slot <= 6'd0;
      held       <= 7'd0;
      unread     <= 7'd0;
    end else begin
      write_slot <= write_slot + {5'd0, port_taken};
      fetch_slot <= fetch_slot + {5'd0, fetch};
      merge_slot <= merge_slot + {5'd0, consume};
      held       <= held_next;
      unread     <= unread + {6'd0, port_taken} - {6'd0, fetch};
    end
  end

  // open the stream and keep room for the beats that may still come
  // mi_valid and mi_last reach the ready register through a gate, to drop
  // ready in the cycle after the last beat.
  logic open_q;
  logic open_next;
  logic room;

  assign open_next = (open_q | start) & ~(mi_valid & mi_last & ready_q);
  assign room      = (held_next + {6'd0, ready_q}) < 7'(SLOTS);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_q  <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      open_q  <= open_next;
      ready_q <= open_next & room;
    end
  end

  // beat data in two register files
  logic         rf_read;
  logic [5:0]   rf_read_slot;
  logic [127:0] rf_data;

  sdh_rf_64x64 u_buffer_low (
      .clk           (clk),
      .write_enable  (port_taken),
      .write_address (write_slot),
      .write_data    (port_data[63:0]),
      .read_enable   (rf_read),
      .read_address  (rf_read_slot),
      .read_data     (rf_data[63:0])
  );

  sdh_rf_64x64 u_buffer_high (
      .clk           (clk),
      .write_enable  (port_taken),
      .write_address (write_slot),
      .write_data    (port_data[127:64]),
      .read_enable   (rf_read),
      .read_address  (rf_read_slot),
      .read_data     (rf_data[127:64])
  );

  // index and last flag beside them
  logic [10:0] side_index [SLOTS];
  logic        side_last  [SLOTS];

  for (genvar s = 0; s < SLOTS; s++) begin : side
    logic        side_clk;
    logic [10:0] index;
    logic        last;

    sdh_clock_gate u_side_gate (
        .clk         (clk),
        .enable      (port_taken && write_slot == 6'(s)),
        .test_enable (scan_en),
        .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk) begin
      index <= port_index;
      last  <= port_last;
    end

    assign side_index[s] = index;
    assign side_last[s]  = last;
  end

  // find a buffered beat of the retire's set
  // A kept entry must follow every beat of its set that was buffered before
  // its retire. The newest buffered beat is the last of them to merge.
  logic [SLOTS-1:0] slot_held;
  logic [SLOTS-1:0] slot_match;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst)
        slot_held[s] <= 1'b0;
      else if (port_taken && write_slot == 6'(s))
        slot_held[s] <= 1'b1;
      else if (consume && merge_slot == 6'(s))
        slot_held[s] <= 1'b0;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : retire_compare
    assign slot_match[s] = slot_held[s] & (side_index[s] == rt_index);
  end

  assign retire_behind = |slot_match;
  assign retire_slot   = write_slot - 6'd1;
  assign merged_valid  = consume;
  assign merged_slot   = merge_slot;

  // head state
  logic        front_valid;
  logic        front_last;
  logic        front_checked;
  logic [10:0] front_index;
  logic [1:0]  beat_valid;
  logic [10:0] beat_index [2];
  logic [1:0]  beat_last;
  logic        hd_front;
  logic        hd_second;
  logic        fenced_q;
  logic        inv_pending;
  logic [10:0] inv_target;

  // row list
  logic [ROWS-1:0] row_valid;
  logic [10:0]     row_index [ROWS];
  logic            front_listed;
  logic            inv_listed;
  logic [2:0]      row_free;

  always_comb begin
    front_listed = 1'b0;
    inv_listed   = 1'b0;
    row_free     = 3'd0;
    for (int i = ROWS - 1; i >= 0; i--) begin
      if (row_valid[i] && row_index[i] == front_index)
        front_listed = 1'b1;
      if (row_valid[i] && row_index[i] == inv_target)
        inv_listed = 1'b1;
      if (!row_valid[i])
        row_free = 3'(i);
    end
  end

  // credits for the output queues
  logic [2:0] pending;
  logic [2:0] write_count;
  logic [2:0] bi_count;
  logic       credit;

  assign credit = ({1'b0, pending} + {1'b0, write_count} < 4'(DEPTH)) & ({1'b0, pending} + {1'b0, bi_count} < 4'(DEPTH));

  // pass the head
  // The fence answer is registered, and a job passes in the cycle after its
  // check. Set invalidations only run with no migration open, and hold off
  // the head while they wait.
  logic eligible;
  logic pass;
  logic inv_issue;
  logic write_free;

  assign eligible  = front_valid & front_checked & ~fenced_q;
  assign pass      = eligible & ~front_listed & (~rd_valid | rd_ready) & credit & ~inv_pending;
  assign write_free = ~wr_valid | wr_ready;

  // choose the next front
  logic take_beat;
  logic front_free;

  assign front_free = ~front_valid | pass;
  assign take_beat  = front_free & beat_valid[0];

  // refill the beat queue from the buffer
  logic [1:0]  beat_valid_next;
  logic [10:0] beat_index_next [2];
  logic [1:0]  beat_last_next;

  assign fetch = (unread != 7'd0) & (~beat_valid[1] | take_beat);

  always_comb begin
    beat_valid_next    = beat_valid;
    beat_index_next[0] = beat_index[0];
    beat_index_next[1] = beat_index[1];
    beat_last_next     = beat_last;
    if (take_beat) begin
      beat_valid_next    = {1'b0, beat_valid[1]};
      beat_index_next[0] = beat_index[1];
      beat_last_next[0]  = beat_last[1];
    end
    if (fetch) begin
      if (!beat_valid_next[0]) begin
        beat_valid_next[0] = 1'b1;
        beat_index_next[0] = side_index[fetch_slot];
        beat_last_next[0]  = side_last[fetch_slot];
      end else begin
        beat_valid_next[1] = 1'b1;
        beat_index_next[1] = side_index[fetch_slot];
        beat_last_next[1]  = side_last[fetch_slot];
      end
    end
  end

  // present the next check
  // While the front waits for its own answer, the job behind it is checked,
  // so that a clean stream passes one job in every cycle.
  logic        front_valid_next;
  logic [10:0] front_index_next;
  logic        front_checked_next;
  logic        successor_valid;
  logic [10:0] successor_index;

  assign front_valid_next   = (front_valid & ~pass) | take_beat;
  assign front_index_next   = front_free ? beat_index[0] : front_index;
  assign front_checked_next = front_valid_next & ((front_valid & ~pass) ? hd_front : hd_second);
  assign successor_valid    = beat_valid_next[0];
  assign successor_index    = beat_index_next[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      hd_valid  <= 1'b0;
      hd_index  <= 11'd0;
      hd_front  <= 1'b0;
      hd_second <= 1'b0;
      fenced_q  <= 1'b0;
    end else begin
      fenced_q <= hd_fenced;
      if (front_valid_next && (!front_checked_next || !successor_valid)) begin
        hd_valid  <= 1'b1;
        hd_index  <= front_index_next;
        hd_front  <= 1'b1;
        hd_second <= 1'b0;
      end else begin
        hd_valid  <= successor_valid;
        hd_index  <= successor_index;
        hd_front  <= 1'b0;
        hd_second <= successor_valid;
      end
    end
  end

  // update the head
  always_ff @(posedge clk) begin
    if (rst) begin
      front_valid   <= 1'b0;
      front_last    <= 1'b0;
      front_checked <= 1'b0;
      front_index   <= 11'd0;
      beat_valid    <= 2'b00;
      beat_last     <= 2'b00;
      beat_index[0] <= 11'd0;
      beat_index[1] <= 11'd0;
    end else begin
      front_valid   <= front_valid_next;
      front_last    <= front_free ? (take_beat & beat_last[0]) : front_last;
      front_checked <= front_checked_next;
      front_index   <= front_index_next;
      beat_valid    <= beat_valid_next;
      beat_last     <= beat_last_next;
      beat_index[0] <= beat_index_next[0];
      beat_index[1] <= beat_index_next[1];
    end
  end

  // hold set invalidations until the pipeline is empty
  assign inv_issue = inv_pending & ~inv_listed & (pending == 3'd0) & (write_count == 3'd0) & write_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      inv_pending <= 1'b0;
      inv_target  <= 11'd0;
    end else begin
      inv_pending <= inv_start | (inv_pending & ~inv_issue);
      if (inv_start)
        inv_target <= inv_index;
    end
  end

  // issue the row read
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_index <= 11'd0;
    end else if (pass) begin
      rd_valid <= 1'b1;
      rd_index <= front_index;
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
    end
  end

  // jobs waiting for read data, in order
  logic [DEPTH-1:0] await_last;
  logic [2:0]       await_row [DEPTH];
  logic [2:0]       await_head;
  logic [2:0]       await_tail;
  logic [2:0]       await_count;
  logic             head_last;
  logic [2:0]       head_row;

  // Pointers past the last entry never occur; read them as zero so that the
  // logic stays fully defined.
  assign head_last = (await_head < 3'(DEPTH)) ? (await_head[2] ? await_last[DEPTH-1] : await_last[{1'b0, await_head[1:0]}]) : 1'b0;
  assign head_row  = (await_head < 3'(DEPTH)) ? (await_head[2] ? await_row[DEPTH-1] : await_row[{1'b0, await_head[1:0]}]) : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      await_head  <= 3'd0;
      await_tail  <= 3'd0;
      await_count <= 3'd0;
    end else begin
      await_head  <= step(await_head, rdata_valid);
      await_tail  <= step(await_tail, pass);
      await_count <= await_count + {2'd0, pass} - {2'd0, rdata_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (pass) begin
      await_last[await_tail] <= front_last;
      await_row[await_tail]  <= row_free;
    end
  end

  // read the beat so that it is ready when its row returns
  // The read address moves on with the row return, so the register file
  // output always holds the oldest job still waiting.
  assign consume      = rdata_valid;
  assign rf_read      = (await_count != 3'd0);
  assign rf_read_slot = merge_slot + {5'd0, consume};

  // capture the row and the beat
  logic         s2_valid;
  logic         s2_clk;
  logic [127:0] s2_row;
  logic [127:0] s2_beat;
  logic [10:0]  s2_index;
  logic         s2_last;
  logic [2:0]   s2_slot;

  sdh_clock_gate u_s2_gate (
      .clk         (clk),
      .enable      (rdata_valid),
      .test_enable (scan_en),
      .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_row   <= rdata;
    s2_beat  <= rf_data;
    s2_index <= rdata_index;
    s2_last  <= head_last;
    s2_slot  <= head_row;
  end

  // compare every entry with every way
  logic [3:0]  way_good;
  logic [3:0]  way_free;
  logic [3:0]  way_open;
  logic [3:0]  entry_good;
  logic [3:0]  entry_ours;
  logic [3:0]  entry_foreign;
  logic [3:0]  tag_match [4];
  logic [3:0]  same_tag [4];

  for (genvar w = 0; w < 4; w++) begin : way_flags
    logic [31:0] way;

    assign way         = s2_row[32*w +: 32];
    assign way_good[w] = ~^way;
    assign way_free[w] = way_good[w] & (way[7:6] == 2'd0);
    assign way_open[w] = way_good[w] & (way[7:6] != 2'd0) & (way[5:4] == cluster_q);
  end

  for (genvar k = 0; k < 4; k++) begin : entry_flags
    logic [31:0] entry;

    assign entry            = s2_beat[32*k +: 32];
    assign entry_good[k]    = ~^entry;
    assign entry_ours[k]    = (entry[7:6] != 2'd0) & (entry[5:4] == cluster_q);
    assign entry_foreign[k] = (entry[7:6] != 2'd0) & (entry[5:4] != cluster_q);

    for (genvar w = 0; w < 4; w++) begin : pair
      assign tag_match[k][w] = entry_ours[k] & entry_good[k] & way_open[w] & (entry[30:8] == s2_row[32*w+8 +: 23]);
    end

    for (genvar j = 0; j < 4; j++) begin : earlier
      if (j < k) begin : lower
        assign same_tag[k][j] = entry_ours[j] & entry_good[j] & entry_ours[k] & entry_good[k] & (s2_beat[32*j+8 +: 23] == entry[30:8]);
      end else begin : upper
        assign same_tag[k][j] = 1'b0;
      end
    end
  end

  // resolve the slot order by priority
  // The lowest matching way takes a good entry. An entry that repeats an
  // earlier tag of the beat joins the way that the earlier one was given.
  // The others take the free ways in slot order.
  logic [3:0] hit_first [4];
  logic [3:0] hit_any;
  logic [3:0] repeat_tag;
  logic [3:0] place;
  logic [3:0] first_same [4];
  logic [2:0] rank [4];
  logic [2:0] free_rank [4];
  logic [3:0] target [4];
  logic [3:0] joins [4];
  logic [3:0] member [4];
  logic [3:0] drop;
  logic [3:0] orig_hit;
  logic [3:0] recompute;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      hit_any[k]    = |tag_match[k];
      repeat_tag[k] = ~hit_any[k] & (|same_tag[k]);
      place[k]      = entry_ours[k] & ~hit_any[k] & ~repeat_tag[k];
      for (int w = 0; w < 4; w++) begin
        hit_first[k][w] = tag_match[k][w];
        for (int v = 0; v < w; v++)
          hit_first[k][w] = hit_first[k][w] & ~tag_match[k][v];
      end
      for (int j = 0; j < 4; j++) begin
        first_same[k][j] = same_tag[k][j];
        for (int i = 0; i < j; i++)
          first_same[k][j] = first_same[k][j] & ~same_tag[k][i];
      end
    end

    for (int k = 0; k < 4; k++) begin
      rank[k] = 3'd0;
      for (int j = 0; j < k; j++)
        rank[k] = rank[k] + {2'd0, place[j]};
    end

    for (int w = 0; w < 4; w++) begin
      free_rank[w] = 3'd0;
      for (int v = 0; v < w; v++)
        free_rank[w] = free_rank[w] + {2'd0, way_free[v]};
    end

    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 4; w++)
        target[k][w] = place[k] & way_free[w] & (free_rank[w] == rank[k]);
    end

    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 4; w++) begin
        joins[k][w] = 1'b0;
        for (int j = 0; j < 4; j++)
          joins[k][w] = joins[k][w] | (repeat_tag[k] & first_same[k][j] & target[j][w]);
        member[k][w] = hit_first[k][w] | target[k][w] | joins[k][w];
      end
      drop[k] = entry_ours[k] & ~|member[k];
    end

    for (int w = 0; w < 4; w++) begin
      orig_hit[w]  = 1'b0;
      recompute[w] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        orig_hit[w]  = orig_hit[w] | hit_first[k][w];
        recompute[w] = recompute[w] | hit_first[k][w] | joins[k][w];
      end
    end
  end

  // register the decisions
  logic         s3_valid;
  logic         s3_clk;
  logic [127:0] s3_row;
  logic [127:0] s3_beat;
  logic [10:0]  s3_index;
  logic         s3_last;
  logic [2:0]   s3_slot;
  logic [3:0]   s3_member [4];
  logic [3:0]   s3_target [4];
  logic [3:0]   s3_orig_hit;
  logic [3:0]   s3_recompute;
  logic [3:0]   s3_drop;
  logic         s3_foreign;

  sdh_clock_gate u_s3_gate (
      .clk         (clk),
      .enable      (s2_valid),
      .test_enable (scan_en),
      .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_row       <= s2_row;
    s3_beat      <= s2_beat;
    s3_index     <= s2_index;
    s3_last      <= s2_last;
    s3_slot      <= s2_slot;
    s3_member    <= member;
    s3_target    <= target;
    s3_orig_hit  <= orig_hit;
    s3_recompute <= recompute;
    s3_drop      <= drop;
    s3_foreign   <= |entry_foreign;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      pending  <= 3'd0;
    end else begin
      s2_valid <= rdata_valid;
      s3_valid <= s2_valid;
      pending  <= pending + {2'd0, pass} - {2'd0, s3_valid};
    end
  end

  // assemble the new row
  logic [127:0] new_row;
  logic [127:0] dropped;
  logic         changed;

  for (genvar w = 0; w < 4; w++) begin : assemble
    logic [31:0] way;
    logic [31:0] received;
    logic [1:0]  state;
    logic [3:0]  presence;
    logic [22:0] tag;
    logic [30:0] body;
    logic        placed;

    assign way = s3_row[32*w +: 32];

    always_comb begin
      received = 32'd0;
      presence = s3_orig_hit[w] ? way[3:0] : 4'd0;
      state    = s3_orig_hit[w] ? way[7:6] : 2'd0;
      for (int k = 0; k < 4; k++) begin
        if (s3_target[k][w])
          received = received | s3_beat[32*k +: 32];
        if (s3_member[k][w]) begin
          presence = presence | s3_beat[32*k +: 4];
          if (s3_beat[32*k+6 +: 2] > state)
            state = s3_beat[32*k+6 +: 2];
        end
      end
    end

    assign placed = |{s3_target[3][w], s3_target[2][w], s3_target[1][w], s3_target[0][w]};
    assign tag    = s3_orig_hit[w] ? way[30:8] : received[30:8];
    assign body   = {tag, state, cluster_q, presence};

    assign new_row[32*w +: 32] = s3_recompute[w] ? {^body, body} : (placed ? received : way);
  end

  for (genvar k = 0; k < 4; k++) begin : drops
    assign dropped[32*k +: 32] = s3_drop[k] ? s3_beat[32*k +: 32] : 32'd0;
  end

  assign changed = |{s3_orig_hit, s3_target[3], s3_target[2], s3_target[1], s3_target[0]};

  // write queue in front of the write register
  logic         write_make;
  logic         write_direct;
  logic         write_from_queue;
  logic         write_load;
  logic [2:0]   write_head;
  logic [2:0]   write_tail;
  logic [127:0] write_queue_data [DEPTH];
  logic [10:0]  write_queue_index [DEPTH];
  logic         write_queue_last [DEPTH];
  logic [2:0]   write_queue_slot [DEPTH];
  logic         wr_last;
  logic [2:0]   wr_slot;
  logic         wr_clk;

  assign write_make       = s3_valid & changed;
  assign write_from_queue = (write_count != 3'd0) & write_free;
  assign write_direct     = write_make & (write_count == 3'd0) & write_free;
  assign write_load       = write_from_queue | write_direct | inv_issue;

  // The tail slot is written whether or not the row goes straight to the
  // write register, because it is always free while a job is past the head.
  for (genvar q = 0; q < DEPTH; q++) begin : write_slot_regs
    logic         slot_clk;
    logic [127:0] data;
    logic [10:0]  index;
    logic         last;
    logic [2:0]   slot;

    sdh_clock_gate u_write_queue_gate (
        .clk         (clk),
        .enable      (write_make && write_tail == 3'(q)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data  <= new_row;
      index <= s3_index;
      last  <= s3_last;
      slot  <= s3_slot;
    end

    assign write_queue_data[q]  = data;
    assign write_queue_index[q] = index;
    assign write_queue_last[q]  = last;
    assign write_queue_slot[q]  = slot;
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
      .enable      (write_load),
      .test_enable (scan_en),
      .gated_clk   (wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    if (write_from_queue) begin
      wr_data  <= write_head[2] ? write_queue_data[DEPTH-1] : write_queue_data[{1'b0, write_head[1:0]}];
      wr_index <= write_head[2] ? write_queue_index[DEPTH-1] : write_queue_index[{1'b0, write_head[1:0]}];
      wr_last  <= write_head[2] ? write_queue_last[DEPTH-1] : write_queue_last[{1'b0, write_head[1:0]}];
      wr_slot  <= write_head[2] ? write_queue_slot[DEPTH-1] : write_queue_slot[{1'b0, write_head[1:0]}];
    end else if (inv_issue) begin
      wr_data  <= 128'd0;
      wr_index <= inv_target;
      wr_last  <= 1'b0;
      wr_slot  <= row_free;
    end else begin
      wr_data  <= new_row;
      wr_index <= s3_index;
      wr_last  <= s3_last;
      wr_slot  <= s3_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      wr_valid <= 1'b0;
    else if (write_free)
      wr_valid <= write_load;
  end

  // keep the row list
  logic write_done;
  logic settled_early;

  assign write_done    = wr_valid & wr_ready;
  assign settled_early = s3_valid & ~changed;

  always_ff @(posedge clk) begin
    for (int i = 0; i < ROWS; i++) begin
      if (rst) begin
        row_valid[i] <= 1'b0;
        row_index[i] <= 11'd0;
      end else if ((pass || inv_issue) && row_free == 3'(i)) begin
        row_valid[i] <= 1'b1;
        row_index[i] <= pass ? front_index : inv_target;
      end else if ((write_done && wr_slot == 3'(i)) || (settled_early && s3_slot == 3'(i))) begin
        row_valid[i] <= 1'b0;
      end
    end
  end

  // tell the kept-entry stage whether its row is on the list
  always_comb begin
    stage_listed = 1'b0;
    for (int i = 0; i < ROWS; i++) begin
      if (row_valid[i] && row_index[i] == stage_index)
        stage_listed = 1'b1;
    end
  end

  // take the banks' dropped kept entries into a queue of two
  // A place is free whenever fewer than two wait, so the take never waits
  // for bi_ready.
  logic [1:0]  kept_bi_valid;
  logic [1:0]  kept_bi_shifted;
  logic [10:0] kept_bi_first_index;
  logic [31:0] kept_bi_first_entry;
  logic [10:0] kept_bi_second_index;
  logic [31:0] kept_bi_second_entry;
  logic        kept_bi_send;
  logic        kept_bi_move;
  logic        kept_bi_load_first;
  logic        kept_bi_load_second;
  logic        kept_bi_first_clk;
  logic        kept_bi_second_clk;

  assign kb_take             = kb_valid & ~kept_bi_valid[1];
  assign kept_bi_move        = kept_bi_send & kept_bi_valid[1];
  assign kept_bi_shifted     = kept_bi_send ? {1'b0, kept_bi_valid[1]} : kept_bi_valid;
  assign kept_bi_load_first  = kept_bi_move | (kb_take & ~kept_bi_shifted[0]);
  assign kept_bi_load_second = kb_take & kept_bi_shifted[0];

  always_ff @(posedge clk) begin
    if (rst)
      kept_bi_valid <= 2'b00;
    else if (kb_take)
      kept_bi_valid <= kept_bi_shifted[0] ? 2'b11 : 2'b01;
    else
      kept_bi_valid <= kept_bi_shifted;
  end

  sdh_clock_gate u_kept_bi_first_gate (
      .clk         (clk),
      .enable      (kept_bi_load_first),
      .test_enable (scan_en),
      .gated_clk   (kept_bi_first_clk)
  );

  always_ff @(posedge kept_bi_first_clk) begin
    kept_bi_first_index <= kept_bi_move ? kept_bi_second_index : kb_index;
    kept_bi_first_entry <= kept_bi_move ? kept_bi_second_entry : kb_entry;
  end

  sdh_clock_gate u_kept_bi_second_gate (
      .clk         (clk),
      .enable      (kept_bi_load_second),
      .test_enable (scan_en),
      .gated_clk   (kept_bi_second_clk)
  );

  always_ff @(posedge kept_bi_second_clk) begin
    kept_bi_second_index <= kb_index;
    kept_bi_second_entry <= kb_entry;
  end

  // back-invalidate queue
  logic         bi_make;
  logic         bi_load;
  logic         bi_held;
  logic         send_kept;
  logic         send_queue;
  logic         send_merge;
  logic         send_any;
  logic         kept_bi_turn;
  logic [2:0]   bi_head;
  logic [2:0]   bi_tail;
  logic [2:0]   count_loaded;
  logic [2:0]   count_held;
  logic [127:0] bi_queue_data [DEPTH];
  logic [10:0]  bi_queue_index [DEPTH];
  logic         bi_clk;

  // choose what the port register takes when it loads
  // Beats' and kept entries' transfers alternate while both wait. The choice
  // is made without bi_ready, which arrives late and only decides whether the
  // register loads, so every next value is ready before it.
  assign bi_make    = s3_valid & (|s3_drop);
  assign send_kept  = kept_bi_valid[0] & (~((bi_count != 3'd0) | bi_make) | kept_bi_turn);
  assign send_queue = ~send_kept & (bi_count != 3'd0);
  assign send_merge = ~send_kept & bi_make & (bi_count == 3'd0);
  assign send_any   = send_kept | send_queue | send_merge;

  assign bi_load      = ~bi_held | bi_ready;
  assign kept_bi_send = bi_load & send_kept;

  always_ff @(posedge clk) begin
    if (rst)
      kept_bi_turn <= 1'b0;
    else if (bi_load & send_any)
      kept_bi_turn <= ~send_kept;
  end

  for (genvar q = 0; q < DEPTH; q++) begin : bi_slot_regs
    logic         slot_clk;
    logic [127:0] data;
    logic [10:0]  index;

    sdh_clock_gate u_bi_queue_gate (
        .clk         (clk),
        .enable      (bi_make && bi_tail == 3'(q)),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data  <= dropped;
      index <= s3_index;
    end

    assign bi_queue_data[q]  = data;
    assign bi_queue_index[q] = index;
  end

  assign count_loaded = bi_count + {2'd0, bi_make & ~send_merge} - {2'd0, send_queue};
  assign count_held   = bi_count + {2'd0, bi_make};

  always_ff @(posedge clk) begin
    if (rst) begin
      bi_head  <= 3'd0;
      bi_tail  <= 3'd0;
      bi_count <= 3'd0;
    end else begin
      bi_head  <= bi_load ? step(bi_head, send_queue) : bi_head;
      bi_tail  <= bi_load ? step(bi_tail, bi_make & ~send_merge) : step(bi_tail, bi_make);
      bi_count <= bi_load ? count_loaded : count_held;
    end
  end

  // back-invalidate port registers
  // bi_ready drives the load enable directly to let a transfer leave in
  // every cycle. The data keep the last transfer while the valid is low.
  sdh_clock_gate u_bi_gate (
      .clk         (clk),
      .enable      (rst | (bi_load & send_any)),
      .test_enable (scan_en),
      .gated_clk   (bi_clk)
  );

  always_ff @(posedge bi_clk) begin
    if (rst) begin
      bi_data  <= 128'd0;
      bi_index <= 11'd0;
    end else if (send_kept) begin
      bi_data  <= {96'd0, kept_bi_first_entry};
      bi_index <= kept_bi_first_index;
    end else if (send_queue) begin
      bi_data  <= bi_head[2] ? bi_queue_data[DEPTH-1] : bi_queue_data[{1'b0, bi_head[1:0]}];
      bi_index <= bi_head[2] ? bi_queue_index[DEPTH-1] : bi_queue_index[{1'b0, bi_head[1:0]}];
    end else begin
      bi_data  <= dropped;
      bi_index <= s3_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      bi_held <= 1'b0;
    else if (bi_load)
      bi_held <= send_any;
  end

  assign bi_valid = bi_held & ~rst;
  assign bi_busy  = bi_held | (|kept_bi_valid) | (bi_count != 3'd0);

  // report progress to the control
  logic busy;
  logic quiet;

  assign busy = start | open_q | port_taken | (held != 7'd0) | front_valid | inv_start | inv_pending |
                (|row_valid) | (pending != 3'd0) | (bi_count != 3'd0) | bi_held | (|kept_bi_valid) | kept_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      quiet       <= 1'b0;
      written     <= 1'b0;
      entry_error <= 1'b0;
    end else begin
      quiet       <= ~busy;
      written     <= ~start & (written | (write_done & wr_last) | (settled_early & s3_last));
      entry_error <= s3_valid & s3_foreign;
    end
  end

  assign idle = quiet & ~kept_open;

endmodule
