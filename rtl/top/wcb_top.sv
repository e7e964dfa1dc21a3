// ============================================================================
// wcb_top.sv  Silene-WCB top: slice column and strip logic
// ============================================================================

module wcb_top (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_fabric,
  input  logic          rst_fabric_n,

  // Store ingress
  input  logic [7:0]    store_valid,
  output logic [7:0]    store_ready,
  input  logic [319:0]  store_addr,
  input  logic [4095:0] store_data,
  input  logic [511:0]  store_be,
  input  logic [31:0]   store_scope,

  // Probe ingress
  input  logic [7:0]    probe_in_valid,
  output logic [7:0]    probe_in_ready,
  input  logic [319:0]  probe_in_addr,
  input  logic [127:0]  probe_in_tag,

  // Drain egress
  output logic [7:0]    drain_valid,
  input  logic [7:0]    drain_ready,
  output logic [319:0]  drain_addr,
  output logic [4095:0] drain_data,
  output logic [511:0]  drain_be,
  output logic [31:0]   drain_scope,

  // Probe egress
  output logic [7:0]    probe_out_valid,
  input  logic [7:0]    probe_out_ready,
  output logic [319:0]  probe_out_addr,
  output logic [127:0]  probe_out_tag,

  // Release
  input  logic          release_valid,
  output logic          release_ready,
  input  logic [3:0]    release_scope,
  input  logic [7:0]    release_id,
  output logic          release_ack_valid,
  input  logic          release_ack_ready,
  output logic [7:0]    release_ack_id,

  // AHB-Lite
  input  logic          ahb_hsel,
  input  logic          ahb_hwrite,
  input  logic          ahb_hready,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  // Test
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [196:0]  scan_in,
  output logic [196:0]  scan_out,
  input  logic          mbist_mode,
  output logic          mbist_done,
  output logic [71:0]   mbist_fail
);

  // Core hold
  logic          core_reset_sync;
  logic          core_mbist_sync;
  logic          strip_reset;
  logic          strip_mbist;
  logic          strip_hold;
  logic          strip_open;

  // Slice side of the port registers
  logic [7:0]    slice_rst_core_n;
  logic [7:0]    slice_mbist_mode;
  logic [7:0]    slice_store_valid;
  logic [7:0]    slice_store_ready;
  logic [7:0]    slice_probe_in_valid;
  logic [7:0]    slice_probe_in_ready;
  logic [7:0]    slice_drain_valid;
  logic [7:0]    slice_drain_ready;
  logic [7:0]    slice_probe_out_valid;
  logic [7:0]    slice_probe_out_ready;
  logic [7:0]    slice_release_valid;
  logic [31:0]   slice_release_scope;
  logic [7:0]    slice_release_done;
  logic [7:0]    slice_event_alloc;
  logic [7:0]    slice_event_merge;
  logic [7:0]    slice_event_retire;
  logic [7:0]    slice_event_beat;
  logic [7:0]    slice_mbist_start;
  logic [7:0]    slice_mbist_done;
  logic [71:0]   slice_mbist_fail;

  // Column side of the port registers
  logic [7:0]    port_release_done;
  logic [7:0]    port_event_alloc;
  logic [7:0]    port_event_merge;
  logic [7:0]    port_event_retire;
  logic [7:0]    port_event_beat;
  logic [7:0]    port_mbist_done;
  logic [71:0]   port_mbist_fail;

  // Mid-column stage
  logic          south_release_valid;
  logic [3:0]    south_release_scope;
  logic          south_mbist_start;
  logic          column_release_valid;
  logic [3:0]    column_release_scope;
  logic          column_mbist_start;
  logic [3:0]    column_release_done;
  logic [3:0]    column_event_alloc;
  logic [3:0]    column_event_merge;
  logic [3:0]    column_event_retire;
  logic [3:0]    column_event_beat;
  logic [3:0]    column_mbist_done;
  logic [35:0]   column_mbist_fail;

  // Strip side
  logic [7:0]    strip_release_done;
  logic [7:0]    strip_event_alloc;
  logic [7:0]    strip_event_merge;
  logic [7:0]    strip_event_retire;
  logic [7:0]    strip_event_beat;
  logic [7:0]    strip_mbist_done;
  logic [71:0]   strip_mbist_fail;
  logic          broadcast_valid;
  logic [3:0]    broadcast_scope;
  logic          mbist_start;
  logic          mbist_any_fail;

  // Counters and register crossing
  logic          count_enable;
  logic          counter_clear;
  logic [255:0]  occupancy;
  logic [255:0]  merge_count;
  logic [255:0]  drain_count;
  logic          register_request;
  logic [5:0]    held_address;
  logic          held_write;
  logic [1:0]    held_write_data;
  logic          register_acknowledge;
  logic [31:0]   register_read_data;

  // --------------------------------------------------------------------------
  // Core reset and BIST mode
  // --------------------------------------------------------------------------

  // The synchronizer outputs feed the hold registers of the strip, the
  // column stage and every slice port directly, so all core ports close at
  // the same edge. This net spans the column in one cycle, so the
  // synchronizers are placed near the middle of the column.
  wcb_core_reset u_core_reset (
    .clk        (clk_core),
    .rst_core_n (rst_core_n),
    .mbist_mode (mbist_mode),
    .test_mode  (test_mode),
    .reset_sync (core_reset_sync),
    .mbist_sync (core_mbist_sync),
    .reset_q    (strip_reset),
    .mbist_q    (strip_mbist),
    .hold       (strip_hold),
    .open       (strip_open)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  wcb_slice u_slice_0 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_core_n[0]),
    .store_valid     (slice_store_valid[0]),
    .store_ready     (slice_store_ready[0]),
    .store_addr      (store_addr[39:0]),
    .store_data      (store_data[511:0]),
    .store_be        (store_be[63:0]),
    .store_scope     (store_scope[3:0]),
    .probe_in_valid  (slice_probe_in_valid[0]),
    .probe_in_ready  (slice_probe_in_ready[0]),
    .probe_in_addr   (probe_in_addr[39:0]),
    .probe_in_tag    (probe_in_tag[15:0]),
    .drain_valid     (slice_drain_valid[0]),
    .drain_ready     (slice_drain_ready[0]),
    .drain_addr      (drain_addr[39:0]),
    .drain_data      (drain_data[511:0]),
    .drain_be        (drain_be[63:0]),
    .drain_scope     (drain_scope[3:0]),
    .probe_out_valid (slice_probe_out_valid[0]),
    .probe_out_ready (slice_probe_out_ready[0]),
    .probe_out_addr  (probe_out_addr[39:0]),
    .probe_out_tag   (probe_out_tag[15:0]),
    .release_valid   (slice_release_valid[0]),
    .release_scope   (slice_release_scope[3:0]),
    .release_done    (slice_release_done[0]),
    .event_alloc     (slice_event_alloc[0]),
    .event_merge     (slice_event_merge[0]),
    .event_retire    (slice_event_retire[0]),
    .event_beat      (slice_event_beat[0]),
    .mbist_mode      (slice_mbist_mode[0]),
    .mbist_start     (slice_mbist_start[0]),
    .mbist_done      (slice_mbist_done[0]),
    .mbist_fail      (slice_mbist_fail[8:0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:0]),
    .scan_out        (scan_out[23:0])
  );

  wcb_slice u_slice_1 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_core_n[1]),
    .store_valid     (slice_store_valid[1]),
    .store_ready     (slice_store_ready[1]),
    .store_addr      (store_addr[79:40]),
    .store_data      (store_data[1023:512]),
    .store_be        (store_be[127:64]),
    .store_scope     (store_scope[7:4]),
    .probe_in_valid  (slice_probe_in_valid[1]),
    .probe_in_ready  (slice_probe_in_ready[1]),
    .probe_in_addr   (probe_in_addr[79:40]),
    .probe_in_tag    (probe_in_tag[31:16]),
    .drain_valid     (slice_drain_valid[1]),
    .drain_ready     (slice_drain_ready[1]),
    .drain_addr      (drain_addr[79:40]),
    .drain_data      (drain_data[1023:512]),
    .drain_be        (drain_be[127:64]),
    .drain_scope     (drain_scope[7:4]),
    .probe_out_valid (slice_probe_out_valid[1]),
    .probe_out_ready (slice_probe_out_ready[1]),
    .probe_out_addr  (probe_out_addr[79:40]),
    .probe_out_tag   (probe_out_tag[31:16]),
    .release_valid   (slice_release_valid[1]),
    .release_scope   (slice_release_scope[7:4]),
    .release_done    (slice_release_done[1]),
    .event_alloc     (slice_event_alloc[1]),
    .event_merge     (slice_event_merge[1]),
    .event_retire    (slice_event_retire[1]),
    .event_beat      (slice_event_beat[1]),
    .mbist_mode      (slice_mbist_mode[1]),
    .mbist_start     (slice_mbist_start[1]),
    .mbist_done      (slice_mbist_done[1]),
    .mbist_fail      (slice_mbist_fail[17:9]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:24]),
    .scan_out        (scan_out[47:24])
  );

  wcb_slice u_slice_2 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_core_n[2]),
    .store_valid     (slice_store_valid[2]),
    .store_ready     (slice_store_ready[2]),
    .store_addr      (store_addr[119:80]),
    .store_data      (store_data[1535:1024]),
    .store_be        (store_be[191:128]),
    .store_scope     (store_scope[11:8]),
    .probe_in_valid  (slice_probe_in_valid[2]),
    .probe_in_ready  (slice_probe_in_ready[2]),
    .probe_in_addr   (probe_in_addr[119:80]),
    .probe_in_tag    (probe_in_tag[47:32]),
    .drain_valid     (slice_drain_valid[2]),
    .drain_ready     (slice_drain_ready[2]),
    .drain_addr      (drain_addr[119:80]),
    .drain_data      (drain_data[1535:1024]),
    .drain_be        (drain_be[191:128]),
    .drain_scope     (drain_scope[11:8]),
    .probe_out_valid (slice_probe_out_valid[2]),
    .probe_out_ready (slice_probe_out_ready[2]),
    .probe_out_addr  (probe_out_addr[119:80]),
    .probe_out_tag   (probe_out_tag[47:32]),
    .release_valid   (slice_release_valid[2]),
    .release_scope   (slice_release_scope[11:8]),
    .release_done    (slice_release_done[2]),
    .event_alloc     (slice_event_alloc[2]),
    .event_merge     (slice_event_merge[2]),
    .event_retire    (slice_event_retire[2]),
    .event_beat      (slice_event_beat[2]),
    .mbist_mode      (slice_mbist_mode[2]),
    .mbist_start     (slice_mbist_start[2]),
    .mbist_done      (slice_mbist_done[2]),
    .mbist_fail      (slice_mbist_fail[26:18]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[71:48]),
    .scan_out        (scan_out[71:48])
  );

  wcb_slice u_slice_3 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_core_n[3]),
    .store_valid     (slice_store_valid[3]),
    .store_ready     (slice_store_ready[3]),
    .store_addr      (store_addr[159:120]),
    .store_data      (store_data[2047:1536]),
    .store_be        (store_be[255:192]),
    .store_scope     (store_scope[15:12]),
    .probe_in_valid  (slice_probe_in_valid[3]),
    .probe_in_ready  (slice_probe_in_ready[3]),
    .probe_in_addr   (probe_in_addr[159:120]),
    .probe_in_tag    (probe_in_tag[63:48]),
    .drain_valid     (slice_drain_valid[3]),
    .drain_ready     (slice_drain_ready[3]),
    .drain_addr      (drain_addr[159:120]),
    .drain_data      (drain_data[2047:1536]),
    .drain_be        (drain_be[255:192]),
    .drain_scope     (drain_scope[15:12]),
    .probe_out_valid (slice_probe_out_valid[3]),
    .probe_out_ready (slice_probe_out_ready[3]),
    .probe_out_addr  (probe_out_addr[159:120]),
    .probe_out_tag   (probe_out_tag[63:48]),
    .release_valid   (slice_release_valid[3]),
    .release_scope   (slice_release_scope[15:12]),
    .release_done    (slice_release_done[3]),
    .event_alloc     (slice_event_alloc[3]),
    .event_merge     (slice_event_merge[3]),
    .event_retire    (slice_event_retire[3]),
    .event_beat      (slice_event_beat[3]),
    .mbist_mode      (slice_mbist_mode[3]),
    .mbist_start     (slice_mbist_start[3]),
    .mbist_done      (slice_mbist_done[3]),
    .mbist_fail      (slice_mbist_fail[35:27]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[95:72]),
    .scan_out        (scan_out[95:72])
  );

  wcb_slice u_slice_4 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_core_n[4]),
    .store_valid     (slice_store_valid[4]),
    .store_ready     (slice_store_ready[4]),
    .store_addr      (store_addr[199:160]),
    .store_data      (store_data[2559:2048]),
    .store_be        (store_be[319:256]),
    .store_scope     (store_scope[19:16]),
    .probe_in_valid  (slice_probe_in_valid[4]),
    .probe_in_ready  (slice_probe_in_ready[4]),
    .probe_in_addr   (probe_in_addr[199:160]),
    .probe_in_tag    (probe_in_tag[79:64]),
    .drain_valid     (slice_drain_valid[4]),
    .drain_ready     (slice_drain_ready[4]),
    .drain_addr      (drain_addr[199:160]),
    .drain_data      (drain_data[2559:2048]),
    .drain_be        (drain_be[319:256]),
    .drain_scope     (drain_scope[19:16]),
    .probe_out_valid (slice_probe_out_valid[4]),
    .probe_out_ready (slice_probe_out_ready[4]),
    .probe_out_addr  (probe_out_addr[199:160]),
    .probe_out_tag   (probe_out_tag[79:64]),
    .release_valid   (slice_release_valid[4]),
    .release_scope   (slice_release_scope[19:16]),
    .release_done    (slice_release_done[4]),
    .event_alloc     (slice_event_alloc[4]),
    .event_merge     (slice_event_merge[4]),
    .event_retire    (slice_event_retire[4]),
    .event_beat      (slice_event_beat[4]),
    .mbist_mode      (slice_mbist_mode[4]),
    .mbist_start     (slice_mbist_start[4]),
    .mbist_done      (slice_mbist_done[4]),
    .mbist_fail      (slice_mbist_fail[44:36]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[119:96]),
    .scan_out        (scan_out[119:96])
  );

  wcb_slice u_slice_5 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_core_n[5]),
    .store_valid     (slice_store_valid[5]),
    .store_ready     (slice_store_ready[5]),
    .store_addr      (store_addr[239:200]),
    .store_data      (store_data[3071:2560]),
    .store_be        (store_be[383:320]),
    .store_scope     (store_scope[23:20]),
    .probe_in_valid  (slice_probe_in_valid[5]),
    .probe_in_ready  (slice_probe_in_ready[5]),
    .probe_in_addr   (probe_in_addr[239:200]),
    .probe_in_tag    (probe_in_tag[95:80]),
    .drain_valid     (slice_drain_valid[5]),
    .drain_ready     (slice_drain_ready[5]),
    .drain_addr      (drain_addr[239:200]),
    .drain_data      (drain_data[3071:2560]),
    .drain_be        (drain_be[383:320]),
    .drain_scope     (drain_scope[23:20]),
    .probe_out_valid (slice_probe_out_valid[5]),
    .probe_out_ready (slice_probe_out_ready[5]),
    .probe_out_addr  (probe_out_addr[239:200]),
    .probe_out_tag   (probe_out_tag[95:80]),
    .release_valid   (slice_release_valid[5]),
    .release_scope   (slice_release_scope[23:20]),
    .release_done    (slice_release_done[5]),
    .event_alloc     (slice_event_alloc[5]),
    .event_merge     (slice_event_merge[5]),
    .event_retire    (slice_event_retire[5]),
    .event_beat      (slice_event_beat[5]),
    .mbist_mode      (slice_mbist_mode[5]),
    .mbist_start     (slice_mbist_start[5]),
    .mbist_done      (slice_mbist_done[5]),
    .mbist_fail      (slice_mbist_fail[53:45]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[143:120]),
    .scan_out        (scan_out[143:120])
  );

  wcb_slice u_slice_6 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_core_n[6]),
    .store_valid     (slice_store_valid[6]),
    .store_ready     (slice_store_ready[6]),
    .store_addr      (store_addr[279:240]),
    .store_data      (store_data[3583:3072]),
    .store_be        (store_be[447:384]),
    .store_scope     (store_scope[27:24]),
    .probe_in_valid  (slice_probe_in_valid[6]),
    .probe_in_ready  (slice_probe_in_ready[6]),
    .probe_in_addr   (probe_in_addr[279:240]),
    .probe_in_tag    (probe_in_tag[111:96]),
    .drain_valid     (slice_drain_valid[6]),
    .drain_ready     (slice_drain_ready[6]),
    .drain_addr      (drain_addr[279:240]),
    .drain_data      (drain_data[3583:3072]),
    .drain_be        (drain_be[447:384]),
    .drain_scope     (drain_scope[27:24]),
    .probe_out_valid (slice_probe_out_valid[6]),
    .probe_out_ready (slice_probe_out_ready[6]),
    .probe_out_addr  (probe_out_addr[279:240]),
    .probe_out_tag   (probe_out_tag[111:96]),
    .release_valid   (slice_release_valid[6]),
    .release_scope   (slice_release_scope[27:24]),
    .release_done    (slice_release_done[6]),
    .event_alloc     (slice_event_alloc[6]),
    .event_merge     (slice_event_merge[6]),
    .event_retire    (slice_event_retire[6]),
    .event_beat      (slice_event_beat[6]),
    .mbist_mode      (slice_mbist_mode[6]),
    .mbist_start     (slice_mbist_start[6]),
    .mbist_done      (slice_mbist_done[6]),
    .mbist_fail      (slice_mbist_fail[62:54]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[167:144]),
    .scan_out        (scan_out[167:144])
  );

  wcb_slice u_slice_7 (
    .clk_core        (clk_core),
    .rst_core_n      (slice_rst_core_n[7]),
    .store_valid     (slice_store_valid[7]),
    .store_ready     (slice_store_ready[7]),
    .store_addr      (store_addr[319:280]),
    .store_data      (store_data[4095:3584]),
    .store_be        (store_be[511:448]),
    .store_scope     (store_scope[31:28]),
    .probe_in_valid  (slice_probe_in_valid[7]),
    .probe_in_ready  (slice_probe_in_ready[7]),
    .probe_in_addr   (probe_in_addr[319:280]),
    .probe_in_tag    (probe_in_tag[127:112]),
    .drain_valid     (slice_drain_valid[7]),
    .drain_ready     (slice_drain_ready[7]),
    .drain_addr      (drain_addr[319:280]),
    .drain_data      (drain_data[4095:3584]),
    .drain_be        (drain_be[511:448]),
    .drain_scope     (drain_scope[31:28]),
    .probe_out_valid (slice_probe_out_valid[7]),
    .probe_out_ready (slice_probe_out_ready[7]),
    .probe_out_addr  (probe_out_addr[319:280]),
    .probe_out_tag   (probe_out_tag[127:112]),
    .release_valid   (slice_release_valid[7]),
    .release_scope   (slice_release_scope[31:28]),
    .release_done    (slice_release_done[7]),
    .event_alloc     (slice_event_alloc[7]),
    .event_merge     (slice_event_merge[7]),
    .event_retire    (slice_event_retire[7]),
    .event_beat      (slice_event_beat[7]),
    .mbist_mode      (slice_mbist_mode[7]),
    .mbist_start     (slice_mbist_start[7]),
    .mbist_done      (slice_mbist_done[7]),
    .mbist_fail      (slice_mbist_fail[71:63]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[191:168]),
    .scan_out        (scan_out[191:168])
  );

  // Chains 192 to 195 hold core flops and 196 fabric flops, stitched
  // through the strip by the flow.
  assign scan_out[196:192] = 5'd0;

  // --------------------------------------------------------------------------
  // Per-slice hold, gates and channel registers
  // --------------------------------------------------------------------------

  wcb_slice_port u_port_0 (
    .clk                   (clk_core),
    .reset_sync            (core_reset_sync),
    .mbist_sync            (core_mbist_sync),
    .test_mode             (test_mode),
    .pin_store_valid       (store_valid[0]),
    .pin_store_ready       (store_ready[0]),
    .pin_probe_in_valid    (probe_in_valid[0]),
    .pin_probe_in_ready    (probe_in_ready[0]),
    .pin_drain_valid       (drain_valid[0]),
    .pin_drain_ready       (drain_ready[0]),
    .pin_probe_out_valid   (probe_out_valid[0]),
    .pin_probe_out_ready   (probe_out_ready[0]),
    .release_valid         (south_release_valid),
    .release_scope         (south_release_scope),
    .release_done          (port_release_done[0]),
    .event_alloc           (port_event_alloc[0]),
    .event_merge           (port_event_merge[0]),
    .event_retire          (port_event_retire[0]),
    .event_beat            (port_event_beat[0]),
    .mbist_start           (south_mbist_start),
    .mbist_done            (port_mbist_done[0]),
    .mbist_fail            (port_mbist_fail[8:0]),
    .slice_rst_core_n      (slice_rst_core_n[0]),
    .slice_mbist_mode      (slice_mbist_mode[0]),
    .slice_store_valid     (slice_store_valid[0]),
    .slice_store_ready     (slice_store_ready[0]),
    .slice_probe_in_valid  (slice_probe_in_valid[0]),
    .slice_probe_in_ready  (slice_probe_in_ready[0]),
    .slice_drain_valid     (slice_drain_valid[0]),
    .slice_drain_ready     (slice_drain_ready[0]),
    .slice_probe_out_valid (slice_probe_out_valid[0]),
    .slice_probe_out_ready (slice_probe_out_ready[0]),
    .slice_release_valid   (slice_release_valid[0]),
    .slice_release_scope   (slice_release_scope[3:0]),
    .slice_release_done    (slice_release_done[0]),
    .slice_event_alloc     (slice_event_alloc[0]),
    .slice_event_merge     (slice_event_merge[0]),
    .slice_event_retire    (slice_event_retire[0]),
    .slice_event_beat      (slice_event_beat[0]),
    .slice_mbist_start     (slice_mbist_start[0]),
    .slice_mbist_done      (slice_mbist_done[0]),
    .slice_mbist_fail      (slice_mbist_fail[8:0])
  );

  wcb_slice_port u_port_1 (
    .clk                   (clk_core),
    .reset_sync            (core_reset_sync),
    .mbist_sync            (core_mbist_sync),
    .test_mode             (test_mode),
    .pin_store_valid       (store_valid[1]),
    .pin_store_ready       (store_ready[1]),
    .pin_probe_in_valid    (probe_in_valid[1]),
    .pin_probe_in_ready    (probe_in_ready[1]),
    .pin_drain_valid       (drain_valid[1]),
    .pin_drain_ready       (drain_ready[1]),
    .pin_probe_out_valid   (probe_out_valid[1]),
    .pin_probe_out_ready   (probe_out_ready[1]),
    .release_valid         (south_release_valid),
    .release_scope         (south_release_scope),
    .release_done          (port_release_done[1]),
    .event_alloc           (port_event_alloc[1]),
    .event_merge           (port_event_merge[1]),
    .event_retire          (port_event_retire[1]),
    .event_beat            (port_event_beat[1]),
    .mbist_start           (south_mbist_start),
    .mbist_done            (port_mbist_done[1]),
    .mbist_fail            (port_mbist_fail[17:9]),
    .slice_rst_core_n      (slice_rst_core_n[1]),
    .slice_mbist_mode      (slice_mbist_mode[1]),
    .slice_store_valid     (slice_store_valid[1]),
    .slice_store_ready     (slice_store_ready[1]),
    .slice_probe_in_valid  (slice_probe_in_valid[1]),
    .slice_probe_in_ready  (slice_probe_in_ready[1]),
    .slice_drain_valid     (slice_drain_valid[1]),
    .slice_drain_ready     (slice_drain_ready[1]),
    .slice_probe_out_valid (slice_probe_out_valid[1]),
    .slice_probe_out_ready (slice_probe_out_ready[1]),
    .slice_release_valid   (slice_release_valid[1]),
    .slice_release_scope   (slice_release_scope[7:4]),
    .slice_release_done    (slice_release_done[1]),
    .slice_event_alloc     (slice_event_alloc[1]),
    .slice_event_merge     (slice_event_merge[1]),
    .slice_event_retire    (slice_event_retire[1]),
    .slice_event_beat      (slice_event_beat[1]),
    .slice_mbist_start     (slice_mbist_start[1]),
    .slice_mbist_done      (slice_mbist_done[1]),
    .slice_mbist_fail      (slice_mbist_fail[17:9])
  );

  wcb_slice_port u_port_2 (
    .clk                   (clk_core),
    .reset_sync            (core_reset_sync),
    .mbist_sync            (core_mbist_sync),
    .test_mode             (test_mode),
    .pin_store_valid       (store_valid[2]),
    .pin_store_ready       (store_ready[2]),
    .pin_probe_in_valid    (probe_in_valid[2]),
    .pin_probe_in_ready    (probe_in_ready[2]),
    .pin_drain_valid       (drain_valid[2]),
    .pin_drain_ready       (drain_ready[2]),
    .pin_probe_out_valid   (probe_out_valid[2]),
    .pin_probe_out_ready   (probe_out_ready[2]),
    .release_valid         (south_release_valid),
    .release_scope         (south_release_scope),
    .release_done          (port_release_done[2]),
    .event_alloc           (port_event_alloc[2]),
    .event_merge           (port_event_merge[2]),
    .event_retire          (port_event_retire[2]),
    .event_beat            (port_event_beat[2]),
    .mbist_start           (south_mbist_start),
    .mbist_done            (port_mbist_done[2]),
    .mbist_fail            (port_mbist_fail[26:18]),
    .slice_rst_core_n      (slice_rst_core_n[2]),
    .slice_mbist_mode      (slice_mbist_mode[2]),
    .slice_store_valid     (slice_store_valid[2]),
    .slice_store_ready     (slice_store_ready[2]),
    .slice_probe_in_valid  (slice_probe_in_valid[2]),
    .slice_probe_in_ready  (slice_probe_in_ready[2]),
    .slice_drain_valid     (slice_drain_valid[2]),
    .slice_drain_ready     (slice_drain_ready[2]),
    .slice_probe_out_valid (slice_probe_out_valid[2]),
    .slice_probe_out_ready (slice_probe_out_ready[2]),
    .slice_release_valid   (slice_release_valid[2]),
    .slice_release_scope   (slice_release_scope[11:8]),
    .slice_release_done    (slice_release_done[2]),
    .slice_event_alloc     (slice_event_alloc[2]),
    .slice_event_merge     (slice_event_merge[2]),
    .slice_event_retire    (slice_event_retire[2]),
    .slice_event_beat      (slice_event_beat[2]),
    .slice_mbist_start     (slice_mbist_start[2]),
    .slice_mbist_done      (slice_mbist_done[2]),
    .slice_mbist_fail      (slice_mbist_fail[26:18])
  );

  wcb_slice_port u_port_3 (
    .clk                   (clk_core),
    .reset_sync            (core_reset_sync),
    .mbist_sync            (core_mbist_sync),
    .test_mode             (test_mode),
    .pin_store_valid       (store_valid[3]),
    .pin_store_ready       (store_ready[3]),
    .pin_probe_in_valid    (probe_in_valid[3]),
    .pin_probe_in_ready    (probe_in_ready[3]),
    .pin_drain_valid       (drain_valid[3]),
    .pin_drain_ready       (drain_ready[3]),
    .pin_probe_out_valid   (probe_out_valid[3]),
    .pin_probe_out_ready   (probe_out_ready[3]),
    .release_valid         (south_release_valid),
    .release_scope         (south_release_scope),
    .release_done          (port_release_done[3]),
    .event_alloc           (port_event_alloc[3]),
    .event_merge           (port_event_merge[3]),
    .event_retire          (port_event_retire[3]),
    .event_beat            (port_event_beat[3]),
    .mbist_start           (south_mbist_start),
    .mbist_done            (port_mbist_done[3]),
    .mbist_fail            (port_mbist_fail[35:27]),
    .slice_rst_core_n      (slice_rst_core_n[3]),
    .slice_mbist_mode      (slice_mbist_mode[3]),
    .slice_store_valid     (slice_store_valid[3]),
    .slice_store_ready     (slice_store_ready[3]),
    .slice_probe_in_valid  (slice_probe_in_valid[3]),
    .slice_probe_in_ready  (slice_probe_in_ready[3]),
    .slice_drain_valid     (slice_drain_valid[3]),
    .slice_drain_ready     (slice_drain_ready[3]),
    .slice_probe_out_valid (slice_probe_out_valid[3]),
    .slice_probe_out_ready (slice_probe_out_ready[3]),
    .slice_release_valid   (slice_release_valid[3]),
    .slice_release_scope   (slice_release_scope[15:12]),
    .slice_release_done    (slice_release_done[3]),
    .slice_event_alloc     (slice_event_alloc[3]),
    .slice_event_merge     (slice_event_merge[3]),
    .slice_event_retire    (slice_event_retire[3]),
    .slice_event_beat      (slice_event_beat[3]),
    .slice_mbist_start     (slice_mbist_start[3]),
    .slice_mbist_done      (slice_mbist_done[3]),
    .slice_mbist_fail      (slice_mbist_fail[35:27])
  );

  wcb_slice_port u_port_4 (
    .clk                   (clk_core),
    .reset_sync            (core_reset_sync),
    .mbist_sync            (core_mbist_sync),
    .test_mode             (test_mode),
    .pin_store_valid       (store_valid[4]),
    .pin_store_ready       (store_ready[4]),
    .pin_probe_in_valid    (probe_in_valid[4]),
    .pin_probe_in_ready    (probe_in_ready[4]),
    .pin_drain_valid       (drain_valid[4]),
    .pin_drain_ready       (drain_ready[4]),
    .pin_probe_out_valid   (probe_out_valid[4]),
    .pin_probe_out_ready   (probe_out_ready[4]),
    .release_valid         (column_release_valid),
    .release_scope         (column_release_scope),
    .release_done          (port_release_done[4]),
    .event_alloc           (port_event_alloc[4]),
    .event_merge           (port_event_merge[4]),
    .event_retire          (port_event_retire[4]),
    .event_beat            (port_event_beat[4]),
    .mbist_start           (column_mbist_start),
    .mbist_done            (port_mbist_done[4]),
    .mbist_fail            (port_mbist_fail[44:36]),
    .slice_rst_core_n      (slice_rst_core_n[4]),
    .slice_mbist_mode      (slice_mbist_mode[4]),
    .slice_store_valid     (slice_store_valid[4]),
    .slice_store_ready     (slice_store_ready[4]),
    .slice_probe_in_valid  (slice_probe_in_valid[4]),
    .slice_probe_in_ready  (slice_probe_in_ready[4]),
    .slice_drain_valid     (slice_drain_valid[4]),
    .slice_drain_ready     (slice_drain_ready[4]),
    .slice_probe_out_valid (slice_probe_out_valid[4]),
    .slice_probe_out_ready (slice_probe_out_ready[4]),
    .slice_release_valid   (slice_release_valid[4]),
    .slice_release_scope   (slice_release_scope[19:16]),
    .slice_release_done    (slice_release_done[4]),
    .slice_event_alloc     (slice_event_alloc[4]),
    .slice_event_merge     (slice_event_merge[4]),
    .slice_event_retire    (slice_event_retire[4]),
    .slice_event_beat      (slice_event_beat[4]),
    .slice_mbist_start     (slice_mbist_start[4]),
    .slice_mbist_done      (slice_mbist_done[4]),
    .slice_mbist_fail      (slice_mbist_fail[44:36])
  );

  wcb_slice_port u_port_5 (
    .clk                   (clk_core),
    .reset_sync            (core_reset_sync),
    .mbist_sync            (core_mbist_sync),
    .test_mode             (test_mode),
    .pin_store_valid       (store_valid[5]),
    .pin_store_ready       (store_ready[5]),
    .pin_probe_in_valid    (probe_in_valid[5]),
    .pin_probe_in_ready    (probe_in_ready[5]),
    .pin_drain_valid       (drain_valid[5]),
    .pin_drain_ready       (drain_ready[5]),
    .pin_probe_out_valid   (probe_out_valid[5]),
    .pin_probe_out_ready   (probe_out_ready[5]),
    .release_valid         (column_release_valid),
    .release_scope         (column_release_scope),
    .release_done          (port_release_done[5]),
    .event_alloc           (port_event_alloc[5]),
    .event_merge           (port_event_merge[5]),
    .event_retire          (port_event_retire[5]),
    .event_beat            (port_event_beat[5]),
    .mbist_start           (column_mbist_start),
    .mbist_done            (port_mbist_done[5]),
    .mbist_fail            (port_mbist_fail[53:45]),
    .slice_rst_core_n      (slice_rst_core_n[5]),
    .slice_mbist_mode      (slice_mbist_mode[5]),
    .slice_store_valid     (slice_store_valid[5]),
    .slice_store_ready     (slice_store_ready[5]),
    .slice_probe_in_valid  (slice_probe_in_valid[5]),
    .slice_probe_in_ready  (slice_probe_in_ready[5]),
    .slice_drain_valid     (slice_drain_valid[5]),
    .slice_drain_ready     (slice_drain_ready[5]),
    .slice_probe_out_valid (slice_probe_out_valid[5]),
    .slice_probe_out_ready (slice_probe_out_ready[5]),
    .slice_release_valid   (slice_release_valid[5]),
    .slice_release_scope   (slice_release_scope[23:20]),
    .slice_release_done    (slice_release_done[5]),
    .slice_event_alloc     (slice_event_alloc[5]),
    .slice_event_merge     (slice_event_merge[5]),
    .slice_event_retire    (slice_event_retire[5]),
    .slice_event_beat      (slice_event_beat[5]),
    .slice_mbist_start     (slice_mbist_start[5]),
    .slice_mbist_done      (slice_mbist_done[5]),
    .slice_mbist_fail      (slice_mbist_fail[53:45])
  );

  wcb_slice_port u_port_6 (
    .clk                   (clk_core),
    .reset_sync            (core_reset_sync),
    .mbist_sync            (core_mbist_sync),
    .test_mode             (test_mode),
    .pin_store_valid       (store_valid[6]),
    .pin_store_ready       (store_ready[6]),
    .pin_probe_in_valid    (probe_in_valid[6]),
    .pin_probe_in_ready    (probe_in_ready[6]),
    .pin_drain_valid       (drain_valid[6]),
    .pin_drain_ready       (drain_ready[6]),
    .pin_probe_out_valid   (probe_out_valid[6]),
    .pin_probe_out_ready   (probe_out_ready[6]),
    .release_valid         (column_release_valid),
    .release_scope         (column_release_scope),
    .release_done          (port_release_done[6]),
    .event_alloc           (port_event_alloc[6]),
    .event_merge           (port_event_merge[6]),
    .event_retire          (port_event_retire[6]),
    .event_beat            (port_event_beat[6]),
    .mbist_start           (column_mbist_start),
    .mbist_done            (port_mbist_done[6]),
    .mbist_fail            (port_mbist_fail[62:54]),
    .slice_rst_core_n      (slice_rst_core_n[6]),
    .slice_mbist_mode      (slice_mbist_mode[6]),
    .slice_store_valid     (slice_store_valid[6]),
    .slice_store_ready     (slice_store_ready[6]),
    .slice_probe_in_valid  (slice_probe_in_valid[6]),
    .slice_probe_in_ready  (slice_probe_in_ready[6]),
    .slice_drain_valid     (slice_drain_valid[6]),
    .slice_drain_ready     (slice_drain_ready[6]),
    .slice_probe_out_valid (slice_probe_out_valid[6]),
    .slice_probe_out_ready (slice_probe_out_ready[6]),
    .slice_release_valid   (slice_release_valid[6]),
    .slice_release_scope   (slice_release_scope[27:24]),
    .slice_release_done    (slice_release_done[6]),
    .slice_event_alloc     (slice_event_alloc[6]),
    .slice_event_merge     (slice_event_merge[6]),
    .slice_event_retire    (slice_event_retire[6]),
    .slice_event_beat      (slice_event_beat[6]),
    .slice_mbist_start     (slice_mbist_start[6]),
    .slice_mbist_done      (slice_mbist_done[6]),
    .slice_mbist_fail      (slice_mbist_fail[62:54])
  );

  wcb_slice_port u_port_7 (
    .clk                   (clk_core),
    .reset_sync            (core_reset_sync),
    .mbist_sync            (core_mbist_sync),
    .test_mode             (test_mode),
    .pin_store_valid       (store_valid[7]),
    .pin_store_ready       (store_ready[7]),
    .pin_probe_in_valid    (probe_in_valid[7]),
    .pin_probe_in_ready    (probe_in_ready[7]),
    .pin_drain_valid       (drain_valid[7]),
    .pin_drain_ready       (drain_ready[7]),
    .pin_probe_out_valid   (probe_out_valid[7]),
    .pin_probe_out_ready   (probe_out_ready[7]),
    .release_valid         (column_release_valid),
    .release_scope         (column_release_scope),
    .release_done          (port_release_done[7]),
    .event_alloc           (port_event_alloc[7]),
    .event_merge           (port_event_merge[7]),
    .event_retire          (port_event_retire[7]),
    .event_beat            (port_event_beat[7]),
    .mbist_start           (column_mbist_start),
    .mbist_done            (port_mbist_done[7]),
    .mbist_fail            (port_mbist_fail[71:63]),
    .slice_rst_core_n      (slice_rst_core_n[7]),
    .slice_mbist_mode      (slice_mbist_mode[7]),
    .slice_store_valid     (slice_store_valid[7]),
    .slice_store_ready     (slice_store_ready[7]),
    .slice_probe_in_valid  (slice_probe_in_valid[7]),
    .slice_probe_in_ready  (slice_probe_in_ready[7]),
    .slice_drain_valid     (slice_drain_valid[7]),
    .slice_drain_ready     (slice_drain_ready[7]),
    .slice_probe_out_valid (slice_probe_out_valid[7]),
    .slice_probe_out_ready (slice_probe_out_ready[7]),
    .slice_release_valid   (slice_release_valid[7]),
    .slice_release_scope   (slice_release_scope[31:28]),
    .slice_release_done    (slice_release_done[7]),
    .slice_event_alloc     (slice_event_alloc[7]),
    .slice_event_merge     (slice_event_merge[7]),
    .slice_event_retire    (slice_event_retire[7]),
    .slice_event_beat      (slice_event_beat[7]),
    .slice_mbist_start     (slice_mbist_start[7]),
    .slice_mbist_done      (slice_mbist_done[7]),
    .slice_mbist_fail      (slice_mbist_fail[71:63])
  );

  // --------------------------------------------------------------------------
  // Broadcast stages
  // --------------------------------------------------------------------------

  // The broadcast passes one stage on its way to every slice, in the strip
  // for slices 0 to 3 and in the middle of the column for slices 4 to 7, so
  // the release reaches all slices in the same cycle. Only slices 4 to 7
  // return through the mid-column stage.
  wcb_broadcast_stage u_south_stage (
    .clk               (clk_core),
    .hold              (strip_hold),
    .reset             (strip_reset),
    .release_valid_in  (broadcast_valid),
    .release_scope_in  (broadcast_scope),
    .mbist_start_in    (mbist_start),
    .release_valid_out (south_release_valid),
    .release_scope_out (south_release_scope),
    .mbist_start_out   (south_mbist_start)
  );

  wcb_column_stage u_column (
    .clk               (clk_core),
    .reset_sync        (core_reset_sync),
    .mbist_sync        (core_mbist_sync),
    .release_valid_in  (broadcast_valid),
    .release_scope_in  (broadcast_scope),
    .mbist_start_in    (mbist_start),
    .release_valid_out (column_release_valid),
    .release_scope_out (column_release_scope),
    .mbist_start_out   (column_mbist_start),
    .release_done_in   (port_release_done[7:4]),
    .event_alloc_in    (port_event_alloc[7:4]),
    .event_merge_in    (port_event_merge[7:4]),
    .event_retire_in   (port_event_retire[7:4]),
    .event_beat_in     (port_event_beat[7:4]),
    .mbist_done_in     (port_mbist_done[7:4]),
    .mbist_fail_in     (port_mbist_fail[71:36]),
    .release_done_out  (column_release_done),
    .event_alloc_out   (column_event_alloc),
    .event_merge_out   (column_event_merge),
    .event_retire_out  (column_event_retire),
    .event_beat_out    (column_event_beat),
    .mbist_done_out    (column_mbist_done),
    .mbist_fail_out    (column_mbist_fail)
  );

  assign strip_release_done = {column_release_done, port_release_done[3:0]};
  assign strip_event_alloc  = {column_event_alloc, port_event_alloc[3:0]};
  assign strip_event_merge  = {column_event_merge, port_event_merge[3:0]};
  assign strip_event_retire = {column_event_retire, port_event_retire[3:0]};
  assign strip_event_beat   = {column_event_beat, port_event_beat[3:0]};
  assign strip_mbist_done   = {column_mbist_done, port_mbist_done[3:0]};
  assign strip_mbist_fail   = {column_mbist_fail, port_mbist_fail[35:0]};

  // --------------------------------------------------------------------------
  // Release sequencer
  // --------------------------------------------------------------------------

  wcb_release_sequencer u_release (
    .clk               (clk_core),
    .reset             (strip_hold),
    .open              (strip_open),
    .release_valid     (release_valid),
    .release_ready     (release_ready),
    .release_scope     (release_scope),
    .release_id        (release_id),
    .release_ack_valid (release_ack_valid),
    .release_ack_ready (release_ack_ready),
    .release_ack_id    (release_ack_id),
    .broadcast_valid   (broadcast_valid),
    .broadcast_scope   (broadcast_scope),
    .slice_done        (strip_release_done)
  );

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  wcb_event_counters u_counters (
    .clk          (clk_core),
    .reset        (strip_hold),
    .count_enable (count_enable),
    .clear        (counter_clear),
    .event_alloc  (strip_event_alloc),
    .event_merge  (strip_event_merge),
    .event_retire (strip_event_retire),
    .event_beat   (strip_event_beat),
    .occupancy    (occupancy),
    .merge_count  (merge_count),
    .drain_count  (drain_count)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  wcb_mbist_control u_mbist (
    .clk          (clk_core),
    .reset        (strip_reset),
    .mbist_active (strip_mbist),
    .start        (mbist_start),
    .slice_done   (strip_mbist_done),
    .slice_fail   (strip_mbist_fail),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .any_fail     (mbist_any_fail)
  );

  // --------------------------------------------------------------------------
  // Register block
  // --------------------------------------------------------------------------

  wcb_ahb_registers u_ahb (
    .clk             (clk_fabric),
    .rst_fabric_n    (rst_fabric_n),
    .test_mode       (test_mode),
    .ahb_hsel        (ahb_hsel),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hready      (ahb_hready),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .request         (register_request),
    .held_address    (held_address),
    .held_write      (held_write),
    .held_write_data (held_write_data),
    .acknowledge     (register_acknowledge),
    .read_data       (register_read_data),
    .rst_core_n      (rst_core_n),
    .mbist_mode      (mbist_mode)
  );

  wcb_register_core u_register_core (
    .clk             (clk_core),
    .reset           (strip_reset),
    .request         (register_request),
    .held_address    (held_address),
    .held_write      (held_write),
    .held_write_data (held_write_data),
    .acknowledge     (register_acknowledge),
    .read_data       (register_read_data),
    .count_enable    (count_enable),
    .clear           (counter_clear),
    .occupancy       (occupancy),
    .merge_count     (merge_count),
    .drain_count     (drain_count),
    .mbist_done      (mbist_done),
    .mbist_any_fail  (mbist_any_fail),
    .mbist_fail      (mbist_fail)
  );

endmodule
