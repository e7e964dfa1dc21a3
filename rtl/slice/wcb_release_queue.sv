// ============================================================================
// wcb_release_queue.sv  Release snapshots and in-order done pulses
// ============================================================================

module wcb_release_queue #(
  parameter int ENTRIES = 32,
  parameter int SLOTS   = 4
) (
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    release_valid,
  input  logic [3:0]              release_scope,

  input  logic [ENTRIES-1:0]      entry_valid,
  input  logic [ENTRIES-1:0][3:0] entry_scope,
  input  logic [ENTRIES-1:0]      retiring,
  input  logic                    store_valid,
  input  logic [3:0]              store_scope,
  input  logic [ENTRIES-1:0]      allocated_entry,

  output logic [ENTRIES-1:0]      snapshot,
  output logic                    snapshot_store,
  output logic                    release_done,
  output logic [ENTRIES-1:0]      release_head,
  output logic [ENTRIES-1:0]      release_named
);

  logic [ENTRIES-1:0] scope_match;
  logic [SLOTS-1:0]   write_slot;
  logic [SLOTS-1:0]   head_slot;
  logic [SLOTS-1:0]   slot_write;
  logic [SLOTS-1:0]   slot_empty;
  logic               finish;
  logic [ENTRIES-1:0] head_mask;
  logic [ENTRIES-1:0] any_mask;

  logic [ENTRIES-1:0] slot_mask [SLOTS];

  // --------------------------------------------------------------------------
  // Snapshot
  // --------------------------------------------------------------------------

  // The store in its cycle 1 is covered through the open entry it merges
  // into, which already has this scope, or through the entry it allocates,
  // which joins the snapshot one cycle later from allocated_entry.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_scope
    assign scope_match[e] = (entry_scope[e] == release_scope);
  end

  assign snapshot       = entry_valid & ~retiring & scope_match & {ENTRIES{release_valid}};
  assign snapshot_store = release_valid & store_valid & (store_scope == release_scope);

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------

  assign slot_write = write_slot & {SLOTS{release_valid}};

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic               valid;
    logic               joining;
    logic [ENTRIES-1:0] mask;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid   <= 1'b0;
        joining <= 1'b0;
        mask    <= '0;
      end else if (slot_write[s]) begin
        valid   <= 1'b1;
        joining <= snapshot_store;
        mask    <= snapshot;
      end else begin
        valid   <= valid & ~(finish & head_slot[s]);
        joining <= 1'b0;
        mask    <= (mask & ~retiring) | (allocated_entry & {ENTRIES{joining}});
      end
    end

    assign slot_empty[s] = valid & ~joining & ~|(mask & ~retiring);
    assign slot_mask[s]  = mask;
  end

  assign finish = |(head_slot & slot_empty);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot   <= {{(SLOTS-1){1'b0}}, 1'b1};
      head_slot    <= {{(SLOTS-1){1'b0}}, 1'b1};
      release_done <= 1'b0;
    end else begin
      if (release_valid) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (finish) begin
        head_slot <= {head_slot[SLOTS-2:0], head_slot[SLOTS-1]};
      end
      release_done <= finish;
    end
  end

  // --------------------------------------------------------------------------
  // Names
  // --------------------------------------------------------------------------

  // Names are registered, so the drain choice sees them a cycle late. They
  // only qualify and rank entries, and the ordering rules do not use them.
  always_comb begin
    head_mask = '0;
    any_mask  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      head_mask = head_mask | (slot_mask[s] & {ENTRIES{head_slot[s]}});
      any_mask  = any_mask  | slot_mask[s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      release_head  <= '0;
      release_named <= '0;
    end else begin
      release_head  <= head_mask & ~retiring;
      release_named <= any_mask & ~retiring;
    end
  end

endmodule
