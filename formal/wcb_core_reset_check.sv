// ============================================================================
// wcb_core_reset_check.sv  Pin sampling of the core reset and BIST mode
// ============================================================================

module wcb_core_reset_check (
  input logic clk,
  input logic rst_core_n,
  input logic mbist_mode,
  input logic test_mode
);

  logic       reset_sync;
  logic       mbist_sync;
  logic       reset_q;
  logic       mbist_q;
  logic       hold;
  logic       open;
  logic [1:0] cycles = 2'd0;

  wcb_core_reset dut (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .mbist_mode (mbist_mode),
    .test_mode  (test_mode),
    .reset_sync (reset_sync),
    .mbist_sync (mbist_sync),
    .reset_q    (reset_q),
    .mbist_q    (mbist_q),
    .hold       (hold),
    .open       (open)
  );

  always @(posedge clk)
    if (cycles != 2'd2)
      cycles <= cycles + 2'd1;

  always @(posedge clk) begin
    if (cycles == 2'd2) begin
      mbist_pin_first_stage_only: assert (mbist_sync == $past(mbist_mode, 2));

      if (!test_mode)
        core_reset_pin_first_stage_only: assert (reset_sync == !$past(rst_core_n, 2));
    end

    // The hold registers and the gate see the pins only through the
    // synchronizers and test_mode.
    if (cycles != 2'd0) begin
      hold_from_synchronizers: assert (reset_q == $past(reset_sync)
                                       && mbist_q == ($past(mbist_sync) && !$past(reset_sync)));
      open_from_hold: assert (open == !(reset_q || mbist_q || test_mode) && hold == (reset_q || mbist_q));
    end
  end

endmodule
