// ============================================================================
// wcb_slice_port_check.sv  test_mode paths through the slice port gates
// ============================================================================

module wcb_slice_port_check (
  input logic       clk,
  input logic       reset_sync,
  input logic       mbist_sync,
  input logic       test_mode_a,
  input logic       test_mode_b,
  input logic       pin_store_valid,
  input logic       pin_probe_in_valid,
  input logic       pin_drain_ready,
  input logic       pin_probe_out_ready,
  input logic       release_valid,
  input logic [3:0] release_scope,
  input logic       mbist_start,
  input logic       slice_store_ready,
  input logic       slice_probe_in_ready,
  input logic       slice_drain_valid,
  input logic       slice_probe_out_valid,
  input logic       slice_release_done,
  input logic       slice_event_alloc,
  input logic       slice_event_merge,
  input logic       slice_event_retire,
  input logic       slice_event_beat,
  input logic       slice_mbist_done,
  input logic [8:0] slice_mbist_fail
);

  // Two copies that differ only in test_mode
  logic [3:0]  gates_a;
  logic [3:0]  gates_b;
  logic [3:0]  pins_a;
  logic [3:0]  pins_b;
  logic [22:0] registers_a;
  logic [22:0] registers_b;
  logic [1:0]  cycles = 2'd0;

  wcb_slice_port copy_a (
    .clk                   (clk),
    .reset_sync            (reset_sync),
    .mbist_sync            (mbist_sync),
    .test_mode             (test_mode_a),
    .pin_store_valid       (pin_store_valid),
    .pin_store_ready       (pins_a[0]),
    .pin_probe_in_valid    (pin_probe_in_valid),
    .pin_probe_in_ready    (pins_a[1]),
    .pin_drain_valid       (pins_a[2]),
    .pin_drain_ready       (pin_drain_ready),
    .pin_probe_out_valid   (pins_a[3]),
    .pin_probe_out_ready   (pin_probe_out_ready),
    .release_valid         (release_valid),
    .release_scope         (release_scope),
    .release_done          (registers_a[0]),
    .event_alloc           (registers_a[1]),
    .event_merge           (registers_a[2]),
    .event_retire          (registers_a[3]),
    .event_beat            (registers_a[4]),
    .mbist_start           (mbist_start),
    .mbist_done            (registers_a[5]),
    .mbist_fail            (registers_a[14:6]),
    .slice_rst_core_n      (registers_a[15]),
    .slice_mbist_mode      (registers_a[16]),
    .slice_store_valid     (gates_a[0]),
    .slice_store_ready     (slice_store_ready),
    .slice_probe_in_valid  (gates_a[1]),
    .slice_probe_in_ready  (slice_probe_in_ready),
    .slice_drain_valid     (slice_drain_valid),
    .slice_drain_ready     (gates_a[2]),
    .slice_probe_out_valid (slice_probe_out_valid),
    .slice_probe_out_ready (gates_a[3]),
    .slice_release_valid   (registers_a[17]),
    .slice_release_scope   (registers_a[22:19]),
    .slice_release_done    (slice_release_done),
    .slice_event_alloc     (slice_event_alloc),
    .slice_event_merge     (slice_event_merge),
    .slice_event_retire    (slice_event_retire),
    .slice_event_beat      (slice_event_beat),
    .slice_mbist_start     (registers_a[18]),
    .slice_mbist_done      (slice_mbist_done),
    .slice_mbist_fail      (slice_mbist_fail)
  );

  wcb_slice_port copy_b (
    .clk                   (clk),
    .reset_sync            (reset_sync),
    .mbist_sync            (mbist_sync),
    .test_mode             (test_mode_b),
    .pin_store_valid       (pin_store_valid),
    .pin_store_ready       (pins_b[0]),
    .pin_probe_in_valid    (pin_probe_in_valid),
    .pin_probe_in_ready    (pins_b[1]),
    .pin_drain_valid       (pins_b[2]),
    .pin_drain_ready       (pin_drain_ready),
    .pin_probe_out_valid   (pins_b[3]),
    .pin_probe_out_ready   (pin_probe_out_ready),
    .release_valid         (release_valid),
    .release_scope         (release_scope),
    .release_done          (registers_b[0]),
    .event_alloc           (registers_b[1]),
    .event_merge           (registers_b[2]),
    .event_retire          (registers_b[3]),
    .event_beat            (registers_b[4]),
    .mbist_start           (mbist_start),
    .mbist_done            (registers_b[5]),
    .mbist_fail            (registers_b[14:6]),
    .slice_rst_core_n      (registers_b[15]),
    .slice_mbist_mode      (registers_b[16]),
    .slice_store_valid     (gates_b[0]),
    .slice_store_ready     (slice_store_ready),
    .slice_probe_in_valid  (gates_b[1]),
    .slice_probe_in_ready  (slice_probe_in_ready),
    .slice_drain_valid     (slice_drain_valid),
    .slice_drain_ready     (gates_b[2]),
    .slice_probe_out_valid (slice_probe_out_valid),
    .slice_probe_out_ready (gates_b[3]),
    .slice_release_valid   (registers_b[17]),
    .slice_release_scope   (registers_b[22:19]),
    .slice_release_done    (slice_release_done),
    .slice_event_alloc     (slice_event_alloc),
    .slice_event_merge     (slice_event_merge),
    .slice_event_retire    (slice_event_retire),
    .slice_event_beat      (slice_event_beat),
    .slice_mbist_start     (registers_b[18]),
    .slice_mbist_done      (slice_mbist_done),
    .slice_mbist_fail      (slice_mbist_fail)
  );

  // Both copies start from a core reset
  always @(posedge clk)
    if (cycles != 2'd2)
      cycles <= cycles + 2'd1;

  always @(*)
    if (cycles != 2'd2)
      assume (reset_sync);

  always @(posedge clk) begin
    // test_mode reaches no register of the port, only its gates.
    if (cycles == 2'd2)
      test_mode_reaches_no_register: assert (registers_a == registers_b);

    // With every outside valid and ready low, no gate output moves with
    // test_mode and no handshake is seen on either side.
    if (!pin_store_valid && !pin_probe_in_valid && !pin_drain_ready && !pin_probe_out_ready)
      quiet_ports_silent: assert (gates_a == 4'd0 && gates_b == 4'd0);
  end

endmodule
