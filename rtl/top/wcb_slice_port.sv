// ============================================================================
// wcb_slice_port.sv  Per-slice hold, port gates and channel registers
// ============================================================================

module wcb_slice_port (
  input  logic       clk,
  input  logic       reset_sync,
  input  logic       mbist_sync,
  input  logic       test_mode,

  // Pins of the slice's interfaces
  input  logic       pin_store_valid,
  output logic       pin_store_ready,
  input  logic       pin_probe_in_valid,
  output logic       pin_probe_in_ready,
  output logic       pin_drain_valid,
  input  logic       pin_drain_ready,
  output logic       pin_probe_out_valid,
  input  logic       pin_probe_out_ready,

  // Column side
  input  logic       release_valid,
  input  logic [3:0] release_scope,
  output logic       release_done,
  output logic       event_alloc,
  output logic       event_merge,
  output logic       event_retire,
  output logic       event_beat,
  input  logic       mbist_start,
  output logic       mbist_done,
  output logic [8:0] mbist_fail,

  // Slice side
  output logic       slice_rst_core_n,
  output logic       slice_mbist_mode,
  output logic       slice_store_valid,
  input  logic       slice_store_ready,
  output logic       slice_probe_in_valid,
  input  logic       slice_probe_in_ready,
  input  logic       slice_drain_valid,
  output logic       slice_drain_ready,
  input  logic       slice_probe_out_valid,
  output logic       slice_probe_out_ready,
  output logic       slice_release_valid,
  output logic [3:0] slice_release_scope,
  input  logic       slice_release_done,
  input  logic       slice_event_alloc,
  input  logic       slice_event_merge,
  input  logic       slice_event_retire,
  input  logic       slice_event_beat,
  output logic       slice_mbist_start,
  input  logic       slice_mbist_done,
  input  logic [8:0] slice_mbist_fail
);

  logic hold;
  logic hold_q;
  logic reset_q;
  logic reset_delayed;
  logic mbist_q;
  logic open;

  // --------------------------------------------------------------------------
  // Hold registers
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

  assign hold             = reset_q | mbist_q;
  assign slice_rst_core_n = ~reset_q;
  assign slice_mbist_mode = mbist_q;

  // The slice registers its reset and BIST inputs once more, so its logic
  // leaves reset one edge after hold falls. The gates stay shut for that
  // edge too, even after a hold of a single cycle.
  always_ff @(posedge clk) begin
    if (reset_sync) begin
      hold_q <= 1'b1;
    end else begin
      hold_q <= hold;
    end
  end

  always_ff @(posedge clk) begin
    reset_delayed <= reset_q;
  end

  // --------------------------------------------------------------------------
  // Port gates
  // --------------------------------------------------------------------------

  assign open = ~(hold | hold_q | test_mode);

  assign slice_store_valid     = pin_store_valid & open;
  assign pin_store_ready       = slice_store_ready & open;
  assign slice_probe_in_valid  = pin_probe_in_valid & open;
  assign pin_probe_in_ready    = slice_probe_in_ready & open;
  assign pin_drain_valid       = slice_drain_valid & open;
  assign slice_drain_ready     = pin_drain_ready & open;
  assign pin_probe_out_valid   = slice_probe_out_valid & open;
  assign slice_probe_out_ready = pin_probe_out_ready & open;

  // --------------------------------------------------------------------------
  // Release and event registers
  // --------------------------------------------------------------------------

  // The slice still emits done and event pulses of the lost state in the
  // edge that follows hold, so these registers drop them on hold_q too.
  always_ff @(posedge clk) begin
    if (hold | hold_q) begin
      slice_release_valid <= 1'b0;
      slice_release_scope <= 4'd0;
      release_done        <= 1'b0;
      event_alloc         <= 1'b0;
      event_merge         <= 1'b0;
      event_retire        <= 1'b0;
      event_beat          <= 1'b0;
    end else begin
      slice_release_valid <= release_valid;
      slice_release_scope <= release_scope;
      release_done        <= slice_release_done;
      event_alloc         <= slice_event_alloc;
      event_merge         <= slice_event_merge;
      event_retire        <= slice_event_retire;
      event_beat          <= slice_event_beat;
    end
  end

  // --------------------------------------------------------------------------
  // BIST registers
  // --------------------------------------------------------------------------

  // The March engine resets one edge after reset_q, so its results are
  // dropped for that edge as well.
  always_ff @(posedge clk) begin
    if (reset_q | reset_delayed) begin
      slice_mbist_start <= 1'b0;
      mbist_done        <= 1'b0;
      mbist_fail        <= 9'd0;
    end else begin
      slice_mbist_start <= mbist_start;
      mbist_done        <= slice_mbist_done;
      mbist_fail        <= slice_mbist_fail;
    end
  end

endmodule
