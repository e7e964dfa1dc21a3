// ============================================================================
// wcb_counter.sv  32-bit up/down counter with split carry
// ============================================================================

module wcb_counter (
  input  logic        clk,
  input  logic        clear,
  input  logic        increment,
  input  logic        decrement,
  output logic [31:0] value
);

  logic [15:0] low;
  logic [15:0] high;
  logic        low_full;
  logic        low_empty;
  logic        up;
  logic        down;

  // The carry into the upper half comes from flags that track the lower
  // half, so no carry chain is longer than 16 bits.
  assign up   = increment & ~decrement;
  assign down = decrement & ~increment;

  always_ff @(posedge clk) begin
    if (clear) begin
      low       <= 16'd0;
      high      <= 16'd0;
      low_full  <= 1'b0;
      low_empty <= 1'b1;
    end else if (up) begin
      low       <= low + 16'd1;
      high      <= high + {15'd0, low_full};
      low_full  <= low == 16'hFFFE;
      low_empty <= low == 16'hFFFF;
    end else if (down) begin
      low       <= low - 16'd1;
      high      <= high - {15'd0, low_empty};
      low_full  <= low == 16'h0000;
      low_empty <= low == 16'h0001;
    end
  end

  assign value = {high, low};

endmodule
