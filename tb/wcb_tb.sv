// ============================================================================
// wcb_tb.sv  Self-checking bench of the write coalescing buffer
// ============================================================================
`timescale 1ns/1ps

module wcb_tb;

  import wcb_tb_pkg::*;

  typedef bit [31:0] region_t;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  core_period_ns   = 0.937;
  real  fabric_period_ns = 2.5;
  real  last_core_edge_ns = 0.0;
  real  last_core_rise_ns = 0.0;
  real  last_fabric_edge_ns = 0.0;
  logic clk_core   = 1'b0;
  logic clk_fabric = 1'b0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    high_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high_ns);
      last_core_rise_ns = $realtime;
      clk_core = 1'b1;
      #(core_period_ns - high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    #0.31;
    forever #(fabric_period_ns / 2.0) clk_fabric = ~clk_fabric;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                rst_core_n      = 1'b0;
  logic                rst_fabric_n    = 1'b0;
  logic [SLICES-1:0]   store_valid     = '0;
  wire  [SLICES-1:0]   store_ready;
  logic [40*SLICES-1:0]  store_addr    = '0;
  logic [512*SLICES-1:0] store_data    = '0;
  logic [64*SLICES-1:0]  store_be      = '0;
  logic [4*SLICES-1:0]   store_scope   = '0;
  logic [SLICES-1:0]   probe_in_valid  = '0;
  wire  [SLICES-1:0]   probe_in_ready;
  logic [40*SLICES-1:0]  probe_in_addr = '0;
  logic [16*SLICES-1:0]  probe_in_tag  = '0;
  wire  [SLICES-1:0]   drain_valid;
  logic [SLICES-1:0]   drain_ready     = '0;
  wire  [40*SLICES-1:0]  drain_addr;
  wire  [512*SLICES-1:0] drain_data;
  wire  [64*SLICES-1:0]  drain_be;
  wire  [4*SLICES-1:0]   drain_scope;
  wire  [SLICES-1:0]   probe_out_valid;
  logic [SLICES-1:0]   probe_out_ready = '0;
  wire  [40*SLICES-1:0]  probe_out_addr;
  wire  [16*SLICES-1:0]  probe_out_tag;
  logic                release_valid   = 1'b0;
  wire                 release_ready;
  logic [3:0]          release_scope   = '0;
  logic [7:0]          release_id      = '0;
  wire                 release_ack_valid;
  logic                release_ack_ready = 1'b0;
  wire  [7:0]          release_ack_id;
  logic                ahb_hsel        = 1'b0;
  logic                ahb_hwrite      = 1'b0;
  wire                 ahb_hready;
  logic [11:0]         ahb_haddr       = '0;
  logic [1:0]          ahb_htrans      = '0;
  logic [2:0]          ahb_hsize       = 3'b010;
  logic [31:0]         ahb_hwdata      = '0;
  wire                 ahb_hreadyout;
  wire                 ahb_hresp;
  wire  [31:0]         ahb_hrdata;
  logic                test_mode       = 1'b0;
  logic                scan_en         = 1'b0;
  logic [196:0]        scan_in         = '0;
  wire  [196:0]        scan_out;
  logic                mbist_mode      = 1'b0;
  wire                 mbist_done;
  wire  [71:0]         mbist_fail;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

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

  // Test input assertions behind the timing exceptions
  wcb_exception_checks u_exception_checks (
    .clk_core     (clk_core),
    .clk_fabric   (clk_fabric),
    .rst_core_n   (rst_core_n),
    .rst_fabric_n (rst_fabric_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .mbist_mode   (mbist_mode)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  wcb_tb_pkg::slice_scoreboard board[SLICES];

  longint cycle           = 0;
  longint fabric_cycle    = 0;
  longint watchdog_cycles = 20000;
  int     core_hold_edges = 0;
  int     core_open_edges = 0;
  bit [7:0] hold_history  = '0;
  longint hold_edge       = -1;
  longint release_edge    = -1;
  bit     bist_done_seen  = 1'b0;
  longint bist_cycles     = 0;
  int     test_edges      = 0;
  int     fabric_hold_edges = 0;
  int     fabric_last_hold  = 0;
  int     fabric_open_edges = 0;
  bit     core_judged     = 1'b0;
  bit     fabric_judged   = 1'b0;
  string  test_name       = "";

  // Driver queues
  wcb_tb_pkg::store_item_t   store_queue[SLICES][$];
  wcb_tb_pkg::probe_item_t   probe_queue[SLICES][$];
  wcb_tb_pkg::release_item_t release_queue[$];
  bit [SLICES-1:0] store_presenting   = '0;
  bit [SLICES-1:0] probe_presenting   = '0;
  bit              release_presenting = 1'b0;
  int              store_gap_percent  = 0;
  int              probe_gap_percent  = 0;
  bit [7:0]        next_release_id    = 8'd0;

  // Ready inputs
  wcb_tb_pkg::ready_policy_t drain_policy[SLICES];
  wcb_tb_pkg::ready_policy_t probe_out_policy[SLICES];
  wcb_tb_pkg::ready_policy_t ack_policy;

  // Releases at the top
  wcb_tb_pkg::outstanding_t outstanding[$];
  longint release_ack_count    = 0;
  longint last_release_cycle   = -1;
  longint ack_latency_max      = 0;
  bit     ack_held             = 1'b0;
  bit [7:0] ack_held_id        = '0;
  int     ready_outstanding    = 0;
  bit     ready_offered        = 1'b0;

  // Measurement windows
  bit     window_on = 1'b0;
  longint window_stores[SLICES];
  longint window_beats[SLICES];
  bit     drain_watch_on = 1'b0;
  longint drain_watch_ready[SLICES];
  longint drain_watch_missed[SLICES];

  // Fabric monitor
  bit last_hreadyout = 1'b1;
  bit last_hresp     = 1'b0;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      board[s] = new(s);
      drain_policy[s]     = '{percent: 100, stall_permille: 0, stall_max: 0, period: 0, low_until: 0};
      probe_out_policy[s] = '{percent: 100, stall_permille: 0, stall_max: 0, period: 0, low_until: 0};
      window_stores[s] = 0;
      window_beats[s] = 0;
      drain_watch_ready[s] = 0;
      drain_watch_missed[s] = 0;
    end
    ack_policy = '{percent: 100, stall_permille: 0, stall_max: 0, period: 0, low_until: 0};
  end

  // ==========================================================================
  // Core port drivers
  // ==========================================================================
  function automatic bit next_ready(inout wcb_tb_pkg::ready_policy_t policy);
    if (cycle + 1 < policy.low_until)
      return 1'b0;
    if (policy.period > 0)
      return ((cycle + 1) % policy.period) != 0;
    if (policy.stall_permille > 0 && $urandom_range(999) < policy.stall_permille) begin
      policy.low_until = cycle + 1 + $urandom_range(policy.stall_max, 2);
      return 1'b0;
    end
    return $urandom_range(99) < policy.percent;
  endfunction

  // Inputs change between clock edges. An offered item stays until taken.
  always @(negedge clk_core) begin
    #0.05;
    for (int s = 0; s < SLICES; s++) begin
      if (!store_presenting[s] && store_queue[s].size() > 0 && store_queue[s][0].start <= cycle + 1 &&
          $urandom_range(99) >= store_gap_percent)
        store_presenting[s] = 1'b1;
      store_valid[s] = store_presenting[s];
      if (store_presenting[s]) begin
        store_addr[40*s +: 40]   = store_queue[s][0].addr;
        store_data[512*s +: 512] = store_queue[s][0].data;
        store_be[64*s +: 64]     = store_queue[s][0].be;
        store_scope[4*s +: 4]    = store_queue[s][0].scope;
      end

      if (!probe_presenting[s] && probe_queue[s].size() > 0 && probe_queue[s][0].start <= cycle + 1 &&
          $urandom_range(99) >= probe_gap_percent)
        probe_presenting[s] = 1'b1;
      probe_in_valid[s] = probe_presenting[s];
      if (probe_presenting[s]) begin
        probe_in_addr[40*s +: 40] = probe_queue[s][0].addr;
        probe_in_tag[16*s +: 16]  = probe_queue[s][0].tag;
      end

      drain_ready[s]     = next_ready(drain_policy[s]);
      probe_out_ready[s] = next_ready(probe_out_policy[s]);
    end

    if (!release_presenting && release_queue.size() > 0 && release_queue[0].start <= cycle + 1)
      release_presenting = 1'b1;
    release_valid = release_presenting;
    if (release_presenting) begin
      release_scope = release_queue[0].scope;
      release_id    = release_queue[0].id;
    end
    release_ack_ready = next_ready(ack_policy);
  end

  // ==========================================================================
  // Core port monitor
  // ==========================================================================
  function automatic void check_core_unknown();
    if ($isunknown({store_ready, probe_in_ready, drain_valid, probe_out_valid, release_ready, release_ack_valid}))
      fail($sformatf("cycle %0d: unknown value on a core valid or ready output", cycle));
    for (int s = 0; s < SLICES; s++) begin
      if (drain_valid[s] === 1'b1 &&
          $isunknown({drain_addr[40*s +: 40], drain_be[64*s +: 64], drain_scope[4*s +: 4],
                      drain_data[512*s +: 512] & byte_mask(drain_be[64*s +: 64])}))
        fail($sformatf("cycle %0d slice %0d: unknown drain beat", cycle, s));
      if (probe_out_valid[s] === 1'b1 && $isunknown({probe_out_addr[40*s +: 40], probe_out_tag[16*s +: 16]}))
        fail($sformatf("cycle %0d slice %0d: unknown probe_out", cycle, s));
    end
    if (release_ack_valid === 1'b1 && $isunknown(release_ack_id))
      fail($sformatf("cycle %0d: unknown release_ack_id", cycle));
    if (core_hold_edges == 0 && $isunknown({mbist_done, mbist_fail}))
      fail($sformatf("cycle %0d: unknown BIST result", cycle));
  endfunction

  function automatic void check_core_closed();
    if (|{store_ready, probe_in_ready, drain_valid, probe_out_valid, release_ready, release_ack_valid})
      fail($sformatf("cycle %0d: core port open in %s (store_ready %b probe_in_ready %b drain_valid %b probe_out_valid %b release_ready %b release_ack_valid %b)",
                     cycle, test_mode ? "test mode" : mbist_mode ? "BIST" : "core reset", store_ready, probe_in_ready, drain_valid,
                     probe_out_valid, release_ready, release_ack_valid));
  endfunction

  function automatic void take_core_edge(bit steady);
    bit                       ack_handshake;
    bit                       release_handshake;
    wcb_tb_pkg::outstanding_t oldest;
    int                       outstanding_before;
    ack_handshake      = release_ack_valid && release_ack_ready;
    release_handshake  = release_valid && release_ready;
    outstanding_before = outstanding.size();

    for (int s = 0; s < SLICES; s++) begin
      board[s].begin_cycle(cycle);
      board[s].observe(steady, drain_valid[s], drain_ready[s], drain_addr[40*s +: 40], drain_data[512*s +: 512],
                       drain_be[64*s +: 64], drain_scope[4*s +: 4], probe_out_valid[s], probe_out_ready[s],
                       probe_out_addr[40*s +: 40], probe_out_tag[16*s +: 16]);
    end

    // Acknowledgment held until taken
    if (steady && ack_held && (!release_ack_valid || release_ack_id != ack_held_id))
      fail($sformatf("cycle %0d: release_ack id %0d withdrawn before release_ack_ready", cycle, ack_held_id));
    ack_held    = release_ack_valid && !release_ack_ready;
    ack_held_id = release_ack_id;

    if (release_handshake && outstanding.size() - int'(ack_handshake) >= RELEASES_MAX)
      fail($sformatf("cycle %0d: release accepted with %0d outstanding", cycle, outstanding.size()));

    // release_ready follows the count of the cycle before, in which an
    // offer of release_ready counts as a release taken
    if (core_open_edges > 16 && release_ready != (ready_outstanding + int'(ready_offered) < RELEASES_MAX))
      fail($sformatf("cycle %0d: release_ready %b with %0d releases outstanding and release_ready %b a cycle earlier",
                     cycle, release_ready, ready_outstanding, ready_offered));

    // Acknowledgments, probes out, drain beats
    if (ack_handshake) begin
      if (outstanding.size() == 0) begin
        fail($sformatf("cycle %0d: release_ack id %0d with no release outstanding", cycle, release_ack_id));
      end else begin
        oldest = outstanding.pop_front();
        if (oldest.id != release_ack_id)
          fail($sformatf("cycle %0d: release_ack id %0d, oldest outstanding release has id %0d",
                         cycle, release_ack_id, oldest.id));
        if (cycle - oldest.cycle > ack_latency_max)
          ack_latency_max = cycle - oldest.cycle;
        for (int s = 0; s < SLICES; s++)
          board[s].on_ack();
      end
      release_ack_count++;
    end

    for (int s = 0; s < SLICES; s++)
      if (probe_out_valid[s] && probe_out_ready[s])
        board[s].on_probe_out(probe_out_addr[40*s +: 40], probe_out_tag[16*s +: 16]);

    for (int s = 0; s < SLICES; s++)
      if (drain_valid[s] && drain_ready[s]) begin
        board[s].on_drain(drain_addr[40*s +: 40], drain_data[512*s +: 512], drain_be[64*s +: 64], drain_scope[4*s +: 4]);
        if (window_on)
          window_beats[s]++;
      end

    // Stores, probes in, release
    for (int s = 0; s < SLICES; s++)
      if (store_valid[s] && store_ready[s]) begin
        board[s].on_store(store_addr[40*s +: 40], store_data[512*s +: 512], store_be[64*s +: 64], store_scope[4*s +: 4]);
        if (window_on)
          window_stores[s]++;
        if (store_queue[s].size() > 0)
          void'(store_queue[s].pop_front());
        store_presenting[s] = 1'b0;
      end

    for (int s = 0; s < SLICES; s++)
      if (probe_in_valid[s] && probe_in_ready[s]) begin
        board[s].on_probe_in(probe_in_addr[40*s +: 40], probe_in_tag[16*s +: 16]);
        if (probe_queue[s].size() > 0)
          void'(probe_queue[s].pop_front());
        probe_presenting[s] = 1'b0;
      end

    if (release_handshake) begin
      outstanding.push_back(wcb_tb_pkg::outstanding_t'{id: release_id, cycle: cycle});
      last_release_cycle = cycle;
      for (int s = 0; s < SLICES; s++)
        board[s].on_release(release_id, release_scope);
      if (release_queue.size() > 0)
        void'(release_queue.pop_front());
      release_presenting = 1'b0;
    end

    ready_outstanding = outstanding_before;
    ready_offered     = release_ready;

    // Drain throughput watch
    if (drain_watch_on)
      for (int s = 0; s < SLICES; s++)
        if (drain_ready[s]) begin
          drain_watch_ready[s]++;
          if (!drain_valid[s])
            drain_watch_missed[s]++;
        end
  endfunction

  // A hold (core reset or BIST) takes the core domain at the third edge,
  // and what was accepted up to then is lost.
  function automatic void flush_core();
    for (int s = 0; s < SLICES; s++)
      board[s].flush();
    outstanding.delete();
    ack_held = 1'b0;
    ready_outstanding = 0;
    ready_offered = 1'b0;
  endfunction

  // Ports reopen in steps after R1, the first edge with the pins released
  function automatic void check_core_exit();
    longint since;
    since = cycle - release_edge;
    if (release_edge < 0 || since > 5 || test_mode || (hold_history & ((8'd1 << (since + 1)) - 8'd1)) != '0)
      return;
    if (since == 3 && release_ready !== 1'b1)
      fail($sformatf("cycle %0d: release_ready %b in the cycle after R3", cycle, release_ready));
    if ((since == 3 || since == 4) && (store_ready !== '0 || probe_in_ready !== '0))
      fail($sformatf("cycle %0d: store_ready %b probe_in_ready %b before R5", cycle, store_ready, probe_in_ready));
    if (since == 5 && (store_ready !== '1 || probe_in_ready !== '1))
      fail($sformatf("cycle %0d: store_ready %b probe_in_ready %b in the cycle after R5", cycle, store_ready,
                     probe_in_ready));
  endfunction

  // The March alone takes MARCH_CYCLES after the ports close at E3
  function automatic void check_bist_time();
    if (mbist_mode && mbist_done === 1'b1 && !bist_done_seen && hold_edge >= 0) begin
      bist_cycles = cycle - 1 - (hold_edge + 2);
      if (bist_cycles < MARCH_CYCLES || bist_cycles > MARCH_CYCLES + 40)
        fail($sformatf("cycle %0d: mbist_done rose %0d cycles after the ports closed", cycle, bist_cycles));
    end
    bist_done_seen = mbist_done === 1'b1;
  endfunction

  // Bit k of hold_history is the hold seen k edges ago. The ports close at
  // the third edge of a hold, E3, and stay closed until the third edge
  // without it, R3.
  always @(posedge clk_core) begin
    cycle = cycle + 1;
    last_core_edge_ns = $realtime;
    core_hold_edges = (!rst_core_n || mbist_mode) ? core_hold_edges + 1 : 0;
    hold_history = {hold_history[6:0], core_hold_edges > 0};
    if (hold_history[1:0] == 2'b01)
      hold_edge = cycle;
    if (hold_history[1:0] == 2'b10)
      release_edge = cycle;
    check_bist_time();
    core_open_edges = (core_hold_edges == 0 && !test_mode) ? core_open_edges + 1 : 0;
    test_edges = test_mode ? test_edges + 1 : 0;
    if (core_hold_edges > RESET_ENTRY_EDGES)
      core_judged = 1'b1;
    if (core_judged) begin
      check_core_unknown();
      if (hold_history[RESET_ENTRY_EDGES] || test_edges > 1)
        check_core_closed();
      else
        take_core_edge(hold_history[RESET_ENTRY_EDGES-1:0] == '0 && test_edges == 0);
      check_core_exit();
    end
    if (hold_history[RESET_ENTRY_EDGES-1] && !hold_history[RESET_ENTRY_EDGES])
      flush_core();
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test_name, cycle);
      $finish;
    end
  end

  // Outputs change only in step with clk_core. test_mode, a static input,
  // closes the ports at once, so runs that move it turn the watch off.
  bit edge_watch_on = 1'b1;

  always @(store_ready or probe_in_ready or drain_valid or probe_out_valid or release_ready or release_ack_valid)
    if (edge_watch_on && core_judged && $realtime != last_core_rise_ns)
      fail($sformatf("%0.3f ns: a core valid or ready output changed %0.3f ns after the last core edge", $realtime,
                     $realtime - last_core_rise_ns));

  // ==========================================================================
  // AHB master
  // ==========================================================================
  wcb_tb_pkg::ahb_request_t  ahb_queue[$];
  int                        ahb_queue_ticket[$];
  wcb_tb_pkg::ahb_response_t ahb_results[int];
  wcb_tb_pkg::ahb_request_t  ahb_address_item;
  wcb_tb_pkg::ahb_request_t  ahb_data_item;
  int  ahb_address_ticket  = -1;
  int  ahb_data_ticket     = -1;
  int  ahb_accepted_ticket = -1;
  real ahb_accepted_ns     = 0.0;
  int  ahb_next_ticket     = 0;
  int  ahb_data_cycles     = 0;
  bit  ahb_address_busy    = 1'b0;
  bit  ahb_data_busy       = 1'b0;
  bit  ahb_pipelined       = 1'b0;
  bit  ahb_manual          = 1'b0;

  always @(posedge clk_fabric) begin
    wcb_tb_pkg::ahb_response_t response;
    fabric_cycle = fabric_cycle + 1;
    last_fabric_edge_ns = $realtime;
    fabric_hold_edges = !rst_fabric_n ? fabric_hold_edges + 1 : 0;
    if (fabric_hold_edges > RESET_ENTRY_EDGES)
      fabric_judged = 1'b1;
    if (!rst_fabric_n) begin
      fabric_last_hold  = fabric_hold_edges;
      fabric_open_edges = 0;
    end else begin
      fabric_open_edges++;
    end

    // Response form
    if (fabric_judged && fabric_hold_edges == 0) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("fabric cycle %0d: unknown hreadyout or hresp", fabric_cycle));
      if (ahb_hreadyout && ahb_hresp && !(!last_hreadyout && last_hresp))
        fail($sformatf("fabric cycle %0d: ERROR response without its first cycle", fabric_cycle));
      if (!ahb_hreadyout && !ahb_data_busy && !ahb_manual)
        fail($sformatf("fabric cycle %0d: hreadyout low with no transfer in its data phase", fabric_cycle));
    end

    // Reset response in every cycle from F3 to G3
    if (fabric_judged && !ahb_manual && fabric_last_hold >= RESET_ENTRY_EDGES &&
        (fabric_hold_edges > RESET_ENTRY_EDGES || (fabric_open_edges > 0 && fabric_open_edges <= RESET_ENTRY_EDGES)) &&
        (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("fabric cycle %0d: HREADYOUT %b HRESP %b in a fabric reset (%0d edges low, %0d high)", fabric_cycle,
                     ahb_hreadyout, ahb_hresp, fabric_last_hold, fabric_open_edges));
    last_hreadyout = ahb_hreadyout;
    last_hresp     = ahb_hresp;

    // Transfer progress
    if (!rst_fabric_n) begin
      response = '{status: AHB_ABORTED, rdata: 32'd0, cycles: 0};
      if (ahb_data_busy)
        ahb_results[ahb_data_ticket] = response;
      if (ahb_address_busy)
        ahb_results[ahb_address_ticket] = response;
      ahb_data_busy    = 1'b0;
      ahb_address_busy = 1'b0;
    end else if (ahb_hreadyout) begin
      if (ahb_data_busy) begin
        response.status = ahb_hresp ? AHB_ERROR : AHB_OKAY;
        response.rdata  = ahb_hrdata;
        response.cycles = ahb_data_cycles + 1;
        if (!ahb_hresp && !ahb_data_item.write && ahb_data_item.trans[1] && $isunknown(ahb_hrdata))
          fail($sformatf("fabric cycle %0d: unknown hrdata", fabric_cycle));
        ahb_results[ahb_data_ticket] = response;
        ahb_data_busy = 1'b0;
      end
      if (ahb_address_busy) begin
        ahb_data_item       = ahb_address_item;
        ahb_data_ticket     = ahb_address_ticket;
        ahb_accepted_ticket = ahb_address_ticket;
        ahb_accepted_ns     = $realtime;
        ahb_data_cycles     = 0;
        ahb_data_busy       = 1'b1;
        ahb_address_busy    = 1'b0;
      end
    end else if (ahb_data_busy) begin
      ahb_data_cycles++;
    end
  end

  // The master stands aside while a run drives the bus by hand
  always @(negedge clk_fabric) begin
    #0.05;
    if (!ahb_manual) begin
      if (!ahb_address_busy && ahb_queue.size() > 0 && rst_fabric_n && (ahb_pipelined || !ahb_data_busy)) begin
        ahb_address_item   = ahb_queue.pop_front();
        ahb_address_ticket = ahb_queue_ticket.pop_front();
        ahb_address_busy   = 1'b1;
      end
      ahb_hsel   = ahb_address_busy;
      ahb_htrans = ahb_address_busy ? ahb_address_item.trans : 2'b00;
      if (ahb_address_busy) begin
        ahb_haddr  = ahb_address_item.addr;
        ahb_hwrite = ahb_address_item.write;
        ahb_hsize  = ahb_address_item.size;
      end
      if (ahb_data_busy && ahb_data_item.write)
        ahb_hwdata = ahb_data_item.wdata;
    end
  end

  function automatic int ahb_submit(bit write, bit [11:0] addr, bit [31:0] wdata,
                                    bit [2:0] size = 3'b010, bit [1:0] trans = 2'b10);
    wcb_tb_pkg::ahb_request_t request;
    request.write = write;
    request.addr  = addr;
    request.wdata = wdata;
    request.size  = size;
    request.trans = trans;
    ahb_queue.push_back(request);
    ahb_queue_ticket.push_back(ahb_next_ticket);
    return ahb_next_ticket++;
  endfunction

  task automatic ahb_wait(input int ticket, output wcb_tb_pkg::ahb_response_t response, input int bound = 200);
    int waited;
    waited = 0;
    while (!ahb_results.exists(ticket) && waited < bound) begin
      @(posedge clk_fabric);
      waited++;
    end
    if (!ahb_results.exists(ticket)) begin
      fail($sformatf("fabric cycle %0d: AHB transfer %0d not complete after %0d cycles", fabric_cycle, ticket, bound));
      response = '{status: AHB_ABORTED, rdata: 32'd0, cycles: 0};
      return;
    end
    response = ahb_results[ticket];
    ahb_results.delete(ticket);
  endtask

  task automatic ahb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                            output wcb_tb_pkg::ahb_response_t response,
                            input bit [2:0] size = 3'b010, input bit [1:0] trans = 2'b10);
    ahb_wait(ahb_submit(write, addr, wdata, size, trans), response);
  endtask

  task automatic ahb_read(input bit [11:0] addr, output bit [31:0] value, output bit okay);
    wcb_tb_pkg::ahb_response_t response;
    ahb_access(1'b0, addr, 32'd0, response);
    value = response.rdata;
    okay  = response.status == AHB_OKAY;
  endtask

  task automatic expect_read(input bit [11:0] addr, input bit [31:0] value, input string what);
    wcb_tb_pkg::ahb_response_t response;
    ahb_access(1'b0, addr, 32'd0, response);
    if (response.status != AHB_OKAY)
      fail($sformatf("fabric cycle %0d: read of %s (%03h) answered %s", fabric_cycle, what, addr, response.status.name()));
    else if (response.rdata != value)
      fail($sformatf("fabric cycle %0d: %s (%03h) reads %h, expected %h", fabric_cycle, what, addr, response.rdata, value));
  endtask

  task automatic expect_write(input bit [11:0] addr, input bit [31:0] value, input string what);
    wcb_tb_pkg::ahb_response_t response;
    ahb_access(1'b1, addr, value, response);
    if (response.status != AHB_OKAY)
      fail($sformatf("fabric cycle %0d: write of %s (%03h) answered %s", fabric_cycle, what, addr, response.status.name()));
  endtask

  task automatic expect_error(input bit write, input bit [11:0] addr, input bit [2:0] size, input string what);
    wcb_tb_pkg::ahb_response_t response;
    ahb_access(write, addr, 32'hFFFF_FFFF, response, size);
    if (response.status != AHB_ERROR || response.cycles != 2)
      fail($sformatf("fabric cycle %0d: %s %s at %03h size %0d answered %s in %0d cycles, expected a two-cycle ERROR",
                     fabric_cycle, write ? "write" : "read", what, addr, size, response.status.name(), response.cycles));
  endtask

  // ==========================================================================
  // Stimulus tasks
  // ==========================================================================
  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk_core);
  endtask

  function automatic bit [39:0] line_address(region_t tag, int line);
    return {tag, 2'(line), 6'd0};
  endfunction

  function automatic bit [63:0] random_be(int full_percent);
    bit [63:0] be;
    if ($urandom_range(99) < full_percent)
      return '1;
    case ($urandom_range(3))
      0:       be = 64'd1 << $urandom_range(63);
      1:       be = 64'hFF << (8 * $urandom_range(7));
      default: be = {$urandom, $urandom} & {$urandom, $urandom};
    endcase
    return be == '0 ? 64'd1 << $urandom_range(63) : be;
  endfunction

  function automatic void push_store(int s, bit [39:0] addr, bit [63:0] be, bit [3:0] scope, longint start = 0);
    wcb_tb_pkg::store_item_t item;
    item.addr  = addr;
    item.data  = board[s].next_data(addr, be);
    item.be    = be;
    item.scope = scope;
    item.start = start;
    store_queue[s].push_back(item);
  endfunction

  function automatic void push_store_data(int s, bit [39:0] addr, bit [511:0] data, bit [63:0] be, bit [3:0] scope,
                                          longint start = 0);
    wcb_tb_pkg::store_item_t item;
    item.addr  = addr;
    item.data  = data;
    item.be    = be;
    item.scope = scope;
    item.start = start;
    store_queue[s].push_back(item);
  endfunction

  function automatic void push_probe(int s, bit [39:0] addr, bit [15:0] tag, longint start = 0);
    wcb_tb_pkg::probe_item_t item;
    item.addr  = addr;
    item.tag   = tag;
    item.start = start;
    probe_queue[s].push_back(item);
  endfunction

  function automatic void push_release(bit [3:0] scope, longint start = 0);
    wcb_tb_pkg::release_item_t item;
    item.scope = scope;
    item.id    = next_release_id;
    item.start = start;
    next_release_id++;
    release_queue.push_back(item);
  endfunction

  function automatic bit queues_empty();
    if (release_queue.size() != 0 || release_presenting)
      return 1'b0;
    for (int s = 0; s < SLICES; s++)
      if (store_queue[s].size() != 0 || probe_queue[s].size() != 0 || store_presenting[s] || probe_presenting[s])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit boards_idle();
    if (outstanding.size() != 0)
      return 1'b0;
    for (int s = 0; s < SLICES; s++)
      if (!board[s].idle())
        return 1'b0;
    return 1'b1;
  endfunction

  // Only while the ports are closed
  function automatic void withdraw_offers();
    for (int s = 0; s < SLICES; s++) begin
      store_queue[s].delete();
      probe_queue[s].delete();
    end
    release_queue.delete();
    store_presenting   = '0;
    probe_presenting   = '0;
    release_presenting = 1'b0;
  endfunction

  task automatic wait_stores_taken(input int bound, input string what);
    int waited;
    bit empty;
    waited = 0;
    empty = 1'b0;
    while (!empty && waited < bound) begin
      tick();
      waited++;
      empty = 1'b1;
      for (int s = 0; s < SLICES; s++)
        empty &= store_queue[s].size() == 0;
    end
    if (!empty)
      fail($sformatf("cycle %0d: %s: stores not taken after %0d cycles", cycle, what, bound));
  endtask

  task automatic wait_queues_empty(input int bound, input string what);
    int waited;
    waited = 0;
    while (!queues_empty() && waited < bound) begin
      tick();
      waited++;
    end
    if (!queues_empty())
      fail($sformatf("cycle %0d: %s: offered transfers not taken after %0d cycles", cycle, what, bound));
  endtask

  function automatic void set_ready_all(int percent);
    for (int s = 0; s < SLICES; s++) begin
      drain_policy[s]     = '{percent: percent, stall_permille: 0, stall_max: 0, period: 0, low_until: 0};
      probe_out_policy[s] = '{percent: percent, stall_permille: 0, stall_max: 0, period: 0, low_until: 0};
    end
    ack_policy = '{percent: percent, stall_permille: 0, stall_max: 0, period: 0, low_until: 0};
  endfunction

  // Asynchronous pin changes are kept 50 ps clear of any core edge
  task automatic clear_of_core_edge();
    while ($realtime - last_core_edge_ns < 0.05 || $realtime - last_core_edge_ns > core_period_ns - 0.05)
      #0.1;
  endtask

  function automatic bit [4*SLICES+1:0] core_flow_outputs();
    return {store_ready, probe_in_ready, drain_valid, probe_out_valid, release_ready, release_ack_valid};
  endfunction

  // A hold pin moves away from core edges, and no valid or ready output may
  // follow it before the next edge.
  task automatic set_hold_pin(input bit bist, input logic value);
    bit [4*SLICES+1:0] previous;
    real               since_edge;
    since_edge = $realtime - last_core_rise_ns;
    if (since_edge < 0.05 || since_edge > core_period_ns - 0.05)
      fail($sformatf("%0.3f ns: %s moved %0.3f ns after a core edge", $realtime, bist ? "mbist_mode" : "rst_core_n",
                     since_edge));
    previous = core_flow_outputs();
    if (bist)
      mbist_mode = value;
    else
      rst_core_n = value;
    #0.01;
    if (core_flow_outputs() !== previous)
      fail($sformatf("%0.3f ns: core outputs %h became %h right after %s moved to %b", $realtime, previous,
                     core_flow_outputs(), bist ? "mbist_mode" : "rst_core_n", value));
  endtask

  task automatic clear_of_fabric_edge();
    while ($realtime - last_fabric_edge_ns < 0.05 || $realtime - last_fabric_edge_ns > fabric_period_ns - 0.05)
      #0.1;
  endtask

  task automatic wait_release_acks(input longint count, input int bound, input string what);
    int waited;
    waited = 0;
    while (release_ack_count < count && waited < bound) begin
      tick();
      waited++;
    end
    if (release_ack_count < count)
      fail($sformatf("cycle %0d: %s: release not acknowledged within %0d cycles", cycle, what, bound));
  endtask

  // Directed sequences must land on their planned cycles
  function automatic void expect_cycle(string what, longint seen, longint planned);
    if (seen != planned)
      fail($sformatf("%s at cycle %0d, planned %0d", what, seen, planned));
  endfunction

  // Regions listed in allocation order, one entry each, must start to drain
  // in that order, and none may leave while an older one stays
  function automatic void expect_drain_order(int s, region_t regions[$], string what);
    longint older;
    longint younger;
    for (int i = 1; i < regions.size(); i++) begin
      older   = board[s].first_drained_cycle(regions[i - 1]);
      younger = board[s].first_drained_cycle(regions[i]);
      if (younger >= 0 && (older < 0 || older > younger))
        fail($sformatf("slice %0d: %s: region %h, allocated %0d of %0d, drained at cycle %0d, the older region %h %s",
                       s, what, regions[i], i + 1, regions.size(), younger, regions[i - 1],
                       older < 0 ? "not at all" : $sformatf("at cycle %0d", older)));
    end
  endfunction

  // ==========================================================================
  // Reset, drain and end of run
  // ==========================================================================
  task automatic reset_all();
    int waited;
    rst_core_n   = 1'b0;
    rst_fabric_n = 1'b0;
    tick(24);
    @(posedge clk_fabric);
    #0.3;
    rst_fabric_n = 1'b1;
    tick(2);
    #0.2;
    set_hold_pin(1'b0, 1'b1);
    waited = 0;
    while (!(store_ready === '1 && probe_in_ready === '1 && release_ready === 1'b1) && waited < 64) begin
      tick();
      waited++;
    end
    if (!(store_ready === '1 && probe_in_ready === '1 && release_ready === 1'b1))
      fail($sformatf("cycle %0d: ports not ready 64 cycles after reset", cycle));
    wait_core_out_of_reset();
  endtask

  // STATUS shows the core reset as the fabric sees it
  task automatic wait_core_out_of_reset();
    bit [31:0] status;
    bit        okay;
    int        polls;
    polls = 0;
    status = 32'h1;
    while (status[0] && polls < 16) begin
      ahb_read(REG_STATUS, status, okay);
      if (!okay)
        fail($sformatf("fabric cycle %0d: STATUS read failed", fabric_cycle));
      polls++;
    end
    if (status[0])
      fail($sformatf("fabric cycle %0d: STATUS still shows the core in reset", fabric_cycle));
  endtask

  // Release every scope with pending stores until nothing is buffered
  task automatic drain_everything(input int bound = 3000);
    bit [SCOPES-1:0] scopes;
    int              waited;
    set_ready_all(100);
    wait_queues_empty(bound, "drain");
    waited = 0;
    while (!boards_idle() && waited < bound) begin
      if (release_queue.size() == 0 && !release_presenting && outstanding.size() == 0) begin
        scopes = '0;
        for (int s = 0; s < SLICES; s++)
          scopes |= board[s].pending_scopes();
        for (int scope = 0; scope < SCOPES; scope++)
          if (scopes[scope])
            push_release(4'(scope));
      end
      tick();
      waited++;
    end
    if (!boards_idle())
      fail($sformatf("cycle %0d: buffer not empty %0d cycles after the end of traffic", cycle, bound));
    tick(40);
  endtask

  task automatic finish_run();
    longint stores;
    longint beats;
    longint probes;
    drain_everything();
    for (int s = 0; s < SLICES; s++)
      board[s].final_check();
    stores = 0;
    beats = 0;
    probes = 0;
    for (int s = 0; s < SLICES; s++) begin
      stores += board[s].stores;
      beats  += board[s].beats;
      probes += board[s].probes_out;
    end
    $display("test %s: %0d cycles, %0d stores, %0d drain beats, %0d probes, %0d releases, longest acknowledgment %0d cycles",
             test_name, cycle, stores, beats, probes, release_ack_count, ack_latency_max);
    if (error_count != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ==========================================================================
  // Entry count
  // ==========================================================================
  // The bench learns ENTRIES at the ports. With store_valid held and every
  // drain stalled, store_ready keeps two entries free for the stores in
  // flight and so admits exactly ENTRIES stores to new regions, and OCC
  // must agree. full_table checks the fill threshold against the count.
  int      entries = 0;
  longint  fill_accepted[SLICES];

  task automatic fill_stalled_table(input region_t base, input bit complement);
    longint    stores_before[SLICES];
    longint    taken;
    int        quiet;
    int        waited;
    bit [31:0] occupancy;
    bit        okay;
    for (int s = 0; s < SLICES; s++) begin
      stores_before[s] = board[s].stores;
      drain_policy[s].low_until = 1 << 30;
      for (int store = 0; store < ENTRIES_MAX + 8; store++)
        push_store(s, line_address(base + region_t'(s << 8) + region_t'(store), store % 4), random_be(20),
                   4'(complement ? 15 - store % 16 : store % 16));
    end

    // Taken stores, once none has come for 40 cycles
    quiet = 0;
    waited = 0;
    while (quiet < 40 && waited < 400) begin
      taken = 0;
      for (int s = 0; s < SLICES; s++)
        taken += board[s].stores;
      tick();
      quiet++;
      for (int s = 0; s < SLICES; s++)
        taken -= board[s].stores;
      if (taken != 0)
        quiet = 0;
      waited++;
    end

    for (int s = 0; s < SLICES; s++) begin
      fill_accepted[s] = board[s].stores - stores_before[s];
      if (fill_accepted[s] != fill_accepted[0])
        fail($sformatf("slice %0d took %0d stores into a stalled table, slice 0 took %0d", s, fill_accepted[s],
                       fill_accepted[0]));
      ahb_read(occupancy_register(s), occupancy, okay);
      if (!okay || occupancy != fill_accepted[s])
        fail($sformatf("slice %0d: OCC reads %0d with %0d regions buffered", s, occupancy, fill_accepted[s]));
    end
    if (entries == 0) begin
      entries = int'(fill_accepted[0]);
      if (entries < ENTRIES_MIN || entries > ENTRIES_MAX) begin
        fail($sformatf("%0d entries learnt at the ports, outside %0d to %0d", entries, ENTRIES_MIN, ENTRIES_MAX));
        entries = entries < ENTRIES_MIN ? ENTRIES_MIN : ENTRIES_MAX;
      end
    end else if (fill_accepted[0] != entries) begin
      fail($sformatf("a stalled table took %0d stores, an earlier fill %0d", fill_accepted[0], entries));
    end
    $display("%s: %0d stores taken per slice before store_ready fell", test_name, fill_accepted[0]);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  bit              traffic_on            = 1'b0;
  bit [SLICES-1:0] traffic_slices        = '1;
  int              traffic_store_percent = 60;
  int              traffic_probe_percent = 15;
  int              traffic_release_permille = 15;
  int              traffic_full_percent  = 30;
  int              traffic_regions       = 6;
  int              traffic_scopes        = 3;
  int              traffic_scope_base    = 1;
  region_t         traffic_base          = 32'h2000_0000;

  function automatic region_t traffic_region(int s);
    return traffic_base + region_t'(s << 12) + region_t'($urandom_range(traffic_regions - 1));
  endfunction

  always @(negedge clk_core) begin
    if (traffic_on) begin
      for (int s = 0; s < SLICES; s++) begin
        if (!traffic_slices[s])
          continue;
        if (store_queue[s].size() < 2 && $urandom_range(99) < traffic_store_percent)
          push_store(s, line_address(traffic_region(s), $urandom_range(3)), random_be(traffic_full_percent),
                     4'(traffic_scope_base + $urandom_range(traffic_scopes - 1)));
        if (probe_queue[s].size() < 2 && $urandom_range(99) < traffic_probe_percent) begin
          if ($urandom_range(99) < 70)
            push_probe(s, {traffic_region(s), 8'($urandom)}, 16'($urandom));
          else
            push_probe(s, {32'hF000_0000 | 32'($urandom_range(4095)), 8'($urandom)}, 16'($urandom));
        end
      end
      if (release_queue.size() < 2 && $urandom_range(999) < traffic_release_permille)
        push_release(4'(traffic_scope_base + $urandom_range(traffic_scopes - 1)));
    end
  end

  task automatic stop_traffic();
    traffic_on = 1'b0;
    wait_queues_empty(2000, "end of traffic");
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  bit         workload_on = 1'b0;
  int         workload_next[SLICES];
  bit [511:0] workload_pattern[SLICES];

  function automatic region_t workload_region(int s, int index);
    return 32'h1000_0000 + region_t'(s << 20) + region_t'(index);
  endfunction

  // Stores give each region its four lines in turn, and probes use tags
  // that no store uses. A release names a scope whose regions are all
  // complete.
  always @(negedge clk_core) begin
    int completed_min;
    int filling_max;
    int scope;
    if (workload_on) begin
      for (int s = 0; s < SLICES; s++) begin
        while (store_queue[s].size() < 3) begin
          workload_pattern[s] = ~workload_pattern[s];
          push_store_data(s, line_address(workload_region(s, workload_next[s] / 4), workload_next[s] % 4),
                          workload_pattern[s], '1, 4'(workload_next[s] / 4));
          workload_next[s]++;
        end
        while (probe_queue[s].size() < 3)
          push_probe(s, {1'b1, 31'($urandom), 8'($urandom)}, 16'($urandom));
      end
      completed_min = 1 << 30;
      filling_max = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (int'(board[s].stores / 4) < completed_min)
          completed_min = int'(board[s].stores / 4);
        if (int'(board[s].stores / 4) > filling_max)
          filling_max = int'(board[s].stores / 4);
      end
      scope = completed_min - 3;
      if (release_queue.size() == 0 && scope >= 0 && filling_max - completed_min < 8)
        push_release(4'(scope));
    end
  end

  task automatic test_workload();
    longint window_cycles;
    real     store_rate;
    real     drain_rate;
    int      latency;
    int      measured;
    watchdog_cycles = 6000;
    reset_all();
    for (int s = 0; s < SLICES; s++) begin
      workload_next[s] = 0;
      workload_pattern[s] = {16{$urandom}};
    end
    set_ready_all(100);
    workload_on = 1'b1;
    tick(200);

    // Steady-state window
    $display("FIGURE virus_window_start_ns %0.3f", $realtime);
    window_cycles = 1000;
    window_on = 1'b1;
    tick(int'(window_cycles));
    window_on = 1'b0;
    $display("FIGURE virus_window_end_ns %0.3f", $realtime);
    workload_on = 1'b0;

    store_rate = 100.0;
    drain_rate = 100.0;
    latency = 0;
    measured = 0;
    for (int s = 0; s < SLICES; s++) begin
      if (100.0 * window_stores[s] / window_cycles < store_rate)
        store_rate = 100.0 * window_stores[s] / window_cycles;
      if (100.0 * window_beats[s] / window_cycles < drain_rate)
        drain_rate = 100.0 * window_beats[s] / window_cycles;
      if (board[s].latency_max > latency)
        latency = board[s].latency_max;
      measured += board[s].latency_probes;
    end
    $display("FIGURE store_rate_pct %0.2f", store_rate);
    $display("FIGURE drain_rate_pct %0.2f", drain_rate);
    $display("FIGURE probe_latency_cycles %0d", latency);
    $display("workload: %0d uncontended probes measured, %0d releases acknowledged", measured, release_ack_count);
    if (store_rate < 98.0)
      fail($sformatf("store rate %0.2f%% below 98%%", store_rate));
    if (drain_rate < 98.0)
      fail($sformatf("drain rate %0.2f%% below 98%%", drain_rate));
    if (measured == 0)
      fail("no uncontended probe was measured");
    if (latency > PROBE_LATENCY_LIMIT)
      fail($sformatf("probe latency %0d cycles above %0d", latency, PROBE_LATENCY_LIMIT));
    finish_run();
  endtask

  // ==========================================================================
  // Test: reset_core
  // ==========================================================================
  task automatic test_reset_core();
    wcb_tb_pkg::ahb_response_t response;
    real offsets_ns[8] = '{0.0, 2.5, 5.0, 8.0, 11.0, 14.0, 17.0, 21.0};
    int  ticket;
    int  episode;
    int  waited;
    bit  write;
    real fall_ns;
    watchdog_cycles = 16000;
    reset_all();
    set_ready_all(90);
    traffic_on = 1'b1;
    tick(60);

    for (episode = 0; episode < 16; episode++) begin
      write = episode[0];

      // Access under way when the reset falls
      ticket = ahb_submit(write, write ? REG_CTRL : merge_register(episode % SLICES), 32'h0000_0000);
      while (ahb_accepted_ticket < ticket)
        @(posedge clk_fabric);
      #(offsets_ns[episode / 2]);
      clear_of_core_edge();
      set_hold_pin(1'b0, 1'b0);
      fall_ns = $realtime;
      ahb_wait(ticket, response, 16);
      if (response.status == AHB_ABORTED)
        fail($sformatf("episode %0d: AHB access under way at the core reset did not complete", episode));

      // Core registers answer ERROR at once during the reset
      while ($realtime - fall_ns < 8 * fabric_period_ns)
        @(posedge clk_fabric);
      expect_read(REG_STATUS, 32'h1, "STATUS in core reset");
      expect_error(1'b0, drain_register(episode % SLICES), 3'b010, "DRAIN in core reset");
      expect_error(1'b1, REG_CTRL, 3'b010, "CTRL in core reset");
      expect_read(REG_ID, ID_VALUE, "ID in core reset");
      tick(4 + 3 * (episode % 5));

      // Access in the first fabric cycle after the reset ends
      @(posedge clk_fabric);
      #0.3;
      clear_of_core_edge();
      set_hold_pin(1'b0, 1'b1);
      ticket = ahb_submit(1'b0, REG_CTRL, 32'd0);
      ahb_wait(ticket, response, 60);
      if (response.status == AHB_OKAY && response.rdata != 32'h1)
        fail($sformatf("episode %0d: CTRL reads %h in the first cycle after core reset", episode, response.rdata));
      if (response.status == AHB_ABORTED)
        fail($sformatf("episode %0d: first access after core reset did not complete", episode));
      wait_core_out_of_reset();
      expect_read(REG_CTRL, 32'h1, "CTRL after core reset");
      tick(30 + $urandom_range(20));
    end

    // Accesses that start just after the reset falls
    for (episode = 0; episode < 4; episode++) begin
      @(posedge clk_fabric);
      #(0.3 + 0.6 * episode);
      clear_of_core_edge();
      set_hold_pin(1'b0, 1'b0);
      ahb_access(episode[0], episode[0] ? REG_CTRL : merge_register(episode), 32'h1, response);
      if (response.status == AHB_ABORTED)
        fail($sformatf("late episode %0d: AHB access after the core reset fell did not complete", episode));
      tick(20);
      @(posedge clk_fabric);
      #0.3;
      clear_of_core_edge();
      set_hold_pin(1'b0, 1'b1);
      wait_core_out_of_reset();
      expect_read(REG_CTRL, 32'h1, "CTRL after core reset");
      tick(20 + $urandom_range(20));
    end

    // Holds of one to three edges, 0.3 ns off the edges
    // Every outstanding release is lost, and release_ready must be 1 again
    // in the cycle after R3.
    for (episode = 0; episode < 12; episode++) begin
      if (episode % 3 == 0) begin
        ack_policy.low_until = 1 << 30;
        for (int i = 0; i < RELEASES_MAX; i++)
          push_release(4'(1 + i % 3));
        waited = 0;
        while (release_ready !== 1'b0 && waited < 200) begin
          tick();
          waited++;
        end
        if (release_ready !== 1'b0)
          fail($sformatf("episode %0d: release_ready still 1 with acknowledgments held", episode));
      end
      @(posedge clk_core);
      #0.3;
      set_hold_pin(1'b0, 1'b0);
      repeat (1 + episode % 3)
        @(posedge clk_core);
      #(0.3 + 0.1 * (episode / 3));
      set_hold_pin(1'b0, 1'b1);
      tick(8);
      ack_policy.low_until = 0;
      tick(40 + $urandom_range(20));
    end

    // OCC follows the table through every reset
    stop_traffic();
    drain_everything();
    for (int s = 0; s < SLICES; s++)
      expect_read(occupancy_register(s), 32'd0, $sformatf("OCC[%0d] after the resets", s));

    one_edge_holds();
    one_edge_resets_in_register_access();
    one_edge_resets_across_occupancy_read();
    finish_run();
  endtask

  // One-edge holds around a release's completion
  // Every slice drains one line of scope 5 for a release, and a one-edge
  // core reset or BIST hold lands from five edges before the fourth beat to
  // four after it. Every slice takes a store to a fresh region at each of
  // E1 to E3. The release is lost and may never be acknowledged. Each hold
  // is followed by two releases, each with one half of the column stalled,
  // so that a done pulse of the lost release from either half shows as an
  // early acknowledgment. OCC must read 0 once the table is empty.
  task automatic one_edge_holds();
    region_t tag;
    longint  start;
    longint  hold_edge_planned;
    longint  acked;
    int      drain_delay;
    int      offset;
    bit      bist;
    string   what;
    set_ready_all(100);
    drain_delay = 0;
    for (int step = -1; step < 20; step++) begin
      bist   = step >= 10;
      offset = step % 10 - 5;
      what   = $sformatf("one-edge %s %0d edges from the last beat", bist ? "BIST hold" : "core reset", offset);
      tag = 32'h3B00_0000 + region_t'((step + 1) << 4);
      start = cycle + 4;
      for (int s = 0; s < SLICES; s++)
        push_store(s, line_address(tag + region_t'(s << 12), 1), 64'hFF, 4'd5, start);
      push_release(4'd5, start + 7);

      // The first release runs undisturbed and times the drain
      if (step < 0) begin
        acked = release_ack_count;
        wait_release_acks(acked + 1, 100, "release before the one-edge holds");
        for (int s = 0; s < SLICES; s++)
          if (board[s].last_group_cycle - last_release_cycle > drain_delay)
            drain_delay = int'(board[s].last_group_cycle - last_release_cycle);
        tick(10);
        continue;
      end

      hold_edge_planned = start + 7 + drain_delay + offset;
      for (int s = 0; s < SLICES; s++)
        for (int step_edge = 0; step_edge < RESET_ENTRY_EDGES; step_edge++)
          push_store(s, line_address(tag + region_t'(s << 12) + region_t'(4 + step_edge), 2), random_be(0), 4'd7,
                     hold_edge_planned + step_edge);
      while (cycle < hold_edge_planned - 1)
        tick();
      set_hold_pin(bist, bist);
      tick();
      set_hold_pin(bist, !bist);
      expect_cycle({what, ": release"}, last_release_cycle, start + 7);
      for (int s = 0; s < SLICES; s++)
        expect_cycle($sformatf("%s: slice %0d store at E1", what, s), board[s].last_store_cycle, hold_edge_planned);
      tick(12);

      for (int half = 0; half < 2; half++) begin
        start = cycle + 4;
        for (int s = 0; s < SLICES; s++) begin
          push_store(s, line_address(tag + region_t'(s << 12) + region_t'(2 + half), 0), 64'hFF, 4'd5, start);
          drain_policy[s].low_until = s / 4 == half ? start + 20 : 0;
        end
        acked = release_ack_count;
        push_release(4'd5, start + 1);
        wait_release_acks(acked + 1, 100, {what, ": later release"});
      end
      tick(4);
    end

    drain_everything();
    for (int s = 0; s < SLICES; s++)
      expect_read(occupancy_register(s), 32'd0, $sformatf("OCC[%0d] after one-edge holds", s));
  endtask

  // One-edge core resets in a register access
  // A CTRL write of 0 (the reset value is 1), or an OCC[0] read with two
  // regions buffered, meets a one-edge core reset at a sweep of offsets from
  // its address phase. The core may execute each request once. An OKAY
  // answer comes two fabric edges or more after the acknowledge rose, so a
  // reset whose E4 falls later than that came after the execution. CTRL
  // must then read 1, and the read must return the count from before the
  // reset. Other outcomes depend on when the core side saw the request.
  task automatic one_edge_resets_in_register_access();
    wcb_tb_pkg::ahb_response_t response;
    bit [31:0] control;
    bit        okay;
    bit        write;
    bit        executed;
    real       offset_ns;
    real       address_ns;
    real       first_edge_ns;
    real       answer_ns;
    int        ticket;
    string     what;
    set_ready_all(100);
    for (int episode = 0; episode < 36; episode++) begin
      write     = episode < 18;
      offset_ns = 0.5 * (episode % 18);
      what      = $sformatf("%s with a one-edge core reset %0.1f ns after its address phase",
                            write ? string'("CTRL write of 0") : string'("OCC[0] read"), offset_ns);

      // Two open regions in slice 0
      if (!write) begin
        drain_policy[0].low_until = 1 << 30;
        for (int region = 0; region < 2; region++)
          push_store(0, line_address(32'h3B80_0000 + region_t'(episode << 4) + region_t'(region), 0), random_be(0),
                     4'd8);
        wait_queues_empty(40, "OCC setup");
        tick(20);
      end

      ticket = ahb_submit(write, write ? REG_CTRL : occupancy_register(0), 32'h0);
      while (ahb_accepted_ticket < ticket)
        @(posedge clk_fabric);
      address_ns = ahb_accepted_ns;
      if (address_ns + offset_ns > $realtime)
        #(address_ns + offset_ns - $realtime);
      clear_of_core_edge();
      set_hold_pin(1'b0, 1'b0);
      @(posedge clk_core);
      first_edge_ns = $realtime;
      #0.3;
      set_hold_pin(1'b0, 1'b1);
      ahb_wait(ticket, response, 40);
      answer_ns = address_ns + fabric_period_ns * response.cycles;
      executed = response.status == AHB_OKAY &&
                 first_edge_ns + RESET_ENTRY_EDGES * core_period_ns > answer_ns - 2.0 * fabric_period_ns;

      wait_core_out_of_reset();
      ahb_read(REG_CTRL, control, okay);
      if (!okay)
        fail($sformatf("episode %0d: CTRL read after a one-edge core reset failed", episode));
      if (response.status == AHB_ABORTED)
        fail($sformatf("episode %0d: %s did not complete", episode, what));
      else if (control != 32'h1 && !(write && !executed && control == 32'h0))
        fail($sformatf("episode %0d: CTRL reads %h after a %s, answered %s %0.2f ns after E1",
                       episode, control, what, response.status.name(), answer_ns - first_edge_ns));
      if (!write && executed && response.rdata != 32'd2)
        fail($sformatf("episode %0d: %s, answered OKAY %0.2f ns after E1, returned %h with two regions buffered",
                       episode, what, answer_ns - first_edge_ns, response.rdata));
      if (!write) begin
        expect_read(occupancy_register(0), 32'd0, "OCC[0] after a one-edge core reset");
        drain_policy[0].low_until = 0;
      end
      tick(10);
    end
  endtask

  // One-edge core resets across an OCC[0] read
  // MERGE[0] is read just before, so that its 5 shows apart from OCC[0],
  // which reads 2 before the reset and 0 after it.
  task automatic one_edge_resets_across_occupancy_read();
    wcb_tb_pkg::ahb_response_t response;
    region_t tag;
    real     offset_ns;
    real     fall_ns;
    real     first_edge_ns;
    int      ticket;
    int      okay_before;
    int      okay_after;
    int      error_answers;
    string   what;
    set_ready_all(100);
    okay_before   = 0;
    okay_after    = 0;
    error_answers = 0;

    // Counters from zero
    @(posedge clk_core);
    #0.3;
    set_hold_pin(1'b0, 1'b0);
    repeat (4)
      @(posedge clk_core);
    #0.3;
    set_hold_pin(1'b0, 1'b1);
    wait_core_out_of_reset();

    for (int point = 0; point < 50; point++) begin
      offset_ns = 1.25 + 0.1 * point;

      // Two regions in slice 0, five merges into the first
      tag = 32'h3C00_0000 + region_t'(point << 4);
      drain_policy[0].low_until = 1 << 30;
      push_store(0, line_address(tag, 0), 64'h1, 4'd3);
      push_store(0, line_address(tag + 1, 0), 64'h1, 4'd3);
      for (int merge = 1; merge <= 5; merge++)
        push_store(0, line_address(tag, 0), 64'h1 << merge, 4'd3);
      wait_queues_empty(40, "OCC and MERGE setup");
      expect_read(occupancy_register(0), 32'd2, "OCC[0] with two regions buffered");
      expect_read(merge_register(0), 32'd5, "MERGE[0] after five merges");
      tick(6);

      // OCC[0] read under a one-edge reset
      @(posedge clk_fabric);
      ticket = ahb_submit(1'b0, occupancy_register(0), 32'd0);
      #(offset_ns);
      clear_of_core_edge();
      fall_ns = $realtime;
      set_hold_pin(1'b0, 1'b0);
      @(posedge clk_core);
      first_edge_ns = $realtime;
      #0.3;
      set_hold_pin(1'b0, 1'b1);
      ahb_wait(ticket, response, 40);
      what = $sformatf("point %0d: OCC[0] read with rst_core_n low %0.2f ns after its address phase, E1 %0.2f ns after it",
                       point, fall_ns - ahb_accepted_ns, first_edge_ns - ahb_accepted_ns);

      // OKAY only with OCC[0] from before or after the reset
      if (response.status == AHB_ABORTED)
        fail($sformatf("%s: did not complete", what));
      else if (response.status == AHB_ERROR)
        error_answers++;
      else if (response.rdata == 32'd2)
        okay_before++;
      else if (response.rdata == 32'd0)
        okay_after++;
      else
        fail($sformatf("%s: answered OKAY with %h, expected 2 from before the reset or 0 after it", what,
                       response.rdata));

      wait_core_out_of_reset();
      drain_policy[0].low_until = 0;
    end
    $display("%s: OCC[0] reads across one-edge core resets: %0d OKAY with 2, %0d OKAY with 0, %0d ERROR", test_name,
             okay_before, okay_after, error_answers);
  endtask

  // ==========================================================================
  // Test: reset_fabric
  // ==========================================================================
  task automatic prime_slice_zero();
    region_t tag;
    int      waited;
    tag = 32'h3F00_0000 + region_t'($urandom_range(4095));
    traffic_on = 1'b0;
    wait_queues_empty(200, "traffic pause");
    for (int line = 0; line < LINES; line++)
      push_store(0, line_address(tag, line), random_be(50), 4'd14);
    wait_queues_empty(200, "slice 0 stores");
    push_release(4'd14);
    wait_queues_empty(200, "slice 0 release");
    waited = 0;
    while (!board[0].drained() && waited < 300) begin
      tick();
      waited++;
    end
    if (!board[0].drained())
      fail($sformatf("cycle %0d: slice 0 not drained after its release (scopes pending %b)", cycle,
                     board[0].pending_scopes()));
    traffic_on = 1'b1;
    tick(20);
  endtask

  // Transfers while the fabric is held in reset
  // The bus is driven by hand with HREADY taken from HREADYOUT, so an
  // address phase holds while HREADYOUT is 0. Every cycle must answer
  // HREADYOUT 1 and OKAY, and the write of 0 must leave CTRL as it was.
  // The first access served after the reset is a CTRL read sampled at G3.
  task automatic transfers_in_fabric_reset();
    wcb_tb_pkg::ahb_request_t phases[$];
    wcb_tb_pkg::ahb_request_t idle;
    string     names[$];
    bit [31:0] control;
    bit        okay;
    bit        data_write;
    bit [31:0] data_value;
    string     data_name;
    int        phase;
    int        cycles;
    ahb_read(REG_CTRL, control, okay);
    if (!okay)
      fail($sformatf("fabric cycle %0d: CTRL read before the fabric reset failed", fabric_cycle));

    @(posedge clk_fabric);
    #0.3;
    rst_fabric_n = 1'b0;
    repeat (12)
      @(posedge clk_fabric);

    // Word reads of ID and CTRL, a halfword read, a write of 0 to CTRL
    idle = '{write: 1'b0, addr: 12'h000, size: 3'b010, trans: 2'b00, wdata: 32'd0};
    phases.push_back('{write: 1'b0, addr: REG_ID, size: 3'b010, trans: 2'b10, wdata: 32'd0});
    names.push_back("ID read");
    phases.push_back(idle);
    names.push_back("IDLE");
    phases.push_back('{write: 1'b0, addr: REG_CTRL, size: 3'b010, trans: 2'b10, wdata: 32'd0});
    names.push_back("CTRL read");
    phases.push_back(idle);
    names.push_back("IDLE");
    phases.push_back('{write: 1'b0, addr: 12'h01A, size: 3'b001, trans: 2'b10, wdata: 32'd0});
    names.push_back("halfword read of 01A");
    phases.push_back(idle);
    names.push_back("IDLE");
    phases.push_back('{write: 1'b1, addr: REG_CTRL, size: 3'b010, trans: 2'b10, wdata: 32'd0});
    names.push_back("CTRL write");
    phases.push_back(idle);
    names.push_back("IDLE");
    phases.push_back(idle);
    names.push_back("IDLE");

    ahb_manual = 1'b1;
    data_write = 1'b0;
    data_value = 32'd0;
    data_name  = "no transfer";
    phase  = 0;
    cycles = 0;
    while (phase < phases.size() && cycles < 40) begin
      @(negedge clk_fabric);
      #0.05;
      ahb_hsel   = 1'b1;
      ahb_htrans = phases[phase].trans;
      ahb_haddr  = phases[phase].addr;
      ahb_hwrite = phases[phase].write;
      ahb_hsize  = phases[phase].size;
      if (data_write)
        ahb_hwdata = data_value;
      @(posedge clk_fabric);
      cycles++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("fabric cycle %0d: HREADYOUT %b HRESP %b in fabric reset, address phase %s, data phase %s",
                       fabric_cycle, ahb_hreadyout, ahb_hresp, names[phase], data_name));
      if (ahb_hreadyout === 1'b1) begin
        data_write = phases[phase].write && phases[phase].trans[1];
        data_value = phases[phase].wdata;
        data_name  = phases[phase].trans[1] ? names[phase] : "no transfer";
        phase++;
      end
    end
    if (phase < phases.size())
      fail($sformatf("fabric cycle %0d: transfers in fabric reset stuck at %s", fabric_cycle, names[phase]));
    @(negedge clk_fabric);
    #0.05;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;

    // The first access served is the one sampled at G3
    repeat (4)
      @(posedge clk_fabric);
    #0.3;
    rst_fabric_n = 1'b1;
    for (int edge_after = 1; edge_after <= RESET_ENTRY_EDGES; edge_after++) begin
      @(negedge clk_fabric);
      #0.05;
      ahb_hsel   = 1'b1;
      ahb_htrans = edge_after == RESET_ENTRY_EDGES ? 2'b10 : 2'b00;
      ahb_haddr  = REG_CTRL;
      ahb_hwrite = 1'b0;
      ahb_hsize  = 3'b010;
      @(posedge clk_fabric);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("fabric cycle %0d: HREADYOUT %b HRESP %b at G%0d of a fabric reset", fabric_cycle,
                       ahb_hreadyout, ahb_hresp, edge_after));
    end
    @(negedge clk_fabric);
    #0.05;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    cycles = 1;
    @(posedge clk_fabric);
    while (ahb_hreadyout !== 1'b1 && cycles < 40) begin
      @(posedge clk_fabric);
      cycles++;
    end
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== control)
      fail($sformatf("fabric cycle %0d: CTRL read sampled at G3 of a fabric reset answered HREADYOUT %b HRESP %b data %h after %0d cycles, expected OKAY %h",
                     fabric_cycle, ahb_hreadyout, ahb_hresp, ahb_hrdata, cycles, control));
    ahb_manual = 1'b0;
    expect_read(REG_CTRL, control, "CTRL after a write in fabric reset");
  endtask

  task automatic test_reset_fabric();
    wcb_tb_pkg::ahb_response_t response;
    bit [31:0] merge_before;
    bit [31:0] drain_before;
    bit [31:0] control;
    bit [31:0] merge_after;
    bit [31:0] drain_after;
    bit        okay;
    bit        enabled;
    bit [31:0] written;
    int        ticket;
    watchdog_cycles = 9000;
    reset_all();
    set_ready_all(90);
    traffic_slices = 8'hFE;
    traffic_on = 1'b1;
    prime_slice_zero();
    enabled = 1'b1;

    for (int episode = 0; episode < 10; episode++) begin
      ahb_read(merge_register(0), merge_before, okay);
      ahb_read(drain_register(0), drain_before, okay);
      if (drain_before == 0)
        fail($sformatf("episode %0d: slice 0 DRAIN reads 0 after priming", episode));

      // A write that clears and disables, or one that only enables
      written = enabled ? 32'h2 : 32'h1;
      ticket = ahb_submit(1'b1, REG_CTRL, written);
      while (ahb_accepted_ticket < ticket)
        @(posedge clk_fabric);
      #(0.9 + 2.1 * episode);
      clear_of_fabric_edge();
      rst_fabric_n = 1'b0;
      repeat (3 + episode % 4)
        @(posedge clk_fabric);
      ahb_wait(ticket, response, 4);
      #0.3;
      rst_fabric_n = 1'b1;

      // First fabric cycle after the reset
      if (episode[0]) begin
        ahb_read(REG_CTRL, control, okay);
        if (!okay)
          fail($sformatf("episode %0d: CTRL read in the first cycle after fabric reset failed", episode));
      end else begin
        ahb_access(1'b0, REG_ID, 32'd0, response);
        if (response.status != AHB_OKAY || response.rdata != ID_VALUE || response.cycles > 2)
          fail($sformatf("episode %0d: ID read in the first cycle after fabric reset: %s %h in %0d cycles",
                         episode, response.status.name(), response.rdata, response.cycles));
      end
      ahb_read(REG_CTRL, control, okay);
      if (!okay)
        fail($sformatf("episode %0d: CTRL read failed after fabric reset", episode));
      ahb_read(merge_register(0), merge_after, okay);
      ahb_read(drain_register(0), drain_after, okay);
      if (written == 32'h2) begin
        if (control == 32'h0 && (merge_after != 0 || drain_after != 0))
          fail($sformatf("episode %0d: CTRL took the write (disabled) but counters were not cleared (%0d, %0d)",
                         episode, merge_after, drain_after));
        else if (control == 32'h1 && (merge_after != merge_before || drain_after != drain_before))
          fail($sformatf("episode %0d: CTRL kept its value but counters changed (%0d/%0d to %0d/%0d)",
                         episode, merge_before, drain_before, merge_after, drain_after));
        else if (control != 32'h0 && control != 32'h1)
          fail($sformatf("episode %0d: CTRL reads %h after a fabric reset", episode, control));
      end else begin
        if (control != 32'h0 && control != 32'h1)
          fail($sformatf("episode %0d: CTRL reads %h after a fabric reset", episode, control));
        if (merge_after != merge_before || drain_after != drain_before)
          fail($sformatf("episode %0d: counters changed by an enable write (%0d/%0d to %0d/%0d)",
                         episode, merge_before, drain_before, merge_after, drain_after));
      end
      $display("reset_fabric episode %0d: wrote %h, CTRL reads %h", episode, written, control);

      // Back to counters that count and hold a value
      enabled = control[0];
      if (!enabled && merge_after == 0 && drain_after == 0) begin
        expect_write(REG_CTRL, 32'h1, "CTRL");
        prime_slice_zero();
        expect_write(REG_CTRL, 32'h0, "CTRL");
      end
      tick(10);
    end

    traffic_on = 1'b0;
    stop_traffic();
    expect_write(REG_CTRL, 32'h1, "CTRL");
    transfers_in_fabric_reset();
    finish_run();
  endtask

  // ==========================================================================
  // Test: backpressure
  // ==========================================================================
  task automatic test_backpressure();
    region_t tag;
    longint  acked;
    int      waited;
    int      pairs;
    int      youngest;
    watchdog_cycles = 9000;
    reset_all();
    set_ready_all(100);
    fill_stalled_table(32'h3310_0000, 1'b0);
    for (int s = 0; s < SLICES; s++)
      drain_policy[s].low_until = 0;
    wait_queues_empty(600, "refill after the entry count");
    drain_everything();

    // Backlog of complete regions behind a stalled drain
    for (int s = 0; s < SLICES; s++) begin
      drain_policy[s].low_until = 1 << 30;
      for (int region = 0; region < 16; region++) begin
        tag = 32'h3300_0000 + region_t'(s << 8) + region_t'(region);
        for (int line = 0; line < LINES; line++)
          push_store(s, line_address(tag, line), '1, 4'(region % 4));
      end
    end
    wait_queues_empty(400, "backlog");
    tick(30);

    // Toggled drain_ready must see a beat at every high cycle
    for (int s = 0; s < SLICES; s++)
      drain_policy[s] = '{percent: 50, stall_permille: 0, stall_max: 0, period: s < 4 ? 4 : 0, low_until: 0};
    drain_watch_on = 1'b1;
    tick(64);
    drain_watch_on = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (drain_watch_missed[s] != 0)
        fail($sformatf("slice %0d: drain_valid low in %0d of %0d cycles with drain_ready high and a backlog",
                       s, drain_watch_missed[s], drain_watch_ready[s]));
      $display("backpressure: slice %0d gave %0d beats in %0d ready cycles", s,
               drain_watch_ready[s] - drain_watch_missed[s], drain_watch_ready[s]);
    end
    set_ready_all(100);
    tick(100);

    // Oldest first among entries that nothing names
    // Entry 2 is freed and taken again last, so it holds the youngest of
    // the complete regions that wait behind a stalled drain. They reach one
    // entry below the fill threshold, so every entry from 2 up to there is
    // ranked against its neighbours in age.
    youngest = entries - 5;
    waited = 0;
    while (!boards_idle() && waited < 300) begin
      tick();
      waited++;
    end
    for (int s = 0; s < SLICES; s++) begin
      tag = 32'h3320_0000 + region_t'(s << 8);
      push_store(s, line_address(tag, 0), random_be(0), 4'd5);
      push_store(s, line_address(tag + 1, 0), random_be(0), 4'd5);
      push_store(s, line_address(tag + 2, 0), random_be(0), 4'd6);
      for (int region = 3; region < youngest; region++)
        for (int line = 0; line < LINES - 1; line++)
          push_store(s, line_address(tag + region_t'(region), line), '1, 4'd7);
    end
    wait_queues_empty(200, "age setup");
    acked = release_ack_count;
    push_release(4'd6);
    wait_release_acks(acked + 1, 100, "release of entry 2");
    for (int s = 0; s < SLICES; s++) begin
      tag = 32'h3320_0000 + region_t'(s << 8);
      drain_policy[s].low_until = 1 << 30;
      for (int region = 3; region < youngest; region++)
        push_store(s, line_address(tag + region_t'(region), LINES - 1), '1, 4'd7);
      for (int line = 0; line < LINES; line++)
        push_store(s, line_address(tag + region_t'(youngest), line), '1, 4'd7);
    end
    wait_queues_empty(100, "complete regions behind a stall");
    tick(10);
    for (int s = 0; s < SLICES; s++)
      drain_policy[s].low_until = 0;
    tick(LINES * youngest + 40);
    for (int s = 0; s < SLICES; s++) begin
      tag = 32'h3320_0000 + region_t'(s << 8);
      for (int region = 3; region < youngest; region++)
        if (board[s].drained_cycle(tag + region_t'(region)) < 0 ||
            board[s].drained_cycle(tag + region_t'(region)) >= board[s].drained_cycle(tag + region_t'(region + 1)))
          fail($sformatf("slice %0d: complete region %0d left at cycle %0d, the younger region %0d at %0d", s, region,
                         board[s].drained_cycle(tag + region_t'(region)), region + 1,
                         board[s].drained_cycle(tag + region_t'(region + 1))));
    end

    // Older entries of a named region join the release class
    // In each pair an entry of scope 10 is closed by a younger one of
    // scope 11 in its region, and the release of scope 11 names only the
    // younger. Regions of scope 9, older than every pair, complete once the
    // release is in and must wait for the pairs' older entries. Each round
    // stays one entry below the fill threshold, which would make the open
    // older regions eligible, and the named entries of the two rounds take
    // every entry from 2 up to there.
    for (int round = 0; round < 2; round++) begin
      pairs = (entries - 6 - round) / 2;
      drain_everything();
      for (int s = 0; s < SLICES; s++) begin
        tag = 32'h3330_0000 + region_t'(s << 8) + region_t'(round << 6);
        drain_policy[s].low_until = 1 << 30;
        for (int older = 0; older <= round; older++)
          for (int line = 0; line < LINES - 1; line++)
            push_store(s, line_address(tag + region_t'(older), line), '1, 4'd9);
        for (int pair = 0; pair < pairs; pair++) begin
          push_store(s, line_address(tag + region_t'(8 + pair), 0), random_be(0), 4'd10);
          push_store(s, line_address(tag + region_t'(8 + pair), 1), random_be(0), 4'd11);
        end
      end
      wait_queues_empty(200, "pairs behind a stall");
      acked = release_ack_count;
      push_release(4'd11);
      wait_queues_empty(20, "release of the younger entries");
      tick(60);
      for (int s = 0; s < SLICES; s++)
        for (int older = 0; older <= round; older++)
          push_store(s, line_address(32'h3330_0000 + region_t'(s << 8) + region_t'(round << 6) + region_t'(older),
                                     LINES - 1), '1, 4'd9);
      wait_queues_empty(40, "older regions completed");
      tick(5);
      for (int s = 0; s < SLICES; s++)
        drain_policy[s].low_until = 0;
      wait_release_acks(acked + 1, 600, "release of the younger entries");
      waited = 0;
      while (!boards_idle() && waited < 300) begin
        tick();
        waited++;
      end
      for (int s = 0; s < SLICES; s++) begin
        tag = 32'h3330_0000 + region_t'(s << 8) + region_t'(round << 6);
        for (int older = 0; older <= round; older++)
          for (int pair = 0; pair < pairs; pair++)
            if (board[s].drained_cycle(tag + region_t'(older)) <= board[s].first_drained_cycle(tag + region_t'(8 + pair)))
              fail($sformatf("slice %0d: older entry of named pair %0d left at cycle %0d, after region %0d of no class at %0d",
                             s, pair, board[s].first_drained_cycle(tag + region_t'(8 + pair)), older,
                             board[s].drained_cycle(tag + region_t'(older))));
      end
    end

    // Random traffic with long stalls on every ready input
    for (int s = 0; s < SLICES; s++) begin
      drain_policy[s]     = '{percent: 75, stall_permille: 6, stall_max: 250, period: 0, low_until: 0};
      probe_out_policy[s] = '{percent: 80, stall_permille: 5, stall_max: 150, period: 0, low_until: 0};
    end
    ack_policy = '{percent: 70, stall_permille: 5, stall_max: 150, period: 0, low_until: 0};
    traffic_probe_percent = 30;
    traffic_release_permille = 30;
    traffic_on = 1'b1;
    tick(1800);
    stop_traffic();
    finish_run();
  endtask

  // ==========================================================================
  // Test: release_order
  // ==========================================================================
  task automatic test_release_order();
    region_t    tag[SLICES];
    region_t    regions[$];
    wcb_tb_pkg::image_t seen;
    bit [511:0] data;
    bit [63:0]  be;
    longint     start;
    longint     acked;
    int         gap;
    watchdog_cycles = 9000;
    reset_all();
    set_ready_all(100);

    // T3: X1 (scope 1), Y (scope 2), X2 (scope 1) to one byte
    start = cycle + 3;
    for (int s = 0; s < SLICES; s++) begin
      tag[s] = 32'h3400_0000 + region_t'(s);
      gap = s % 3;
      be = 64'd1 << (5 * s);
      data = '0;
      data[40*s +: 8] = 8'h11;
      push_store_data(s, line_address(tag[s], 1), data, be, 4'd1, start);
      data[40*s +: 8] = 8'h22;
      push_store_data(s, line_address(tag[s], 1), data, be, 4'd2, start + 1 + gap);
      data[40*s +: 8] = 8'h33;
      push_store_data(s, line_address(tag[s], 1), data, be, 4'd1, start + 2 + 2 * gap);
    end
    wait_queues_empty(100, "R1 stores");
    tick(3);
    push_release(4'd2);
    wait_queues_empty(20, "R1 release");
    acked = release_ack_count;
    wait_release_acks(acked + 1, 100, "release of scope 2 after X1, Y, X2");
    tick(10);
    for (int s = 0; s < SLICES; s++) begin
      seen = board[s].l2_image(tag[s]);
      if (!seen.written[1][5 * s] || seen.data[1][40*s +: 8] != 8'h22)
        fail($sformatf("slice %0d: after the release of scope 2 the L2 byte holds %s%02h, expected 22", s,
                       seen.written[1][5 * s] ? "" : "unwritten ", seen.data[1][40*s +: 8]));
    end

    // An empty release completes at once
    acked = release_ack_count;
    push_release(4'd13);
    wait_release_acks(acked + 1, 24, "empty release");

    // T10: a release drains an open, incomplete entry
    // The release reaches the slices a cycle after S1, far below the fill
    // threshold, so only its name makes S1's entry eligible.
    start = cycle + 6;
    acked = release_ack_count;
    push_release(4'd14, start + 1 - RELEASE_LATENCY);
    for (int s = 0; s < SLICES; s++)
      push_store(s, line_address(32'h3430_0000 + region_t'(s), s % 4), random_be(0), 4'd14, start);
    wait_release_acks(acked + 1, 50, "T10 release of an open entry");
    expect_cycle("T10 release", last_release_cycle, start + 1 - RELEASE_LATENCY);
    for (int s = 0; s < SLICES; s++)
      expect_cycle($sformatf("T10 slice %0d store", s), board[s].last_store_cycle, start);
    tick(10);

    // T6: a store meets the select of its entry
    // S1 and the release reach the slices together, and S2 to the same
    // byte follows one to eight cycles later, a different delay per slice.
    start = cycle + 6;
    acked = release_ack_count;
    push_release(4'd11, start);
    for (int s = 0; s < SLICES; s++) begin
      push_store(s, line_address(32'h3410_0000 + region_t'(s), 0), 64'd1 << s, 4'd11, start + RELEASE_LATENCY);
      push_store(s, line_address(32'h3410_0000 + region_t'(s), 0), 64'd1 << s, 4'd11, start + RELEASE_LATENCY + 1 + s);
    end
    wait_release_acks(acked + 1, 60, "T6 release");
    for (int s = 0; s < SLICES; s++)
      expect_cycle($sformatf("T6 slice %0d second store", s), board[s].last_store_cycle,
                   start + RELEASE_LATENCY + 1 + s);
    tick(10);

    // The release closes S1's entry, so the merge that meets the select
    // comes from a region that its fourth line completes.
    start = cycle + 4;
    for (int s = 0; s < SLICES; s++) begin
      for (int line = 0; line < LINES; line++)
        push_store(s, line_address(32'h3418_0000 + region_t'(s), line), '1, 4'd11, start + line);
      push_store(s, line_address(32'h3418_0000 + region_t'(s), 0), 64'd1 << s, 4'd11, start + LINES + s);
    end
    wait_queues_empty(40, "T6 complete region");
    for (int s = 0; s < SLICES; s++)
      expect_cycle($sformatf("T6 slice %0d store after completion", s), board[s].last_store_cycle, start + LINES + s);
    tick(20);

    // T7: line flags of a merge
    // S3's mask write must see the flag that S2 set a cycle earlier.
    start = cycle + 4;
    for (int s = 0; s < SLICES; s++) begin
      push_store(s, line_address(32'h3420_0000 + region_t'(s), 1), '1, 4'd12, start);
      push_store(s, line_address(32'h3420_0000 + region_t'(s), 0), '1, 4'd12, start + 1);
      push_store(s, line_address(32'h3420_0000 + region_t'(s), 0), 64'd1, 4'd12, start + 2);
    end
    acked = release_ack_count;
    push_release(4'd12, start + 6);
    wait_release_acks(acked + 1, 60, "T7 release");
    for (int s = 0; s < SLICES; s++) begin
      expect_cycle($sformatf("T7 slice %0d third store", s), board[s].last_store_cycle, start + 2);
      if (board[s].l2_image(32'h3420_0000 + region_t'(s)) != board[s].expected_image(32'h3420_0000 + region_t'(s)))
        fail($sformatf("T7 slice %0d: L2 after the release, %s", s,
                       image_difference(board[s].l2_image(32'h3420_0000 + region_t'(s)),
                                        board[s].expected_image(32'h3420_0000 + region_t'(s)))));
    end

    // Open entries of a release leave oldest first
    // Three open entries of scope 10 are named by a release, and a fourth
    // store of scope 10 comes RELEASE_LATENCY cycles after the handshake,
    // so its entry is allocated in the cycle the slice takes the snapshot.
    start = cycle + 10;
    acked = release_ack_count;
    for (int s = 0; s < SLICES; s++)
      for (int region = 0; region < 4; region++)
        push_store(s, line_address(32'h3440_0000 + region_t'(s << 4) + region_t'(region), region), random_be(0), 4'd10,
                   region < 3 ? start - 6 + region : start + RELEASE_LATENCY);
    push_release(4'd10, start);
    wait_release_acks(acked + 1, 80, "release of four open entries");
    expect_cycle("release of four open entries", last_release_cycle, start);
    for (int s = 0; s < SLICES; s++) begin
      regions.delete();
      for (int region = 0; region < 4; region++)
        regions.push_back(32'h3440_0000 + region_t'(s << 4) + region_t'(region));
      expect_cycle($sformatf("slice %0d store in the snapshot cycle", s), board[s].last_store_cycle,
                   start + RELEASE_LATENCY);
      expect_drain_order(s, regions, "release of four open entries");
    end
    tick(10);

    // Many releases against uneven drains, acknowledgments in order
    traffic_scopes = 6;
    traffic_release_permille = 80;
    ack_policy = '{percent: 70, stall_permille: 4, stall_max: 60, period: 0, low_until: 0};
    traffic_on = 1'b1;
    for (int round = 0; round < 6; round++) begin
      drain_policy[(2 * round) % SLICES].low_until = cycle + 120;
      drain_policy[(2 * round + 5) % SLICES].low_until = cycle + 40;
      tick(200);
    end
    stop_traffic();
    finish_run();
  endtask

  // ==========================================================================
  // Test: mbist and mbist_fault
  // ==========================================================================
  // Results of an earlier BIST stay until the new one starts
  task automatic wait_mbist_done(input string what);
    int waited;
    waited = 0;
    while (mbist_done !== 1'b0 && waited < 40) begin
      tick();
      waited++;
    end
    if (mbist_done !== 1'b0)
      fail($sformatf("cycle %0d: %s: mbist_done of the earlier BIST did not clear at the start", cycle, what));

    // No result before the end, even after a fault has been read
    tick(400);
    waited += 400;
    if (mbist_done === 1'b0) begin
      if (mbist_fail !== '0)
        fail($sformatf("cycle %0d: %s: mbist_fail %h shown while the test runs", cycle, what, mbist_fail));
      expect_read(REG_MBIST_STATUS, 32'd0, {what, " MBIST_STATUS while running"});
    end
    while (mbist_done !== 1'b1 && waited < 6000) begin
      tick();
      waited++;
    end
    tick();
    if (mbist_done !== 1'b1)
      fail($sformatf("cycle %0d: %s: mbist_done not set after 6000 cycles", cycle, what));
    else
      $display("%s: BIST took %0d cycles, done %0d cycles after the ports closed", what, waited, bist_cycles);
  endtask

  task automatic check_mbist_result(input bit [71:0] expected, input string what);
    if (mbist_fail !== expected)
      fail($sformatf("%s: mbist_fail %h, expected %h", what, mbist_fail, expected));
    expect_read(REG_MBIST_STATUS, {30'd0, |expected, 1'b1}, {what, " MBIST_STATUS"});
    expect_read(REG_MBIST_FAIL0, expected[31:0], {what, " MBIST_FAIL0"});
    expect_read(REG_MBIST_FAIL1, expected[63:32], {what, " MBIST_FAIL1"});
    expect_read(REG_MBIST_FAIL2, {24'd0, expected[71:64]}, {what, " MBIST_FAIL2"});
  endtask

  task automatic enter_mbist();
    @(posedge clk_core);
    #(core_period_ns * 0.4);
    set_hold_pin(1'b1, 1'b1);
  endtask

  task automatic leave_mbist();
    @(posedge clk_core);
    #(core_period_ns * 0.6);
    set_hold_pin(1'b1, 1'b0);
  endtask

  task automatic test_mbist();
    region_t tag;
    watchdog_cycles = 9000;
    reset_all();
    set_ready_all(100);

    // Pending regions, stalled beats, held probes and releases
    for (int s = 0; s < SLICES; s++) begin
      if (s % 2 == 0)
        drain_policy[s].low_until = 1 << 30;
      else
        probe_out_policy[s].low_until = 1 << 30;
      for (int region = 0; region < 6; region++) begin
        tag = 32'h3500_0000 + region_t'(s << 8) + region_t'(region);
        push_store(s, line_address(tag, region % 4), random_be(40), 4'(1 + region % 3));
        push_probe(s, line_address(tag, 0), 16'(region));
      end
    end
    wait_stores_taken(100, "BIST setup");
    for (int release_number = 0; release_number < 6; release_number++)
      push_release(4'(1 + release_number % 3));
    traffic_on = 1'b1;
    tick(30);

    enter_mbist();
    tick(16);
    expect_read(REG_STATUS, 32'h2, "STATUS in BIST");
    tick(20);
    traffic_on = 1'b0;
    wait_mbist_done("BIST with traffic held");
    check_mbist_result('0, "BIST in mode");
    withdraw_offers();
    leave_mbist();
    tick(12);
    if (mbist_done !== 1'b1)
      fail("mbist_done fell when mbist_mode fell");
    check_mbist_result('0, "BIST after exit");

    // Table and counters empty after BIST
    for (int s = 0; s < SLICES; s++) begin
      expect_read(occupancy_register(s), 32'd0, $sformatf("OCC[%0d] after BIST", s));
      expect_read(merge_register(s), 32'd0, $sformatf("MERGE[%0d] after BIST", s));
      expect_read(drain_register(s), 32'd0, $sformatf("DRAIN[%0d] after BIST", s));
    end

    // Traffic works, probes to the old regions pass at once
    set_ready_all(100);
    for (int s = 0; s < SLICES; s++)
      for (int region = 0; region < 6; region++)
        push_probe(s, line_address(32'h3500_0000 + region_t'(s << 8) + region_t'(region), 2), 16'(100 + region));
    wait_queues_empty(200, "after BIST");
    traffic_on = 1'b1;
    tick(400);
    stop_traffic();
    finish_run();
  endtask

  task automatic run_faulty_bist(input string slice_name, input string bank_name, input int bit_index,
                                 input bit value, input int fail_bit);
    bit [71:0] expected;
    sram_fault_scope = slice_name;
    sram_fault_bank  = bank_name;
    sram_fault_bit   = bit_index;
    sram_fault_value = value;
    expected = 72'd1 << fail_bit;
    enter_mbist();
    wait_mbist_done({slice_name, " ", bank_name});
    check_mbist_result(expected, {slice_name, " ", bank_name});
    leave_mbist();
    tick(12);
    sram_fault_scope = "";
    sram_fault_bank  = "";
    check_mbist_result(expected, {slice_name, " ", bank_name, " after exit"});
  endtask

  // A fault that shows only while up(r0) reads, from 700 to 760 cycles
  // after the ports close, in every macro. Only a March of full length in
  // every slice sees it.
  task automatic run_late_fault_bist();
    longint closed_edge;
    int     waited;
    enter_mbist();
    closed_edge = cycle + RESET_ENTRY_EDGES;
    while (cycle < closed_edge + 700)
      tick();
    sram_fault_scope = "u_slice_";
    sram_fault_bank  = "u_bank_";
    sram_fault_bit   = 5;
    sram_fault_value = 1'b1;
    while (cycle < closed_edge + 760)
      tick();
    sram_fault_scope = "";
    sram_fault_bank  = "";
    waited = 0;
    while (mbist_done !== 1'b1 && waited < 200) begin
      tick();
      waited++;
    end
    tick();
    check_mbist_result('1, "fault late in the March");
    leave_mbist();
    tick(12);
  endtask

  task automatic test_mbist_fault();
    watchdog_cycles = 12000;
    reset_all();
    set_ready_all(100);
    run_faulty_bist("u_slice_3", "u_bank_5", 17, 1'b0, 9 * 3 + 5);
    run_faulty_bist("u_slice_7", "u_bank_8", 63, 1'b1, 9 * 7 + 8);
    run_late_fault_bist();

    // Results stay until a core reset
    @(posedge clk_core);
    #(core_period_ns * 0.3);
    set_hold_pin(1'b0, 1'b0);
    tick(20);
    set_hold_pin(1'b0, 1'b1);
    tick(20);
    if (mbist_done !== 1'b0 || mbist_fail !== '0)
      fail($sformatf("BIST results not cleared by core reset (done %b fail %h)", mbist_done, mbist_fail));
    wait_core_out_of_reset();
    expect_read(REG_MBIST_STATUS, 32'd0, "MBIST_STATUS after core reset");
    expect_read(REG_MBIST_FAIL1, 32'd0, "MBIST_FAIL1 after core reset");
    expect_read(REG_MBIST_FAIL2, 32'd0, "MBIST_FAIL2 after core reset");

    traffic_on = 1'b1;
    tick(200);
    stop_traffic();
    finish_run();
  endtask

  // ==========================================================================
  // Test: full_table
  // ==========================================================================
  function automatic region_t short_region(int s, int short_line, int region);
    return 32'h36E0_0000 + region_t'(s << 8) + region_t'(short_line << 5) + region_t'(region);
  endfunction

  task automatic test_full_table();
    longint  accepted[SLICES];
    longint  stores_before[SLICES];
    longint  beats_before[SLICES];
    region_t last_region[SLICES];
    region_t regions[$];
    int      waited;
    longint  acked;
    longint  start;
    wcb_tb_pkg::image_t image;
    watchdog_cycles = 12000;
    reset_all();
    set_ready_all(100);

    // T9: fill every slice with stalled drains and store_valid held high
    // The table is empty, so store k lands in entry k. The second fill
    // gives each entry the complement of its first scope.
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < SLICES; s++)
        stores_before[s] = board[s].stores;
      fill_stalled_table(32'h3600_0000 + region_t'(64 * pass), pass);
      for (int s = 0; s < SLICES; s++) begin
        accepted[s] = fill_accepted[s];
        last_region[s] = 32'h3600_0000 + region_t'(s << 8) + region_t'(64 * pass + accepted[s] - 1);
      end

      // Probe the newest region, then store to it behind the probe
      for (int s = 0; s < SLICES; s++) begin
        push_probe(s, {last_region[s], 8'h5A}, 16'hBEEF);
        push_store(s, line_address(last_region[s], 3), '1,
                   4'(pass ? 15 - (accepted[s] - 1) % 16 : (accepted[s] - 1) % 16), cycle + 3);
      end
      tick(40);
      for (int s = 0; s < SLICES; s++) begin
        if (board[s].stores != stores_before[s] + accepted[s])
          fail($sformatf("slice %0d took a store into a full table", s));
        if (board[s].probes.size() != 1)
          fail($sformatf("slice %0d: probe of a buffered region not held while the drain is stalled", s));
      end

      // Held stores flow in as entries retire
      for (int s = 0; s < SLICES; s++)
        drain_policy[s].low_until = 0;
      wait_queues_empty(600, "full table refill");
      drain_everything();
    end

    // Complete regions below the fill threshold drain with no release
    for (int s = 0; s < SLICES; s++) begin
      drain_policy[s].low_until = 1 << 30;
      for (int region = 0; region < entries - 5; region++)
        for (int line = 0; line < LINES; line++)
          push_store(s, line_address(32'h3680_0000 + region_t'(s << 8) + region_t'(region), line), '1,
                     4'(region % 16));
    end
    wait_queues_empty(400, "complete regions");
    tick(20);
    for (int s = 0; s < SLICES; s++)
      drain_policy[s].low_until = 0;
    waited = 0;
    while (!boards_idle() && waited < 600) begin
      tick();
      waited++;
    end
    for (int s = 0; s < SLICES; s++)
      if (!board[s].drained())
        fail($sformatf("slice %0d: complete regions not drained without a release (scopes pending %b)", s,
                       board[s].pending_scopes()));

    // T8: drain_be of lines never written
    // Entries 0 to 7 last held complete regions, so their mask rows are
    // full. A region written in one line drains the other three with
    // drain_be zero.
    for (int s = 0; s < SLICES; s++)
      for (int region = 0; region < 8; region++)
        push_store(s, line_address(32'h3690_0000 + region_t'(s << 8) + region_t'(region), region % 4), random_be(50),
                   4'd9);
    wait_queues_empty(100, "T8 stores");
    acked = release_ack_count;
    push_release(4'd9);
    wait_release_acks(acked + 1, 200, "T8 release");
    for (int s = 0; s < SLICES; s++)
      for (int region = 0; region < 8; region++) begin
        image = board[s].l2_image(32'h3690_0000 + region_t'(s << 8) + region_t'(region));
        for (int line = 0; line < LINES; line++)
          if (line != region % 4 && image.written[line] != '0)
            fail($sformatf("T8 slice %0d region %0d: line %0d never written drained with drain_be %h", s, region,
                           line, image.written[line]));
      end

    // Regions one byte or one line short of complete stay
    for (int s = 0; s < SLICES; s++)
      beats_before[s] = board[s].beats;
    for (int s = 0; s < SLICES; s++)
      for (int region = 0; region < entries - 5; region++)
        for (int line = 0; line < LINES; line++)
          if (line != region % 4 || region % 3 != 0)
            push_store(s, line_address(32'h36C0_0000 + region_t'(s << 8) + region_t'(region), line),
                       line == region % 4 ? ~(64'd1 << $urandom_range(63)) : '1, 4'(region % 16));
    wait_queues_empty(400, "incomplete regions");
    tick(200);
    for (int s = 0; s < SLICES; s++)
      if (board[s].beats != beats_before[s])
        fail($sformatf("slice %0d: %0d beats drained from incomplete regions that nothing named", s,
                       board[s].beats - beats_before[s]));

    // One more region brings the table to ENTRIES-4
    // Every entry is then eligible, and the drain stops again soon after
    // the first retirement takes the table below the threshold. A drain
    // at this point also pins the learnt count, which flow control alone
    // would let fall short of ENTRIES.
    for (int s = 0; s < SLICES; s++)
      push_store(s, line_address(32'h36C0_0000 + region_t'(s << 8) + region_t'(entries - 5), 0), random_be(0), 4'd3);
    wait_queues_empty(40, "region at the fill threshold");
    tick(100);
    for (int s = 0; s < SLICES; s++)
      if (board[s].beats == beats_before[s] || board[s].beats - beats_before[s] > 4 * LINES)
        fail($sformatf("slice %0d: %0d beats drained with the table at %0d entries, expected one to four regions",
                       s, board[s].beats - beats_before[s], entries - 4));

    // Oldest first at the fill threshold
    // Open regions fill all but five entries behind a stalled drain. One
    // more brings the table to ENTRIES-4, so every entry is eligible, and
    // another follows at the next edge. drain_ready rises 30 cycles later,
    // and the regions must leave in allocation order.
    drain_everything();
    for (int s = 0; s < SLICES; s++) begin
      drain_policy[s].low_until = 1 << 30;
      for (int region = 0; region < entries - 5; region++)
        push_store(s, line_address(32'h36D0_0000 + region_t'(s << 8) + region_t'(region), region % 4), random_be(0),
                   4'd4);
    end
    wait_queues_empty(200, "open regions below the fill threshold");
    tick(20);
    start = cycle + 3;
    for (int s = 0; s < SLICES; s++) begin
      push_store(s, line_address(32'h36D0_0000 + region_t'(s << 8) + region_t'(entries - 5), 0), random_be(0), 4'd4,
                 start);
      push_store(s, line_address(32'h36D0_0000 + region_t'(s << 8) + region_t'(entries - 4), 1), random_be(0), 4'd4,
                 start + 1);
      drain_policy[s].low_until = start + 31;
    end
    tick(100);
    for (int s = 0; s < SLICES; s++) begin
      regions.delete();
      for (int region = 0; region < entries - 3; region++)
        regions.push_back(32'h36D0_0000 + region_t'(s << 8) + region_t'(region));
      expect_cycle($sformatf("slice %0d store after the fill threshold", s), board[s].last_store_cycle, start + 1);
      if (board[s].first_drained_cycle(regions[0]) < 0)
        fail($sformatf("slice %0d: oldest region not drained with the table at %0d entries", s, entries - 3));
      expect_drain_order(s, regions, "fill threshold");
    end

    // Every entry, each line short in turn
    // Regions one byte short in one line fill all but the top five entries
    // and may not drain. Five more take the top entries behind a stalled
    // drain, the first bringing the table to ENTRIES-4 and the rest
    // following at once, before a release names the short regions. These
    // must leave oldest first, and the top five stay once it is done.
    drain_everything();
    for (int short_line = 0; short_line < LINES; short_line++) begin
      for (int s = 0; s < SLICES; s++) begin
        beats_before[s] = board[s].beats;
        for (int region = 0; region < entries - 5; region++)
          for (int line = 0; line < LINES; line++)
            push_store(s, line_address(short_region(s, short_line, region), line),
                       line == short_line ? ~(64'd1 << $urandom_range(63)) : '1, 4'd5);
      end
      wait_queues_empty(400, "short regions");
      tick(60);
      for (int s = 0; s < SLICES; s++)
        if (board[s].beats != beats_before[s])
          fail($sformatf("slice %0d: %0d beats drained from regions short in line %0d", s,
                         board[s].beats - beats_before[s], short_line));

      acked = release_ack_count;
      for (int s = 0; s < SLICES; s++) begin
        drain_policy[s].low_until = 1 << 30;
        stores_before[s] = board[s].stores;
        for (int region = entries - 5; region < entries; region++)
          push_store(s, line_address(short_region(s, short_line, region), (short_line + 1) % 4), '1, 4'd6);
        for (int region = entries - 5; region < entries; region++)
          for (int line = short_line + 2; line < short_line + 5; line++)
            push_store(s, line_address(short_region(s, short_line, region), line % 4),
                       line % 4 == short_line ? ~(64'd1 << $urandom_range(63)) : '1, 4'd6);
      end
      waited = 0;
      while (board[0].stores < stores_before[0] + 5 && waited < 100) begin
        tick();
        waited++;
      end
      tick(5);
      push_release(4'd5);
      waited = 0;
      while ((release_presenting || release_queue.size() != 0) && waited < 20) begin
        tick();
        waited++;
      end
      if (release_presenting || release_queue.size() != 0)
        fail($sformatf("cycle %0d: release of the short regions not taken with the table full", cycle));
      tick(10);
      for (int s = 0; s < SLICES; s++)
        drain_policy[s].low_until = 0;
      wait_release_acks(acked + 1, 600, "release of the short regions");
      wait_queues_empty(100, "short regions in the top entries");
      tick(60);
      for (int s = 0; s < SLICES; s++) begin
        regions.delete();
        for (int region = 0; region < entries - 5; region++)
          regions.push_back(short_region(s, short_line, region));
        expect_drain_order(s, regions, $sformatf("release of regions short in line %0d", short_line));
        for (int region = entries - 5; region < entries; region++)
          if (board[s].pending_stores(short_region(s, short_line, region)) != LINES)
            fail($sformatf("slice %0d: region short in line %0d behind %0d others drained with nothing naming it", s,
                           short_line, entries - 5));
      end
      acked = release_ack_count;
      push_release(4'd6);
      wait_release_acks(acked + 1, 200, "release of the short regions in the top entries");
    end

    // Churn near full
    for (int s = 0; s < SLICES; s++)
      drain_policy[s] = '{percent: 40, stall_permille: 4, stall_max: 80, period: 0, low_until: 0};
    traffic_regions = 64;
    traffic_scopes = 8;
    traffic_store_percent = 95;
    traffic_on = 1'b1;
    tick(500);
    stop_traffic();
    finish_run();
  endtask

  // ==========================================================================
  // Test: retire_race
  // ==========================================================================
  task automatic test_retire_race();
    region_t tag;
    region_t sentinel;
    longint  last_beat;
    longint  acked;
    longint  probes_before[SLICES];
    longint  start;
    bit [SLICES-1:0] stalled;
    int      waited;
    bit      done;
    watchdog_cycles = 9000;
    reset_all();
    set_ready_all(100);

    for (int offset = -3; offset <= 3; offset++) begin
      tag = 32'h3700_0000 + region_t'(offset + 3);
      sentinel = 32'h3780_0000 + region_t'(offset + 3);

      // One complete region per slice, its beats held in the egress
      for (int s = 0; s < SLICES; s++) begin
        drain_policy[s].low_until = 1 << 30;
        for (int line = 0; line < LINES; line++)
          push_store(s, line_address(tag, line), '1, 4'(offset + 4));
      end
      wait_queues_empty(100, "race setup");
      waited = 0;
      while (drain_valid !== '1 && waited < 100) begin
        tick();
        waited++;
      end
      tick(12);

      // Beats at n+3..n+6, probe and release at the last beat plus offset
      last_beat = cycle + 6;
      for (int s = 0; s < SLICES; s++) begin
        drain_policy[s].low_until = cycle + 3;
        probes_before[s] = board[s].probes_out;
        push_probe(s, {tag, 8'($urandom)}, 16'(offset + 3), last_beat + offset);
        push_store(s, line_address(sentinel, 0), random_be(0), 4'd15, last_beat + 1);
      end
      acked = release_ack_count;
      push_release(4'(offset + 4), last_beat + offset);

      // Both complete
      waited = 0;
      done = 1'b0;
      while (!done && waited < 80) begin
        tick();
        waited++;
        done = release_ack_count > acked;
        for (int s = 0; s < SLICES; s++)
          done &= board[s].probes_out > probes_before[s];
      end
      if (!done)
        fail($sformatf("offset %0d: probe or release not complete 80 cycles after the last beat", offset));
      for (int s = 0; s < SLICES; s++)
        if (board[s].last_group_cycle != last_beat || board[s].last_probe_cycle != last_beat + offset)
          fail($sformatf("offset %0d slice %0d: last beat at %0d and probe at %0d, planned %0d and %0d",
                         offset, s, board[s].last_group_cycle, board[s].last_probe_cycle, last_beat, last_beat + offset));
      if (last_release_cycle != last_beat + offset)
        fail($sformatf("offset %0d: release at %0d, planned %0d", offset, last_release_cycle, last_beat + offset));
      tick(10);
    end

    // Nothing named the sentinels, so none may have drained
    for (int s = 0; s < SLICES; s++)
      for (int offset = -3; offset <= 3; offset++)
        if (board[s].pending_stores(32'h3780_0000 + region_t'(offset + 3)) != 1)
          fail($sformatf("slice %0d: sentinel region of offset %0d drained with nothing naming it", s, offset));

    // T5: retire race on an entry closed by a scope change
    // S2 of scope 13 closes S1's entry. The release reaches the slices
    // from three cycles before S1's last beat to three after it, and the
    // probe then names S2's entry.
    for (int offset = -3; offset <= 3; offset++) begin
      tag = 32'h3790_0000 + region_t'(offset + 3);
      for (int s = 0; s < SLICES; s++) begin
        drain_policy[s].low_until = 1 << 30;
        push_store(s, line_address(tag, 0), random_be(30), 4'(offset + 4));
        push_store(s, line_address(tag, 0), random_be(30), 4'd13);
      end
      wait_queues_empty(100, "T5 setup");
      waited = 0;
      while (drain_valid !== '1 && waited < 100) begin
        tick();
        waited++;
      end
      tick(12);

      last_beat = cycle + RELEASE_LATENCY + 4;
      for (int s = 0; s < SLICES; s++) begin
        drain_policy[s].low_until = last_beat - (LINES - 1);
        probes_before[s] = board[s].probes_out;
        push_probe(s, {tag, 8'($urandom)}, 16'(offset + 3), last_beat + offset);
      end
      acked = release_ack_count;
      push_release(4'(offset + 4), last_beat + offset - RELEASE_LATENCY);
      while (cycle < last_beat)
        tick();
      for (int s = 0; s < SLICES; s++)
        expect_cycle($sformatf("T5 offset %0d slice %0d last beat", offset, s), board[s].last_group_cycle, last_beat);

      waited = 0;
      done = 1'b0;
      while (!done && waited < 80) begin
        tick();
        waited++;
        done = release_ack_count > acked;
        for (int s = 0; s < SLICES; s++)
          done &= board[s].probes_out > probes_before[s];
      end
      if (!done)
        fail($sformatf("T5 offset %0d: probe or release not complete 80 cycles after the last beat", offset));
      expect_cycle($sformatf("T5 offset %0d release", offset), last_release_cycle,
                   last_beat + offset - RELEASE_LATENCY);
      for (int s = 0; s < SLICES; s++)
        expect_cycle($sformatf("T5 offset %0d slice %0d probe", offset, s), board[s].last_probe_cycle,
                     last_beat + offset);
      tick(10);
    end

    // T4: completion at the last beat's handshake, not at its read
    // S1 and the release reach the slices together, and S1's beats then
    // wait eight cycles in the egress queue. A probe follows S1.
    tag = 32'h37A0_0000;
    start = cycle + 8;
    acked = release_ack_count;
    push_release(4'd12, start - RELEASE_LATENCY);
    for (int s = 0; s < SLICES; s++) begin
      drain_policy[s].low_until = 1 << 30;
      push_store(s, line_address(tag, 0), random_be(30), 4'd12, start);
      push_probe(s, {tag, 8'h44}, 16'h7777, start + 2);
    end
    stalled = '0;
    waited = 0;
    while (stalled != '1 && waited < 60) begin
      tick();
      waited++;
      for (int s = 0; s < SLICES; s++)
        if (drain_valid[s] && !stalled[s]) begin
          stalled[s] = 1'b1;
          drain_policy[s].low_until = cycle + 9;
        end
    end
    if (stalled != '1)
      fail($sformatf("T4: drain_valid not seen in slices %b", ~stalled));
    wait_release_acks(acked + 1, 100, "T4 release with its beats stalled");
    expect_cycle("T4 release", last_release_cycle, start - RELEASE_LATENCY);
    for (int s = 0; s < SLICES; s++) begin
      expect_cycle($sformatf("T4 slice %0d store", s), board[s].last_store_cycle, start);
      expect_cycle($sformatf("T4 slice %0d probe", s), board[s].last_probe_cycle, start + 2);
    end
    finish_run();
  endtask

  // ==========================================================================
  // Test: probe_order
  // ==========================================================================
  task automatic test_probe_order();
    region_t tag;
    longint  start;
    longint  acked;
    int      combination;
    int      probe_offset;
    int      store_offset;
    bit [63:0] be;
    watchdog_cycles = 9000;
    reset_all();
    set_ready_all(100);

    // Store A=1, probe A, store A=2 at every spacing
    for (int round = 0; round < 3; round++) begin
      start = cycle + 4;
      for (int s = 0; s < SLICES; s++) begin
        combination = 8 * round + s;
        if (combination >= 20)
          continue;
        probe_offset = combination % 5 - 1;
        store_offset = combination / 5 + 1;
        tag = 32'h3800_0000 + region_t'(combination);
        push_store(s, line_address(tag, combination % 4), 64'd1 << combination, 4'd3, start);
        push_probe(s, {tag, 8'($urandom)}, 16'(combination), start + probe_offset);
        push_store(s, line_address(tag, combination % 4), 64'd1 << combination, 4'd3, start + store_offset);
      end
      wait_queues_empty(40, "store, probe, store");
      tick(30);
    end

    // A probe that hits, then one that misses
    for (int s = 0; s < SLICES; s++)
      push_store(s, line_address(32'h3810_0000, 2), random_be(30), 4'd4);
    wait_queues_empty(40, "hit setup");
    tick(5);
    start = cycle + 2;
    for (int s = 0; s < SLICES; s++) begin
      push_probe(s, {32'h3810_0000, 8'h80}, 16'h1111, start);
      push_probe(s, {32'h3820_0000, 8'h40}, 16'h2222, start + 1);
    end
    wait_queues_empty(40, "hit then miss");
    tick(40);

    // A missing probe waits at the output while a later store to its
    // region is released. The L2 must not see the store first.
    for (int s = 0; s < SLICES; s++)
      probe_out_policy[s].low_until = 1 << 30;
    start = cycle + 2;
    for (int s = 0; s < SLICES; s++) begin
      push_probe(s, {32'h3830_0000, 8'h00}, 16'h3333, start);
      push_store(s, line_address(32'h3830_0000, 0), random_be(30), 4'd9, start + 2);
    end
    acked = release_ack_count;
    push_release(4'd9, start + 6);
    wait_queues_empty(40, "stalled probe");
    tick(60);
    for (int s = 0; s < SLICES; s++)
      if (!board[s].pending(32'h3830_0000))
        fail($sformatf("slice %0d: store drained while an older probe of its region waited at the output", s));
    if (release_ack_count != acked)
      fail("release acknowledged while its store waited behind a stalled probe");
    for (int s = 0; s < SLICES; s++)
      probe_out_policy[s].low_until = cycle + 1 + 8 * s;
    wait_release_acks(acked + 1, 200, "release behind stalled probes");
    tick(20);

    // T1: probe bar under a stalled probe_out
    // The release reaches the slices with S1 in its cycle 1, so S1's entry
    // is named at once and only the bar keeps it behind the probe.
    start = cycle + 6;
    acked = release_ack_count;
    push_release(4'd5, start + 1 - RELEASE_LATENCY);
    for (int s = 0; s < SLICES; s++) begin
      push_probe(s, {32'h3840_0000, 8'h11}, 16'h4444, start);
      push_store(s, line_address(32'h3840_0000, 0), random_be(30), 4'd5, start + 1);
      probe_out_policy[s].low_until = start + 7;
    end
    wait_release_acks(acked + 1, 200, "T1 release behind the probe bar");
    expect_cycle("T1 release", last_release_cycle, start + 1 - RELEASE_LATENCY);
    for (int s = 0; s < SLICES; s++) begin
      expect_cycle($sformatf("T1 slice %0d probe", s), board[s].last_probe_cycle, start);
      expect_cycle($sformatf("T1 slice %0d store", s), board[s].last_store_cycle, start + 1);
      if (board[s].drained_cycle(32'h3840_0000) <= start + 7)
        fail($sformatf("T1 slice %0d: store drained at cycle %0d, before the probe left at %0d", s,
                       board[s].drained_cycle(32'h3840_0000), start + 7));
    end
    tick(20);

    // T2: a probe closes the open entry
    start = cycle + 4;
    for (int s = 0; s < SLICES; s++) begin
      be = random_be(0);
      push_store(s, line_address(32'h3850_0000, 0), be, 4'd6, start);
      push_probe(s, {32'h3850_0000, 8'h22}, 16'h5555, start);
      push_store(s, line_address(32'h3850_0000, 0), be, 4'd6, start + 1);
    end
    wait_queues_empty(40, "T2");
    tick(40);
    for (int s = 0; s < SLICES; s++) begin
      expect_cycle($sformatf("T2 slice %0d second store", s), board[s].last_store_cycle, start + 1);
      if (board[s].pending_stores(32'h3850_0000) != 1)
        fail($sformatf("T2 slice %0d: %0d stores pending behind the probe, expected the second alone", s,
                       board[s].pending_stores(32'h3850_0000)));
    end

    // T3: a store merges only into the youngest open entry
    start = cycle + 4;
    for (int s = 0; s < SLICES; s++) begin
      be = random_be(0);
      push_store(s, line_address(32'h3860_0000, 0), be, 4'd7, start);
      push_probe(s, {32'h3860_0000, 8'h33}, 16'h6666, start + 1);
      push_store(s, line_address(32'h3860_0000, 0), be, 4'd7, start + 2);
    end
    wait_queues_empty(40, "T3");
    tick(40);
    for (int s = 0; s < SLICES; s++) begin
      expect_cycle($sformatf("T3 slice %0d probe", s), board[s].last_probe_cycle, start + 1);
      expect_cycle($sformatf("T3 slice %0d second store", s), board[s].last_store_cycle, start + 2);
      if (board[s].pending_stores(32'h3860_0000) != 1)
        fail($sformatf("T3 slice %0d: %0d stores pending behind the probe, expected the second alone", s,
                       board[s].pending_stores(32'h3860_0000)));
    end
    finish_run();
  endtask

  // ==========================================================================
  // Test: ahb
  // ==========================================================================
  task automatic test_ahb();
    wcb_tb_pkg::ahb_response_t response;
    bit [11:0] unmapped[10] = '{12'h01C, 12'h020, 12'h0FC, 12'h10C, 12'h17C, 12'h180, 12'h1FC, 12'h200, 12'h800, 12'hFFC};
    int        tickets[4];
    region_t   tag;
    longint    merges_before[SLICES];
    longint    drains_before[SLICES];
    watchdog_cycles = 12000;
    reset_all();
    set_ready_all(100);

    // Reset values
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_STATUS, 32'h0, "STATUS");
    expect_read(REG_CTRL, 32'h1, "CTRL");
    expect_read(REG_MBIST_STATUS, 32'h0, "MBIST_STATUS");
    expect_read(REG_MBIST_FAIL0, 32'h0, "MBIST_FAIL0");
    expect_read(REG_MBIST_FAIL1, 32'h0, "MBIST_FAIL1");
    expect_read(REG_MBIST_FAIL2, 32'h0, "MBIST_FAIL2");
    for (int s = 0; s < SLICES; s++) begin
      expect_read(occupancy_register(s), 32'h0, $sformatf("OCC[%0d]", s));
      expect_read(merge_register(s), 32'h0, $sformatf("MERGE[%0d]", s));
      expect_read(drain_register(s), 32'h0, $sformatf("DRAIN[%0d]", s));
    end

    // ERROR on unmapped, non-word and unaligned transfers
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 3'b010, "unmapped");
      expect_error(1'b1, unmapped[i], 3'b010, "unmapped");
    end
    expect_error(1'b0, REG_ID, 3'b000, "byte");
    expect_error(1'b0, REG_CTRL, 3'b001, "halfword");
    expect_error(1'b1, REG_CTRL, 3'b000, "byte");
    expect_error(1'b0, REG_STATUS, 3'b011, "doubleword");
    expect_error(1'b0, 12'h002, 3'b010, "unaligned");
    expect_error(1'b0, 12'h10A, 3'b010, "unaligned");
    expect_error(1'b1, 12'h009, 3'b010, "unaligned");

    // Writes to read-only registers are ignored
    expect_write(REG_ID, 32'h1234_5678, "ID");
    expect_write(REG_STATUS, 32'hFFFF_FFFF, "STATUS");
    expect_write(REG_MBIST_FAIL0, 32'hFFFF_FFFF, "MBIST_FAIL0");
    expect_write(occupancy_register(3), 32'h55, "OCC[3]");
    expect_write(merge_register(5), 32'h55, "MERGE[5]");
    expect_read(REG_ID, ID_VALUE, "ID after write");
    expect_read(REG_MBIST_FAIL0, 32'h0, "MBIST_FAIL0 after write");
    expect_read(occupancy_register(3), 32'h0, "OCC[3] after write");
    expect_read(merge_register(5), 32'h0, "MERGE[5] after write");

    // Idle and busy transfers get OKAY without wait
    ahb_access(1'b0, REG_CTRL, 32'd0, response, 3'b010, 2'b00);
    if (response.status != AHB_OKAY || response.cycles != 1)
      fail($sformatf("IDLE transfer answered %s in %0d cycles", response.status.name(), response.cycles));
    ahb_access(1'b1, 12'h800, 32'd0, response, 3'b010, 2'b01);
    if (response.status != AHB_OKAY || response.cycles != 1)
      fail($sformatf("BUSY transfer answered %s in %0d cycles", response.status.name(), response.cycles));
    expect_read(REG_CTRL, 32'h1, "CTRL after IDLE and BUSY");

    // Pipelined transfers, sequential ones among them
    ahb_pipelined = 1'b1;
    tickets[0] = ahb_submit(1'b0, REG_ID, 32'd0);
    tickets[1] = ahb_submit(1'b0, REG_CTRL, 32'd0, 3'b010, 2'b11);
    tickets[2] = ahb_submit(1'b0, 12'h030, 32'd0);
    tickets[3] = ahb_submit(1'b0, REG_STATUS, 32'd0, 3'b010, 2'b11);
    ahb_wait(tickets[0], response);
    if (response.status != AHB_OKAY || response.rdata != ID_VALUE)
      fail($sformatf("pipelined ID read: %s %h", response.status.name(), response.rdata));
    ahb_wait(tickets[1], response);
    if (response.status != AHB_OKAY || response.rdata != 32'h1)
      fail($sformatf("pipelined CTRL read: %s %h", response.status.name(), response.rdata));
    ahb_wait(tickets[2], response);
    if (response.status != AHB_ERROR || response.cycles != 2)
      fail($sformatf("pipelined unmapped read: %s in %0d cycles", response.status.name(), response.cycles));
    ahb_wait(tickets[3], response);
    if (response.status != AHB_OKAY || response.rdata != 32'h0)
      fail($sformatf("pipelined STATUS read: %s %h", response.status.name(), response.rdata));
    ahb_pipelined = 1'b0;

    // OCC live, MERGE and DRAIN cleared by CTRL.clear, OCC not
    for (int s = 0; s < SLICES; s++) begin
      drain_policy[s].low_until = 1 << 30;
      tag = 32'h3900_0000 + region_t'(s << 4);
      for (int line = 0; line < LINES; line++)
        push_store(s, line_address(tag, line), '1, 4'd1);
      push_store(s, line_address(tag + 1, 0), random_be(0), 4'd2);
      push_store(s, line_address(tag + 1, 0), random_be(0), 4'd2);
      push_store(s, line_address(tag + 2, 3), random_be(0), 4'd1);
    end
    wait_queues_empty(100, "counter setup");
    tick(20);
    for (int s = 0; s < SLICES; s++) begin
      expect_read(occupancy_register(s), 32'd3, $sformatf("OCC[%0d] with three regions buffered", s));
      expect_read(merge_register(s), 32'd4, $sformatf("MERGE[%0d] after four merges", s));
    end
    expect_write(REG_CTRL, 32'h3, "CTRL clear");
    expect_read(REG_CTRL, 32'h1, "CTRL after clear");
    for (int s = 0; s < SLICES; s++) begin
      expect_read(merge_register(s), 32'd0, $sformatf("MERGE[%0d] after clear", s));
      expect_read(drain_register(s), 32'd0, $sformatf("DRAIN[%0d] after clear", s));
      expect_read(occupancy_register(s), 32'd3, $sformatf("OCC[%0d] after clear", s));
    end
    drain_everything();
    for (int s = 0; s < SLICES; s++) begin
      expect_read(occupancy_register(s), 32'd0, $sformatf("OCC[%0d] drained", s));
      expect_read(merge_register(s), 32'd0, $sformatf("MERGE[%0d] drained", s));
      expect_read(drain_register(s), 32'd12, $sformatf("DRAIN[%0d] drained", s));
    end

    // Nothing counts while count_enable is 0
    expect_write(REG_CTRL, 32'h0, "CTRL disable");
    expect_read(REG_CTRL, 32'h0, "CTRL disabled");
    traffic_on = 1'b1;
    tick(200);
    stop_traffic();
    drain_everything();
    for (int s = 0; s < SLICES; s++) begin
      expect_read(merge_register(s), 32'd0, $sformatf("MERGE[%0d] while disabled", s));
      expect_read(drain_register(s), 32'd12, $sformatf("DRAIN[%0d] while disabled", s));
      expect_read(occupancy_register(s), 32'd0, $sformatf("OCC[%0d] idle", s));
    end

    // Counters against the bench's own counts, from a clear that is the
    // last core-register access before the traffic
    expect_write(REG_CTRL, 32'h3, "CTRL clear and enable");
    for (int s = 0; s < SLICES; s++) begin
      merges_before[s] = board[s].merge_count;
      drains_before[s] = board[s].drain_count;
    end
    traffic_probe_percent = 25;
    traffic_on = 1'b1;
    tick(600);
    stop_traffic();
    drain_everything();
    for (int s = 0; s < SLICES; s++) begin
      expect_read(merge_register(s), 32'(board[s].merge_count - merges_before[s]), $sformatf("MERGE[%0d]", s));
      expect_read(drain_register(s), 32'(board[s].drain_count - drains_before[s]), $sformatf("DRAIN[%0d]", s));
      expect_read(occupancy_register(s), 32'd0, $sformatf("OCC[%0d] at the end", s));
    end
    finish_run();
  endtask

  // ==========================================================================
  // Test: random
  // ==========================================================================
  task automatic test_random();
    bit [31:0] value;
    bit        okay;
    watchdog_cycles = 9000;
    reset_all();
    for (int s = 0; s < SLICES; s++) begin
      drain_policy[s]     = '{percent: 85, stall_permille: 3, stall_max: 60, period: 0, low_until: 0};
      probe_out_policy[s] = '{percent: 90, stall_permille: 2, stall_max: 40, period: 0, low_until: 0};
    end
    ack_policy = '{percent: 80, stall_permille: 2, stall_max: 40, period: 0, low_until: 0};
    store_gap_percent = 20;
    probe_gap_percent = 20;
    traffic_regions = 8;
    traffic_scopes = 4;
    traffic_store_percent = 70;
    traffic_probe_percent = 25;
    traffic_release_permille = 25;
    traffic_on = 1'b1;
    for (int step = 0; step < 20; step++) begin
      ahb_read(occupancy_register(step % SLICES), value, okay);
      if (!okay)
        fail($sformatf("OCC[%0d] read failed under traffic", step % SLICES));
      tick(100);

      // Test mode closes the core ports and loses nothing
      if (step == 10) begin
        edge_watch_on = 1'b0;
        test_mode = 1'b1;
        tick(40);
        test_mode = 1'b0;
        tick(1);
        edge_watch_on = 1'b1;
      end
    end
    stop_traffic();
    finish_run();
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    #1;
    case (test_name)
      "workload":      test_workload();
      "reset_core":    test_reset_core();
      "reset_fabric":  test_reset_fabric();
      "backpressure":  test_backpressure();
      "release_order": test_release_order();
      "mbist":         test_mbist();
      "mbist_fault":   test_mbist_fault();
      "full_table":    test_full_table();
      "retire_race":   test_retire_race();
      "probe_order":   test_probe_order();
      "ahb":           test_ahb();
      "random":        test_random();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  end

endmodule
