// ============================================================================
// wcb_broadcast_stage.sv  Strip broadcast register for the south slices
// ============================================================================

module wcb_broadcast_stage (
  input  logic       clk,
  input  logic       hold,
  input  logic       reset,

  input  logic       release_valid_in,
  input  logic [3:0] release_scope_in,
  input  logic       mbist_start_in,
  output logic       release_valid_out,
  output logic [3:0] release_scope_out,
  output logic       mbist_start_out
);

  // Functional stage
  always_ff @(posedge clk) begin
    if (hold) begin
      release_valid_out <= 1'b0;
      release_scope_out <= 4'd0;
    end else begin
      release_valid_out <= release_valid_in;
      release_scope_out <= release_scope_in;
    end
  end

  // BIST stage
  always_ff @(posedge clk) begin
    if (reset) begin
      mbist_start_out <= 1'b0;
    end else begin
      mbist_start_out <= mbist_start_in;
    end
  end

endmodule
