# ============================================================================
# wcb_slice_floorplan.py  Slice outline, macro rows and pin plan
# ============================================================================

import argparse
import math
import os
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Plan figures (um)
# ----------------------------------------------------------------------------

UTILIZATION    = 0.53    # cells, taps and macros over the core
GROWTH         = 1.10    # port, repair and hold buffers added by placement
SITE_WIDTH     = 0.054
ROW_HEIGHT     = 0.270
MARGIN         = 0.540   # die edge to core edge, room for the pins
CHANNEL        = 9.504   # pin access channel west of each macro
NORTH_COLUMNS  = 5
PIN_LENGTH     = 0.192
PIN_WIDTH      = 0.024
TRACK_PITCH    = 0.048
TRACK_OFFSET   = 0.012
EDGE_PIN_PITCH = 2       # tracks between west and east pins, at least
BAND_CLEARANCE = 1.08    # pins kept clear of the macro rows

# Data banks of each row from west to east; bank 8 holds the byte valid mask.
NORTH_BANKS = [4, 5, 8, 6, 7]
SOUTH_BANKS = [0, 1, 2, 3]
SOUTH_GAP_AFTER = 2      # the south row's gap follows its second macro

SCAN_MASTER = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}


def write(path, text):
    """Write a file only when its text changes, so the flow's stages that
    read it are not run again."""
    if not os.path.exists(path) or open(path).read() != text:
        with open(path, "w") as handle:
            handle.write(text)


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


# ----------------------------------------------------------------------------
# Design queries
# ----------------------------------------------------------------------------

def master_area(block, master):
    return micron(block, master.getWidth()) * micron(block, master.getHeight())


def find_master(database, name):
    for library in database.getLibs():
        master = library.findMaster(name)
        if master:
            return master
    sys.exit(f"master {name} not found")


def measure_cells(database, block):
    cell_area = 0.0
    scan_area = 0.0
    flops = 0
    macros = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.isBlock():
            macros[instance.getName()] = master
            continue
        cell_area += master_area(block, master)
        match = re.match(r"(DFFHQNx\d)(_ASAP7_75t_\w+)$", master.getName())
        if match:
            twin = find_master(database, SCAN_MASTER[match.group(1)] + match.group(2))
            scan_area += master_area(block, twin) - master_area(block, master)
            flops += 1
    return cell_area, scan_area, flops, macros


def bank_macros(macros):
    banks = {}
    for name, master in macros.items():
        match = re.search(r"u_bank_(\d+)[./]u_macro$", name)
        if not match:
            sys.exit(f"macro {name} is not a bank macro")
        banks[int(match.group(1))] = (name, master)
    if sorted(banks) != list(range(9)):
        sys.exit(f"expected banks 0 to 8, found {sorted(banks)}")
    return banks


def first_pin_centre(master):
    centres = []
    for term in master.getMTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getMPins():
            for box in pin.getGeometry():
                centres.append((box.yMin() + box.yMax()) // 2)
    return min(centres)


def port_bits(block):
    bits = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            bits.setdefault(match.group(1), []).append((int(match.group(2)), name))
        else:
            bits.setdefault(name, []).append((0, name))
    return {bus: [name for _, name in sorted(members)] for bus, members in bits.items()}


# ----------------------------------------------------------------------------
# Pin order by edge
# ----------------------------------------------------------------------------

def bank_lanes(ports, data, enable, banks):
    lanes = []
    for bank in banks:
        lanes += ports[data][64 * bank:64 * bank + 64]
        lanes += ports[enable][8 * bank:8 * bank + 8]
    return lanes


def west_pins(ports):
    control = []
    for bus in ["store_valid", "store_ready", "store_scope", "store_addr",
                "probe_in_valid", "probe_in_ready", "probe_in_addr", "probe_in_tag"]:
        control += ports.pop(bus)
    south = bank_lanes(ports, "store_data", "store_be", SOUTH_BANKS)
    north = bank_lanes(ports, "store_data", "store_be", [4, 5, 6, 7])
    ports.pop("store_data")
    ports.pop("store_be")
    return south + control + north


def east_pins(ports):
    control = []
    for bus in ["drain_valid", "drain_ready", "drain_scope", "drain_addr",
                "probe_out_valid", "probe_out_ready", "probe_out_addr", "probe_out_tag"]:
        control += ports.pop(bus)
    south = bank_lanes(ports, "drain_data", "drain_be", SOUTH_BANKS)
    north = bank_lanes(ports, "drain_data", "drain_be", [4, 5, 6, 7])
    ports.pop("drain_data")
    ports.pop("drain_be")
    return south + control + north


def south_pins(ports):
    west_half = ["scan_in", "scan_en", "mbist_mode", "mbist_start", "mbist_done",
                 "mbist_fail", "rst_core_n"]
    east_half = ["release_valid", "release_scope", "release_done", "event_alloc",
                 "event_merge", "event_retire", "event_beat", "scan_out"]
    order = []
    for bus in west_half:
        order += ports.pop(bus)
    order += ports.pop("clk_core")
    for bus in east_half:
        order += ports.pop(bus)
    return order


# ----------------------------------------------------------------------------
# Outline and placement
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--height", type=float, help="core height, once frozen")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.database)
    block = database.getChip().getBlock()

    cell_area, scan_area, flops, macros = measure_cells(database, block)
    banks = bank_macros(macros)
    macro_width = micron(block, banks[0][1].getWidth())
    macro_height = micron(block, banks[0][1].getHeight())
    macro_area = sum(master_area(block, master) for _, master in banks.values())

    # Columns: a channel and a macro each; the south row's gap takes one.
    column = CHANNEL + snap_up(macro_width, SITE_WIDTH)
    core_width = snap_up(NORTH_COLUMNS * column, SITE_WIDTH)

    placed_area = (cell_area + scan_area) * GROWTH
    core_area = (placed_area + macro_area) / UTILIZATION
    core_height = snap_up(core_area / core_width, ROW_HEIGHT)

    ports = port_bits(block)
    west = west_pins(ports)
    east = east_pins(ports)
    south = south_pins(ports)
    if ports:
        sys.exit(f"ports without a place: {sorted(ports)}")

    edge_pins = max(len(west), len(east))
    pin_band = edge_pins * EDGE_PIN_PITCH * TRACK_PITCH + 2 * BAND_CLEARANCE
    least_height = snap_up(2 * macro_height + pin_band, ROW_HEIGHT)
    if args.height:
        core_height = snap_up(args.height, ROW_HEIGHT)
    if core_height < least_height:
        print(f"core height raised from {core_height:.2f} to {least_height:.2f} um for the edge pins")
        core_height = least_height

    core_x0 = MARGIN
    core_y0 = MARGIN
    core_x1 = core_x0 + core_width
    core_y1 = core_y0 + core_height
    die_x1 = core_x1 + MARGIN
    die_y1 = core_y1 + MARGIN

    lines = []

    # Macro rows
    # Both rows keep their pins on the west edge. The read data pins lie at
    # the bottom of the macro view, so the north row stands as drawn and the
    # south row is mirrored in y: both turn their read pins to the logic band,
    # from where the read data runs east to the egress queue. Each row sits as
    # close to its core edge as the M4 tracks under its pins allow.
    pin_offset = micron(block, first_pin_centre(banks[0][1]))
    south_y = (snap_up(core_y0 + macro_height - pin_offset - TRACK_OFFSET, TRACK_PITCH)
               + pin_offset + TRACK_OFFSET - macro_height)
    north_y = (snap_down(core_y1 - macro_height + pin_offset - TRACK_OFFSET, TRACK_PITCH)
               - pin_offset + TRACK_OFFSET)
    lines.append("# Macro rows")
    for index, bank in enumerate(SOUTH_BANKS):
        slot = index + (1 if index >= SOUTH_GAP_AFTER else 0)
        x = core_x0 + slot * column + CHANNEL
        lines.append(f"place_macro -macro_name {{{banks[bank][0]}}} "
                     f"-location {{{x:.3f} {south_y:.3f}}} -orientation MX")
    for index, bank in enumerate(NORTH_BANKS):
        x = core_x0 + index * column + CHANNEL
        lines.append(f"place_macro -macro_name {{{banks[bank][0]}}} "
                     f"-location {{{x:.3f} {north_y:.3f}}} -orientation R0")

    # Edge pins: spread over the band on M4 tracks, south to north
    band_y0 = core_y0 + macro_height + BAND_CLEARANCE
    band_y1 = core_y1 - macro_height - BAND_CLEARANCE

    def edge(names, x):
        tracks = int((band_y1 - band_y0) / TRACK_PITCH)
        step = max(EDGE_PIN_PITCH, tracks // len(names))
        first = math.ceil((band_y0 - TRACK_OFFSET) / TRACK_PITCH)
        first += (tracks - step * (len(names) - 1)) // 2
        for index, name in enumerate(names):
            y = TRACK_OFFSET + (first + index * step) * TRACK_PITCH
            lines.append(f"place_pin -pin_name {{{name}}} -layer M4 "
                         f"-location {{{x:.3f} {y:.3f}}} -pin_size {{{PIN_LENGTH} {PIN_WIDTH}}}")

    lines.append("")
    lines.append("# West edge: store and probe ingress")
    edge(west, PIN_LENGTH / 2)
    lines.append("")
    lines.append("# East edge: drain and probe egress")
    edge(east, die_x1 - PIN_LENGTH / 2)

    # South pins: in the gap of the south row on M5 tracks, clock in the middle
    gap_x0 = core_x0 + SOUTH_GAP_AFTER * column + BAND_CLEARANCE
    gap_x1 = core_x0 + (SOUTH_GAP_AFTER + 1) * column - BAND_CLEARANCE
    tracks = int((gap_x1 - gap_x0) / TRACK_PITCH)
    step = tracks // len(south)
    if step < 2:
        sys.exit(f"{len(south)} south pins do not fit in the gap")
    first = math.ceil((gap_x0 - TRACK_OFFSET) / TRACK_PITCH)
    first += (tracks - step * (len(south) - 1)) // 2
    lines.append("")
    lines.append("# South edge: clock, reset, release, events, BIST and scan")
    for index, name in enumerate(south):
        x = TRACK_OFFSET + (first + index * step) * TRACK_PITCH
        lines.append(f"place_pin -pin_name {{{name}}} -layer M5 "
                     f"-location {{{x:.3f} {PIN_LENGTH / 2:.3f}}} -pin_size {{{PIN_WIDTH} {PIN_LENGTH}}}")

    os.makedirs(args.output, exist_ok=True)
    write(os.path.join(args.output, "placement.tcl"), "\n".join(lines) + "\n")
    write(os.path.join(args.output, "outline.mk"),
          f"export DIE_AREA  = 0 0 {die_x1:.3f} {die_y1:.3f}\n"
          f"export CORE_AREA = {core_x0:.3f} {core_y0:.3f} {core_x1:.3f} {core_y1:.3f}\n")

    utilization = (placed_area + macro_area) / (core_width * core_height)
    print(f"cells {cell_area:.0f} um2, scan swap {scan_area:+.0f} um2 for {flops} flops, "
          f"macros {macro_area:.0f} um2")
    print(f"core {core_width:.3f} x {core_height:.3f} um, die {die_x1:.3f} x {die_y1:.3f} um, "
          f"planned utilization {100 * utilization:.1f}%")
    print(f"pins: west {len(west)}, east {len(east)}, south {len(south)}")


main()
