// ============================================================================
// wcb_read_control.sv  Drain beat sequencer and SRAM read port
// ============================================================================

module wcb_read_control #(
  parameter int ENTRIES = 32
) (
  input  logic                     clk,
  input  logic                     reset,

  output logic                     select_allowed,
  input  logic                     select_valid,
  input  logic [ENTRIES-1:0]       select_entry,

  input  logic [ENTRIES-1:0][31:0] entry_tag,
  input  logic [ENTRIES-1:0][3:0]  entry_scope,
  input  logic [4*ENTRIES-1:0]     line_written,
  input  logic [2:0]               queue_occupancy,

  output logic                     read_enable,
  output logic [6:0]               read_row,

  output logic                     beat_valid,
  output logic [31:0]              beat_tag,
  output logic [1:0]               beat_line,
  output logic [3:0]               beat_scope,
  output logic [4:0]               beat_entry,
  output logic                     beat_written
);

  logic               current_valid;
  logic [4:0]         current_index;
  logic [1:0]         current_beat;
  logic [ENTRIES-1:0] current_entry;
  logic [3:0]         beat_select;

  logic               next_valid;
  logic [ENTRIES-1:0] next_entry;

  logic               credit;
  logic               launch;
  logic               launch_last;
  logic               load_current;
  logic               load_next;
  logic               advance;

  logic [31:0]        launch_tag;
  logic [3:0]         launch_scope;
  logic               launch_written;
  logic [31:0]        read_tag;
  logic [3:0]         read_scope;
  logic               read_written;

  // --------------------------------------------------------------------------
  // Entry queue
  // --------------------------------------------------------------------------

  // Credits count queued beats and both reads in flight, so a read is
  // launched only when its slot is sure to be free when the data arrives.
  assign credit      = ({1'b0, queue_occupancy} + {3'b000, read_enable} + {3'b000, beat_valid}) < 4'd4;
  assign launch      = current_valid & credit;
  assign launch_last = launch & (current_beat == 2'd3);

  assign select_allowed = ~next_valid;

  assign advance      = launch_last & next_valid;
  assign load_current = select_valid & (~current_valid | (launch_last & ~next_valid));
  assign load_next    = select_valid & ~load_current;

  always_ff @(posedge clk) begin
    if (reset) begin
      current_valid <= 1'b0;
      current_beat  <= 2'd0;
      next_valid    <= 1'b0;
    end else begin
      if (load_current | advance) begin
        current_valid <= 1'b1;
      end else if (launch_last) begin
        current_valid <= 1'b0;
      end
      if (launch) begin
        current_beat <= current_beat + 2'd1;
      end
      if (load_next) begin
        next_valid <= 1'b1;
      end else if (advance) begin
        next_valid <= 1'b0;
      end
    end
  end

  // Entries are held one-hot, which keeps the encoder off the selection path
  always_ff @(posedge clk) begin
    if (load_current) begin
      current_entry <= select_entry;
    end else if (advance) begin
      current_entry <= next_entry;
    end
    if (load_next) begin
      next_entry <= select_entry;
    end
  end

  // --------------------------------------------------------------------------
  // Read stage
  // --------------------------------------------------------------------------

  // Tag and scope are read at launch, which is safe because an entry stays
  // valid until the handshake of its last beat.
  assign beat_select = 4'b0001 << current_beat;

  always_comb begin
    launch_tag     = '0;
    launch_scope   = '0;
    launch_written = 1'b0;
    current_index  = 5'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      current_index    = current_index  | (current_entry[e] ? e[4:0] : 5'd0);
      launch_tag       = launch_tag     | (entry_tag[e]   & {32{current_entry[e]}});
      launch_scope     = launch_scope   | (entry_scope[e] & {4{current_entry[e]}});
      launch_written   = launch_written | (|(line_written[4*e +: 4] & beat_select) & current_entry[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= launch;
    end
  end

  always_ff @(posedge clk) begin
    read_row     <= {current_index, current_beat};
    read_tag     <= launch_tag;
    read_scope   <= launch_scope;
    read_written <= launch_written;
  end

  // --------------------------------------------------------------------------
  // Data stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    beat_tag     <= read_tag;
    beat_line    <= read_row[1:0];
    beat_scope   <= read_scope;
    beat_entry   <= read_row[6:2];
    beat_written <= read_written;
  end

endmodule
