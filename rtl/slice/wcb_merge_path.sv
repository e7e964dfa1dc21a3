// ============================================================================
// wcb_merge_path.sv  Write stage, SRAM banks and BIST multiplexers
// ============================================================================

module wcb_merge_path (
  input  logic         clk,
  input  logic         reset,
  input  logic         bist_reset,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [6:0]   write_row,
  input  logic         write_first,
  input  logic [511:0] write_data,
  input  logic [63:0]  write_be,

  input  logic         read_enable,
  input  logic [6:0]   read_row,
  output logic [511:0] read_data,
  output logic [63:0]  read_mask,

  input  logic         mbist_mode,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [8:0]   mbist_fail
);

  localparam int DATA_BANKS = 8;
  localparam int MASK_BANK  = 8;
  localparam int BANKS      = 9;

  logic [BANKS-1:0]       bank_write_enable;
  logic [BANKS-1:0][6:0]  bank_write_row;
  logic [BANKS-1:0][63:0] bank_write_data;
  logic [BANKS-1:0][63:0] bank_write_mask;
  logic [BANKS-1:0][63:0] bank_read_data;
  logic                   macro_read_enable;
  logic [6:0]             macro_read_row;

  logic                   bist_read_enable;
  logic [6:0]             bist_read_row;
  logic                   bist_write_enable;
  logic [6:0]             bist_write_row;
  logic                   bist_write_value;

  // --------------------------------------------------------------------------
  // Data bank write stages
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < DATA_BANKS; bank++) begin : g_data_stage
    logic        stage_clk;
    logic        stage_valid;
    logic [6:0]  stage_row;
    logic [63:0] stage_data;
    logic [7:0]  stage_be;
    logic [63:0] stage_mask;

    wcb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write_valid),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge clk) begin
      if (reset) begin
        stage_valid <= 1'b0;
      end else begin
        stage_valid <= write_valid;
      end
    end

    always_ff @(posedge stage_clk) begin
      stage_row  <= write_row;
      stage_data <= write_data[64*bank +: 64];
      stage_be   <= write_be[8*bank +: 8];
    end

    // Byte enable expansion
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign stage_mask[8*lane +: 8] = {8{stage_be[lane]}};
    end

    // BIST select
    assign bank_write_enable[bank] = mbist_mode ? bist_write_enable : stage_valid;
    assign bank_write_row[bank]    = mbist_mode ? bist_write_row : stage_row;
    assign bank_write_data[bank]   = mbist_mode ? {64{bist_write_value}} : stage_data;
    assign bank_write_mask[bank]   = mbist_mode ? {64{1'b1}} : stage_mask;
  end

  // --------------------------------------------------------------------------
  // Mask bank write stage
  // --------------------------------------------------------------------------

  logic        mask_stage_clk;
  logic        mask_stage_valid;
  logic [6:0]  mask_stage_row;
  logic        mask_stage_first;
  logic [63:0] mask_stage_be;
  logic [63:0] mask_stage_data;
  logic [63:0] mask_stage_mask;

  wcb_clock_gate u_mask_clock_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (mask_stage_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_stage_valid <= 1'b0;
    end else begin
      mask_stage_valid <= write_valid;
    end
  end

  always_ff @(posedge mask_stage_clk) begin
    mask_stage_row   <= write_row;
    mask_stage_first <= write_first;
    mask_stage_be    <= write_be;
  end

  // First store to a line
  // The first store writes the whole row, so byte-valid bits left by an
  // earlier occupant of the entry are cleared. Later stores only set bits.
  assign mask_stage_data = mask_stage_first ? mask_stage_be : {64{1'b1}};
  assign mask_stage_mask = mask_stage_first ? {64{1'b1}} : mask_stage_be;

  // BIST select
  assign bank_write_enable[MASK_BANK] = mbist_mode ? bist_write_enable : mask_stage_valid;
  assign bank_write_row[MASK_BANK]    = mbist_mode ? bist_write_row : mask_stage_row;
  assign bank_write_data[MASK_BANK]   = mbist_mode ? {64{bist_write_value}} : mask_stage_data;
  assign bank_write_mask[MASK_BANK]   = mbist_mode ? {64{1'b1}} : mask_stage_mask;

  // --------------------------------------------------------------------------
  // Read port select
  // --------------------------------------------------------------------------

  assign macro_read_enable = mbist_mode ? bist_read_enable : read_enable;
  assign macro_read_row    = mbist_mode ? bist_read_row : read_row;

  for (genvar bank = 0; bank < DATA_BANKS; bank++) begin : g_read_data
    assign read_data[64*bank +: 64] = bank_read_data[bank];
  end

  assign read_mask = bank_read_data[MASK_BANK];

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  wcb_sram_128x64 u_bank_0 (
    .clk          (clk),
    .write_enable (bank_write_enable[0]),
    .write_row    (bank_write_row[0]),
    .write_data   (bank_write_data[0]),
    .write_mask   (bank_write_mask[0]),
    .read_enable  (macro_read_enable),
    .read_row     (macro_read_row),
    .read_data    (bank_read_data[0])
  );

  wcb_sram_128x64 u_bank_1 (
    .clk          (clk),
    .write_enable (bank_write_enable[1]),
    .write_row    (bank_write_row[1]),
    .write_data   (bank_write_data[1]),
    .write_mask   (bank_write_mask[1]),
    .read_enable  (macro_read_enable),
    .read_row     (macro_read_row),
    .read_data    (bank_read_data[1])
  );

  wcb_sram_128x64 u_bank_2 (
    .clk          (clk),
    .write_enable (bank_write_enable[2]),
    .write_row    (bank_write_row[2]),
    .write_data   (bank_write_data[2]),
    .write_mask   (bank_write_mask[2]),
    .read_enable  (macro_read_enable),
    .read_row     (macro_read_row),
    .read_data    (bank_read_data[2])
  );

  wcb_sram_128x64 u_bank_3 (
    .clk          (clk),
    .write_enable (bank_write_enable[3]),
    .write_row    (bank_write_row[3]),
    .write_data   (bank_write_data[3]),
    .write_mask   (bank_write_mask[3]),
    .read_enable  (macro_read_enable),
    .read_row     (macro_read_row),
    .read_data    (bank_read_data[3])
  );

  wcb_sram_128x64 u_bank_4 (
    .clk          (clk),
    .write_enable (bank_write_enable[4]),
    .write_row    (bank_write_row[4]),
    .write_data   (bank_write_data[4]),
    .write_mask   (bank_write_mask[4]),
    .read_enable  (macro_read_enable),
    .read_row     (macro_read_row),
    .read_data    (bank_read_data[4])
  );

  wcb_sram_128x64 u_bank_5 (
    .clk          (clk),
    .write_enable (bank_write_enable[5]),
    .write_row    (bank_write_row[5]),
    .write_data   (bank_write_data[5]),
    .write_mask   (bank_write_mask[5]),
    .read_enable  (macro_read_enable),
    .read_row     (macro_read_row),
    .read_data    (bank_read_data[5])
  );

  wcb_sram_128x64 u_bank_6 (
    .clk          (clk),
    .write_enable (bank_write_enable[6]),
    .write_row    (bank_write_row[6]),
    .write_data   (bank_write_data[6]),
    .write_mask   (bank_write_mask[6]),
    .read_enable  (macro_read_enable),
    .read_row     (macro_read_row),
    .read_data    (bank_read_data[6])
  );

  wcb_sram_128x64 u_bank_7 (
    .clk          (clk),
    .write_enable (bank_write_enable[7]),
    .write_row    (bank_write_row[7]),
    .write_data   (bank_write_data[7]),
    .write_mask   (bank_write_mask[7]),
    .read_enable  (macro_read_enable),
    .read_row     (macro_read_row),
    .read_data    (bank_read_data[7])
  );

  wcb_sram_128x64 u_bank_8 (
    .clk          (clk),
    .write_enable (bank_write_enable[MASK_BANK]),
    .write_row    (bank_write_row[MASK_BANK]),
    .write_data   (bank_write_data[MASK_BANK]),
    .write_mask   (bank_write_mask[MASK_BANK]),
    .read_enable  (macro_read_enable),
    .read_row     (macro_read_row),
    .read_data    (bank_read_data[MASK_BANK])
  );

  // --------------------------------------------------------------------------
  // March engine
  // --------------------------------------------------------------------------

  wcb_mbist u_mbist (
    .clk          (clk),
    .bist_reset   (bist_reset),
    .mbist_mode   (mbist_mode),
    .mbist_start  (mbist_start),
    .read_data    (bank_read_data),
    .read_enable  (bist_read_enable),
    .read_row     (bist_read_row),
    .write_enable (bist_write_enable),
    .write_row    (bist_write_row),
    .write_value  (bist_write_value),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

endmodule
