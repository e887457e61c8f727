// Fence table

module sdh_fence #(
    parameter int FENCE_DEPTH = 32
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        fn_alloc_valid,
    input  logic [33:0] fn_alloc_addr,
    input  logic        fn_retire_valid,
    input  logic [33:0] fn_retire_addr,
    output logic        fn_throttle,

    input  logic        fc_valid,
    input  logic [33:0] fc_line,
    output logic        fc_fenced,
    output logic        rt_valid,
    output logic [33:0] rt_line,

    input  logic        hd_valid,
    input  logic [10:0] hd_index,
    output logic        hd_fenced,

    input  logic        inbound_open,
    input  logic        retire_behind,
    input  logic [5:0]  retire_slot,
    input  logic        merged_valid,
    input  logic [5:0]  merged_slot,
    output logic        kw_valid,
    output logic [33:0] kw_line,
    input  logic        kw_take,
    output logic        kept_any,

    output logic        empty,
    output logic [5:0]  count,
    output logic        overflow,
    output logic        retire_miss
);

  localparam int ENTRIES = FENCE_DEPTH + 2;

  localparam logic [1:0] FREE   = 2'd0;
  localparam logic [1:0] ACTIVE = 2'd1;
  localparam logic [1:0] KEPT   = 2'd2;

  // set every bit from the lowest set bit up, in log2 steps
  function automatic logic [ENTRIES-1:0] prefix_or(input logic [ENTRIES-1:0] bits);
    logic [ENTRIES-1:0] result;
    result = bits;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  // compare two lines as a tree of halves, to avoid a ripple through the bits
  function automatic logic line_greater(input logic [33:0] left, input logic [33:0] right);
    logic [63:0] greater;
    logic [63:0] equal;
    greater = {30'd0, left & ~right};
    equal   = {{30{1'b1}}, ~(left ^ right)};
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        greater[k] = greater[2*k+1] | (equal[2*k+1] & greater[2*k]);
        equal[k]   = equal[2*k+1] & equal[2*k];
      end
    end
    return greater[0];
  endfunction

  // port registers
  logic        alloc_valid;
  logic [33:0] alloc_line;
  logic        retire_valid;
  logic [33:0] retire_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_valid  <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      alloc_valid  <= fn_alloc_valid;
      retire_valid <= fn_retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    alloc_line  <= fn_alloc_addr;
    retire_line <= fn_retire_addr;
  end

  // entries, sorted by line, FREE entries on top
  // A KEPT entry that is behind waits for the inbound beat in its slot to
  // merge. The slot holds the newest beat buffered at the retire, which is
  // no older than the last beat of its set buffered before it.
  logic [1:0]         state [ENTRIES];
  logic [33:0]        line [ENTRIES];
  logic [ENTRIES-1:0] behind;
  logic [5:0]         slot [ENTRIES];
  logic [ENTRIES-1:0] occupied;
  logic [ENTRIES-1:0] active;
  logic [ENTRIES-1:0] kept;
  logic [ENTRIES-1:0] ready;

  for (genvar i = 0; i < ENTRIES; i++) begin : decode
    assign occupied[i] = (state[i] != FREE);
    assign active[i]   = (state[i] == ACTIVE);
    assign kept[i]     = (state[i] == KEPT);
    assign ready[i]    = kept[i] & ~behind[i];
  end

  // find the retire, lowest ACTIVE entry of its line
  logic [ENTRIES-1:0] retire_match;
  logic [ENTRIES-1:0] retire_from;
  logic [ENTRIES-1:0] retire_first;
  logic               retire_hit;
  logic               retire_keep;

  for (genvar i = 0; i < ENTRIES; i++) begin : retire_compare
    assign retire_match[i] = retire_valid & active[i] & (line[i] == retire_line);
  end

  assign retire_from   = prefix_or(retire_match);
  assign retire_first  = retire_from & ~(retire_from << 1);
  assign retire_hit    = |retire_match;
  assign retire_keep   = retire_hit & inbound_open;

  assign rt_valid    = retire_hit;
  assign rt_line     = retire_line;
  assign retire_miss = retire_valid & ~retire_hit;

  // hand on the lowest ready KEPT entry
  // Entries are KEPT only while inbound_open is high, and a retire then
  // removes nothing, so a hand-on and a retire never remove in one cycle.
  logic [ENTRIES-1:0] ready_from;
  logic [ENTRIES-1:0] ready_first;
  logic               hand_on;

  assign ready_from  = prefix_or(ready);
  assign ready_first = ready_from & ~(ready_from << 1);
  assign kw_valid    = ready_from[ENTRIES-1] & inbound_open;
  assign hand_on     = kw_valid & kw_take;
  assign kept_any    = |kept;

  always_comb begin
    kw_line = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      kw_line = kw_line | (line[i] & {34{ready_first[i]}});
    end
  end

  // mark the removed entry and every entry above it
  logic [ENTRIES-1:0] remove_from;

  assign remove_from = (retire_from & {ENTRIES{~inbound_open}}) | (ready_from & {ENTRIES{hand_on}});

  // place the allocation above every entry of a lower or equal line
  // The table is judged full before this cycle's removal, so a same-cycle
  // removal never makes room for an allocation.
  logic [ENTRIES-1:0] alloc_below;
  logic               full;
  logic               insert;
  logic [ENTRIES:0]   insert_from;
  logic [ENTRIES:0]   insert_at;

  for (genvar i = 0; i < ENTRIES; i++) begin : alloc_compare
    assign alloc_below[i] = occupied[i] & ~line_greater(line[i], alloc_line);
  end

  assign full        = occupied[ENTRIES-1];
  assign insert      = alloc_valid & ~full;
  assign overflow    = alloc_valid & full;
  assign insert_from = {insert, ~alloc_below & {ENTRIES{insert}}};
  assign insert_at   = insert_from & ~(insert_from << 1);

  // choose each entry's source
  // Inserting at or below the removal shifts up the entries between both,
  // inserting above it shifts them down and places the line one lower.
  logic [ENTRIES-1:0] take_new;
  logic [ENTRIES-1:0] take_lower;
  logic [ENTRIES-1:0] take_upper;
  logic [ENTRIES-1:0] move;

  assign take_new   = (insert_at[ENTRIES-1:0] & ~(remove_from << 1)) | (insert_at[ENTRIES:1] & remove_from);
  assign take_lower = (insert_from[ENTRIES-1:0] << 1) & ~(remove_from << 1);
  assign take_upper = remove_from & ~insert_from[ENTRIES:1];
  assign move       = take_new | take_lower | take_upper;

  // apply the state changes before the shift
  // A kept entry is behind only while a beat is still buffered, so a beat
  // that merges in the cycle of the retire leaves it ready. An entry of the
  // same set that is still behind takes the new entry's slot, so that both
  // are handed on together, lowest line first.
  logic [1:0]         state_changed [ENTRIES];
  logic               behind_changed [ENTRIES];
  logic [5:0]         slot_changed [ENTRIES];
  logic [ENTRIES-1:0] set_behind;
  logic               keep_behind;

  for (genvar i = 0; i < ENTRIES; i++) begin : same_set
    assign set_behind[i] = retire_keep & kept[i] & behind[i] & (line[i][10:0] == retire_line[10:0]);
  end

  assign keep_behind = (retire_behind | (|set_behind)) & ~(merged_valid & (merged_slot == retire_slot));

  for (genvar i = 0; i < ENTRIES; i++) begin : change
    logic keep_here;
    logic restart;

    assign keep_here         = retire_keep & retire_first[i];
    assign restart           = keep_here | set_behind[i];
    assign state_changed[i]  = keep_here ? KEPT : state[i];
    assign behind_changed[i] = restart ? keep_behind : (behind[i] & ~(merged_valid & (slot[i] == merged_slot)));
    assign slot_changed[i]   = restart ? retire_slot : slot[i];
  end

  // shift states and lines
  logic [1:0]         state_next [ENTRIES];
  logic [ENTRIES-1:0] occupied_next;

  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic [1:0]  state_lower;
    logic [1:0]  state_upper;
    logic [33:0] line_lower;
    logic [33:0] line_upper;
    logic        behind_lower;
    logic        behind_upper;
    logic [5:0]  slot_lower;
    logic [5:0]  slot_upper;
    logic        line_clk;
    logic [33:0] held_line;
    logic        slot_clk;
    logic [5:0]  held_slot;

    if (i == 0) begin : bottom
      assign state_lower  = FREE;
      assign line_lower   = '0;
      assign behind_lower = 1'b0;
      assign slot_lower   = '0;
    end else begin : middle_low
      assign state_lower  = state_changed[i-1];
      assign line_lower   = line[i-1];
      assign behind_lower = behind_changed[i-1];
      assign slot_lower   = slot_changed[i-1];
    end

    if (i == ENTRIES - 1) begin : top
      assign state_upper  = FREE;
      assign line_upper   = '0;
      assign behind_upper = 1'b0;
      assign slot_upper   = '0;
    end else begin : middle_high
      assign state_upper  = state_changed[i+1];
      assign line_upper   = line[i+1];
      assign behind_upper = behind_changed[i+1];
      assign slot_upper   = slot_changed[i+1];
    end

    assign state_next[i] = ({2{take_new[i]}} & ACTIVE) |
                           ({2{take_lower[i]}} & state_lower) |
                           ({2{take_upper[i]}} & state_upper) |
                           ({2{~move[i]}} & state_changed[i]);

    assign occupied_next[i] = (state_next[i] != FREE);

    always_ff @(posedge clk) begin
      if (rst) begin
        state[i]  <= FREE;
        behind[i] <= 1'b0;
      end else begin
        state[i]  <= state_next[i];
        behind[i] <= (take_lower[i] & behind_lower) |
                     (take_upper[i] & behind_upper) |
                     (~move[i] & behind_changed[i]);
      end
    end

    sdh_clock_gate u_slot_gate (
        .clk         (clk),
        .enable      (move[i] | retire_keep),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      held_slot <= ({6{take_lower[i]}} & slot_lower) |
                   ({6{take_upper[i]}} & slot_upper) |
                   ({6{~move[i]}} & slot_changed[i]);
    end

    assign slot[i] = held_slot;

    sdh_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (move[i]),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      held_line <= ({34{take_new[i]}} & alloc_line) |
                   ({34{take_lower[i]}} & line_lower) |
                   ({34{take_upper[i]}} & line_upper);
    end

    assign line[i] = held_line;
  end

  // check the lookup in its cycle 1
  // The entry that this cycle's retire takes out no longer fences.
  logic [ENTRIES-1:0] lookup_match;

  for (genvar i = 0; i < ENTRIES; i++) begin : lookup_compare
    assign lookup_match[i] = active[i] & ~retire_first[i] & (line[i] == fc_line);
  end

  assign fc_fenced = fc_valid & (|lookup_match);

  // check the merge head's set
  logic [ENTRIES-1:0] head_match;
  logic               head_alloc;

  for (genvar i = 0; i < ENTRIES; i++) begin : head_compare
    assign head_match[i] = active[i] & (line[i][10:0] == hd_index);
  end

  assign head_alloc = alloc_valid & (alloc_line[10:0] == hd_index);
  assign hd_fenced  = hd_valid & ((|head_match) | head_alloc);

  // count the occupied entries from the top of the thermometer
  logic [5:0] occupancy;

  always_comb begin
    occupancy = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (i == ENTRIES - 1)
        occupancy = occupancy | (occupied[i] ? 6'(ENTRIES) : 6'd0);
      else
        occupancy = occupancy | ((occupied[i] & ~occupied[i+1]) ? 6'(i + 1) : 6'd0);
    end
  end

  assign count = occupancy + {5'd0, alloc_valid};
  assign empty = ~occupied[0] & ~alloc_valid;

  // throttle on the entries held after this cycle
  // The entries are a thermometer, so the entry at FENCE_DEPTH - 1 tells
  // whether FENCE_DEPTH or more are held. The register is preset, so that
  // the port stays high in the first cycle after the reset.
  logic throttle;

  always_ff @(posedge clk) begin
    if (rst)
      throttle <= 1'b1;
    else
      throttle <= occupied_next[FENCE_DEPTH-1];
  end

  assign fn_throttle = throttle | rst;

endmodule
