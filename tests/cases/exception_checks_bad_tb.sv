// ============================================================================
// exception_checks_bad_tb.sv  Test input sequences that break each assertion
// ============================================================================

`timescale 1ns/1ps

module exception_checks_bad_tb;

  logic       clk_core          = 1'b0;
  logic       clk_fabric        = 1'b0;
  logic       rst_core_n        = 1'b1;
  logic       rst_fabric_n      = 1'b1;
  logic       test_mode         = 1'b0;
  logic       scan_en           = 1'b0;
  logic       mbist_mode        = 1'b0;
  logic [7:0] store_valid       = '0;
  logic [7:0] probe_in_valid    = '0;
  logic [7:0] drain_ready       = '0;
  logic [7:0] probe_out_ready   = '0;
  logic       release_valid     = 1'b0;
  logic       release_ack_ready = 1'b0;
  string      sequence_name;

  always #0.4685 clk_core = ~clk_core;
  always #1.25   clk_fabric = ~clk_fabric;

  wcb_exception_checks u_exception_checks (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .mbist_mode   (mbist_mode)
  );

  wcb_test_mode_checks u_test_mode_checks (
    .clk_core          (clk_core),
    .clk_fabric        (clk_fabric),
    .rst_core_n        (rst_core_n),
    .rst_fabric_n      (rst_fabric_n),
    .test_mode         (test_mode),
    .store_valid       (store_valid),
    .probe_in_valid    (probe_in_valid),
    .drain_ready       (drain_ready),
    .probe_out_ready   (probe_out_ready),
    .release_valid     (release_valid),
    .release_ack_ready (release_ack_ready)
  );

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #0.2;
  endtask

  initial begin
    if (!$value$plusargs("sequence=%s", sequence_name))
      sequence_name = "legal";
    core_cycles(8);
    case (sequence_name)
      // Shift and BIST entered and left as the exceptions require
      "legal": begin
        test_mode = 1'b1;
        core_cycles(3);
        scan_en = 1'b1;
        core_cycles(20);
        scan_en = 1'b0;
        core_cycles(3);
        test_mode = 1'b0;
        core_cycles(8);
        store_valid = 8'hff;
        mbist_mode = 1'b1;
        core_cycles(20);
        mbist_mode = 1'b0;
        core_cycles(8);
      end
      "scan_en_low_at_speed": begin
        scan_en = 1'b1;
        core_cycles(4);
      end
      "scan_en_moves_in_test_mode": begin
        test_mode = 1'b1;
        scan_en = 1'b1;
        core_cycles(4);
      end
      "reset_pins_still_in_test_mode": begin
        test_mode = 1'b1;
        core_cycles(6);
        rst_core_n = 1'b0;
        core_cycles(4);
      end
      "fabric_reset_still_in_test_mode": begin
        test_mode = 1'b1;
        core_cycles(12);
        rst_fabric_n = 1'b0;
        core_cycles(12);
      end
      "mbist_mode_moves_outside_test": begin
        test_mode = 1'b1;
        core_cycles(6);
        mbist_mode = 1'b1;
        core_cycles(4);
      end
      "test_mode_moves_on_quiet_ports": begin
        store_valid = 8'h01;
        core_cycles(2);
        test_mode = 1'b1;
        core_cycles(4);
      end
      "test_mode_moves_with_fabric_reset_still": begin
        rst_fabric_n = 1'b0;
        #0.3;
        test_mode = 1'b1;
        core_cycles(12);
      end
      default: $error("unknown sequence %s", sequence_name);
    endcase
    $display("BENCH PASS");
    $finish;
  end

endmodule
