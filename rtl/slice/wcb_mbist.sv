// ============================================================================
// wcb_mbist.sv  March C- engine for the nine slice macros
// ============================================================================

module wcb_mbist (
  input  logic         clk,
  input  logic         bist_reset,
  input  logic         mbist_mode,
  input  logic         mbist_start,
  input  logic [575:0] read_data,
  output logic         read_enable,
  output logic [6:0]   read_row,
  output logic         write_enable,
  output logic [6:0]   write_row,
  output logic         write_value,
  output logic         mbist_done,
  output logic [8:0]   mbist_fail
);

  localparam int         MACROS       = 9;
  localparam logic [6:0] FIRST_ROW    = 7'd0;
  localparam logic [6:0] LAST_ROW     = 7'd127;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic              start;
  logic              active;
  logic              gap;
  logic [2:0]        element;
  logic [6:0]        row;

  logic              operate;
  logic              descending;
  logic              next_descending;
  logic              end_row;
  logic              element_reads;
  logic              element_writes;
  logic              write_pattern;
  logic              read_pattern;
  logic              finish;

  logic              check_valid;
  logic              check_value;
  logic [MACROS-1:0] mismatch;
  logic [MACROS-1:0] mismatch_stage;
  logic              finish_stage;

  // Element decode
  // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0) and up(r0).
  assign start           = mbist_start & mbist_mode;
  assign operate         = active & ~gap;
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign end_row         = descending ? (row == FIRST_ROW) : (row == LAST_ROW);
  assign element_reads   = (element != 3'd0);
  assign element_writes  = (element != LAST_ELEMENT);
  assign write_pattern   = (element == 3'd1) | (element == 3'd3);
  assign read_pattern    = (element == 3'd2) | (element == 3'd4);
  assign finish          = active & gap & (element == LAST_ELEMENT);

  // Row sequencer
  // Each element ends with one gap cycle in which its last write lands, so
  // the next element, which may start on that row, never meets the write.
  // A fall of mbist_mode abandons the run and leaves done low.
  always_ff @(posedge clk) begin
    if (bist_reset | ~mbist_mode) begin
      active  <= 1'b0;
      gap     <= 1'b0;
      element <= 3'd0;
      row     <= FIRST_ROW;
    end else if (start) begin
      active  <= 1'b1;
      gap     <= 1'b0;
      element <= 3'd0;
      row     <= FIRST_ROW;
    end else if (operate) begin
      if (end_row) begin
        gap <= 1'b1;
      end else if (descending) begin
        row <= row - 7'd1;
      end else begin
        row <= row + 7'd1;
      end
    end else if (active) begin
      gap <= 1'b0;
      if (element == LAST_ELEMENT) begin
        active <= 1'b0;
      end else begin
        element <= element + 3'd1;
        row     <= next_descending ? LAST_ROW : FIRST_ROW;
      end
    end
  end

  // Read port
  assign read_enable = operate & element_reads;
  assign read_row    = row;

  // Write port
  // The write of a row trails its read by one cycle, so the two ports never
  // address the same row in one cycle.
  always_ff @(posedge clk) begin
    if (bist_reset | ~mbist_mode | start) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= operate & element_writes;
    end
  end

  always_ff @(posedge clk) begin
    write_row   <= row;
    write_value <= write_pattern;
  end

  // Compare pipeline
  always_ff @(posedge clk) begin
    if (bist_reset | ~mbist_mode | start) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    check_value <= read_pattern;
  end

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_compare
    assign mismatch[macro] = |(read_data[64*macro +: 64] ^ {64{check_value}});
  end

  always_ff @(posedge clk) begin
    if (bist_reset | start) begin
      mismatch_stage <= '0;
    end else begin
      mismatch_stage <= mismatch & {MACROS{check_valid}};
    end
  end

  // Results
  always_ff @(posedge clk) begin
    if (bist_reset | start) begin
      finish_stage <= 1'b0;
      mbist_done   <= 1'b0;
      mbist_fail   <= '0;
    end else begin
      finish_stage <= finish;
      mbist_done   <= mbist_done | finish_stage;
      mbist_fail   <= mbist_fail | mismatch_stage;
    end
  end

endmodule
