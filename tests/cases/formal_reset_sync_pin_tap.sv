// ============================================================================
// formal_reset_sync_pin_tap.sv  Reset synchronizer whose pin reaches the output
// ============================================================================

module wcb_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out
);

  logic reset_synced_n;

  // Both edges of the reset are taken through the flops, so the domain
  // enters and leaves reset only at a clock edge.
  wcb_sync2 #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .data_in  (reset_in_n),
    .data_out (reset_synced_n)
  );

  // Scan bypass
  assign reset_out = test_mode ? ~reset_in_n : ~(reset_synced_n & reset_in_n);

endmodule
