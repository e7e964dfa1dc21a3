// ============================================================================
// wcb_slice.sv  Write coalescing slice partition
// ============================================================================

module wcb_slice #(
  parameter  int ENTRIES     = 30,
  localparam int SCAN_CHAINS = 24
) (
  input  logic                   clk_core,
  input  logic                   rst_core_n,

  input  logic                   store_valid,
  output logic                   store_ready,
  input  logic [39:0]            store_addr,
  input  logic [511:0]           store_data,
  input  logic [63:0]            store_be,
  input  logic [3:0]             store_scope,

  input  logic                   probe_in_valid,
  output logic                   probe_in_ready,
  input  logic [39:0]            probe_in_addr,
  input  logic [15:0]            probe_in_tag,

  output logic                   drain_valid,
  input  logic                   drain_ready,
  output logic [39:0]            drain_addr,
  output logic [511:0]           drain_data,
  output logic [63:0]            drain_be,
  output logic [3:0]             drain_scope,

  output logic                   probe_out_valid,
  input  logic                   probe_out_ready,
  output logic [39:0]            probe_out_addr,
  output logic [15:0]            probe_out_tag,

  input  logic                   release_valid,
  input  logic [3:0]             release_scope,
  output logic                   release_done,

  output logic                   event_alloc,
  output logic                   event_merge,
  output logic                   event_retire,
  output logic                   event_beat,

  input  logic                   mbist_mode,
  input  logic                   mbist_start,
  output logic                   mbist_done,
  output logic [8:0]             mbist_fail,

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int PROBE_SLOTS   = 4;
  localparam int RELEASE_SLOTS = 4;

  // --------------------------------------------------------------------------
  // Reset and mode registers
  // --------------------------------------------------------------------------

  logic core_run;
  logic mbist_mode_hold;
  logic mbist_start_pulse;
  logic reset;
  logic bist_reset;

  always_ff @(posedge clk_core) begin
    core_run        <= rst_core_n;
    mbist_mode_hold <= mbist_mode;
  end

  assign bist_reset = ~core_run;
  assign reset      = ~core_run | mbist_mode_hold;

  always_ff @(posedge clk_core) begin
    if (bist_reset) begin
      mbist_start_pulse <= 1'b0;
    end else begin
      mbist_start_pulse <= mbist_start;
    end
  end

  // --------------------------------------------------------------------------
  // Release input register
  // --------------------------------------------------------------------------

  logic       release_pulse;
  logic [3:0] release_pulse_scope;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      release_pulse <= 1'b0;
    end else begin
      release_pulse <= release_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    release_pulse_scope <= release_scope;
  end

  // --------------------------------------------------------------------------
  // Store ingress
  // --------------------------------------------------------------------------

  logic         space_next;
  logic         ingress_valid;
  logic [31:0]  ingress_tag;
  logic [1:0]   ingress_line;
  logic [511:0] ingress_data;
  logic [63:0]  ingress_be;
  logic [3:0]   ingress_scope;

  wcb_store_ingress u_store_ingress (
    .clk           (clk_core),
    .reset         (reset),
    .scan_en       (scan_en),
    .store_valid   (store_valid),
    .store_ready   (store_ready),
    .store_addr    (store_addr[39:6]),
    .store_data    (store_data),
    .store_be      (store_be),
    .store_scope   (store_scope),
    .space_next    (space_next),
    .ingress_valid (ingress_valid),
    .ingress_tag   (ingress_tag),
    .ingress_line  (ingress_line),
    .ingress_data  (ingress_data),
    .ingress_be    (ingress_be),
    .ingress_scope (ingress_scope)
  );

  // --------------------------------------------------------------------------
  // Probe pass-through
  // --------------------------------------------------------------------------

  logic                         lookup_valid;
  logic [31:0]                  lookup_tag;
  logic [ENTRIES-1:0]           probe_mask;
  logic                         probe_with_store;
  logic [ENTRIES-1:0]           allocated_entry;
  logic [PROBE_SLOTS-1:0]       slot_valid;
  logic [PROBE_SLOTS-1:0][31:0] slot_tag;
  logic [PROBE_SLOTS-1:0]       slot_done;
  logic [ENTRIES-1:0]           probe_named;
  logic [ENTRIES-1:0]           retiring;

  wcb_probe_path #(
    .ENTRIES (ENTRIES),
    .SLOTS   (PROBE_SLOTS)
  ) u_probe_path (
    .clk               (clk_core),
    .reset             (reset),
    .scan_en           (scan_en),
    .probe_in_valid    (probe_in_valid),
    .probe_in_ready    (probe_in_ready),
    .probe_in_addr     (probe_in_addr),
    .probe_in_tag      (probe_in_tag),
    .probe_out_valid   (probe_out_valid),
    .probe_out_ready   (probe_out_ready),
    .probe_out_addr    (probe_out_addr),
    .probe_out_tag     (probe_out_tag),
    .lookup_valid      (lookup_valid),
    .lookup_tag        (lookup_tag),
    .lookup_mask       (probe_mask),
    .lookup_with_store (probe_with_store),
    .allocated_entry   (allocated_entry),
    .retiring          (retiring),
    .slot_valid        (slot_valid),
    .slot_tag          (slot_tag),
    .slot_done         (slot_done),
    .probe_named       (probe_named)
  );

  // --------------------------------------------------------------------------
  // Region table
  // --------------------------------------------------------------------------

  logic                            write_valid;
  logic [6:0]                      write_row;
  logic                            write_first;
  logic [ENTRIES-1:0]              release_close;
  logic                            release_store;
  logic [ENTRIES-1:0]              release_head;
  logic [ENTRIES-1:0]              release_named;
  logic                            retire_valid;
  logic [4:0]                      retire_index;
  logic [ENTRIES-1:0]              select_entry;
  logic [ENTRIES-1:0]              entry_valid;
  logic [ENTRIES-1:0]              entry_closed;
  logic [ENTRIES-1:0]              entry_draining;
  logic [ENTRIES-1:0]              entry_complete;
  logic [ENTRIES-1:0]              entry_blocked;
  logic [ENTRIES-1:0]              head_region;
  logic [ENTRIES-1:0][31:0]        entry_tag;
  logic [ENTRIES-1:0][3:0]         entry_scope;
  logic [4*ENTRIES-1:0]            line_written;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic                            fill_high;

  wcb_region_table #(
    .ENTRIES     (ENTRIES),
    .PROBE_SLOTS (PROBE_SLOTS)
  ) u_region_table (
    .clk              (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .store_valid      (ingress_valid),
    .store_tag        (ingress_tag),
    .store_line       (ingress_line),
    .store_scope      (ingress_scope),
    .store_be         (ingress_be),
    .space_next       (space_next),
    .write_valid      (write_valid),
    .write_row        (write_row),
    .write_first      (write_first),
    .allocated_entry  (allocated_entry),
    .alloc_event      (event_alloc),
    .merge_event      (event_merge),
    .probe_valid      (lookup_valid),
    .probe_tag        (lookup_tag),
    .probe_mask       (probe_mask),
    .probe_with_store (probe_with_store),
    .slot_valid       (slot_valid),
    .slot_tag         (slot_tag),
    .slot_done        (slot_done),
    .release_close    (release_close),
    .release_store    (release_store),
    .release_head     (release_head),
    .release_advance  (release_done),
    .retire_valid     (retire_valid),
    .retire_index     (retire_index),
    .retiring         (retiring),
    .select_entry     (select_entry),
    .entry_valid      (entry_valid),
    .entry_closed     (entry_closed),
    .entry_draining   (entry_draining),
    .entry_complete   (entry_complete),
    .entry_blocked    (entry_blocked),
    .head_region      (head_region),
    .entry_tag        (entry_tag),
    .entry_scope      (entry_scope),
    .line_written     (line_written),
    .older            (older),
    .fill_high        (fill_high)
  );

  // --------------------------------------------------------------------------
  // Release queue
  // --------------------------------------------------------------------------

  wcb_release_queue #(
    .ENTRIES (ENTRIES),
    .SLOTS   (RELEASE_SLOTS)
  ) u_release_queue (
    .clk             (clk_core),
    .reset           (reset),
    .release_valid   (release_pulse),
    .release_scope   (release_pulse_scope),
    .entry_valid     (entry_valid),
    .entry_scope     (entry_scope),
    .retiring        (retiring),
    .store_valid     (ingress_valid),
    .store_scope     (ingress_scope),
    .allocated_entry (allocated_entry),
    .snapshot        (release_close),
    .snapshot_store  (release_store),
    .release_done    (release_done),
    .release_head    (release_head),
    .release_named   (release_named)
  );

  // --------------------------------------------------------------------------
  // Drain selection
  // --------------------------------------------------------------------------

  logic select_allowed;
  logic select_valid;

  wcb_drain_select #(
    .ENTRIES (ENTRIES)
  ) u_drain_select (
    .select_allowed (select_allowed),
    .entry_valid    (entry_valid),
    .entry_closed   (entry_closed),
    .entry_draining (entry_draining),
    .entry_complete (entry_complete),
    .entry_blocked  (entry_blocked),
    .fill_high      (fill_high),
    .release_class  (release_head | head_region),
    .release_named  (release_named),
    .probe_named    (probe_named),
    .older          (older),
    .select_valid   (select_valid),
    .select_entry   (select_entry)
  );

  // --------------------------------------------------------------------------
  // Drain read control
  // --------------------------------------------------------------------------

  logic [2:0]           queue_occupancy;
  logic                 read_enable;
  logic [6:0]           read_row;
  logic                 beat_valid;
  logic [31:0]          beat_tag;
  logic [1:0]           beat_line;
  logic [3:0]           beat_scope;
  logic [4:0]           beat_entry;
  logic                 beat_written;

  wcb_read_control #(
    .ENTRIES (ENTRIES)
  ) u_read_control (
    .clk             (clk_core),
    .reset           (reset),
    .select_allowed  (select_allowed),
    .select_valid    (select_valid),
    .select_entry    (select_entry),
    .entry_tag       (entry_tag),
    .entry_scope     (entry_scope),
    .line_written    (line_written),
    .queue_occupancy (queue_occupancy),
    .read_enable     (read_enable),
    .read_row        (read_row),
    .beat_valid      (beat_valid),
    .beat_tag        (beat_tag),
    .beat_line       (beat_line),
    .beat_scope      (beat_scope),
    .beat_entry      (beat_entry),
    .beat_written    (beat_written)
  );

  // --------------------------------------------------------------------------
  // Merge path and macros
  // --------------------------------------------------------------------------

  logic [511:0] read_data;
  logic [63:0]  read_mask;

  wcb_merge_path u_merge_path (
    .clk         (clk_core),
    .reset       (reset),
    .bist_reset  (bist_reset),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_first (write_first),
    .write_data  (ingress_data),
    .write_be    (ingress_be),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_data   (read_data),
    .read_mask   (read_mask),
    .mbist_mode  (mbist_mode_hold),
    .mbist_start (mbist_start_pulse),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // Egress queue
  // --------------------------------------------------------------------------

  wcb_egress_queue #(
    .ENTRIES (ENTRIES)
  ) u_egress_queue (
    .clk           (clk_core),
    .reset         (reset),
    .scan_en       (scan_en),
    .write_valid   (beat_valid),
    .write_data    (read_data),
    .write_mask    (read_mask),
    .write_written (beat_written),
    .write_tag     (beat_tag),
    .write_line    (beat_line),
    .write_scope   (beat_scope),
    .write_entry   (beat_entry),
    .occupancy     (queue_occupancy),
    .drain_valid   (drain_valid),
    .drain_ready   (drain_ready),
    .drain_addr    (drain_addr),
    .drain_data    (drain_data),
    .drain_be      (drain_be),
    .drain_scope   (drain_scope),
    .retire_valid  (retire_valid),
    .retire_index  (retire_index),
    .retiring      (retiring),
    .beat_event    (event_beat)
  );

  assign event_retire = retire_valid;

  // --------------------------------------------------------------------------
  // Scan ports
  // --------------------------------------------------------------------------

  // Chains are stitched by the flow after placement.
  assign scan_out = {SCAN_CHAINS{1'b0}};

endmodule
