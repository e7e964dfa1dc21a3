// ============================================================================
// wcb_region_table.sv  Region match table, allocation and entry state
// ============================================================================

module wcb_region_table #(
  parameter int ENTRIES     = 32,
  parameter int PROBE_SLOTS = 4
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  input  logic                            store_valid,
  input  logic [31:0]                     store_tag,
  input  logic [1:0]                      store_line,
  input  logic [3:0]                      store_scope,
  input  logic [63:0]                     store_be,
  output logic                            space_next,
  output logic                            write_valid,
  output logic [6:0]                      write_row,
  output logic                            write_first,
  output logic [ENTRIES-1:0]              allocated_entry,
  output logic                            alloc_event,
  output logic                            merge_event,

  input  logic                            probe_valid,
  input  logic [31:0]                     probe_tag,
  output logic [ENTRIES-1:0]              probe_mask,
  output logic                            probe_with_store,

  input  logic [PROBE_SLOTS-1:0]          slot_valid,
  input  logic [PROBE_SLOTS-1:0][31:0]    slot_tag,
  input  logic [PROBE_SLOTS-1:0]          slot_done,

  input  logic [ENTRIES-1:0]              release_close,
  input  logic                            release_store,
  input  logic [ENTRIES-1:0]              release_head,
  input  logic                            release_advance,

  input  logic                            retire_valid,
  input  logic [4:0]                      retire_index,
  input  logic [ENTRIES-1:0]              retiring,

  input  logic [ENTRIES-1:0]              select_entry,

  output logic [ENTRIES-1:0]              entry_valid,
  output logic [ENTRIES-1:0]              entry_closed,
  output logic [ENTRIES-1:0]              entry_draining,
  output logic [ENTRIES-1:0]              entry_complete,
  output logic [ENTRIES-1:0]              entry_blocked,
  output logic [ENTRIES-1:0]              head_region,
  output logic [ENTRIES-1:0][31:0]        entry_tag,
  output logic [ENTRIES-1:0][3:0]         entry_scope,
  output logic [4*ENTRIES-1:0]            line_written,
  output logic [ENTRIES-1:0][ENTRIES-1:0] older,
  output logic                            fill_high
);

  logic [ENTRIES-1:0]     store_hit;
  logic [ENTRIES-1:0]     probe_hit;
  logic [ENTRIES-1:0]     scope_match;
  logic [ENTRIES-1:0]     written_line;
  logic [ENTRIES-1:0]     tail_hit;
  logic [ENTRIES-1:0]     allocate_entry;
  logic [ENTRIES-1:0]     merge_entry;
  logic [ENTRIES-1:0]     close_tail;
  logic [ENTRIES-1:0]     entry_tail;
  logic [ENTRIES-1:0]     entry_waiting;
  logic [ENTRIES-1:0]     entry_barred;
  logic [ENTRIES-1:0]     entry_walked;
  logic [ENTRIES-1:0]     walk_pending;
  logic [ENTRIES-1:0]     walk_choice;
  logic [ENTRIES-1:0]     walk_entry;
  logic [ENTRIES-1:0]     walk_mark;
  logic [4:0]             walk_predecessor;
  logic [4:0]             entry_predecessor [ENTRIES];

  logic                   merge;
  logic                   allocate;
  logic                   tail_exists;
  logic [4:0]             tail_index;
  logic [3:0]             line_select;
  logic                   line_full;
  logic                   same_region;
  logic [PROBE_SLOTS-1:0] bar_set;

  logic [ENTRIES-1:0]     pick_entry;
  logic [4:0]             pick_index;
  logic [ENTRIES-1:0]     free_entries;
  logic [ENTRIES-1:0]     free_after;
  logic [ENTRIES-1:0]     pick_after;
  logic [ENTRIES-1:0]     pick_stay;
  logic [4:0]             pick_after_index;
  logic [4:0]             pick_stay_index;

  logic [5:0]             occupancy;
  logic [5:0]             occupancy_next;
  logic [6:0]             capacity;

  // --------------------------------------------------------------------------
  // One-hot functions
  // --------------------------------------------------------------------------

  function automatic logic [ENTRIES-1:0] lowest_one(logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < ENTRIES; i++) begin
      below[i] = below[i-1] | vector[i-1];
    end
    return vector & ~below;
  endfunction

  function automatic logic [4:0] encode(logic [ENTRIES-1:0] vector);
    logic [4:0] index;
    index = 5'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      index = index | (vector[i] ? i[4:0] : 5'd0);
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Store and probe match
  // --------------------------------------------------------------------------

  assign line_select = 4'b0001 << store_line;
  assign line_full   = &store_be;
  assign same_region = store_valid & (store_tag == probe_tag);

  for (genvar e = 0; e < ENTRIES; e++) begin : g_match
    assign store_hit[e]    = entry_valid[e] & ~retiring[e] & (entry_tag[e] == store_tag);
    assign probe_hit[e]    = entry_valid[e] & ~retiring[e] & (entry_tag[e] == probe_tag);
    assign scope_match[e]  = (entry_scope[e] == store_scope);
    assign written_line[e] = |(line_written[4*e +: 4] & line_select);
  end

  // The tail is the youngest entry of the region, and only it may be open
  assign tail_hit    = store_hit & entry_tail;
  assign tail_exists = |tail_hit;
  assign tail_index  = encode(tail_hit);
  assign merge       = store_valid & |(tail_hit & ~entry_closed & scope_match);
  assign allocate    = store_valid & ~merge;

  assign allocate_entry = pick_entry & {ENTRIES{allocate}};
  assign merge_entry    = tail_hit & {ENTRIES{merge}};
  assign close_tail     = tail_hit & {ENTRIES{allocate}};

  assign write_valid = store_valid;
  assign write_row   = {allocate ? pick_index : tail_index, store_line};
  assign write_first = allocate | ~|(tail_hit & written_line);

  // The store of the same cycle is ordered ahead of the probe. An entry it
  // allocates joins the probe's mask a cycle later, from allocated_entry,
  // which keeps the late allocate decision off the mask flops.
  assign probe_mask       = probe_hit & {ENTRIES{probe_valid}};
  assign probe_with_store = probe_valid & same_region;

  for (genvar s = 0; s < PROBE_SLOTS; s++) begin : g_bar
    assign bar_set[s] = slot_valid[s] & (slot_tag[s] == store_tag);
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic                   entry_clk;
    logic                   valid;
    logic                   closed;
    logic                   draining;
    logic                   tail;
    logic                   waiting;
    logic                   ahead;
    logic                   walked;
    logic [PROBE_SLOTS-1:0] bar;
    logic [3:0]             written;
    logic [3:0]             full;
    logic [4:0]             predecessor;
    logic [31:0]            tag;
    logic [3:0]             scope;

    // Tag, scope and line flags
    // A merge rewrites the tag and scope with equal values, so one gate
    // serves both the allocation and the merge. A merge never meets the
    // picked free entry, so the pick flop tells the two apart and the late
    // allocate decision stays off these flops.
    wcb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (allocate_entry[e] | merge_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      tag     <= store_tag;
      scope   <= store_scope;
      written <= (written & {4{~pick_entry[e]}}) | line_select;
      full    <= (full & {4{~pick_entry[e]}}) | (line_select & {4{line_full}});
    end

    // State
    // The picked free entry takes the values of a new entry in every cycle,
    // and they count only once valid is set. So the late allocate decision
    // reaches the valid flop alone.
    always_ff @(posedge clk) begin
      if (reset) begin
        valid <= 1'b0;
      end else begin
        valid <= allocate_entry[e] | (valid & ~retiring[e]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        closed   <= 1'b0;
        draining <= 1'b0;
        tail     <= 1'b0;
        waiting  <= 1'b0;
        bar      <= '0;
      end else if (pick_entry[e]) begin
        closed   <= probe_with_store | release_store;
        draining <= 1'b0;
        tail     <= 1'b1;
        waiting  <= tail_exists;
        bar      <= bar_set;
      end else begin
        closed   <= closed | select_entry[e] | (probe_valid & probe_hit[e]) | release_close[e] | close_tail[e];
        draining <= draining | select_entry[e];
        tail     <= tail & ~close_tail[e];
        waiting  <= waiting & ~(retire_valid & (predecessor == retire_index));
        bar      <= bar & ~slot_done;
      end
    end

    // Head region class
    always_ff @(posedge clk) begin
      if (reset | pick_entry[e] | release_advance) begin
        ahead  <= 1'b0;
        walked <= 1'b0;
      end else begin
        ahead  <= (ahead | walk_mark[e]) & valid & ~retiring[e];
        walked <= walked | walk_choice[e];
      end
    end

    // Predecessor link
    always_ff @(posedge clk) begin
      if (pick_entry[e]) begin
        predecessor <= tail_index;
      end
    end

    assign entry_valid[e]          = valid;
    assign entry_tag[e]            = tag;
    assign entry_scope[e]          = scope;
    assign entry_closed[e]         = closed;
    assign entry_draining[e]       = draining;
    assign entry_tail[e]           = tail;
    assign entry_waiting[e]        = waiting;
    assign entry_barred[e]         = |bar;
    assign head_region[e]          = ahead;
    assign entry_walked[e]         = walked;
    assign entry_predecessor[e]    = predecessor;
    assign entry_complete[e]       = &full;
    assign line_written[4*e +: 4]  = written;
  end

  assign entry_blocked = entry_waiting | entry_barred;

  // --------------------------------------------------------------------------
  // Head release regions
  // --------------------------------------------------------------------------

  // Entries ahead of a named entry in its region join the head release's
  // class. One waiting member is followed to its predecessor per cycle, in
  // two register stages, which costs far fewer cells than a link lookup for
  // every entry.
  assign walk_pending = (release_head | head_region) & entry_waiting & ~entry_walked;
  assign walk_choice  = lowest_one(walk_pending);

  always_ff @(posedge clk) begin
    if (reset | release_advance) begin
      walk_entry <= '0;
    end else begin
      walk_entry <= walk_choice;
    end
  end

  always_comb begin
    walk_predecessor = 5'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      walk_predecessor = walk_predecessor | (entry_predecessor[e] & {5{walk_entry[e]}});
    end
    for (int e = 0; e < ENTRIES; e++) begin
      walk_mark[e] = (|walk_entry) & (walk_predecessor == e[4:0]);
    end
  end

  // --------------------------------------------------------------------------
  // Age matrix
  // --------------------------------------------------------------------------

  // The matrix takes each allocation a cycle late, in allocation order
  always_ff @(posedge clk) begin
    if (reset) begin
      allocated_entry <= '0;
    end else begin
      allocated_entry <= allocate_entry;
    end
  end

  wcb_age_matrix #(
    .ENTRIES (ENTRIES)
  ) u_age_matrix (
    .clk      (clk),
    .allocate (allocated_entry),
    .older    (older)
  );

  // --------------------------------------------------------------------------
  // Next free entry
  // --------------------------------------------------------------------------

  // Both choices come from flops, so the late allocate decision only selects.
  // The entry retiring this cycle is free at its end and is taken only when
  // no other entry is free, which keeps the retire event off the search.
  assign free_entries     = ~entry_valid;
  assign free_after       = free_entries & ~pick_entry;
  assign pick_after       = (|free_after)   ? lowest_one(free_after)           : retiring;
  assign pick_stay        = (|free_entries) ? lowest_one(free_entries)         : retiring;
  assign pick_after_index = (|free_after)   ? encode(lowest_one(free_after))   : retire_index;
  assign pick_stay_index  = (|free_entries) ? encode(lowest_one(free_entries)) : retire_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_entry <= '0;
      pick_index <= 5'd0;
    end else begin
      pick_entry <= allocate ? pick_after : pick_stay;
      pick_index <= allocate ? pick_after_index : pick_stay_index;
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy and store ready
  // --------------------------------------------------------------------------

  // Two entries must stay free after this cycle's allocation, one for the
  // store now entering the ingress register and one for the next.
  assign capacity       = 7'(ENTRIES) + {6'd0, retire_valid};
  assign occupancy_next = occupancy + {5'd0, allocate} - {5'd0, retire_valid};
  assign space_next     = allocate ? ({1'b0, occupancy} + 7'd3 <= capacity)
                                   : ({1'b0, occupancy} + 7'd2 <= capacity);

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy   <= 6'd0;
      fill_high   <= 1'b0;
      alloc_event <= 1'b0;
      merge_event <= 1'b0;
    end else begin
      occupancy   <= occupancy_next;
      fill_high   <= (occupancy >= 6'(ENTRIES - 4));
      alloc_event <= allocate;
      merge_event <= merge;
    end
  end

endmodule
