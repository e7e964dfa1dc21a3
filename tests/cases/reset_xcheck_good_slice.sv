// ============================================================================
// reset_xcheck_good_slice.sv  Small slice stand-in with every flop reset
// ============================================================================

module wcb_slice (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         store_valid,
  output logic         store_ready,
  input  logic [39:0]  store_addr,
  input  logic [511:0] store_data,
  input  logic [63:0]  store_be,
  input  logic [3:0]   store_scope,
  input  logic         probe_in_valid,
  output logic         probe_in_ready,
  input  logic [39:0]  probe_in_addr,
  input  logic [15:0]  probe_in_tag,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [39:0]  drain_addr,
  output logic [511:0] drain_data,
  output logic [63:0]  drain_be,
  output logic [3:0]   drain_scope,
  output logic         probe_out_valid,
  input  logic         probe_out_ready,
  output logic [39:0]  probe_out_addr,
  output logic [15:0]  probe_out_tag,
  input  logic         release_valid,
  input  logic [3:0]   release_scope,
  output logic         release_done,
  output logic         event_alloc,
  output logic         event_merge,
  output logic         event_retire,
  output logic         event_beat,
  input  logic         mbist_mode,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [8:0]   mbist_fail,
  input  logic         scan_en,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

  // One-entry store buffer
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      drain_valid <= 1'b0;
    end else if (store_valid && store_ready) begin
      drain_valid <= 1'b1;
    end else if (drain_valid && drain_ready) begin
      drain_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (store_valid && store_ready) begin
      drain_addr  <= store_addr;
      drain_data  <= store_data;
      drain_be    <= store_be;
      drain_scope <= store_scope;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      store_ready <= 1'b0;
    end else begin
      store_ready <= !drain_valid || drain_ready;
    end
  end

  // Events and release
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      event_alloc  <= 1'b0;
      event_beat   <= 1'b0;
      release_done <= 1'b0;
    end else begin
      event_alloc  <= store_valid && store_ready;
      event_beat   <= drain_valid && drain_ready;
      release_done <= release_valid;
    end
  end

  assign event_merge  = 1'b0;
  assign event_retire = event_beat;

  // Probe bypass
  assign probe_in_ready  = probe_out_ready;
  assign probe_out_valid = probe_in_valid;
  assign probe_out_addr  = probe_in_addr;
  assign probe_out_tag   = probe_in_tag;

  assign mbist_done = 1'b0;
  assign mbist_fail = '0;
  assign scan_out   = '0;

endmodule
