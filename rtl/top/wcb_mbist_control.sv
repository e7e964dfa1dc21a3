// ============================================================================
// wcb_mbist_control.sv  Memory BIST start and result collection
// ============================================================================

module wcb_mbist_control #(
  parameter int SLICES = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                mbist_active,

  output logic                start,
  input  logic [SLICES-1:0]   slice_done,
  input  logic [9*SLICES-1:0] slice_fail,

  output logic                mbist_done,
  output logic [9*SLICES-1:0] mbist_fail,
  output logic                any_fail
);

  // Cycles from the hold reaching the slices to the start pulse
  localparam logic [2:0] SETTLE_CYCLES = 3'd7;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    WAIT_CLEAR,
    WAIT_DONE,
    FINISHED
  } state_t;

  state_t              state;
  logic [2:0]          settle;
  logic [SLICES-1:0]   done_q;
  logic [9*SLICES-1:0] fail_q;

  // The results of slices 4 to 7 leave the mid-column stage with most of
  // the cycle spent on the wire to the strip, so every result meets a
  // register with no logic in front of it.
  always_ff @(posedge clk) begin
    done_q <= slice_done;
    fail_q <= slice_fail;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state      <= IDLE;
      settle     <= 3'd0;
      start      <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= '0;
      any_fail   <= 1'b0;
    end else begin
      start <= 1'b0;

      if (~mbist_active) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            state  <= SETTLE;
            settle <= SETTLE_CYCLES;
          end

          SETTLE: begin
            if (settle == 3'd0) begin
              state      <= WAIT_CLEAR;
              start      <= 1'b1;
              mbist_done <= 1'b0;
              mbist_fail <= '0;
              any_fail   <= 1'b0;
            end else begin
              settle <= settle - 3'd1;
            end
          end

          // Done flags of an earlier test must fall before a new one counts.
          WAIT_CLEAR: begin
            if (done_q == '0) begin
              state <= WAIT_DONE;
            end
          end

          WAIT_DONE: begin
            if (&done_q) begin
              state      <= FINISHED;
              mbist_done <= 1'b1;
              mbist_fail <= fail_q;
              any_fail   <= |fail_q;
            end
          end

          default: begin
            state <= FINISHED;
          end
        endcase
      end
    end
  end

endmodule
