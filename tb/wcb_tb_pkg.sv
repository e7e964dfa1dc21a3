// ============================================================================
// wcb_tb_pkg.sv  Bench records, slice scoreboard and SRAM fault controls
// ============================================================================
`timescale 1ns/1ps

package wcb_tb_pkg;

  // ==========================================================================
  // SRAM fault injection
  // ==========================================================================
  // The macro model reads these. A read of an instance whose %m holds both
  // strings returns sram_fault_value at bit sram_fault_bit.
  string sram_fault_scope = "";
  string sram_fault_bank  = "";
  int    sram_fault_bit   = 0;
  bit    sram_fault_value = 1'b0;

  // ==========================================================================
  // Sizes and limits
  // ==========================================================================
  localparam int SLICES              = 8;
  localparam int SCOPES              = 16;
  localparam int LINES               = 4;
  localparam int ENTRIES_MIN         = 20;
  localparam int ENTRIES_MAX         = 32;
  localparam int RELEASES_MAX        = 4;
  localparam int RESET_ENTRY_EDGES   = 3;
  localparam int RELEASE_LATENCY     = 4;
  localparam int MARCH_CYCLES        = 774;
  localparam int PROBE_LATENCY_LIMIT = 4;
  localparam int ERROR_PRINT_LIMIT   = 24;

  localparam bit [31:0] ID_VALUE     = 32'h57CB_0100;

  // Register offsets
  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_STATUS       = 12'h004;
  localparam bit [11:0] REG_CTRL         = 12'h008;
  localparam bit [11:0] REG_MBIST_STATUS = 12'h00C;
  localparam bit [11:0] REG_MBIST_FAIL0  = 12'h010;
  localparam bit [11:0] REG_MBIST_FAIL1  = 12'h014;
  localparam bit [11:0] REG_MBIST_FAIL2  = 12'h018;
  localparam bit [11:0] REG_SLICE_BASE   = 12'h100;

  function automatic bit [11:0] occupancy_register(int slice);
    return REG_SLICE_BASE + 12'(16 * slice);
  endfunction

  function automatic bit [11:0] merge_register(int slice);
    return REG_SLICE_BASE + 12'(16 * slice) + 12'h4;
  endfunction

  function automatic bit [11:0] drain_register(int slice);
    return REG_SLICE_BASE + 12'(16 * slice) + 12'h8;
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================
  typedef bit [31:0] region_t;

  // Bytes of one 256-byte region, with the bytes ever written
  typedef struct packed {
    bit [3:0][511:0] data;
    bit [3:0][63:0]  written;
  } image_t;

  typedef struct {
    longint     serial;
    longint     cycle;
    bit [39:0]  addr;
    bit [511:0] data;
    bit [63:0]  be;
    bit [3:0]   scope;
  } store_t;

  typedef struct {
    bit [39:0] addr;
    bit [15:0] tag;
    longint    accept_cycle;
    longint    valid_cycle;
    bit        clean;
    image_t    expected;
  } probe_t;

  // Driver items, which may handshake from cycle start on
  typedef struct {
    bit [39:0]  addr;
    bit [511:0] data;
    bit [63:0]  be;
    bit [3:0]   scope;
    longint     start;
  } store_item_t;

  typedef struct {
    bit [39:0] addr;
    bit [15:0] tag;
    longint    start;
  } probe_item_t;

  typedef struct {
    bit [3:0] scope;
    bit [7:0] id;
    longint   start;
  } release_item_t;

  typedef struct {
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [1:0]  trans;
    bit [31:0] wdata;
  } ahb_request_t;

  typedef enum int {AHB_OKAY, AHB_ERROR, AHB_ABORTED} ahb_status_t;

  // Ready input pattern
  typedef struct {
    int     percent;
    int     stall_permille;
    int     stall_max;
    int     period;
    longint low_until;
  } ready_policy_t;

  typedef struct {
    bit [7:0] id;
    longint   cycle;
  } outstanding_t;

  typedef struct {
    ahb_status_t status;
    bit [31:0]   rdata;
    int          cycles;
  } ahb_response_t;

  // ==========================================================================
  // Error log
  // ==========================================================================
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT)
      $display("BENCH FAIL %s", message);
  endfunction

  // ==========================================================================
  // Image functions
  // ==========================================================================
  function automatic bit [511:0] byte_mask(bit [63:0] be);
    bit [511:0] mask;
    mask = '0;
    for (int i = 0; i < 64; i++)
      mask[8*i +: 8] = {8{be[i]}};
    return mask;
  endfunction

  function automatic region_t region_of(bit [39:0] addr);
    return addr[39:8];
  endfunction

  function automatic int line_of(bit [39:0] addr);
    return int'(addr[7:6]);
  endfunction

  function automatic image_t apply(image_t image, int line, bit [511:0] data, bit [63:0] be);
    bit [511:0] mask;
    mask = byte_mask(be);
    image.data[line]    = (image.data[line] & ~mask) | (data & mask);
    image.written[line] = image.written[line] | be;
    return image;
  endfunction

  function automatic string image_difference(image_t seen, image_t wanted);
    for (int line = 0; line < LINES; line++)
      for (int i = 0; i < 64; i++)
        if (seen.written[line][i] != wanted.written[line][i] ||
            seen.data[line][8*i +: 8] != wanted.data[line][8*i +: 8])
          return $sformatf("line %0d byte %0d: seen %s%02h, wanted %s%02h", line, i,
                           seen.written[line][i] ? "" : "unwritten ", seen.data[line][8*i +: 8],
                           wanted.written[line][i] ? "" : "unwritten ", wanted.data[line][8*i +: 8]);
    return "none";
  endfunction

  // ==========================================================================
  // Region state of one slice
  // ==========================================================================
  class region_state;
    image_t expected;
    image_t l2;
    image_t planned;
    store_t pending[$];
    longint first_drained_cycle;
    longint drained_cycle;

    function new();
      expected            = '0;
      l2                  = '0;
      planned             = '0;
      first_drained_cycle = -1;
      drained_cycle       = -1;
    endfunction
  endclass

  // ==========================================================================
  // Release as one slice saw it
  // ==========================================================================
  class release_record;
    bit [7:0] id;
    bit [3:0] scope;
    longint   cycle;
    longint   last_serial[region_t];
  endclass

  // ==========================================================================
  // Scoreboard of one slice
  // ==========================================================================
  class slice_scoreboard;
    int            slice;
    longint        cycle;
    region_state   regions[region_t];
    bit            active[region_t];
    probe_t        probes[$];
    release_record releases[$];
    region_t       probed_out[$];
    longint        serial;

    // Drain group under way
    bit       group_open;
    region_t  group_region;
    bit [3:0] group_scope;
    int       group_line;
    image_t   group_image;

    // Held outputs
    bit         drain_held;
    bit [39:0]  drain_held_addr;
    bit [511:0] drain_held_data;
    bit [63:0]  drain_held_be;
    bit [3:0]   drain_held_scope;
    bit         probe_held;
    bit [39:0]  probe_held_addr;
    bit [15:0]  probe_held_tag;

    // Counts
    longint stores;
    longint beats;
    longint probes_out;
    longint merge_count;
    longint drain_count;
    longint last_group_cycle;
    longint last_probe_cycle;
    longint last_store_cycle;
    int     latency_max;
    int     latency_probes;

    function new(int index);
      slice = index;
      cycle = 0;
      serial = 0;
      group_open = 0;
      group_region = '0;
      group_scope = '0;
      group_line = 0;
      group_image = '0;
      drain_held = 0;
      drain_held_addr = '0;
      drain_held_data = '0;
      drain_held_be = '0;
      drain_held_scope = '0;
      probe_held = 0;
      probe_held_addr = '0;
      probe_held_tag = '0;
      stores = 0;
      beats = 0;
      probes_out = 0;
      merge_count = 0;
      drain_count = 0;
      last_group_cycle = -1;
      last_probe_cycle = -1;
      last_store_cycle = -1;
      latency_max = 0;
      latency_probes = 0;
    endfunction

    function string name();
      return $sformatf("cycle %0d slice %0d:", cycle, slice);
    endfunction

    function region_state region(region_t tag);
      if (!regions.exists(tag))
        regions[tag] = new();
      return regions[tag];
    endfunction

    function bit pending(region_t tag);
      return pending_stores(tag) > 0;
    endfunction

    function int pending_stores(region_t tag);
      region_state state;
      if (!regions.exists(tag))
        return 0;
      state = regions[tag];
      return state.pending.size();
    endfunction

    function image_t expected_image(region_t tag);
      region_state state;
      if (!regions.exists(tag))
        return '0;
      state = regions[tag];
      return state.expected;
    endfunction

    function longint drained_cycle(region_t tag);
      region_state state;
      if (!regions.exists(tag))
        return -1;
      state = regions[tag];
      return state.drained_cycle;
    endfunction

    function longint first_drained_cycle(region_t tag);
      region_state state;
      if (!regions.exists(tag))
        return -1;
      state = regions[tag];
      return state.first_drained_cycle;
    endfunction

    function image_t l2_image(region_t tag);
      region_state state;
      if (!regions.exists(tag))
        return '0;
      state = regions[tag];
      return state.l2;
    endfunction

    function bit [SCOPES-1:0] pending_scopes();
      bit [SCOPES-1:0] scopes;
      region_state state;
      scopes = '0;
      foreach (active[tag]) begin
        state = regions[tag];
        foreach (state.pending[i])
          scopes[state.pending[i].scope] = 1'b1;
      end
      return scopes;
    endfunction

    function bit drained();
      return active.size() == 0 && !group_open;
    endfunction

    function bit idle();
      return active.size() == 0 && probes.size() == 0 && releases.size() == 0 && !group_open;
    endfunction

    // Each enabled byte moves one step from its planned value, so every
    // store changes the region it lands in.
    function bit [511:0] next_data(bit [39:0] addr, bit [63:0] be);
      region_state state;
      bit [511:0]  data;
      int          line;
      state = region(region_of(addr));
      line = line_of(addr);
      for (int i = 0; i < 64; i++)
        data[8*i +: 8] = be[i] ? state.planned.data[line][8*i +: 8] + 8'd1 : 8'($urandom);
      state.planned = apply(state.planned, line, data, be);
      return data;
    endfunction

    function void begin_cycle(longint now);
      cycle = now;
      probed_out.delete();
    endfunction

    // ------------------------------------------------------------------------
    // Held outputs and probe latency, ahead of handshakes
    // ------------------------------------------------------------------------
    function void observe(bit check, bit drain_valid, bit drain_ready, bit [39:0] drain_addr,
                          bit [511:0] drain_data, bit [63:0] drain_be, bit [3:0] drain_scope,
                          bit probe_out_valid, bit probe_out_ready, bit [39:0] probe_out_addr,
                          bit [15:0] probe_out_tag);
      bit [511:0] mask;
      if (check && drain_held) begin
        mask = byte_mask(drain_held_be);
        if (!drain_valid)
          fail($sformatf("%s drain_valid fell before its handshake", name()));
        else if (drain_addr != drain_held_addr || drain_be != drain_held_be ||
                 drain_scope != drain_held_scope || (drain_data & mask) != (drain_held_data & mask))
          fail($sformatf("%s drain beat changed while stalled (addr %h to %h)", name(), drain_held_addr, drain_addr));
      end
      drain_held       = drain_valid && !drain_ready;
      drain_held_addr  = drain_addr;
      drain_held_data  = drain_data;
      drain_held_be    = drain_be;
      drain_held_scope = drain_scope;

      if (check && probe_held) begin
        if (!probe_out_valid)
          fail($sformatf("%s probe_out_valid fell before its handshake", name()));
        else if (probe_out_addr != probe_held_addr || probe_out_tag != probe_held_tag)
          fail($sformatf("%s probe_out changed while stalled", name()));
      end
      probe_held      = probe_out_valid && !probe_out_ready;
      probe_held_addr = probe_out_addr;
      probe_held_tag  = probe_out_tag;

      if (probe_out_valid && probes.size() > 0 && probes[0].valid_cycle < 0)
        probes[0].valid_cycle = cycle;
      if (!probe_out_ready)
        foreach (probes[i])
          if (probes[i].valid_cycle < 0)
            probes[i].clean = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Acknowledged release
    // ------------------------------------------------------------------------
    function void on_ack();
      release_record record;
      region_state   state;
      if (releases.size() == 0) begin
        fail($sformatf("%s release_ack with no release outstanding", name()));
        return;
      end
      record = releases.pop_front();
      foreach (record.last_serial[tag]) begin
        state = regions[tag];
        if (state.pending.size() > 0 && state.pending[0].serial <= record.last_serial[tag])
          fail($sformatf("%s release id %0d (scope %0d, cycle %0d) acknowledged before store %0d of region %h drained",
                         name(), record.id, record.scope, record.cycle, state.pending[0].serial, tag));
      end

      // The slice takes its snapshot a cycle after the release reaches it,
      // with the store then in its cycle 1, so stores of the scope accepted
      // up to RELEASE_LATENCY cycles after the handshake are covered too.
      foreach (active[tag]) begin
        state = regions[tag];
        foreach (state.pending[i])
          if (state.pending[i].scope == record.scope && state.pending[i].cycle <= record.cycle + RELEASE_LATENCY) begin
            fail($sformatf("%s release id %0d (scope %0d, cycle %0d) acknowledged before store %0d (cycle %0d) of %h drained",
                           name(), record.id, record.scope, record.cycle, state.pending[i].serial,
                           state.pending[i].cycle, tag));
            break;
          end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Probe leaving
    // ------------------------------------------------------------------------
    function void on_probe_out(bit [39:0] addr, bit [15:0] tag);
      probe_t probe;
      image_t seen;
      int     latency;
      if (probes.size() == 0) begin
        fail($sformatf("%s probe_out %h with no probe in flight", name(), addr));
        return;
      end
      probe = probes.pop_front();
      probes_out++;
      if (addr != probe.addr || tag != probe.tag)
        fail($sformatf("%s probe_out addr %h tag %h, expected addr %h tag %h (accepted cycle %0d)",
                       name(), addr, tag, probe.addr, probe.tag, probe.accept_cycle));
      seen = l2_image(region_of(probe.addr));
      if (seen != probe.expected)
        fail($sformatf("%s probe of %h (accepted cycle %0d) left with the L2 not as at acceptance, %s",
                       name(), probe.addr, probe.accept_cycle, image_difference(seen, probe.expected)));
      probed_out.push_back(region_of(probe.addr));
      if (probe.clean) begin
        latency = int'((probe.valid_cycle < 0 ? cycle : probe.valid_cycle) - probe.accept_cycle);
        latency_probes++;
        if (latency > latency_max)
          latency_max = latency;
        if (latency > PROBE_LATENCY_LIMIT)
          fail($sformatf("%s uncontended probe of %h took %0d cycles", name(), probe.addr, latency));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Drain beat into the L2
    // ------------------------------------------------------------------------
    function void on_drain(bit [39:0] addr, bit [511:0] data, bit [63:0] be, bit [3:0] scope);
      region_t tag;
      int      line;
      tag = region_of(addr);
      line = line_of(addr);
      beats++;
      drain_count++;
      if (addr[5:0] != 6'd0)
        fail($sformatf("%s drain_addr %h is not line aligned", name(), addr));
      foreach (probed_out[i])
        if (probed_out[i] == tag)
          fail($sformatf("%s drain beat of %h in the cycle its probe left", name(), addr));

      if (!group_open) begin
        if (line != 0)
          fail($sformatf("%s drain of region %h starts at line %0d", name(), tag, line));
        group_open   = 1;
        group_region = tag;
        group_scope  = scope;
        group_image  = '0;
      end else if (tag != group_region || scope != group_scope || line != group_line + 1) begin
        fail($sformatf("%s drain beat %h scope %0d breaks the group of region %h scope %0d after line %0d",
                       name(), addr, scope, group_region, group_scope, group_line));
      end
      group_line = line;
      group_image = apply(group_image, line, data, be);
      region(tag).l2 = apply(region(tag).l2, line, data, be);
      if (line == LINES - 1) begin
        group_open = 0;
        close_group();
      end
    endfunction

    // The stores of one region split into runs in acceptance order, one run
    // per entry, and the entries drain in that order. A group is the longest
    // run of pending stores whose merged bytes and enables it carries.
    function void close_group();
      region_state state;
      image_t      merged;
      int          matched;
      state = region(group_region);
      merged = '0;
      matched = -1;
      last_group_cycle = cycle;
      foreach (state.pending[i]) begin
        if (state.pending[i].scope != group_scope)
          break;
        merged = apply(merged, line_of(state.pending[i].addr), state.pending[i].data, state.pending[i].be);
        if (merged == group_image)
          matched = i;
      end
      if (matched < 0) begin
        if (state.pending.size() == 0)
          fail($sformatf("%s drain of region %h scope %0d, which has no pending store", name(), group_region, group_scope));
        else
          fail($sformatf("%s drain of region %h scope %0d matches no run of its %0d pending stores (oldest: serial %0d scope %0d, %s)",
                         name(), group_region, group_scope, state.pending.size(), state.pending[0].serial,
                         state.pending[0].scope,
                         image_difference(group_image, apply('0, line_of(state.pending[0].addr), state.pending[0].data, state.pending[0].be))));
        return;
      end
      merge_count += longint'(matched);
      if (state.first_drained_cycle < 0)
        state.first_drained_cycle = cycle;
      state.drained_cycle = cycle;
      for (int i = 0; i <= matched; i++)
        void'(state.pending.pop_front());
      if (state.pending.size() == 0)
        active.delete(group_region);
    endfunction

    // ------------------------------------------------------------------------
    // Accepted store, probe and release
    // ------------------------------------------------------------------------
    function void on_store(bit [39:0] addr, bit [511:0] data, bit [63:0] be, bit [3:0] scope);
      store_t      store;
      region_state state;
      store.serial = ++serial;
      store.cycle  = cycle;
      store.addr   = addr;
      store.data   = data;
      store.be     = be;
      store.scope  = scope;
      state = region(region_of(addr));
      state.expected = apply(state.expected, line_of(addr), data, be);
      state.pending.push_back(store);
      active[region_of(addr)] = 1'b1;
      stores++;
      last_store_cycle = cycle;
    endfunction

    function void on_probe_in(bit [39:0] addr, bit [15:0] tag);
      probe_t probe;
      probe.addr         = addr;
      probe.tag          = tag;
      probe.accept_cycle = cycle;
      probe.valid_cycle  = -1;
      probe.clean        = !pending(region_of(addr));
      foreach (probes[i])
        probe.clean &= probes[i].clean;
      probe.expected = expected_image(region_of(addr));
      probes.push_back(probe);
      last_probe_cycle = cycle;
    endfunction

    function void on_release(bit [7:0] id, bit [3:0] scope);
      release_record record;
      region_state   state;
      record = new();
      record.id    = id;
      record.scope = scope;
      record.cycle = cycle;
      foreach (active[tag]) begin
        state = regions[tag];
        foreach (state.pending[i])
          if (state.pending[i].scope == scope)
            record.last_serial[tag] = state.pending[i].serial;
      end
      releases.push_back(record);
    endfunction

    // ------------------------------------------------------------------------
    // Buffered state lost in a core reset or BIST
    // ------------------------------------------------------------------------
    function void flush();
      foreach (regions[tag]) begin
        regions[tag].expected = regions[tag].l2;
        regions[tag].pending.delete();
      end
      active.delete();
      probes.delete();
      releases.delete();
      group_open  = 0;
      drain_held  = 0;
      probe_held  = 0;
      merge_count = 0;
      drain_count = 0;
    endfunction

    function void clear_counts();
      merge_count = 0;
      drain_count = 0;
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------
    function void final_check();
      if (probes.size() != 0)
        fail($sformatf("%s %0d probes never left (oldest %h accepted cycle %0d)", name(), probes.size(),
                       probes[0].addr, probes[0].accept_cycle));
      if (releases.size() != 0)
        fail($sformatf("%s %0d releases never acknowledged", name(), releases.size()));
      if (group_open)
        fail($sformatf("%s drain group of region %h left after line %0d", name(), group_region, group_line));
      foreach (regions[tag]) begin
        if (regions[tag].pending.size() != 0)
          fail($sformatf("%s region %h has %0d stores never drained (oldest serial %0d cycle %0d)", name(), tag,
                         regions[tag].pending.size(), regions[tag].pending[0].serial, regions[tag].pending[0].cycle));
        else if (regions[tag].l2 != regions[tag].expected)
          fail($sformatf("%s L2 region %h differs from the accepted stores, %s", name(), tag,
                         image_difference(regions[tag].l2, regions[tag].expected)));
      end
    endfunction
  endclass

endpackage
