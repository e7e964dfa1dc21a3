// ============================================================================
// wcb_test_mode_checks.sv  Assertions on test_mode moves at speed
// ============================================================================

module wcb_test_mode_checks (
  input logic       clk_core,
  input logic       clk_fabric,
  input logic       rst_core_n,
  input logic       rst_fabric_n,
  input logic       test_mode,
  input logic [7:0] store_valid,
  input logic [7:0] probe_in_valid,
  input logic [7:0] drain_ready,
  input logic [7:0] probe_out_ready,
  input logic       release_valid,
  input logic       release_ack_ready
);

  // Every handshake of a gated core port needs one of these inputs high.
  logic quiet;
  assign quiet = store_valid == '0 && probe_in_valid == '0 && drain_ready == '0
                 && probe_out_ready == '0 && !release_valid && !release_ack_ready;

  // test_mode is not timed at speed. It reaches registers only through the
  // port gates and the reset bypass, so it may move only while every gated
  // input is low and the reset pins have held still for two cycles.
  test_mode_moves_on_quiet_ports: assert property (@(posedge clk_core)
      $changed(test_mode) |-> quiet && $past(quiet) && $stable(rst_core_n) && $past($stable(rst_core_n)))
    else $error("test_mode moved while a core port could hand over or the core reset pin moved");

  test_mode_moves_with_fabric_reset_still: assert property (@(posedge clk_fabric)
      $changed(test_mode) |-> $stable(rst_fabric_n) && $past($stable(rst_fabric_n)))
    else $error("test_mode moved while the fabric reset pin moved");

endmodule
