# ============================================================================
# wcb_top_floorplan.py  Top outline, slice column and port pins
# ============================================================================

import argparse
import re
from pathlib import Path

import odb


def write(path, lines):
    """Write a file only when its text changes, so the flow's stages that
    read it are not run again."""
    text = "\n".join(lines) + "\n"
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


# Outline grid: rows of 0.27 um and M4 tracks of 0.048 um meet every 2.16 um,
# and sites of 0.054 um and M5 tracks of 0.048 um every 0.432 um.
GRID_Y = 2.16
GRID_X = 0.432

WEST_PREFIXES = ("store_", "probe_in_")
EAST_PREFIXES = ("drain_", "probe_out_")

# South edge, west to east
SOUTH_ORDER = (
    "scan_in", "test_mode", "scan_en", "mbist_mode", "rst_core_n", "clk_core",
    "release_valid", "release_ready", "release_scope", "release_id",
    "release_ack_valid", "release_ack_ready", "release_ack_id",
    "clk_fabric", "rst_fabric_n", "ahb_", "mbist_done", "mbist_fail", "scan_out",
)


def snap_up(value, grid):
    return round(-(-round(value / grid, 6) // 1) * grid, 4)


def snap_down(value, grid):
    return round((round(value / grid, 6) // 1) * grid, 4)


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


# ----------------------------------------------------------------------------
# Arguments and design
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--column", type=float, default=6.0, help="port-buffer column, um")
parser.add_argument("--strip", type=float, default=25.0, help="south strip, um")
parser.add_argument("--channel", type=float, default=11.0, help="channel below each slice, um")
parser.add_argument("--margin", type=float, default=0.432, help="die to core, um")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
tech = database.getTech()


def pin_size(layer, along_x):
    width = tech.findLayer(layer).getWidth() / dbu
    return f"{{0.24 {width}}}" if along_x else f"{{{width} 0.24}}"


slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "wcb_slice"),
                key=lambda inst: int(inst.getName().rsplit("_", 1)[1]))
if [inst.getName() for inst in slices] != [f"u_slice_{s}" for s in range(8)]:
    raise SystemExit("expected u_slice_0 .. u_slice_7 of wcb_slice")
master = slices[0].getMaster()
slice_width = master.getWidth() / dbu
slice_height = master.getHeight() / dbu

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

if abs(slice_height / GRID_Y - round(slice_height / GRID_Y)) > 1e-6:
    print(f"note: slice height {slice_height} is off the {GRID_Y} um grid; pitch rounded up")
# The channels may not exceed the target, so they are rounded down.
channel = snap_down(arguments.channel, GRID_Y)
pitch = snap_up(slice_height, GRID_Y) + channel
core_x = snap_up(arguments.margin, GRID_X)
core_y = snap_up(arguments.margin, GRID_Y)
column = snap_up(arguments.column, GRID_X)
strip = snap_up(arguments.strip, GRID_Y)

slice_x = core_x + column
slice_y = [core_y + strip + channel + s * pitch for s in range(8)]
core_width = column + snap_up(slice_width, GRID_X) + column
core_height = strip + 8 * pitch
die_width = round(core_width + 2 * core_x, 4)
die_height = round(core_height + 2 * core_y, 4)

output = Path(arguments.output)
output.mkdir(parents=True, exist_ok=True)
write(output / "outline.mk", [
    f"export DIE_AREA  = 0 0 {die_width} {die_height}",
    f"export CORE_AREA = {core_x} {core_y} {round(core_x + core_width, 4)} {round(core_y + core_height, 4)}"])

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

lines = []
for inst, y in zip(slices, slice_y):
    lines.append(f"place_macro -macro_name {inst.getName()} -location {{{slice_x} {y:.4f}}} -orientation R0 -exact")
write(output / "slices.tcl", lines)

# ----------------------------------------------------------------------------
# West and east pins beside their slice
# ----------------------------------------------------------------------------

# Every west or east port bit faces the slice pin that it feeds or is fed
# by, at the same height and on the same layer, so the net runs straight
# through the port-buffer column. The edge therefore keeps the slice's own
# pin order, which is bit order only where the slice's is.
slice_pins = {}
for mterm in master.getMTerms():
    for mpin in mterm.getMPins():
        box = max(mpin.getGeometry(), key=lambda shape: shape.getDX() * shape.getDY())
        slice_pins[mterm.getName()] = (box.getTechLayer().getName(),
                                       (box.yMin() + box.yMax()) / 2 / dbu,
                                       (box.xMin() + box.xMax()) / 2 / dbu)

widths = {}
for bterm in block.getBTerms():
    base, index = bit_key(bterm.getName())
    widths[base] = max(widths.get(base, 0), index + 1)

pin_lines = []
placed = set()
heights = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    base, index = bit_key(name)
    if not name.startswith(WEST_PREFIXES + EAST_PREFIXES):
        continue
    slice_width_bits = widths[base] // 8
    s, bit = divmod(index, slice_width_bits)
    inner = f"{base}[{bit}]" if slice_width_bits > 1 else base
    if inner not in slice_pins:
        raise SystemExit(f"{name}: slice has no pin {inner}")
    layer, y, x = slice_pins[inner]
    west = name.startswith(WEST_PREFIXES)
    if west != (x < slice_width / 2):
        raise SystemExit(f"{name}: slice pin {inner} is on the other edge")
    location_x = 0.12 if west else die_width - 0.12
    heights[name] = slice_y[s] + y
    pin_lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{location_x} {slice_y[s] + y:.4f}}} -pin_size {pin_size(layer, True)}")
    placed.add(name)

out_of_order = sorted({bit_key(name)[0] for name, y in heights.items()
                       if bit_key(name)[1] > 0
                       and heights.get(f"{bit_key(name)[0]}[{bit_key(name)[1] - 1}]", -1.0) > y})
if out_of_order:
    print(f"note: not in bit order along the edge: {' '.join(out_of_order)}")

# ----------------------------------------------------------------------------
# South pins
# ----------------------------------------------------------------------------

def south_rank(name):
    base, index = bit_key(name)
    for rank, prefix in enumerate(SOUTH_ORDER):
        if base == prefix or (prefix.endswith("_") and base.startswith(prefix)):
            return (rank, base, index)
    raise SystemExit(f"{name}: no place on the south edge")

south = sorted((bterm.getName() for bterm in block.getBTerms()
                if bterm.getName() not in placed and bterm.getSigType() not in ("POWER", "GROUND")),
               key=south_rank)

# Pins stand on M5 and M7 alternately, so each layer keeps at least two
# tracks between its pins.
span = core_width - 2.0
step = snap_down(span / len(south), 0.048 / 2)
if step < 0.064:
    raise SystemExit(f"{len(south)} south pins do not fit in {span} um")
first = core_x + 1.0 + (span - step * (len(south) - 1)) / 2
for k, name in enumerate(south):
    layer, track_offset, track_pitch = ("M5", 0.012, 0.048) if k % 2 == 0 else ("M7", 0.016, 0.064)
    x = track_offset + round((first + k * step - track_offset) / track_pitch) * track_pitch
    pin_lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{x:.4f} 0.12}} -pin_size {pin_size(layer, False)}")
write(output / "pins.tcl", pin_lines)

print(f"die {die_width} x {die_height} um, core {core_width:.3f} x {core_height:.3f} um, "
      f"slice {slice_width} x {slice_height} um, channel {channel} um, "
      f"{len(placed)} side pins, {len(south)} south pins at {step:.3f} um")
