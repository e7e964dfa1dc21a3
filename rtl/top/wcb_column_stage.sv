// ============================================================================
// wcb_column_stage.sv  Mid-column broadcast and far-slice return registers
// ============================================================================

module wcb_column_stage #(
  parameter int SLICES = 4
) (
  input  logic                  clk,
  input  logic                  reset_sync,
  input  logic                  mbist_sync,

  // Broadcast to every slice
  input  logic                  release_valid_in,
  input  logic [3:0]            release_scope_in,
  input  logic                  mbist_start_in,
  output logic                  release_valid_out,
  output logic [3:0]            release_scope_out,
  output logic                  mbist_start_out,

  // Returns of the far slices
  input  logic [SLICES-1:0]     release_done_in,
  input  logic [SLICES-1:0]     event_alloc_in,
  input  logic [SLICES-1:0]     event_merge_in,
  input  logic [SLICES-1:0]     event_retire_in,
  input  logic [SLICES-1:0]     event_beat_in,
  input  logic [SLICES-1:0]     mbist_done_in,
  input  logic [9*SLICES-1:0]   mbist_fail_in,
  output logic [SLICES-1:0]     release_done_out,
  output logic [SLICES-1:0]     event_alloc_out,
  output logic [SLICES-1:0]     event_merge_out,
  output logic [SLICES-1:0]     event_retire_out,
  output logic [SLICES-1:0]     event_beat_out,
  output logic [SLICES-1:0]     mbist_done_out,
  output logic [9*SLICES-1:0]   mbist_fail_out
);

  logic reset_q;
  logic mbist_q;
  logic hold;

  // --------------------------------------------------------------------------
  // Local hold registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_sync) begin
      reset_q <= 1'b1;
      mbist_q <= 1'b0;
    end else begin
      reset_q <= 1'b0;
      mbist_q <= mbist_sync;
    end
  end

  assign hold = reset_q | mbist_q;

  // --------------------------------------------------------------------------
  // Functional stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (hold) begin
      release_valid_out <= 1'b0;
      release_scope_out <= 4'd0;
      release_done_out  <= '0;
      event_alloc_out   <= '0;
      event_merge_out   <= '0;
      event_retire_out  <= '0;
      event_beat_out    <= '0;
    end else begin
      release_valid_out <= release_valid_in;
      release_scope_out <= release_scope_in;
      release_done_out  <= release_done_in;
      event_alloc_out   <= event_alloc_in;
      event_merge_out   <= event_merge_in;
      event_retire_out  <= event_retire_in;
      event_beat_out    <= event_beat_in;
    end
  end

  // --------------------------------------------------------------------------
  // BIST stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset_q) begin
      mbist_start_out <= 1'b0;
      mbist_done_out  <= '0;
      mbist_fail_out  <= '0;
    end else begin
      mbist_start_out <= mbist_start_in;
      mbist_done_out  <= mbist_done_in;
      mbist_fail_out  <= mbist_fail_in;
    end
  end

endmodule
