// ============================================================================
// wcb_egress_queue.sv  Drain beat queue, port and retire event
// ============================================================================

module wcb_egress_queue #(
  parameter int ENTRIES = 32
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  input  logic               write_valid,
  input  logic [511:0]       write_data,
  input  logic [63:0]        write_mask,
  input  logic               write_written,
  input  logic [31:0]        write_tag,
  input  logic [1:0]         write_line,
  input  logic [3:0]         write_scope,
  input  logic [4:0]         write_entry,
  output logic [2:0]         occupancy,

  output logic               drain_valid,
  input  logic               drain_ready,
  output logic [39:0]        drain_addr,
  output logic [511:0]       drain_data,
  output logic [63:0]        drain_be,
  output logic [3:0]         drain_scope,

  output logic               retire_valid,
  output logic [4:0]         retire_index,
  output logic [ENTRIES-1:0] retiring,
  output logic               beat_event
);

  localparam int SLOTS  = 4;
  localparam int GROUPS = 10;

  logic [SLOTS-1:0]   write_slot;
  logic [SLOTS-1:0]   head_copy [GROUPS];
  logic [2:0]         occupancy_next;
  logic               pop;
  logic [63:0]        write_be;

  logic [511:0]       slot_data  [SLOTS];
  logic [63:0]        slot_be    [SLOTS];
  logic [31:0]        slot_tag   [SLOTS];
  logic [1:0]         slot_line  [SLOTS];
  logic [3:0]         slot_scope [SLOTS];
  logic [4:0]         slot_entry [SLOTS];

  logic [31:0]        head_tag;
  logic [1:0]         head_line;
  logic [4:0]         head_entry;
  logic [ENTRIES-1:0] retire_select;

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------

  // Stale mask bits of unwritten lines hidden
  assign write_be = write_mask & {64{write_written}};

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic         slot_clk;
    logic [511:0] data;
    logic [63:0]  be;
    logic [31:0]  tag;
    logic [1:0]   line;
    logic [3:0]   scope;
    logic [4:0]   entry;

    wcb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_valid & write_slot[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data  <= write_data;
      be    <= write_be;
      tag   <= write_tag;
      line  <= write_line;
      scope <= write_scope;
      entry <= write_entry;
    end

    assign slot_data[s]  = data;
    assign slot_be[s]    = be;
    assign slot_tag[s]   = tag;
    assign slot_line[s]  = line;
    assign slot_scope[s] = scope;
    assign slot_entry[s] = entry;
  end

  // --------------------------------------------------------------------------
  // Pointers and count
  // --------------------------------------------------------------------------

  assign pop            = drain_valid & drain_ready;
  assign occupancy_next = occupancy + {2'b00, write_valid} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot  <= 4'b0001;
      occupancy   <= 3'd0;
      drain_valid <= 1'b0;
    end else begin
      if (write_valid) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      occupancy   <= occupancy_next;
      drain_valid <= (occupancy_next != 3'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Head multiplexer
  // --------------------------------------------------------------------------

  // Each output group has its own copy of the head pointer, so that one
  // select bit drives at most 64 multiplexers on the way to the east pins.
  // Groups 0 to 7 serve the data, 8 the byte enables, 9 the rest.
  for (genvar g = 0; g < GROUPS; g++) begin : g_head
    logic [SLOTS-1:0] head;

    always_ff @(posedge clk) begin
      if (reset) begin
        head <= 4'b0001;
      end else if (pop) begin
        head <= {head[SLOTS-2:0], head[SLOTS-1]};
      end
    end

    assign head_copy[g] = head;
  end

  always_comb begin
    drain_data  = '0;
    drain_be    = '0;
    drain_scope = '0;
    head_tag    = '0;
    head_line   = '0;
    head_entry  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int g = 0; g < 8; g++) begin
        drain_data[64*g +: 64] = drain_data[64*g +: 64] | (slot_data[s][64*g +: 64] & {64{head_copy[g][s]}});
      end
      drain_be    = drain_be    | (slot_be[s]    & {64{head_copy[8][s]}});
      drain_scope = drain_scope | (slot_scope[s] & {4{head_copy[9][s]}});
      head_tag    = head_tag    | (slot_tag[s]   & {32{head_copy[9][s]}});
      head_line   = head_line   | (slot_line[s]  & {2{head_copy[9][s]}});
      head_entry  = head_entry  | (slot_entry[s] & {5{head_copy[9][s]}});
    end
  end

  assign drain_addr = {head_tag, head_line, 6'b000000};

  // --------------------------------------------------------------------------
  // Retire and beat events
  // --------------------------------------------------------------------------

  // The entry is named every cycle without the handshake, so drain_ready
  // reaches only the two event flops.
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
      beat_event   <= 1'b0;
    end else begin
      retire_valid <= pop & (head_line == 2'd3);
      beat_event   <= pop;
    end
  end

  always_ff @(posedge clk) begin
    retire_index <= head_entry;
    for (int e = 0; e < ENTRIES; e++) begin
      retire_select[e] <= (head_entry == e[4:0]);
    end
  end

  assign retiring = retire_select & {ENTRIES{retire_valid}};

endmodule
