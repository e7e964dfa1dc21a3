// ============================================================================
// wcb_drain_select.sv  Drain eligibility, priority and oldest-first choice
// ============================================================================

module wcb_drain_select #(
  parameter int ENTRIES = 32
) (
  input  logic                            select_allowed,
  input  logic [ENTRIES-1:0]              entry_valid,
  input  logic [ENTRIES-1:0]              entry_closed,
  input  logic [ENTRIES-1:0]              entry_draining,
  input  logic [ENTRIES-1:0]              entry_complete,
  input  logic [ENTRIES-1:0]              entry_blocked,
  input  logic                            fill_high,
  input  logic [ENTRIES-1:0]              release_class,
  input  logic [ENTRIES-1:0]              release_named,
  input  logic [ENTRIES-1:0]              probe_named,
  input  logic [ENTRIES-1:0][ENTRIES-1:0] older,

  output logic                            select_valid,
  output logic [ENTRIES-1:0]              select_entry
);

  logic [ENTRIES-1:0] eligible;
  logic [ENTRIES-1:0] selectable;
  logic [ENTRIES-1:0] release_first;
  logic [ENTRIES-1:0] probe_first;
  logic [ENTRIES-1:0] candidates;
  logic [ENTRIES-1:0] oldest;

  // Eligibility
  // Every entry behind a younger one of its region is closed, so a name on
  // the younger entry needs no separate term here.
  assign eligible   = entry_valid & ~entry_draining
                    & (entry_closed | entry_complete | {ENTRIES{fill_high}} | release_named | probe_named);
  assign selectable = eligible & ~entry_blocked;

  // Priority classes
  assign release_first = selectable & release_class;
  assign probe_first   = selectable & probe_named;
  assign candidates    = (|release_first) ? release_first
                       : (|probe_first)   ? probe_first
                       : selectable;

  // Oldest candidate
  // The read control's room gates only the result, to keep it off the
  // long path through the classes and the age matrix.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_oldest
    assign oldest[e] = candidates[e] & ~|(candidates & older[e]);
  end

  assign select_entry = oldest & {ENTRIES{select_allowed}};
  assign select_valid = (|candidates) & select_allowed;

endmodule
