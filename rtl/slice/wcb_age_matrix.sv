// ============================================================================
// wcb_age_matrix.sv  Allocation order of the table entries
// ============================================================================

module wcb_age_matrix #(
  parameter int ENTRIES = 32
) (
  input  logic                            clk,
  input  logic [ENTRIES-1:0]              allocate,
  output logic [ENTRIES-1:0][ENTRIES-1:0] older
);

  // One flop per pair i < j holds "i was allocated before j". A new entry
  // rewrites its row and column, so bits of a freed entry need no clear.
  // The entry in allocate still shows its previous occupant's order in this
  // cycle, so the outputs rank it younger than every other entry.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_column
      logic precedes;

      always_ff @(posedge clk) begin
        if (allocate[i] | allocate[j]) begin
          precedes <= allocate[j];
        end
      end

      assign older[j][i] = (precedes | allocate[j]) & ~allocate[i];
      assign older[i][j] = (~precedes | allocate[i]) & ~allocate[j];
    end

    assign older[i][i] = 1'b0;
  end

endmodule
