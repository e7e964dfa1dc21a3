// ============================================================================
// final_sim_tb.sv  Release and BIST monitor around the bench
// ============================================================================
`timescale 1ns/1ps

module final_sim_tb;

  localparam int RESET_ENTRY_EDGES = 3;
  localparam int REPORT_LIMIT      = 8;

  wcb_tb bench ();

  // ==========================================================================
  // Port state as the bench judges it
  // ==========================================================================
  // The bench takes handshakes from the first hold of more than three edges
  // on, and not from the fourth edge of a hold to the third edge after it,
  // nor in test mode. Releases still outstanding at the third hold edge are
  // lost. The monitor keeps the same windows.
  bit [7:0] hold_history = '0;
  int       hold_edges   = 0;
  int       test_edges   = 0;
  bit       judged       = 1'b0;

  // Releases at the top pins
  bit [7:0] outstanding[$];
  longint   releases     = 0;
  longint   acks         = 0;
  longint   out_of_order = 0;
  longint   stray_acks   = 0;
  longint   lost         = 0;

  // Scan pins and BIST results
  longint   scan_edges   = 0;
  int       done_edges   = 0;
  int       results      = 0;

  always @(posedge bench.clk_core) begin
    bit [7:0] oldest;
    hold_edges   = (!bench.rst_core_n || bench.mbist_mode) ? hold_edges + 1 : 0;
    hold_history = {hold_history[6:0], hold_edges > 0};
    test_edges   = bench.test_mode ? test_edges + 1 : 0;
    if (hold_edges > RESET_ENTRY_EDGES)
      judged = 1'b1;

    if (judged && !hold_history[RESET_ENTRY_EDGES] && test_edges <= 1) begin
      if (bench.release_ack_valid && bench.release_ack_ready) begin
        acks++;
        if (outstanding.size() == 0) begin
          stray_acks++;
          if (stray_acks <= REPORT_LIMIT)
            $display("FINAL_SIM release_ack id %0d with no release outstanding", bench.release_ack_id);
        end else begin
          oldest = outstanding.pop_front();
          if (oldest != bench.release_ack_id) begin
            out_of_order++;
            if (out_of_order <= REPORT_LIMIT)
              $display("FINAL_SIM release_ack id %0d, oldest outstanding id %0d", bench.release_ack_id, oldest);
          end
        end
      end
      if (bench.release_valid && bench.release_ready) begin
        releases++;
        outstanding.push_back(bench.release_id);
      end
    end
    if (hold_history[RESET_ENTRY_EDGES-1] && !hold_history[RESET_ENTRY_EDGES]) begin
      lost += outstanding.size();
      outstanding.delete();
    end

    if (judged && (bench.scan_en || bench.test_mode))
      scan_edges++;

    // A result counts once mbist_done has held for two edges
    done_edges = (judged && bench.mbist_done) ? done_edges + 1 : 0;
    if (done_edges == 2) begin
      results++;
      $display("FINAL_SIM bist result %0d fail %018h", results, bench.mbist_fail);
    end
  end

  final
    $display("FINAL_SIM releases %0d acknowledged %0d out_of_order %0d stray %0d lost %0d outstanding %0d scan_edges %0d bist_results %0d",
             releases, acks, out_of_order, stray_acks, lost, outstanding.size(), scan_edges, results);

endmodule
