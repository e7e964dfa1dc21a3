# =============================================================================
# test_wcb_model.py  Directed and workload tests of the reference model
# =============================================================================

import random
import runpy
from collections import deque
from pathlib import Path

import pytest

import wcb_model
from wcb_model import (
    ENTRIES, FULL_BE, LINES, LINE_BYTES, PROBE_LATENCY, RELEASE_LATENCY, SELECT_SLOTS, SLICES,
    Probe, Release, Scoreboard, Store, TopInputs, TopModel,
    region_tag, release_covers,
)

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"


# =============================================================================
# Bench around the top model
# =============================================================================
class Bench:
    def __init__(self, entries=ENTRIES):
        self.top              = TopModel(entries)
        self.board            = Scoreboard()
        self.store_requests   = [deque() for _ in range(SLICES)]
        self.probe_requests   = [deque() for _ in range(SLICES)]
        self.release_requests = deque()
        self.drain_ready      = lambda cycle, s: True
        self.probe_out_ready  = lambda cycle, s: True
        self.ack_ready        = lambda cycle: True
        self.rst_core_n       = True
        self.mbist_mode       = False
        self.control_writes   = {}
        self.actions          = {}

        # observed handshakes
        self.stores           = []
        self.store_serial     = {}
        self.beats            = []
        self.probe_accept     = {}
        self.probe_first      = {}
        self.probe_outs       = []
        self.releases         = []
        self.acks             = []
        self.records          = []

    # -------------------------------------------------------------------------
    # Requests
    # -------------------------------------------------------------------------
    def store(self, s, address, data, be=FULL_BE, scope=0):
        self.store_requests[s].append((address, bytes(data), be, scope))

    def store_byte(self, s, address, value, scope=0):
        offset = address & (LINE_BYTES - 1)
        data = bytearray(LINE_BYTES)
        data[offset] = value
        self.store(s, address & ~(LINE_BYTES - 1), data, 1 << offset, scope)

    def probe(self, s, address, tag):
        self.probe_requests[s].append((address, tag))

    def release(self, scope, release_id):
        self.release_requests.append((scope, release_id))

    def at(self, cycle, action):
        self.actions.setdefault(cycle, []).append(action)

    # -------------------------------------------------------------------------
    # Stepping
    # -------------------------------------------------------------------------
    def step(self):
        cycle = self.top.cycle
        for action in self.actions.pop(cycle, []):
            action()

        inputs = TopInputs(rst_core_n=self.rst_core_n, mbist_mode=self.mbist_mode)
        for s in range(SLICES):
            port = inputs.slices[s]
            if self.store_requests[s]:
                address, data, be, scope = self.store_requests[s][0]
                port.store_valid = True
                port.store_addr  = address
                port.store_data  = data
                port.store_be    = be
                port.store_scope = scope
            if self.probe_requests[s]:
                address, tag = self.probe_requests[s][0]
                port.probe_in_valid = True
                port.probe_in_addr  = address
                port.probe_in_tag   = tag
            port.drain_ready     = self.drain_ready(cycle, s)
            port.probe_out_ready = self.probe_out_ready(cycle, s)
        if self.release_requests:
            inputs.release_valid = True
            inputs.release_scope, inputs.release_id = self.release_requests[0]
        inputs.release_ack_ready = self.ack_ready(cycle)
        inputs.control_write = self.control_writes.pop(cycle, None)

        record = self.top.step(inputs)
        self.records.append(record)
        self._observe(cycle, inputs, record)
        return record

    def _observe(self, cycle, inputs, record):
        # buffered stores are lost when the ports close
        if len(self.records) > 1 and self.records[-2].port_open and not record.port_open:
            self.board.on_reset()

        beats_now  = []
        probes_now = set()
        for s in range(SLICES):
            port   = inputs.slices[s]
            output = record.outputs.slices[s]
            inside = record.slices[s]

            # the slice sees exactly the port handshakes
            store_fire = port.store_valid and output.store_ready
            assert store_fire == (inside.store_serial is not None)
            if store_fire:
                address, data, be, scope = self.store_requests[s].popleft()
                store = Store(cycle, s, address, data, be, scope)
                self.stores.append(store)
                self.store_serial[id(store)] = inside.store_serial
                self.board.on_store(store)

            probe_fire = port.probe_in_valid and output.probe_in_ready
            assert probe_fire == (inside.probe_serial is not None)
            if probe_fire:
                address, tag = self.probe_requests[s].popleft()
                self.probe_accept[(s, inside.probe_serial)] = cycle
                self.board.on_probe(Probe(cycle, s, address, tag))

            if output.probe_out_valid:
                self.probe_first.setdefault((s, output.probe_out.serial), cycle)
            if output.probe_out_valid and port.probe_out_ready:
                probe = output.probe_out
                assert inside.probe_out == probe
                self.probe_outs.append((cycle, s, probe))
                probes_now.add((s, region_tag(probe.address)))
                self.board.on_probe_out(cycle, s, probe.address, probe.tag)

            drain_fire = output.drain_valid and port.drain_ready
            assert drain_fire == (inside.drain is not None)
            if drain_fire:
                beats_now.append((s, output.drain))

        if record.release_fire is not None:
            scope, release_id = self.release_requests.popleft()
            assert record.release_fire == (scope, release_id)
            self.releases.append(Release(cycle, scope, release_id))
            self.board.on_release(Release(cycle, scope, release_id))
        if record.ack_fire is not None:
            self.acks.append((cycle, record.ack_fire))
            self.board.on_ack(cycle, record.ack_fire)

        # a beat in the cycle of a probe_out to its region is too late
        for s, beat in beats_now:
            if (s, region_tag(beat.address)) in probes_now:
                self.board.errors.append(f"cycle {cycle}: beat beside probe_out")
            self.beats.append((cycle, s, beat))
            self.board.on_beat(s, beat)

    def run(self, cycles):
        for _ in range(cycles):
            self.step()

    def run_until(self, condition, limit):
        for _ in range(limit):
            if condition():
                return self.top.cycle
            self.step()
        raise AssertionError(f"condition not met within {limit} cycles")

    def start(self):
        self.rst_core_n = False
        self.run(3)
        self.rst_core_n = True
        self.run_until(lambda: self.top.port_open(), 10)
        self.step()

    def idle(self):
        return (not any(self.store_requests) and not any(self.probe_requests)
                and not self.release_requests and not self.top.releases_in_flight())

    def flush(self, scopes, limit=2000):
        self.run_until(lambda: not any(self.store_requests), limit)
        for scope in scopes:
            self.release(scope, 0xF0 + scope)
        self.run_until(self.idle, limit)

    def check(self):
        errors = self.board.finish()
        assert not errors, errors[:5]


def line(value):
    return bytes([value & 0xFF]) * LINE_BYTES


def region_base(index):
    return 0x40_0000_0000 + index * 0x100


def entry_of(bench, store):
    s = store.slice
    return bench.top.slices[s].store_entry[bench.store_serial[id(store)]]


def ack_cycle(bench, release_id):
    return next(cycle for cycle, value in bench.acks if value == release_id)


# =============================================================================
# Two scopes in one region (R1)
# =============================================================================
def test_two_scopes_one_byte_then_release():
    bench = Bench()
    bench.start()
    address = region_base(1) + 0x40
    bench.store_byte(0, address, 0x11, scope=1)
    bench.store_byte(0, address, 0x22, scope=2)
    bench.store_byte(0, address, 0x33, scope=1)
    bench.run_until(lambda: len(bench.stores) == 3, 20)
    bench.release(2, 0x42)
    bench.run_until(lambda: bench.acks, 60)

    # three entries, one per store
    entries = [entry_of(bench, store) for store in bench.stores]
    assert len(set(entries)) == 3
    release = bench.releases[0]
    assert ack_cycle(bench, 0x42) - release.cycle <= 40
    tag = region_tag(address)
    assert bench.board.image.region(0, tag)[0x40] == 0x22

    # entries of the region left in allocation order
    order = [beat.entry for _, s, beat in bench.beats if beat.beat == 0]
    assert order == sorted(order)

    bench.flush([1])
    assert bench.board.image.region(0, tag)[0x40] == 0x33
    bench.check()


# =============================================================================
# Completion at the fourth beat's handshake (R2)
# =============================================================================
def test_probe_and_release_wait_for_fourth_beat_under_stalls():
    rng = random.Random(2)
    bench = Bench()
    stall = {}

    def drain_ready(cycle, s):
        if cycle not in stall:
            stall[cycle] = rng.random() < 0.25 or (cycle // 9) % 3 == 0
        return stall[cycle]

    bench.drain_ready = drain_ready
    bench.start()
    probes = 0
    releases = 2
    for n in range(160):
        region = rng.randrange(6)
        be = rng.getrandbits(64) | (1 << rng.randrange(64))
        address = region_base(region) + 0x40 * rng.randrange(LINES)
        bench.store(0, address, rng.randbytes(LINE_BYTES), be, scope=1 + rng.randrange(2))
        if n % 7 == 3:
            bench.probe(0, region_base(rng.randrange(6)), n)
            probes += 1
        if n % 23 == 5:
            bench.release(1 + rng.randrange(2), n)
            releases += 1
    bench.run_until(bench.idle, 3000)
    bench.flush([1, 2])

    slice_model = bench.top.slices[0]
    last_beat = slice_model.last_beat_cycle
    for cycle, _, probe in bench.probe_outs:
        for entry in slice_model.probe_mask[probe.serial]:
            assert last_beat[entry] < cycle
    for record in bench.records:
        done = record.slices[0].release_done
        if done is not None:
            for entry in slice_model.release_snapshot[done]:
                assert last_beat[entry] < record.cycle

    # a region's next entry starts after the previous one retired
    successors = 0
    for entry, predecessor in slice_model.predecessor_of.items():
        if predecessor is not None and entry in slice_model.select_cycle:
            assert slice_model.select_cycle[entry] > slice_model.retire_cycle[predecessor]
            successors += 1
    assert successors >= 10

    # every store a release covers has left before its ack
    assert len(bench.acks) == len(bench.releases) == releases
    for release in bench.releases:
        acked = ack_cycle(bench, release.id)
        for store in release_covers(bench.stores, release):
            assert last_beat[entry_of(bench, store)] < acked
    assert len(bench.probe_outs) == probes
    bench.check()


# L_REL of the Specification, section 7, written out here so that the
# model's own constant is checked rather than trusted
SPEC_RELEASE_LATENCY = 4


def release_snapshot_delays():
    bench = Bench()
    bench.start()
    bench.release(3, 0x21)
    bench.run(SPEC_RELEASE_LATENCY + 8)
    handshake = bench.releases[0].cycle
    return sorted(record.cycle - handshake for record in bench.records
                  for inside in record.slices if inside.release_serial is not None)


def test_release_snapshot_one_cycle_after_l_rel():
    # the slices see release_valid L_REL cycles after the handshake and
    # register it once more before the snapshot
    assert release_snapshot_delays() == [SPEC_RELEASE_LATENCY + 1] * SLICES


def test_release_covers_stores_to_its_broadcast():
    bench = Bench()
    bench.start()
    start = bench.top.cycle
    bench.at(start, lambda: bench.release(3, 9))
    for k in range(SPEC_RELEASE_LATENCY + 2):
        bench.at(start + k, lambda k=k: bench.store_byte(k, region_base(k), 0x50 + k, scope=3))
    bench.at(start + SPEC_RELEASE_LATENCY + 1, lambda: bench.store_byte(0, region_base(0) + 1, 0x5F, scope=3))
    bench.run_until(lambda: bench.acks, 60)

    # stores up to L_REL cycles after the handshake are covered
    covered = {id(store) for store in release_covers(bench.stores, bench.releases[0], SPEC_RELEASE_LATENCY)}
    assert len(covered) == SPEC_RELEASE_LATENCY + 1
    image = bench.board.image
    for store in bench.stores:
        offset = store.be.bit_length() - 1
        drained = offset in image.region(store.slice, region_tag(store.address))
        assert drained == (id(store) in covered)
    bench.flush([3])
    bench.check()


def test_release_checks_fail_on_a_short_broadcast(monkeypatch):
    case = runpy.run_path(str(CASES / "model_release_latency_three.py"))
    monkeypatch.setattr(wcb_model, "RELEASE_LATENCY", case["RELEASE_LATENCY"])
    with pytest.raises(AssertionError):
        test_release_snapshot_one_cycle_after_l_rel()
    with pytest.raises(AssertionError):
        test_release_covers_stores_to_its_broadcast()


# =============================================================================
# Release port handshakes
# =============================================================================
def release_port_rules(bench, first):
    """Outstanding count at every cycle from first on, with the port rules checked."""
    counts = []
    outstanding = 0
    for record in bench.records[first:]:
        outputs = record.outputs
        counts.append(outstanding)
        if len(counts) > 1:
            previous = bench.records[record.cycle - 1].outputs
            assert outputs.release_ready == (counts[-2] + previous.release_ready < 4), record.cycle
        outstanding += (record.release_fire is not None) - (record.ack_fire is not None)
        assert 0 <= outstanding <= 4
        if record.ack_fire is not None:
            assert not bench.records[record.cycle + 1].outputs.release_ack_valid
    return counts


def test_release_ready_counts_an_offer_as_taken():
    bench = Bench()
    gate = {"open": False}
    bench.ack_ready = lambda cycle: gate["open"]
    bench.start()
    first = bench.top.cycle
    for n in range(12):
        bench.release(15, 0x80 + n)
    bench.run(30)

    # back to back up to four, then held while no acknowledgment is taken
    cycles = [release.cycle for release in bench.releases]
    assert cycles == list(range(cycles[0], cycles[0] + 4))
    assert not bench.acks

    # one acknowledgment a cycle at most, each once and in order
    gate["open"] = True
    bench.run_until(bench.idle, 200)
    bench.run(4)
    release_port_rules(bench, first)
    assert [value for _, value in bench.acks] == [0x80 + n for n in range(12)]
    ack_cycles = [cycle for cycle, _ in bench.acks]
    assert all(later - earlier >= 2 for earlier, later in zip(ack_cycles, ack_cycles[1:]))
    bench.check()


def test_release_ready_with_three_outstanding():
    bench = Bench()
    gate = {"open": False}
    bench.ack_ready = lambda cycle: gate["open"]
    bench.start()
    first = bench.top.cycle
    for n in range(3):
        bench.release(15, n)
    bench.run(12)

    # three outstanding and nothing offered: release_ready is 1 every other cycle
    counts = release_port_rules(bench, first)
    assert counts[-1] == 3
    ready = [record.outputs.release_ready for record in bench.records[-6:]]
    assert ready in ([True, False] * 3, [False, True] * 3)

    # a fourth release is still taken, and then no fifth
    bench.release(15, 3)
    bench.release(15, 4)
    bench.run(12)
    assert len(bench.releases) == 4
    gate["open"] = True
    bench.run_until(bench.idle, 200)
    release_port_rules(bench, first)
    assert [value for _, value in bench.acks] == [0, 1, 2, 3, 4]
    bench.check()


# =============================================================================
# Drain priority
# =============================================================================
@pytest.mark.parametrize("request_kind", ["release", "probe"])
def test_named_entries_drain_ahead_of_backlog(request_kind):
    bench = Bench()
    gate = {"open": False}
    bench.drain_ready = lambda cycle, s: gate["open"]
    bench.start()
    backlog = 8
    for n in range(backlog):
        for k in range(LINES):
            bench.store(0, region_base(n) + 0x40 * k, line(n), scope=1)
    bench.store_byte(0, region_base(30) + 7, 0x77, scope=5)
    bench.run_until(lambda: len(bench.stores) == backlog * LINES + 1, 60)
    if request_kind == "release":
        bench.release(5, 0x15)
    else:
        bench.probe(0, region_base(30), 0x15)
    bench.run(12)
    gate["open"] = True
    bench.run_until(lambda: len(bench.beats) == (backlog + 1) * LINES, 200)

    # one region in the egress queue and two selected go ahead of the named one
    young = [index for index, (_, _, beat) in enumerate(bench.beats)
             if region_tag(beat.address) == region_tag(region_base(30))]
    assert young[0] == (1 + SELECT_SLOTS) * LINES
    bench.flush([1, 5])
    bench.check()


# =============================================================================
# Full table with drain_ready low (R3)
# =============================================================================
@pytest.mark.parametrize("entries", [20, ENTRIES])
def test_full_table_loses_no_store(entries):
    bench = Bench(entries)
    opened = {"cycle": None}
    bench.drain_ready = lambda cycle, s: opened["cycle"] is not None and cycle >= opened["cycle"]
    bench.start()
    for n in range(entries + 8):
        bench.store_byte(0, region_base(n) + n, n + 1, scope=1)

    # store_valid stays high until the table is full
    bench.run(80)
    slice_model = bench.top.slices[0]
    assert len(bench.stores) == entries
    assert len(slice_model.valid_entries()) == entries
    assert not bench.records[-1].outputs.slices[0].store_ready

    last = bench.stores[-1]
    bench.probe(0, last.address, 0x77)
    bench.run(10)
    assert not bench.probe_outs
    opened["cycle"] = bench.top.cycle
    bench.run_until(lambda: bench.probe_outs, 400)
    cycle = bench.probe_outs[0][0]
    assert slice_model.last_beat_cycle[entry_of(bench, last)] < cycle
    bench.flush([1])
    assert len(bench.stores) == entries + 8
    bench.check()


@pytest.mark.parametrize("entries", [20, ENTRIES])
def test_table_pressure_drains_open_regions(entries):
    bench = Bench(entries)
    bench.start()
    count = 3 * entries
    for n in range(count):
        bench.store_byte(0, region_base(n) + 0x41, n, scope=2)
    bench.run_until(lambda: len(bench.stores) == count, 40 * count)

    # no release or probe, so only the fill threshold drains these
    assert not bench.releases and not bench.probe_outs
    assert len(bench.beats) >= LINES * (count - entries)
    bench.flush([2])
    bench.check()


# =============================================================================
# Same-cycle retire race (R4)
# =============================================================================
def retire_race_bench():
    bench = Bench()
    bench.start()
    for k in range(LINES):
        bench.store(0, region_base(5) + 0x40 * k, line(0x60 + k), scope=1)
    return bench


def test_retire_race_sweep():
    dry = retire_race_bench()
    dry.run(40)
    slice_model = dry.top.slices[0]
    entry = next(iter(slice_model.last_beat_cycle))
    handshake = slice_model.last_beat_cycle[entry]
    retire = handshake + 1

    for offset in range(-3, 4):
        bench = retire_race_bench()
        probe_cycle = retire - 1 + offset
        release_cycle = retire - (RELEASE_LATENCY + 1) + offset
        bench.at(probe_cycle, lambda: bench.probe(0, region_base(5), 0x99))
        bench.at(release_cycle, lambda: bench.release(1, 0x31))
        for k in range(-3, 6):
            bench.at(retire + k, lambda k=k: bench.store_byte(0, region_base(6) + 8 + k, k + 20, scope=2))
        bench.run(retire + 40 - bench.top.cycle)

        assert bench.top.slices[0].last_beat_cycle[entry] == handshake
        assert len(bench.probe_outs) == 1
        assert bench.probe_outs[0][0] - probe_cycle <= 12
        assert len(bench.acks) == 1
        assert ack_cycle(bench, 0x31) - release_cycle <= 30

        # the next occupant of the entry is not drained early
        assert all(region_tag(beat.address) == region_tag(region_base(5)) for _, _, beat in bench.beats)
        bench.flush([2])
        bench.check()


# =============================================================================
# Probe order and latency (R5)
# =============================================================================
def test_hit_then_miss_probe_latency():
    bench = Bench()
    bench.start()
    bench.store_byte(0, region_base(8) + 3, 0xA5, scope=1)
    bench.run(6)
    start = bench.top.cycle
    bench.at(start, lambda: bench.probe(0, region_base(8), 1))
    bench.at(start + 1, lambda: bench.probe(0, region_base(9), 2))
    bench.run_until(lambda: len(bench.probe_outs) == 2, 60)

    first, second = bench.probe_outs
    assert [first[2].tag, second[2].tag] == [1, 2]
    assert first[0] - start > PROBE_LATENCY
    assert second[0] == first[0] + 1

    # a lone miss
    bench.run(4)
    lone = bench.top.cycle
    bench.at(lone, lambda: bench.probe(0, region_base(10), 3))
    bench.run(8)
    assert bench.probe_first[(0, 2)] - lone == PROBE_LATENCY
    bench.check()


# =============================================================================
# One drain beat per cycle (R11)
# =============================================================================
@pytest.mark.parametrize("pattern", ["steady", "toggling"])
def test_one_beat_per_cycle(pattern):
    rng = random.Random(11)
    bench = Bench()
    gate = {"open": False}
    ready = {}

    def drain_ready(cycle, s):
        if not gate["open"]:
            return False
        if pattern == "steady":
            return True
        return ready.setdefault(cycle, rng.random() < 0.6)

    bench.drain_ready = drain_ready
    bench.start()
    regions = 6
    for n in range(regions):
        for k in range(LINES):
            bench.store(0, region_base(n) + 0x40 * k, line(n * 4 + k), scope=1)
    bench.run_until(lambda: len(bench.stores) == regions * LINES, 60)
    bench.run(8)
    gate["open"] = True
    bench.run_until(lambda: len(bench.beats) == regions * LINES, 200)

    first = bench.beats[0][0]
    last  = bench.beats[-1][0]
    assert all(record.outputs.slices[0].drain_valid for record in bench.records[first:last + 1])
    if pattern == "steady":
        assert last - first + 1 == regions * LINES
    bench.check()


# =============================================================================
# Probe between two stores to one byte
# =============================================================================
@pytest.mark.parametrize("drained_first", [True, False])
def test_probe_between_stores_reads_first_value(drained_first):
    bench = Bench()
    hold = {"until": 0}
    bench.probe_out_ready = lambda cycle, s: cycle >= hold["until"]
    bench.start()
    address = region_base(12) + 0x85
    bench.store_byte(0, address, 1, scope=1)
    if drained_first:
        bench.release(1, 1)
        bench.run_until(lambda: bench.acks, 60)
    start = bench.top.cycle
    hold["until"] = start + 40
    bench.at(start, lambda: bench.probe(0, address & ~0x3F, 0x55))
    bench.at(start + 1, lambda: bench.store_byte(0, address, 2, scope=1))
    bench.at(start + 2, lambda: bench.release(1, 2))
    bench.run_until(lambda: bench.probe_outs and len(bench.acks) == 1 + drained_first, 200)

    cycle = bench.probe_outs[0][0]
    assert cycle == start + 40
    tag = region_tag(address)
    late = [beat_cycle for beat_cycle, _, beat in bench.beats
            if region_tag(beat.address) == tag and beat.data[0x05] == 2 and (beat.be >> 5) & 1]
    assert late and min(late) > cycle
    assert bench.board.image.region(0, tag)[0x85] == 2
    bench.check()


def test_store_and_probe_in_one_cycle():
    bench = Bench()
    bench.start()
    address = region_base(13) + 0xC2
    bench.store_byte(0, address, 0x31, scope=1)
    bench.probe(0, address & ~0xFF, 0x13)
    bench.run_until(lambda: bench.probe_outs, 60)

    # the store is ordered first, so the probe waits for it
    assert bench.stores[0].cycle == bench.probe_accept[(0, 0)]
    assert bench.board.image.region(0, region_tag(address)) == {0xC2: 0x31}
    bench.check()


# =============================================================================
# Release held through memory BIST
# =============================================================================
def test_release_held_during_bist_is_not_taken():
    bench = Bench()
    bench.start()
    bench.store_byte(0, region_base(14), 0x3C, scope=4)
    bench.run(6)
    bench.mbist_mode = True
    bench.run_until(lambda: not bench.top.port_open(), 6)
    bench.release(4, 0x66)
    bench.store_byte(1, region_base(15), 0x5A, scope=4)
    bench.run(60)

    held = bench.records[-60:]
    assert not any(record.outputs.release_ready for record in held)
    assert not any(record.release_fire or record.ack_fire for record in held)
    assert all(model.release_count == 0 for model in bench.top.slices)
    assert len(bench.stores) == 1
    assert not bench.top.slices[0].valid_entries()

    # the same request is taken once the ports open
    bench.mbist_mode = False
    bench.run_until(lambda: bench.acks, 60)
    assert [release.id for release in bench.releases] == [0x66]
    bench.flush([4])
    assert not any(region_tag(beat.address) == region_tag(region_base(14)) for _, _, beat in bench.beats)
    bench.check()


# =============================================================================
# Core reset in mid-traffic
# =============================================================================
def test_core_reset_closes_ports():
    bench = Bench()
    bench.start()
    for n in range(40):
        bench.store(2, region_base(n), line(n), scope=1)
        bench.probe(2, region_base(n + 100), n)
    bench.run(12)
    fall = bench.top.cycle
    bench.rst_core_n = False
    bench.run(10)
    bench.rst_core_n = True
    bench.run_until(lambda: bench.top.port_open(), 10)
    rise = bench.top.cycle

    # hold starts at the third edge after the pin falls
    for record in bench.records[fall:rise]:
        closed = record.cycle >= fall + 3
        assert record.port_open == (not closed)
        if closed:
            assert not any(output.store_ready or output.probe_in_ready or output.drain_valid
                           or output.probe_out_valid for output in record.outputs.slices)
            assert not record.outputs.release_ready and not record.outputs.release_ack_valid
    accepted = [store.cycle for store in bench.stores if store.cycle < rise]
    assert fall <= max(accepted) < fall + 3
    assert not any(model.valid_entries() for model in bench.top.slices)

    # traffic resumes on an empty buffer
    bench.flush([1])
    assert len(bench.stores) == 40
    bench.check()


# =============================================================================
# Counters
# =============================================================================
def test_counters_follow_events():
    bench = Bench()
    bench.start()
    for n in range(10):
        for k in range(LINES):
            bench.store(3, region_base(n) + 0x40 * k, line(k), scope=1)
    bench.store_byte(3, region_base(20), 1, scope=1)
    bench.store_byte(3, region_base(20) + 1, 2, scope=1)
    bench.run_until(bench.idle, 200)
    bench.run(20)

    top = bench.top
    assert top.occupancy[3] == len(top.slices[3].valid_entries()) == 1
    assert top.merges[3] == 10 * 3 + 1
    assert top.beats[3] == 10 * LINES

    # count enable off, then clear
    bench.control_writes[top.cycle] = 0x0
    bench.flush([1])
    bench.run(10)
    assert top.beats[3] == 10 * LINES
    assert top.occupancy[3] == 0
    bench.control_writes[top.cycle] = 0x3
    bench.run(2)
    assert top.merges[3] == 0 and top.beats[3] == 0 and top.control == 1
    bench.check()


# =============================================================================
# Power virus
# =============================================================================
def test_power_virus_rates():
    cycles = 2000
    warmup = 100
    bench = Bench()
    bench.start()
    start = bench.top.cycle
    for s in range(SLICES):
        for n in range(cycles + 40):
            data = bytes([0x55 if (n + i) & 1 else 0xAA for i in range(LINE_BYTES)])
            bench.store(s, region_base(s * 0x1000 + n // LINES) + 0x40 * (n % LINES), data, scope=1)
            bench.probe(s, region_base(0x8000 + s * 0x1000 + n), n & 0xFFFF)
    for n in range(cycles):
        bench.release(15, n & 0xFF)
    bench.run(cycles)

    window = range(start + warmup, start + cycles)
    store_rate = min(
        sum(1 for store in bench.stores if store.slice == s and store.cycle in window) for s in range(SLICES)
    ) * 100.0 / len(window)
    drain_rate = min(
        sum(1 for cycle, slice_index, _ in bench.beats if slice_index == s and cycle in window)
        for s in range(SLICES)
    ) * 100.0 / len(window)
    latency = max(bench.probe_first[key] - accepted for key, accepted in bench.probe_accept.items()
                  if key in bench.probe_first)

    assert store_rate >= 98.0, store_rate
    assert drain_rate >= 98.0, drain_rate
    assert latency == PROBE_LATENCY, latency
    assert len(bench.acks) >= cycles // 4
    assert not bench.board.errors, bench.board.errors[:5]
