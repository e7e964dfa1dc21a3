// ============================================================================
// wcb_store_ingress.sv  Store ingress register and ready flop
// ============================================================================

module wcb_store_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         store_valid,
  output logic         store_ready,
  input  logic [39:6]  store_addr,
  input  logic [511:0] store_data,
  input  logic [63:0]  store_be,
  input  logic [3:0]   store_scope,

  input  logic         space_next,

  output logic         ingress_valid,
  output logic [31:0]  ingress_tag,
  output logic [1:0]   ingress_line,
  output logic [511:0] ingress_data,
  output logic [63:0]  ingress_be,
  output logic [3:0]   ingress_scope
);

  logic accept;
  logic ingress_clk;

  assign accept = store_valid & store_ready;

  // Handshake and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_valid <= 1'b0;
      store_ready   <= 1'b0;
    end else begin
      ingress_valid <= accept;
      store_ready   <= space_next;
    end
  end

  // Ingress register
  wcb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    ingress_tag   <= store_addr[39:8];
    ingress_line  <= store_addr[7:6];
    ingress_data  <= store_data;
    ingress_be    <= store_be;
    ingress_scope <= store_scope;
  end

endmodule
