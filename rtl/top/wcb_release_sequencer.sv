// ============================================================================
// wcb_release_sequencer.sv  Release broadcast and in-order acknowledgment
// ============================================================================

module wcb_release_sequencer #(
  parameter int SLICES = 8
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              open,

  // Release port
  input  logic              release_valid,
  output logic              release_ready,
  input  logic [3:0]        release_scope,
  input  logic [7:0]        release_id,
  output logic              release_ack_valid,
  input  logic              release_ack_ready,
  output logic [7:0]        release_ack_id,

  // Column
  output logic              broadcast_valid,
  output logic [3:0]        broadcast_scope,
  input  logic [SLICES-1:0] slice_done
);

  localparam int DEPTH = 4;

  logic              valid_q;
  logic [3:0]        scope_q;
  logic [7:0]        id_q;
  logic              ack_ready_q;
  logic              ready_shown_q;
  logic              ack_shown_q;
  logic              ready_q;
  logic [2:0]        outstanding;
  logic [2:0]        outstanding_next;
  logic [2:0]        outstanding_offered;
  logic [7:0]        id_queue [DEPTH];
  logic [1:0]        write_pointer;
  logic [1:0]        complete_pointer;
  logic              ack_valid_q;
  logic [7:0]        ack_id_q;
  logic [SLICES-1:0] done_q;
  logic              reset_q;
  logic [2:0]        done_count [SLICES];
  logic [SLICES-1:0] slice_pending;
  logic              accept;
  logic              acknowledged;
  logic              complete;

  // --------------------------------------------------------------------------
  // Port capture
  // --------------------------------------------------------------------------

  // Every release input meets its first register with no logic in front of
  // it. Sign-off gives an input delay no credit for the clock path that it
  // shares with the capture register, which leaves no room for logic between
  // the hold and setup limits of these paths.
  always_ff @(posedge clk) begin
    valid_q     <= release_valid;
    scope_q     <= release_scope;
    id_q        <= release_id;
    ack_ready_q <= release_ack_ready;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_shown_q <= 1'b0;
      ack_shown_q   <= 1'b0;
    end else begin
      ready_shown_q <= release_ready;
      ack_shown_q   <= release_ack_valid;
    end
  end

  // Handshakes of the previous cycle
  assign accept       = valid_q & ready_shown_q;
  assign acknowledged = ack_ready_q & ack_shown_q;

  // --------------------------------------------------------------------------
  // Port gates
  // --------------------------------------------------------------------------

  // An acknowledgment taken in the previous cycle is still in ack_valid_q,
  // so it is masked for that cycle.
  assign release_ready     = ready_q & open;
  assign release_ack_valid = ack_valid_q & open & ~acknowledged;
  assign release_ack_id    = ack_id_q;

  // --------------------------------------------------------------------------
  // Outstanding count
  // --------------------------------------------------------------------------

  always_comb begin
    outstanding_next = outstanding;
    if (accept & ~acknowledged) begin
      outstanding_next = outstanding + 3'd1;
    end
    if (acknowledged & ~accept) begin
      outstanding_next = outstanding - 3'd1;
    end
  end

  // A handshake is seen one cycle after it, so while release_ready is 1 a
  // release is counted as taken in that cycle. This keeps the count within
  // DEPTH and costs one cycle of release_ready at DEPTH - 1 outstanding.
  assign outstanding_offered = outstanding_next + 3'(release_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= 3'd0;
      ready_q     <= 1'b1;
    end else begin
      outstanding <= outstanding_next;
      ready_q     <= outstanding_offered < 3'(DEPTH);
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast, strip end
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_valid <= 1'b0;
      broadcast_scope <= 4'd0;
    end else begin
      broadcast_valid <= accept;
      if (accept) begin
        broadcast_scope <= scope_q;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Identifier queue
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      for (int i = 0; i < DEPTH; i++) begin
        id_queue[i] <= 8'd0;
      end
    end else if (accept) begin
      write_pointer           <= write_pointer + 2'd1;
      id_queue[write_pointer] <= id_q;
    end
  end

  // --------------------------------------------------------------------------
  // Completion per slice
  // --------------------------------------------------------------------------

  // The done pulses of slices 4 to 7 leave the mid-column stage with most
  // of the cycle spent on the wire to the strip, so every pulse meets a
  // register with no logic in front of it.
  always_ff @(posedge clk) begin
    done_q <= slice_done;
  end

  // done_q has no reset, so a pulse of the lost state that it holds when
  // reset falls is kept out of the counts by one more edge of reset.
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Each slice reports its releases in order, so a count per slice of done
  // pulses not yet matched to a completed release is enough.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    assign slice_pending[s] = done_count[s] != 3'd0;

    always_ff @(posedge clk) begin
      if (reset | reset_q) begin
        done_count[s] <= 3'd0;
      end else if (done_q[s] & ~complete) begin
        done_count[s] <= done_count[s] + 3'd1;
      end else if (complete & ~done_q[s]) begin
        done_count[s] <= done_count[s] - 3'd1;
      end
    end
  end

  // A release completes into an empty acknowledgment register or into one
  // whose acknowledgment was taken in the previous cycle, so acknowledgments
  // can issue every other cycle.
  assign complete = (&slice_pending) & (~ack_valid_q | acknowledged);

  // --------------------------------------------------------------------------
  // Acknowledgment
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      complete_pointer <= 2'd0;
      ack_valid_q      <= 1'b0;
      ack_id_q         <= 8'd0;
    end else if (complete) begin
      complete_pointer <= complete_pointer + 2'd1;
      ack_valid_q      <= 1'b1;
      ack_id_q         <= id_queue[complete_pointer];
    end else if (acknowledged) begin
      ack_valid_q      <= 1'b0;
    end
  end

endmodule
