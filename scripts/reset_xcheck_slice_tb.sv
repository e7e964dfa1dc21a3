// ============================================================================
// reset_xcheck_slice_tb.sv  Unknown control outputs of a slice after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_slice_tb;

  parameter real CORE_PERIOD    = 0.937;
  parameter int  RESET_CYCLES   = 32;
  parameter int  IDLE_CYCLES    = 64;
  parameter int  TRAFFIC_CYCLES = 256;
  parameter int  TAIL_CYCLES    = 128;
  parameter int  REPORT_LIMIT   = 8;

  localparam int TRAFFIC_START = RESET_CYCLES + IDLE_CYCLES;
  localparam int TAIL_START    = TRAFFIC_START + TRAFFIC_CYCLES;
  localparam int LAST_CYCLE    = TAIL_START + TAIL_CYCLES;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic         clk_core = 1'b0;
  logic         rst_core_n;
  logic         store_valid;
  logic         store_ready;
  logic [39:0]  store_addr;
  logic [511:0] store_data;
  logic [63:0]  store_be;
  logic [3:0]   store_scope;
  logic         probe_in_valid;
  logic         probe_in_ready;
  logic [39:0]  probe_in_addr;
  logic [15:0]  probe_in_tag;
  logic         drain_valid;
  logic         drain_ready;
  logic [39:0]  drain_addr;
  logic [511:0] drain_data;
  logic [63:0]  drain_be;
  logic [3:0]   drain_scope;
  logic         probe_out_valid;
  logic         probe_out_ready;
  logic [39:0]  probe_out_addr;
  logic [15:0]  probe_out_tag;
  logic         release_valid;
  logic [3:0]   release_scope;
  logic         release_done;
  logic         event_alloc;
  logic         event_merge;
  logic         event_retire;
  logic         event_beat;
  logic         mbist_mode;
  logic         mbist_start;
  logic         mbist_done;
  logic [8:0]   mbist_fail;
  logic         scan_en;
  logic [23:0]  scan_in;
  logic [23:0]  scan_out;

  wcb_slice dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .store_valid     (store_valid),
    .store_ready     (store_ready),
    .store_addr      (store_addr),
    .store_data      (store_data),
    .store_be        (store_be),
    .store_scope     (store_scope),
    .probe_in_valid  (probe_in_valid),
    .probe_in_ready  (probe_in_ready),
    .probe_in_addr   (probe_in_addr),
    .probe_in_tag    (probe_in_tag),
    .drain_valid     (drain_valid),
    .drain_ready     (drain_ready),
    .drain_addr      (drain_addr),
    .drain_data      (drain_data),
    .drain_be        (drain_be),
    .drain_scope     (drain_scope),
    .probe_out_valid (probe_out_valid),
    .probe_out_ready (probe_out_ready),
    .probe_out_addr  (probe_out_addr),
    .probe_out_tag   (probe_out_tag),
    .release_valid   (release_valid),
    .release_scope   (release_scope),
    .release_done    (release_done),
    .event_alloc     (event_alloc),
    .event_merge     (event_merge),
    .event_retire    (event_retire),
    .event_beat      (event_beat),
    .mbist_mode      (mbist_mode),
    .mbist_start     (mbist_start),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clock and handshakes
  // --------------------------------------------------------------------------

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  logic store_taken;
  logic probe_taken;

  int store_count   = 0;
  int probe_count   = 0;
  int drain_count   = 0;
  int release_count = 0;
  int done_count    = 0;

  always @(posedge clk_core) begin
    store_taken   <= store_valid & store_ready;
    probe_taken   <= probe_in_valid & probe_in_ready;
    store_count   <= store_count + (store_valid & store_ready);
    probe_count   <= probe_count + (probe_out_valid & probe_out_ready);
    drain_count   <= drain_count + (drain_valid & drain_ready);
    release_count <= release_count + release_valid;
    done_count    <= done_count + release_done;
  end

  // --------------------------------------------------------------------------
  // Unknown check
  // --------------------------------------------------------------------------

  int cycle           = 0;
  int checked_cycles  = 0;
  int unknown_samples = 0;

  task automatic check_known(input string name, input logic [71:0] value);
    if ($isunknown(value)) begin
      unknown_samples = unknown_samples + 1;
      if (unknown_samples <= REPORT_LIMIT) begin
        $display("RESET_XCHECK unknown %s = %0h at core cycle %0d", name, value, cycle);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Every input is known from time zero, and only the flops start unknown.
  int   seed = 7;
  logic traffic;
  logic [31:0] random_bits;

  initial begin
    rst_core_n      = 1'b0;
    store_valid     = 1'b0;
    store_addr      = '0;
    store_data      = '0;
    store_be        = '0;
    store_scope     = '0;
    probe_in_valid  = 1'b0;
    probe_in_addr   = '0;
    probe_in_tag    = '0;
    drain_ready     = 1'b1;
    probe_out_ready = 1'b1;
    release_valid   = 1'b0;
    release_scope   = '0;
    mbist_mode      = 1'b0;
    mbist_start     = 1'b0;
    scan_en         = 1'b0;
    scan_in         = '0;
  end

  always @(negedge clk_core) begin
    cycle = cycle + 1;

    // Control outputs
    if (cycle > RESET_CYCLES) begin
      check_known("store_ready",     store_ready);
      check_known("probe_in_ready",  probe_in_ready);
      check_known("drain_valid",     drain_valid);
      check_known("probe_out_valid", probe_out_valid);
      check_known("release_done",    release_done);
      check_known("event_alloc",     event_alloc);
      check_known("event_merge",     event_merge);
      check_known("event_retire",    event_retire);
      check_known("event_beat",      event_beat);
      check_known("mbist_done",      mbist_done);
      check_known("mbist_fail",      mbist_fail);
      checked_cycles = checked_cycles + 1;
    end

    traffic    = cycle >= TRAFFIC_START && cycle < TAIL_START;
    rst_core_n = cycle > RESET_CYCLES;

    // Stores over six regions
    if (!store_valid || store_taken) begin
      random_bits      = $random(seed);
      store_valid      = traffic && random_bits[0];
      store_addr       = '0;
      store_addr[10:8] = random_bits[3:1] % 6;
      store_addr[7:6]  = random_bits[5:4];
      store_scope      = {2'b00, random_bits[7:6]};
      store_be         = random_bits[8] ? '1 : {$random(seed), $random(seed)};
      for (int word = 0; word < 16; word++) begin
        store_data[32*word +: 32] = $random(seed);
      end
    end

    // Probes
    if (!probe_in_valid || probe_taken) begin
      random_bits         = $random(seed);
      probe_in_valid      = traffic && random_bits[3:0] == 4'd0;
      probe_in_addr       = '0;
      probe_in_addr[10:8] = random_bits[6:4] % 6;
      probe_in_tag        = random_bits[31:16];
    end

    // Releases and readies
    random_bits     = $random(seed);
    release_valid   = traffic && random_bits[4:0] == 5'd0;
    release_scope   = {2'b00, random_bits[6:5]};
    drain_ready     = !traffic || random_bits[9:8] != 2'b00;
    probe_out_ready = !traffic || random_bits[11:10] != 2'b00;

    if (cycle == LAST_CYCLE) begin
      $display("RESET_XCHECK traffic %0d stores, %0d probes out, %0d drain beats, %0d releases, %0d done",
               store_count, probe_count, drain_count, release_count, done_count);
      if (unknown_samples == 0 && checked_cycles > 0) begin
        $display("RESET_XCHECK PASS wcb_slice control outputs known for %0d cycles after reset", checked_cycles);
      end else begin
        $display("RESET_XCHECK FAIL wcb_slice %0d unknown samples in %0d cycles after reset", unknown_samples, checked_cycles);
      end
      $finish;
    end
  end

endmodule
