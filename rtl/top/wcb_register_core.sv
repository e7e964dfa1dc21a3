// ============================================================================
// wcb_register_core.sv  Core side of the register crossing
// ============================================================================

module wcb_register_core (
  input  logic         clk,
  input  logic         reset,

  // Crossing from clk_fabric
  input  logic         request,
  input  logic [5:0]   held_address,
  input  logic         held_write,
  input  logic [1:0]   held_write_data,
  output logic         acknowledge,
  output logic [31:0]  read_data,

  // Control
  output logic         count_enable,
  output logic         clear,

  // Readable state
  input  logic [255:0] occupancy,
  input  logic [255:0] merge_count,
  input  logic [255:0] drain_count,
  input  logic         mbist_done,
  input  logic         mbist_any_fail,
  input  logic [71:0]  mbist_fail
);

  // held_address carries haddr[8] and haddr[6:2], so bit 5 selects the
  // counters and bits 2:0 the word in the control block.
  localparam logic [2:0] CONTROL      = 3'd2;
  localparam logic [2:0] MBIST_STATUS = 3'd3;
  localparam logic [2:0] MBIST_FAIL0  = 3'd4;
  localparam logic [2:0] MBIST_FAIL1  = 3'd5;
  localparam logic [2:0] MBIST_FAIL2  = 3'd6;

  logic        request_sync;
  logic        served;
  logic        execute;
  logic        write_control;
  logic [2:0]  slice_select;
  logic [31:0] selected;

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  wcb_sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign execute       = request_sync & ~served & ~reset;
  assign write_control = held_write & ~held_address[5] & (held_address[2:0] == CONTROL);

  // --------------------------------------------------------------------------
  // Acknowledge
  // --------------------------------------------------------------------------

  // served tells a repeat of a held request from its first sight, so a core
  // reset leaves it alone. A request executed before the reset is only
  // acknowledged again after it, and one not yet executed runs after it. The
  // flag clears in the first cycle with request_sync low, which also sets it
  // after power-up.
  always_ff @(posedge clk) begin
    if (~request_sync) begin
      served <= 1'b0;
    end else if (execute) begin
      served <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync & (served | execute);
    end
  end

  // --------------------------------------------------------------------------
  // Control register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      count_enable <= 1'b1;
    end else if (execute & write_control) begin
      count_enable <= held_write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear <= 1'b0;
    end else if (execute) begin
      clear <= write_control & held_write_data[1];
    end else begin
      clear <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Read select
  // --------------------------------------------------------------------------

  assign slice_select = held_address[4:2];

  always_comb begin
    selected = 32'd0;
    if (held_address[5]) begin
      case (held_address[1:0])
        2'd0:    selected = occupancy[32*slice_select +: 32];
        2'd1:    selected = merge_count[32*slice_select +: 32];
        default: selected = drain_count[32*slice_select +: 32];
      endcase
    end else begin
      case (held_address[2:0])
        CONTROL:      selected = {31'd0, count_enable};
        MBIST_STATUS: selected = {30'd0, mbist_any_fail, mbist_done};
        MBIST_FAIL0:  selected = mbist_fail[31:0];
        MBIST_FAIL1:  selected = mbist_fail[63:32];
        MBIST_FAIL2:  selected = {24'd0, mbist_fail[71:64]};
        default:      selected = 32'd0;
      endcase
    end
  end

  // Read data has no reset; it changes only in the cycle that raises the
  // acknowledge, and the fabric side samples it after the acknowledge.
  always_ff @(posedge clk) begin
    if (execute) begin
      read_data <= selected;
    end
  end

endmodule
