// ============================================================================
// wcb_exception_checks.sv  Test input assertions behind the timing exceptions
// ============================================================================

module wcb_exception_checks (
  input logic       clk_core,
  input logic       clk_fabric,
  input logic       rst_core_n,
  input logic       rst_fabric_n,
  input logic       test_mode,
  input logic       scan_en,
  input logic       mbist_mode
);

  // --------------------------------------------------------------------------
  // Scan enable
  // --------------------------------------------------------------------------

  // No scan input captures at speed, so the setup of scan_in and scan_en
  // is timed in shift only.
  scan_en_low_at_speed: assert property (@(posedge clk_core) !test_mode |-> !scan_en)
    else $error("scan_en is high with test_mode low");

  scan_en_moves_in_test_mode: assert property (@(posedge clk_core) $changed(scan_en) |-> test_mode && $past(test_mode))
    else $error("scan_en moved outside test mode");

  // --------------------------------------------------------------------------
  // Test mode
  // --------------------------------------------------------------------------

  // The bypass takes the reset pins straight to the registers, bounded by
  // one shift period, so the pins hold still while test_mode is high.
  reset_pins_still_in_test_mode: assert property (@(posedge clk_core)
      test_mode && $past(test_mode) |-> $stable(rst_core_n))
    else $error("rst_core_n moved in test mode");

  fabric_reset_still_in_test_mode: assert property (@(posedge clk_fabric)
      test_mode && $past(test_mode) |-> $stable(rst_fabric_n))
    else $error("rst_fabric_n moved in test mode");

  // --------------------------------------------------------------------------
  // BIST mode
  // --------------------------------------------------------------------------

  mbist_mode_moves_outside_test: assert property (@(posedge clk_core) $changed(mbist_mode) |-> !test_mode && !scan_en)
    else $error("mbist_mode moved in test mode");

endmodule
