// ============================================================================
// reset_xcheck_top_tb.sv  Unknown control outputs of the top after reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_top_tb;

  parameter real CORE_PERIOD    = 0.937;
  parameter real FABRIC_PERIOD  = 2.5;
  parameter int  RESET_CYCLES   = 32;
  parameter int  IDLE_CYCLES    = 64;
  parameter int  TRAFFIC_CYCLES = 256;
  parameter int  TAIL_CYCLES    = 128;
  parameter int  AHB_SPACING    = 6;
  parameter int  REPORT_LIMIT   = 8;

  localparam int TRAFFIC_START = RESET_CYCLES + IDLE_CYCLES;
  localparam int TAIL_START    = TRAFFIC_START + TRAFFIC_CYCLES;
  localparam int LAST_CYCLE    = TAIL_START + TAIL_CYCLES;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic          clk_core   = 1'b0;
  logic          clk_fabric = 1'b0;
  logic          rst_core_n;
  logic          rst_fabric_n;
  logic [7:0]    store_valid;
  logic [7:0]    store_ready;
  logic [319:0]  store_addr;
  logic [4095:0] store_data;
  logic [511:0]  store_be;
  logic [31:0]   store_scope;
  logic [7:0]    probe_in_valid;
  logic [7:0]    probe_in_ready;
  logic [319:0]  probe_in_addr;
  logic [127:0]  probe_in_tag;
  logic [7:0]    drain_valid;
  logic [7:0]    drain_ready;
  logic [319:0]  drain_addr;
  logic [4095:0] drain_data;
  logic [511:0]  drain_be;
  logic [31:0]   drain_scope;
  logic [7:0]    probe_out_valid;
  logic [7:0]    probe_out_ready;
  logic [319:0]  probe_out_addr;
  logic [127:0]  probe_out_tag;
  logic          release_valid;
  logic          release_ready;
  logic [3:0]    release_scope;
  logic [7:0]    release_id;
  logic          release_ack_valid;
  logic          release_ack_ready;
  logic [7:0]    release_ack_id;
  logic          ahb_hsel;
  logic          ahb_hwrite;
  logic          ahb_hready;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          test_mode;
  logic          scan_en;
  logic [196:0]  scan_in;
  logic [196:0]  scan_out;
  logic          mbist_mode;
  logic          mbist_done;
  logic [71:0]   mbist_fail;

  wcb_top dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .clk_fabric        (clk_fabric),
    .rst_fabric_n      (rst_fabric_n),
    .store_valid       (store_valid),
    .store_ready       (store_ready),
    .store_addr        (store_addr),
    .store_data        (store_data),
    .store_be          (store_be),
    .store_scope       (store_scope),
    .probe_in_valid    (probe_in_valid),
    .probe_in_ready    (probe_in_ready),
    .probe_in_addr     (probe_in_addr),
    .probe_in_tag      (probe_in_tag),
    .drain_valid       (drain_valid),
    .drain_ready       (drain_ready),
    .drain_addr        (drain_addr),
    .drain_data        (drain_data),
    .drain_be          (drain_be),
    .drain_scope       (drain_scope),
    .probe_out_valid   (probe_out_valid),
    .probe_out_ready   (probe_out_ready),
    .probe_out_addr    (probe_out_addr),
    .probe_out_tag     (probe_out_tag),
    .release_valid     (release_valid),
    .release_ready     (release_ready),
    .release_scope     (release_scope),
    .release_id        (release_id),
    .release_ack_valid (release_ack_valid),
    .release_ack_ready (release_ack_ready),
    .release_ack_id    (release_ack_id),
    .ahb_hsel          (ahb_hsel),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hready        (ahb_hready),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .mbist_mode        (mbist_mode),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // Clocks and handshakes
  // --------------------------------------------------------------------------

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
  always #(FABRIC_PERIOD / 2.0) clk_fabric = ~clk_fabric;

  logic [7:0] store_taken;
  logic [7:0] probe_taken;
  logic       release_taken;

  int store_count   = 0;
  int drain_count   = 0;
  int release_count = 0;
  int ack_count     = 0;
  int ahb_count     = 0;

  always @(posedge clk_core) begin
    store_taken   <= store_valid & store_ready;
    probe_taken   <= probe_in_valid & probe_in_ready;
    release_taken <= release_valid & release_ready;
    store_count   <= store_count + $countones(store_valid & store_ready);
    drain_count   <= drain_count + $countones(drain_valid & drain_ready);
    release_count <= release_count + (release_valid & release_ready);
    ack_count     <= ack_count + (release_ack_valid & release_ack_ready);
  end

  always @(posedge clk_fabric) begin
    ahb_count <= ahb_count + (ahb_hsel & ahb_htrans[1] & ahb_hready);
  end

  // The single slave drives the bus ready. An unknown HREADYOUT is reported
  // by the check, so the bus ready is kept known to hold the inputs known.
  assign ahb_hready = ahb_hreadyout !== 1'b0;

  // --------------------------------------------------------------------------
  // Unknown check
  // --------------------------------------------------------------------------

  int core_cycle      = 0;
  int fabric_cycle    = 0;
  int checked_cycles  = 0;
  int unknown_samples = 0;
  bit checking        = 1'b0;

  task automatic check_known(input string name, input logic [71:0] value);
    if ($isunknown(value)) begin
      unknown_samples = unknown_samples + 1;
      if (unknown_samples <= REPORT_LIMIT) begin
        $display("RESET_XCHECK unknown %s = %0h at core cycle %0d", name, value, core_cycle);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Both resets are asynchronous at the pins. They are held for RESET_CYCLES
  // core cycles, which is twelve fabric cycles, and released between edges.
  initial begin
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    #(RESET_CYCLES * CORE_PERIOD + CORE_PERIOD / 4.0);
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    checking     = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Core ports
  // --------------------------------------------------------------------------

  int          seed = 11;
  logic        traffic;
  logic [31:0] random_bits;

  // Every input is known from time zero, and only the flops start unknown.
  initial begin
    store_valid       = '0;
    store_addr        = '0;
    store_data        = '0;
    store_be          = '0;
    store_scope       = '0;
    probe_in_valid    = '0;
    probe_in_addr     = '0;
    probe_in_tag      = '0;
    drain_ready       = '1;
    probe_out_ready   = '1;
    release_valid     = 1'b0;
    release_scope     = '0;
    release_id        = '0;
    release_ack_ready = 1'b1;
    test_mode         = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;
    mbist_mode        = 1'b0;
  end

  always @(negedge clk_core) begin
    core_cycle = core_cycle + 1;

    // Control outputs
    if (checking) begin
      check_known("store_ready",       store_ready);
      check_known("probe_in_ready",    probe_in_ready);
      check_known("drain_valid",       drain_valid);
      check_known("probe_out_valid",   probe_out_valid);
      check_known("release_ready",     release_ready);
      check_known("release_ack_valid", release_ack_valid);
      check_known("mbist_done",        mbist_done);
      check_known("mbist_fail",        mbist_fail);
      checked_cycles = checked_cycles + 1;
    end

    traffic = core_cycle >= TRAFFIC_START && core_cycle < TAIL_START;

    // Stores and probes over six regions
    for (int s = 0; s < 8; s++) begin
      if (!store_valid[s] || store_taken[s]) begin
        random_bits               = $random(seed);
        store_valid[s]            = traffic && random_bits[0];
        store_addr[40*s +: 40]    = '0;
        store_addr[40*s + 8 +: 3] = random_bits[3:1] % 6;
        store_addr[40*s + 6 +: 2] = random_bits[5:4];
        store_scope[4*s +: 4]     = {2'b00, random_bits[7:6]};
        store_be[64*s +: 64]      = random_bits[8] ? '1 : {$random(seed), $random(seed)};
        for (int word = 0; word < 16; word++) begin
          store_data[512*s + 32*word +: 32] = $random(seed);
        end
      end
      if (!probe_in_valid[s] || probe_taken[s]) begin
        random_bits                  = $random(seed);
        probe_in_valid[s]            = traffic && random_bits[3:0] == 4'd0;
        probe_in_addr[40*s +: 40]    = '0;
        probe_in_addr[40*s + 8 +: 3] = random_bits[6:4] % 6;
        probe_in_tag[16*s +: 16]     = random_bits[31:16];
      end
      random_bits        = $random(seed);
      drain_ready[s]     = !traffic || random_bits[1:0] != 2'b00;
      probe_out_ready[s] = !traffic || random_bits[3:2] != 2'b00;
    end

    // Releases
    if (!release_valid || release_taken) begin
      random_bits   = $random(seed);
      release_valid = traffic && random_bits[4:0] == 5'd0;
      release_scope = {2'b00, random_bits[6:5]};
      release_id    = release_id + 8'd1;
    end
    random_bits       = $random(seed);
    release_ack_ready = !traffic || random_bits[0];

    if (core_cycle == LAST_CYCLE) begin
      $display("RESET_XCHECK traffic %0d stores, %0d drain beats, %0d releases, %0d acks, %0d AHB transfers",
               store_count, drain_count, release_count, ack_count, ahb_count);
      if (unknown_samples == 0 && checked_cycles > 0) begin
        $display("RESET_XCHECK PASS wcb_top control outputs known for %0d core cycles after reset", checked_cycles);
      end else begin
        $display("RESET_XCHECK FAIL wcb_top %0d unknown samples in %0d core cycles after reset", unknown_samples, checked_cycles);
      end
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // AHB reads and one write
  // --------------------------------------------------------------------------

  // ID, STATUS, CTRL written then read, MBIST_STATUS, three counters, and an
  // unmapped offset that takes the ERROR response.
  logic [11:0] ahb_offsets [9] = '{12'h000, 12'h004, 12'h008, 12'h008, 12'h00C,
                                   12'h100, 12'h134, 12'h178, 12'h020};
  int          ahb_index = 0;

  initial begin
    ahb_hsel   = 1'b0;
    ahb_hwrite = 1'b0;
    ahb_haddr  = '0;
    ahb_htrans = 2'b00;
    ahb_hsize  = 3'b010;
    ahb_hwdata = 32'h0000_0001;
  end

  always @(negedge clk_fabric) begin
    fabric_cycle = fabric_cycle + 1;

    if (checking) begin
      check_known("ahb_hreadyout", ahb_hreadyout);
      check_known("ahb_hresp",     ahb_hresp);
    end

    // An address phase is placed only while HREADYOUT is high, so it is
    // taken at the next edge and needs no holding.
    if (checking && ahb_hreadyout === 1'b1 && fabric_cycle % AHB_SPACING == 0) begin
      ahb_hsel   = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr  = ahb_offsets[ahb_index];
      ahb_hwrite = ahb_index == 2;
      ahb_index  = (ahb_index + 1) % 9;
    end else begin
      ahb_hsel   = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
    end
  end

endmodule
