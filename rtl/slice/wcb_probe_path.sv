// ============================================================================
// wcb_probe_path.sv  Probe ingress, in-order probe queue and egress
// ============================================================================

module wcb_probe_path #(
  parameter int ENTRIES = 32,
  parameter int SLOTS   = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic                   probe_in_valid,
  output logic                   probe_in_ready,
  input  logic [39:0]            probe_in_addr,
  input  logic [15:0]            probe_in_tag,

  output logic                   probe_out_valid,
  input  logic                   probe_out_ready,
  output logic [39:0]            probe_out_addr,
  output logic [15:0]            probe_out_tag,

  output logic                   lookup_valid,
  output logic [31:0]            lookup_tag,
  input  logic [ENTRIES-1:0]     lookup_mask,
  input  logic                   lookup_with_store,
  input  logic [ENTRIES-1:0]     allocated_entry,
  input  logic [ENTRIES-1:0]     retiring,

  output logic [SLOTS-1:0]       slot_valid,
  output logic [SLOTS-1:0][31:0] slot_tag,
  output logic [SLOTS-1:0]       slot_done,
  output logic [ENTRIES-1:0]     probe_named
);

  logic               accept;
  logic               ingress_clk;
  logic [39:0]        ingress_addr;
  logic [15:0]        ingress_request;

  logic [SLOTS-1:0]   write_slot;
  logic [SLOTS-1:0]   head_slot;
  logic [SLOTS-1:0]   next_slot;
  logic [SLOTS-1:0]   slot_write;
  logic [SLOTS-1:0]   slot_pass;
  logic [2:0]         count;
  logic [2:0]         count_next;
  logic               pop;

  logic [ENTRIES-1:0] any_mask;

  logic [39:0]        slot_addr    [SLOTS];
  logic [15:0]        slot_request [SLOTS];
  logic [ENTRIES-1:0] slot_mask    [SLOTS];

  // --------------------------------------------------------------------------
  // Ingress register
  // --------------------------------------------------------------------------

  assign accept = probe_in_valid & probe_in_ready;

  wcb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    ingress_addr    <= probe_in_addr;
    ingress_request <= probe_in_tag;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= accept;
    end
  end

  assign lookup_tag = ingress_addr[39:8];

  // --------------------------------------------------------------------------
  // Probe queue
  // --------------------------------------------------------------------------

  // A slot stays taken until its probe_out handshake, so the head slot is
  // the egress register and its number names the probe for the bar clear.
  assign slot_write = write_slot & {SLOTS{lookup_valid}};
  assign next_slot  = {head_slot[SLOTS-2:0], head_slot[SLOTS-1]};
  assign pop        = probe_out_valid & probe_out_ready;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic               slot_clk;
    logic               valid;
    logic               joining;
    logic [39:0]        addr;
    logic [15:0]        request;
    logic [ENTRIES-1:0] mask;

    wcb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (slot_write[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      addr    <= ingress_addr;
      request <= ingress_request;
    end

    // Mask entries drop out as they retire. The entry allocated by a store
    // of the probe's region in the match cycle joins one cycle later.
    always_ff @(posedge clk) begin
      if (reset) begin
        valid   <= 1'b0;
        joining <= 1'b0;
        mask    <= '0;
      end else if (slot_write[s]) begin
        valid   <= 1'b1;
        joining <= lookup_with_store;
        mask    <= lookup_mask;
      end else begin
        valid   <= valid & ~(pop & head_slot[s]);
        joining <= 1'b0;
        mask    <= (mask & ~retiring) | (allocated_entry & {ENTRIES{joining}});
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_done[s] <= 1'b0;
      end else begin
        slot_done[s] <= pop & head_slot[s];
      end
    end

    assign slot_pass[s]    = valid & ~joining & ~|(mask & ~retiring);
    assign slot_valid[s]   = valid;
    assign slot_tag[s]     = addr[39:8];
    assign slot_addr[s]    = addr;
    assign slot_request[s] = request;
    assign slot_mask[s]    = mask;
  end

  // --------------------------------------------------------------------------
  // Pointers and ready
  // --------------------------------------------------------------------------

  assign count_next = count + {2'b00, lookup_valid} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot      <= {{(SLOTS-1){1'b0}}, 1'b1};
      head_slot       <= {{(SLOTS-1){1'b0}}, 1'b1};
      count           <= 3'd0;
      probe_in_ready  <= 1'b0;
      probe_out_valid <= 1'b0;
    end else begin
      if (lookup_valid) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (pop) begin
        head_slot <= next_slot;
      end
      count           <= count_next;
      probe_in_ready  <= (count_next <= 3'd2);
      probe_out_valid <= pop ? |(next_slot & slot_pass) : |(head_slot & slot_pass);
    end
  end

  // --------------------------------------------------------------------------
  // Egress and names
  // --------------------------------------------------------------------------

  always_comb begin
    probe_out_addr = '0;
    probe_out_tag  = '0;
    any_mask       = '0;
    for (int s = 0; s < SLOTS; s++) begin
      probe_out_addr = probe_out_addr | (slot_addr[s]    & {40{head_slot[s]}});
      probe_out_tag  = probe_out_tag  | (slot_request[s] & {16{head_slot[s]}});
      any_mask       = any_mask       | slot_mask[s];
    end
  end

  // Registered like the release names, a cycle late for the drain choice
  always_ff @(posedge clk) begin
    if (reset) begin
      probe_named <= '0;
    end else begin
      probe_named <= any_mask & ~retiring;
    end
  end

endmodule
