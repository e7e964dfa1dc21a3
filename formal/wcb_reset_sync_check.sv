// ============================================================================
// wcb_reset_sync_check.sv  Reset pin sampling of the reset synchronizer
// ============================================================================

module wcb_reset_sync_check (
  input logic clk,
  input logic reset_in_n,
  input logic test_mode
);

  logic       reset_out;
  logic [1:0] cycles = 2'd0;

  wcb_reset_sync dut (
    .clk        (clk),
    .reset_in_n (reset_in_n),
    .test_mode  (test_mode),
    .reset_out  (reset_out)
  );

  always @(posedge clk)
    if (cycles != 2'd2)
      cycles <= cycles + 2'd1;

  always @(posedge clk) begin
    if (cycles == 2'd2) begin
      // Outside test mode the pin reaches the output only through both
      // flops, so the first stage is its one sampling point.
      if (!test_mode)
        reset_pin_first_stage_only: assert (reset_out == !$past(reset_in_n, 2));

      // A pin that has held still for two cycles gives the same output
      // through the bypass and through the flops, so a change of test_mode
      // then makes no event on the reset.
      if (reset_in_n == $past(reset_in_n) && reset_in_n == $past(reset_in_n, 2))
        bypass_silent_when_settled: assert (reset_out == !reset_in_n);
    end
  end

endmodule
