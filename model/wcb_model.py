# =============================================================================
# wcb_model.py  Cycle model of the slice and the top
# =============================================================================

from collections import deque
from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Sizes and latencies
# -----------------------------------------------------------------------------
ENTRIES              = 32
SLICES               = 8
LINES                = 4
LINE_BYTES           = 64
FULL_BE              = (1 << LINE_BYTES) - 1
EGRESS_DEPTH         = 4
SELECT_SLOTS         = 2
PROBE_QUEUE_DEPTH    = 4
RELEASE_QUEUE_DEPTH  = 4
RELEASES_OUTSTANDING = 4
RELEASE_LATENCY      = 4
DONE_LATENCY         = 3
EVENT_LATENCY        = 2
PROBE_LATENCY        = 3
COUNTER_MASK         = 0xFFFFFFFF
CONTROL_RESET        = 0x1


class ModelError(Exception):
    pass


def region_tag(address):
    return (address >> 8) & 0xFFFFFFFF


def line_index(address):
    return (address >> 6) & 0x3


def line_address(tag, line):
    return (tag << 8) | (line << 6)


# =============================================================================
# Port records
# =============================================================================
@dataclass
class SliceInputs:
    store_valid:     bool  = False
    store_addr:      int   = 0
    store_data:      bytes = bytes(LINE_BYTES)
    store_be:        int   = 0
    store_scope:     int   = 0
    probe_in_valid:  bool  = False
    probe_in_addr:   int   = 0
    probe_in_tag:    int   = 0
    drain_ready:     bool  = True
    probe_out_ready: bool  = True
    release_valid:   bool  = False
    release_scope:   int   = 0
    reset:           bool  = False
    mbist_mode:      bool  = False


@dataclass(frozen=True)
class Beat:
    address: int
    data:    bytes
    be:      int
    scope:   int
    entry:   int
    index:   int
    beat:    int


@dataclass(frozen=True)
class ProbeOut:
    address: int
    tag:     int
    serial:  int


@dataclass
class SliceOutputs:
    store_ready:     bool = False
    probe_in_ready:  bool = False
    drain_valid:     bool = False
    drain:           Beat = None
    probe_out_valid: bool = False
    probe_out:       ProbeOut = None
    release_done:    bool = False
    event_alloc:     bool = False
    event_merge:     bool = False
    event_retire:    bool = False
    event_beat:      bool = False


@dataclass
class SliceCycle:
    cycle:          int
    outputs:        SliceOutputs
    store_serial:   int = None
    probe_serial:   int = None
    drain:          Beat = None
    probe_out:      ProbeOut = None
    release_serial: int = None
    release_done:   int = None
    retired:        int = None
    allocated:      int = None
    merged:         int = None


# =============================================================================
# Slice state
# =============================================================================
class Entry:
    __slots__ = ("serial", "index", "tag", "scope", "state", "line_written",
                 "line_full", "predecessor", "alloc_cycle")

    def __init__(self, serial, index, tag, scope, predecessor, alloc_cycle):
        self.serial       = serial
        self.index        = index
        self.tag          = tag
        self.scope        = scope
        self.state        = "open"
        self.line_written = [False] * LINES
        self.line_full    = [False] * LINES
        self.predecessor  = predecessor
        self.alloc_cycle  = alloc_cycle


class PendingStore:
    __slots__ = ("serial", "tag", "line", "data", "be", "scope")

    def __init__(self, serial, inputs):
        self.serial = serial
        self.tag    = region_tag(inputs.store_addr)
        self.line   = line_index(inputs.store_addr)
        self.data   = bytes(inputs.store_data)
        self.be     = inputs.store_be & FULL_BE
        self.scope  = inputs.store_scope & 0xF


class PendingProbe:
    __slots__ = ("serial", "address", "tag", "region", "mask", "match_cycle")

    def __init__(self, serial, inputs):
        self.serial      = serial
        self.address     = inputs.probe_in_addr
        self.tag         = inputs.probe_in_tag & 0xFFFF
        self.region      = region_tag(inputs.probe_in_addr)
        self.mask        = set()
        self.match_cycle = None


class PendingRelease:
    __slots__ = ("serial", "scope", "snapshot")

    def __init__(self, serial, scope, snapshot):
        self.serial   = serial
        self.scope    = scope
        self.snapshot = snapshot


# =============================================================================
# Slice
# =============================================================================
class SliceModel:
    """One wcb_slice, stepped once per clk_core cycle."""

    def __init__(self, entries=ENTRIES):
        if not 20 <= entries <= 32:
            raise ModelError("ENTRIES must lie in 20..32")
        self.capacity         = entries
        self.cycle            = 0
        self.sram_data        = [bytearray(LINE_BYTES) for _ in range(128)]
        self.sram_mask        = [0] * 128
        self.store_count      = 0
        self.probe_count      = 0
        self.release_count    = 0
        self.allocation_count = 0

        # history for checkers
        self.store_entry      = {}
        self.probe_mask       = {}
        self.release_snapshot = {}
        self.last_beat_cycle  = {}
        self.select_cycle     = {}
        self.retire_cycle     = {}
        self.predecessor_of   = {}

        self.clear()

    def clear(self):
        self.table          = [None] * self.capacity
        self.store_ingress  = None
        self.write_stage    = None
        self.probe_ingress  = None
        self.probe_queue    = deque()
        self.probe_output   = None
        self.release_input  = None
        self.release_queue  = deque()
        self.selected       = deque()
        self.read_stage     = None
        self.egress         = deque()
        self.credits        = EGRESS_DEPTH
        self.credit_return  = 0
        self.retire_index   = None
        self.store_ready_q  = False
        self.probe_ready_q  = False
        self.release_done_q = False
        self.event_alloc_q  = False
        self.event_merge_q  = False
        self.event_beat_q   = False

    def valid_entries(self):
        return [entry for entry in self.table if entry is not None]

    def outputs(self):
        head  = self.egress[0] if self.egress else None
        probe = self.probe_output
        return SliceOutputs(
            store_ready     = self.store_ready_q,
            probe_in_ready  = self.probe_ready_q,
            drain_valid     = head is not None,
            drain           = head,
            probe_out_valid = probe is not None,
            probe_out       = ProbeOut(probe.address, probe.tag, probe.serial) if probe else None,
            release_done    = self.release_done_q,
            event_alloc     = self.event_alloc_q,
            event_merge     = self.event_merge_q,
            event_retire    = self.retire_index is not None,
            event_beat      = self.event_beat_q,
        )

    # -------------------------------------------------------------------------
    # One clock cycle
    # -------------------------------------------------------------------------
    def step(self, inputs):
        """Outputs in the record are this cycle's; state moves past the edge."""
        record = SliceCycle(cycle=self.cycle, outputs=self.outputs())
        if inputs.reset or inputs.mbist_mode:
            self.clear()
            self.cycle += 1
            return record

        # handshakes
        store_fire     = inputs.store_valid and self.store_ready_q
        probe_fire     = inputs.probe_in_valid and self.probe_ready_q
        drain_fire     = inputs.drain_ready and bool(self.egress)
        probe_out_fire = inputs.probe_out_ready and self.probe_output is not None
        retiring       = None
        if self.retire_index is not None:
            retiring = self.table[self.retire_index]

        # drain select and read on the table as it stands
        chosen = None
        if len(self.selected) < SELECT_SLOTS:
            chosen = self._select()
        read_beat = self._start_read()

        # match stages
        next_write = self._store_match(retiring, record)
        matched    = self._probe_match(retiring)
        recorded   = self._release_snapshot(retiring, record)
        if chosen is not None:
            chosen.state = "draining"
            self.selected.append([chosen, 0, self.cycle])
            self.select_cycle[chosen.serial] = self.cycle

        # probe egress and release completion on the queues as they stand
        if probe_out_fire:
            record.probe_out  = record.outputs.probe_out
            self.probe_output = None
        if self.probe_output is None and self.probe_queue and not self.probe_queue[0].mask:
            self.probe_output = self.probe_queue.popleft()
        self.release_done_q = False
        if self.release_queue and not self.release_queue[0].snapshot:
            record.release_done = self.release_queue.popleft().serial
            self.release_done_q = True

        # drain egress
        if drain_fire:
            beat = self.egress.popleft()
            record.drain = beat
            self.last_beat_cycle[beat.entry] = self.cycle
        self.credits      += self.credit_return
        self.credit_return = 1 if drain_fire else 0
        if self.read_stage is not None:
            self.egress.append(self.read_stage)
        self.read_stage = read_beat

        # sram write, cycle 2 of a store
        if self.write_stage is not None:
            self._write_row(*self.write_stage)
        self.write_stage = next_write

        # A mask or snapshot taken this cycle already left the retiring entry
        # out, so the clear applies only to those queued before.
        if retiring is not None:
            self.table[retiring.index] = None
            for probe in self.probe_queue:
                probe.mask.discard(retiring.serial)
            for release in self.release_queue:
                release.snapshot.discard(retiring.serial)
            record.retired = retiring.serial
            self.retire_cycle[retiring.serial] = self.cycle
        self.retire_index = None
        if drain_fire and record.drain.beat == LINES - 1:
            self.retire_index = record.drain.index

        # queue this cycle's probe and release
        if matched is not None:
            self.probe_queue.append(matched)
        if len(self.probe_queue) > PROBE_QUEUE_DEPTH:
            raise ModelError("probe queue overflow")
        if recorded is not None:
            self.release_queue.append(recorded)
        if len(self.release_queue) > RELEASE_QUEUE_DEPTH:
            raise ModelError("release queue overflow")

        # ingress registers
        self.store_ingress = None
        if store_fire:
            self.store_ingress = PendingStore(self.store_count, inputs)
            record.store_serial = self.store_count
            self.store_count   += 1
        self.probe_ingress = None
        if probe_fire:
            self.probe_ingress = PendingProbe(self.probe_count, inputs)
            record.probe_serial = self.probe_count
            self.probe_count   += 1
        self.release_input = inputs.release_scope & 0xF if inputs.release_valid else None

        # ready and event flops
        occupied = sum(entry is not None for entry in self.table)
        self.store_ready_q = self.capacity - occupied >= 2
        waiting = len(self.probe_queue) + (self.probe_ingress is not None)
        self.probe_ready_q = waiting + 1 <= PROBE_QUEUE_DEPTH
        self.event_alloc_q = record.allocated is not None
        self.event_merge_q = record.merged is not None
        self.event_beat_q  = drain_fire

        self.cycle += 1
        return record

    # -------------------------------------------------------------------------
    # Drain select
    # -------------------------------------------------------------------------
    def _named_by(self, snapshot, valid):
        youngest = {}
        for entry in valid:
            if entry.serial in snapshot:
                youngest[entry.tag] = max(youngest.get(entry.tag, -1), entry.serial)
        return {entry.serial for entry in valid if entry.serial <= youngest.get(entry.tag, -1)}

    def _select(self):
        valid = self.valid_entries()
        live  = {entry.serial for entry in valid}

        # names from releases and held probes
        held = set()
        for probe in self.probe_queue:
            held |= probe.mask
        head_named    = set()
        release_named = set()
        for position, release in enumerate(self.release_queue):
            named = self._named_by(release.snapshot, valid)
            release_named |= named
            if position == 0:
                head_named = named

        # An entry allocated after a probe's match waits for that probe's
        # probe_out handshake, so the probe never sees younger data in the L2.
        barriers = list(self.probe_queue)
        if self.probe_output is not None:
            barriers.append(self.probe_output)

        crowded = len(valid) >= self.capacity - 4
        best    = None
        for entry in valid:
            if entry.state == "draining":
                continue
            eligible = (entry.state == "closed" or all(entry.line_full) or crowded
                        or entry.serial in release_named or entry.serial in held)
            if not eligible:
                continue
            if entry.predecessor is not None and entry.predecessor in live:
                continue
            if any(probe.region == entry.tag and probe.match_cycle < entry.alloc_cycle
                   for probe in barriers):
                continue
            if entry.serial in head_named:
                rank = (0, entry.serial)
            elif entry.serial in held:
                rank = (1, entry.serial)
            else:
                rank = (2, entry.serial)
            if best is None or rank < best[0]:
                best = (rank, entry)
        return best[1] if best else None

    def _start_read(self):
        if not self.selected or self.credits == 0:
            return None
        slot = self.selected[0]
        entry, beat, select_cycle = slot
        if self.cycle < select_cycle + 2:
            return None

        # a line never written drains with no byte valid
        row  = entry.index * LINES + beat
        be   = self.sram_mask[row] if entry.line_written[beat] else 0
        data = bytes(self.sram_data[row])
        self.credits -= 1
        slot[1] += 1
        if slot[1] == LINES:
            self.selected.popleft()
        return Beat(line_address(entry.tag, beat), data, be, entry.scope,
                    entry.serial, entry.index, beat)

    # -------------------------------------------------------------------------
    # Store, probe and release match (cycle 1)
    # -------------------------------------------------------------------------
    def _tail(self, tag, retiring):
        tail = None
        for entry in self.table:
            if entry is None or entry is retiring or entry.tag != tag:
                continue
            if tail is None or entry.serial > tail.serial:
                tail = entry
        return tail

    def _store_match(self, retiring, record):
        store = self.store_ingress
        if store is None:
            return None
        tail = self._tail(store.tag, retiring)

        if tail is not None and tail.state == "open" and tail.scope == store.scope:
            entry = tail
            record.merged = entry.serial
        else:
            free = [i for i, slot in enumerate(self.table) if slot is None]
            if not free:
                raise ModelError(f"store {store.serial} found no free entry")
            predecessor = tail.serial if tail is not None else None
            entry = Entry(self.allocation_count, free[0], store.tag, store.scope,
                          predecessor, self.cycle)
            self.allocation_count += 1
            self.predecessor_of[entry.serial] = predecessor
            self.table[entry.index] = entry
            record.allocated = entry.serial
            if tail is not None and tail.state == "open":
                tail.state = "closed"

        # line flags change with the table so that the next store sees them
        first = not entry.line_written[store.line]
        entry.line_written[store.line] = True
        if store.be == FULL_BE:
            entry.line_full[store.line] = True
        self.store_entry[store.serial] = entry.serial
        row = entry.index * LINES + store.line
        return (row, first, store.data, store.be)

    def _probe_match(self, retiring):
        probe = self.probe_ingress
        if probe is None:
            return None
        for entry in self.table:
            if entry is None or entry is retiring or entry.tag != probe.region:
                continue
            probe.mask.add(entry.serial)
            if entry.state == "open":
                entry.state = "closed"
        probe.match_cycle = self.cycle
        self.probe_mask[probe.serial] = frozenset(probe.mask)
        return probe

    def _release_snapshot(self, retiring, record):
        scope = self.release_input
        if scope is None:
            return None
        snapshot = set()
        for entry in self.table:
            if entry is None or entry is retiring or entry.scope != scope:
                continue
            snapshot.add(entry.serial)
            if entry.state == "open":
                entry.state = "closed"
        release = PendingRelease(self.release_count, scope, snapshot)
        self.release_snapshot[release.serial] = frozenset(snapshot)
        record.release_serial = release.serial
        self.release_count += 1
        return release

    # -------------------------------------------------------------------------
    # SRAM write (cycle 2)
    # -------------------------------------------------------------------------
    def _write_row(self, row, first, data, be):
        if be == FULL_BE:
            self.sram_data[row][:] = data
        else:
            line = self.sram_data[row]
            for i in range(LINE_BYTES):
                if (be >> i) & 1:
                    line[i] = data[i]

        # first store rewrites the whole mask row to hide stale bits
        if first:
            self.sram_mask[row] = be
        else:
            self.sram_mask[row] |= be


# =============================================================================
# Top
# =============================================================================
@dataclass
class TopInputs:
    slices:            list = field(default_factory=lambda: [SliceInputs() for _ in range(SLICES)])
    release_valid:     bool = False
    release_scope:     int  = 0
    release_id:        int  = 0
    release_ack_ready: bool = True
    rst_core_n:        bool = True
    mbist_mode:        bool = False
    test_mode:         bool = False
    control_write:     int  = None


@dataclass
class TopOutputs:
    slices:            list
    release_ready:     bool
    release_ack_valid: bool
    release_ack_id:    int


@dataclass
class TopCycle:
    cycle:        int
    port_open:    bool
    outputs:      TopOutputs
    slices:       list
    release_fire: tuple = None
    ack_fire:     int = None


def gate_outputs(outputs, port_open):
    if port_open:
        return outputs
    return SliceOutputs(
        drain           = outputs.drain,
        probe_out       = outputs.probe_out,
        event_alloc     = outputs.event_alloc,
        event_merge     = outputs.event_merge,
        event_retire    = outputs.event_retire,
        event_beat      = outputs.event_beat,
        release_done    = outputs.release_done,
    )


class TopModel:
    """wcb_top: eight slices, port gates, release sequencer and counters."""

    def __init__(self, entries=ENTRIES):
        self.slices      = [SliceModel(entries) for _ in range(SLICES)]
        self.cycle       = 0
        self.reset_sync  = [True, True]
        self.mbist_sync  = [False, False]
        self.hold_q      = True
        self.mbist_q     = False
        self.core_reset  = True
        self.control     = CONTROL_RESET
        self.clear_sequencer()
        self.clear_counters()

    def clear_sequencer(self):
        self.outstanding   = deque()
        self.release_ready = True
        self.release_taken = None
        self.ack_taken     = False
        self.broadcast     = [None] * (RELEASE_LATENCY - 1)
        self.done_pipe     = [[False] * DONE_LATENCY for _ in range(SLICES)]
        self.done_count    = [0] * SLICES
        self.ack           = None

    def releases_in_flight(self):
        return bool(self.outstanding) or self.release_taken is not None

    def clear_counters(self):
        self.occupancy  = [0] * SLICES
        self.merges     = [0] * SLICES
        self.beats      = [0] * SLICES
        self.event_pipe = [[(False, False, False, False)] * EVENT_LATENCY for _ in range(SLICES)]

    def port_open(self, test_mode=False):
        return not self.hold_q and not test_mode

    # -------------------------------------------------------------------------
    # One clock cycle
    # -------------------------------------------------------------------------
    def step(self, inputs):
        port_open = self.port_open(inputs.test_mode)
        release_scope = self.broadcast[-1]

        # slices see exactly the port handshakes
        slice_records = []
        for s, model in enumerate(self.slices):
            port = inputs.slices[s]
            local = SliceInputs(
                store_valid     = port.store_valid and port_open,
                store_addr      = port.store_addr,
                store_data      = port.store_data,
                store_be        = port.store_be,
                store_scope     = port.store_scope,
                probe_in_valid  = port.probe_in_valid and port_open,
                probe_in_addr   = port.probe_in_addr,
                probe_in_tag    = port.probe_in_tag,
                drain_ready     = port.drain_ready and port_open,
                probe_out_ready = port.probe_out_ready and port_open,
                release_valid   = release_scope is not None,
                release_scope   = release_scope or 0,
                reset           = self.hold_q,
                mbist_mode      = self.mbist_q,
            )
            slice_records.append(model.step(local))

        outputs = TopOutputs(
            slices            = [gate_outputs(item.outputs, port_open) for item in slice_records],
            release_ready     = self.release_ready and port_open,
            release_ack_valid = self.ack is not None and port_open and not self.ack_taken,
            release_ack_id    = self.ack if self.ack is not None else 0,
        )
        record = TopCycle(self.cycle, port_open, outputs, slice_records)

        # port handshakes
        release_fire = inputs.release_valid and outputs.release_ready
        ack_fire     = outputs.release_ack_valid and inputs.release_ack_ready
        if release_fire:
            record.release_fire = (inputs.release_scope & 0xF, inputs.release_id & 0xFF)
        if ack_fire:
            record.ack_fire = self.ack

        # release sequencer, one cycle behind the port registers
        for s in range(SLICES):
            if self.done_pipe[s][-1]:
                self.done_count[s] += 1
            self.done_pipe[s] = [slice_records[s].outputs.release_done] + self.done_pipe[s][:-1]
        if self.ack_taken:
            self.outstanding.popleft()
            self.done_count = [count - 1 for count in self.done_count]
            self.ack = None
        if self.ack is None and self.outstanding and min(self.done_count) >= 1:
            self.ack = self.outstanding[0][1]
        self.broadcast = [None] + self.broadcast[:-1]
        if self.release_taken is not None:
            scope, release_id = self.release_taken
            self.outstanding.append((scope, release_id, self.cycle - 1))
            self.broadcast[0] = scope

        # an offered release_ready counts as a release taken
        offered = len(self.outstanding) + outputs.release_ready
        self.release_ready = offered < RELEASES_OUTSTANDING
        self.release_taken = record.release_fire
        self.ack_taken     = ack_fire

        # counters
        enabled = bool(self.control & 0x1)
        for s in range(SLICES):
            alloc, merge, retire, beat = self.event_pipe[s][-1]
            self.occupancy[s] = (self.occupancy[s] + alloc - retire) & COUNTER_MASK
            if enabled:
                self.merges[s] = (self.merges[s] + merge) & COUNTER_MASK
                self.beats[s]  = (self.beats[s] + beat) & COUNTER_MASK
            now = slice_records[s].outputs
            event = (now.event_alloc, now.event_merge, now.event_retire, now.event_beat)
            self.event_pipe[s] = [event] + self.event_pipe[s][:-1]

        # control write; clear wins over a same-cycle count
        if inputs.control_write is not None and not self.hold_q:
            self.control = inputs.control_write & 0x1
            if inputs.control_write & 0x2:
                self.merges = [0] * SLICES
                self.beats  = [0] * SLICES

        # hold keeps the sequencer, counters and queues in reset
        if self.hold_q:
            self.clear_sequencer()
            self.clear_counters()
        if self.core_reset:
            self.control = CONTROL_RESET

        # reset and mbist synchronizers, then the per-slice hold register
        reset_pin = not inputs.rst_core_n
        if inputs.test_mode:
            core_reset = reset_pin
        else:
            core_reset = self.reset_sync[-1]
        mbist = self.mbist_sync[-1]
        self.reset_sync = [reset_pin, self.reset_sync[0]]
        self.mbist_sync = [bool(inputs.mbist_mode), self.mbist_sync[0]]
        self.core_reset = core_reset
        self.hold_q     = core_reset or mbist
        self.mbist_q    = mbist

        self.cycle += 1
        return record


# =============================================================================
# Transactions and expected results
# =============================================================================
@dataclass(frozen=True)
class Store:
    cycle:   int
    slice:   int
    address: int
    data:    bytes
    be:      int
    scope:   int


@dataclass(frozen=True)
class Probe:
    cycle:   int
    slice:   int
    address: int
    tag:     int


@dataclass(frozen=True)
class Release:
    cycle: int
    scope: int
    id:    int


def apply_store(region, store):
    base = line_index(store.address) * LINE_BYTES
    for i in range(LINE_BYTES):
        if (store.be >> i) & 1:
            region[base + i] = store.data[i]


def expected_region(stores, slice_index, tag, until_cycle=None, initial=None):
    """Bytes of one region (offset to value) after the stores in acceptance order."""
    region = dict(initial or {})
    for store in sorted(stores, key=lambda item: item.cycle):
        if store.slice != slice_index or region_tag(store.address) != tag:
            continue
        if until_cycle is not None and store.cycle > until_cycle:
            continue
        apply_store(region, store)
    return region


def expected_image(stores, initial=None):
    """Final L2 image: (slice, tag) to region bytes, every store applied."""
    image = {key: dict(region) for key, region in (initial or {}).items()}
    for store in sorted(stores, key=lambda item: item.cycle):
        key = (store.slice, region_tag(store.address))
        apply_store(image.setdefault(key, {}), store)
    return image


def probe_expected(stores, probe, initial=None):
    """Region image at the probe_out handshake of a probe."""
    return expected_region(stores, probe.slice, region_tag(probe.address), probe.cycle, initial)


def release_required(stores, release):
    """Stores that the release must cover: its scope, accepted in or before its cycle."""
    return [store for store in stores
            if store.scope == release.scope and store.cycle <= release.cycle]


def release_covers(stores, release, latency=RELEASE_LATENCY):
    """Stores that the release covers in this model, RELEASE_LATENCY cycles past its handshake."""
    return [store for store in stores
            if store.scope == release.scope and store.cycle <= release.cycle + latency]


def release_allowed(stores, release):
    """Allowed values at the ack: the last required store's byte, or any later store's."""
    ordered  = sorted(stores, key=lambda item: item.cycle)
    required = {id(store) for store in release_required(stores, release)}
    allowed  = {}
    for store in ordered:
        key  = (store.slice, region_tag(store.address))
        base = line_index(store.address) * LINE_BYTES
        for i in range(LINE_BYTES):
            if not (store.be >> i) & 1:
                continue
            byte = key + (base + i,)
            if id(store) in required:
                allowed[byte] = {store.data[i]}
            elif byte in allowed:
                allowed[byte].add(store.data[i])
    return allowed


# =============================================================================
# L2 image and scoreboard
# =============================================================================
class L2Image:
    def __init__(self):
        self.regions = {}

    def apply(self, slice_index, beat):
        key    = (slice_index, region_tag(beat.address))
        region = self.regions.setdefault(key, {})
        base   = line_index(beat.address) * LINE_BYTES
        for i in range(LINE_BYTES):
            if (beat.be >> i) & 1:
                region[base + i] = beat.data[i]

    def region(self, slice_index, tag):
        return dict(self.regions.get((slice_index, tag), {}))


class Scoreboard:
    """Checks drain beats, probe_out handshakes and acks against the stores."""

    def __init__(self):
        self.image  = L2Image()
        self.errors = []
        self.on_reset()

    def on_reset(self):
        # buffered stores are lost, so the L2 as it stands becomes the start
        self.initial  = {key: dict(region) for key, region in self.image.regions.items()}
        self.stores   = []
        self.regions  = {}
        self.probes   = [deque() for _ in range(SLICES)]
        self.releases = deque()

    def on_store(self, store):
        self.stores.append(store)
        key = (store.slice, region_tag(store.address))
        self.regions.setdefault(key, []).append(store)

    def on_probe(self, probe):
        self.probes[probe.slice].append(probe)

    def on_release(self, release):
        self.releases.append(release)

    def on_beat(self, slice_index, beat):
        self.image.apply(slice_index, beat)

    def on_probe_out(self, cycle, slice_index, address, tag):
        if not self.probes[slice_index]:
            self.errors.append(f"cycle {cycle}: slice {slice_index} probe_out with no probe")
            return
        probe = self.probes[slice_index].popleft()
        if (probe.address, probe.tag) != (address, tag):
            self.errors.append(f"cycle {cycle}: slice {slice_index} probe out of order")
        key      = (slice_index, region_tag(address))
        expected = probe_expected(self.regions.get(key, []), probe, self.initial.get(key))
        if self.image.region(*key) != expected:
            self.errors.append(f"cycle {cycle}: slice {slice_index} probe {tag:#x} "
                               f"region {key[1]:#x} image differs")

    def on_ack(self, cycle, release_id):
        if not self.releases:
            self.errors.append(f"cycle {cycle}: ack {release_id} with no release")
            return
        release = self.releases.popleft()
        if release.id != release_id:
            self.errors.append(f"cycle {cycle}: ack {release_id}, expected {release.id}")
        touched = {(store.slice, region_tag(store.address))
                   for store in release_required(self.stores, release)}
        stores = [store for key in touched for store in self.regions[key]]
        for (slice_index, tag, offset), values in release_allowed(stores, release).items():
            actual = self.image.regions.get((slice_index, tag), {}).get(offset)
            if actual not in values:
                self.errors.append(f"cycle {cycle}: ack {release_id} slice {slice_index} "
                                   f"byte {line_address(tag, 0) + offset:#x} is {actual}")
                return

    def finish(self):
        expected = expected_image(self.stores, self.initial)
        for key, region in expected.items():
            if self.image.regions.get(key, {}) != region:
                self.errors.append(f"final image of slice {key[0]} region {key[1]:#x} differs")
        return self.errors
