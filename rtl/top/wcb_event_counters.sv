// ============================================================================
// wcb_event_counters.sv  Occupancy, merge and drain counters per slice
// ============================================================================

module wcb_event_counters #(
  parameter int SLICES = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 count_enable,
  input  logic                 clear,

  input  logic [SLICES-1:0]    event_alloc,
  input  logic [SLICES-1:0]    event_merge,
  input  logic [SLICES-1:0]    event_retire,
  input  logic [SLICES-1:0]    event_beat,

  output logic [32*SLICES-1:0] occupancy,
  output logic [32*SLICES-1:0] merge_count,
  output logic [32*SLICES-1:0] drain_count
);

  logic [SLICES-1:0] alloc_event;
  logic [SLICES-1:0] merge_event;
  logic [SLICES-1:0] retire_event;
  logic [SLICES-1:0] beat_event;
  logic              clear_count;

  // --------------------------------------------------------------------------
  // Event registers, strip end
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_count  <= 1'b1;
      alloc_event  <= '0;
      merge_event  <= '0;
      retire_event <= '0;
      beat_event   <= '0;
    end else begin
      clear_count  <= clear;
      alloc_event  <= event_alloc;
      merge_event  <= event_merge & {SLICES{count_enable}};
      retire_event <= event_retire;
      beat_event   <= event_beat & {SLICES{count_enable}};
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    wcb_counter u_occupancy (
      .clk       (clk),
      .clear     (reset),
      .increment (alloc_event[s]),
      .decrement (retire_event[s]),
      .value     (occupancy[32*s +: 32])
    );

    wcb_counter u_merge (
      .clk       (clk),
      .clear     (clear_count),
      .increment (merge_event[s]),
      .decrement (1'b0),
      .value     (merge_count[32*s +: 32])
    );

    wcb_counter u_drain (
      .clk       (clk),
      .clear     (clear_count),
      .increment (beat_event[s]),
      .decrement (1'b0),
      .value     (drain_count[32*s +: 32])
    );
  end

endmodule
