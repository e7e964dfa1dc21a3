// ============================================================================
// formal_core_reset_direct_mbist.sv  Core reset whose BIST hold skips the synchronizer
// ============================================================================

module wcb_core_reset (
  input  logic clk,
  input  logic rst_core_n,
  input  logic mbist_mode,
  input  logic test_mode,

  output logic reset_sync,
  output logic mbist_sync,

  output logic reset_q,
  output logic mbist_q,
  output logic hold,
  output logic open
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  wcb_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_core_n),
    .test_mode  (test_mode),
    .reset_out  (reset_sync)
  );

  wcb_sync2 #(
    .WIDTH (1)
  ) u_mbist_sync (
    .clk      (clk),
    .data_in  (mbist_mode),
    .data_out (mbist_sync)
  );

  // --------------------------------------------------------------------------
  // Strip hold registers
  // --------------------------------------------------------------------------

  // These registers take the same edge as the per-slice hold registers, so
  // the release port closes together with the slice ports.
  always_ff @(posedge clk) begin
    if (reset_sync) begin
      reset_q <= 1'b1;
      mbist_q <= 1'b0;
    end else begin
      reset_q <= 1'b0;
      mbist_q <= mbist_mode;
    end
  end

  assign hold = reset_q | mbist_q;
  assign open = ~(hold | test_mode);

endmodule
