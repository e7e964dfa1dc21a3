// ============================================================================
// ICGx1_ASAP7_75t_L.v  Behavioural model of the kit clock gate cell
// ============================================================================

// This models the function of the kit's ICGx1 cell for Icarus, which has no
// Verilog of the LVT cells. A latch that is open while CLK is low holds
// ENA or SE, and GCLK is CLK and that latch. There is no timing.
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  // Latch open while low
  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latch = ENA | SE;
    end else if (CLK !== 1'b1 && enable_latch !== (ENA | SE)) begin
      enable_latch = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
