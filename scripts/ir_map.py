# ============================================================================
# ir_map.py  Static IR drop maps of one level's rails
# ============================================================================

import argparse
import math
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
from ir_report import RAILS, InputError, load_report, read_level  # noqa: E402

# Text is drawn from a 5 by 7 font of the usual LCD form, column by column
# with the top row in the lowest bit, since neither matplotlib nor PIL is
# installed for the project's interpreters.
FONT = bytes.fromhex(
    "0000000000" "00005f0000" "0007000700" "147f147f14" "242a7f2a12" "2313086462" "3649552250" "0005030000"
    "001c224100" "0041221c00" "082a1c2a08" "08083e0808" "0050300000" "0808080808" "0060600000" "2010080402"
    "3e5149453e" "00427f4000" "4261514946" "2141454b31" "1814127f10" "2745454539" "3c4a494930" "0171090503"
    "3649494936" "064949291e" "0036360000" "0056360000" "0008142241" "1414141414" "4122140800" "0201510906"
    "3249794132" "7e1111117e" "7f49494936" "3e41414122" "7f4141221c" "7f49494941" "7f09090101" "3e41415132"
    "7f0808087f" "00417f4100" "2040413f01" "7f08142241" "7f40404040" "7f0204027f" "7f0408107f" "3e4141413e"
    "7f09090906" "3e4151215e" "7f09192946" "4649494931" "01017f0101" "3f4040403f" "1f2040201f" "7f2018207f"
    "6314081463" "0304780403" "6151494543" "00007f4141" "0204081020" "41417f0000" "0402010204" "4040404040"
    "0001020400" "2054545478" "7f48444438" "3844444420" "384444487f" "3854545418" "087e090102" "081454543c"
    "7f08040478" "00447d4000" "2040443d00" "007f102844" "00417f4000" "7c04180478" "7c08040478" "3844444438"
    "7c14141408" "081414187c" "7c08040408" "4854545420" "043f444020" "3c4040207c" "1c2040201c" "3c4030403c"
    "4428102844" "0c5050503c" "4464544c44" "0008364100" "00007f0000" "0041360800" "0201020402")
GLYPH_WIDTH, GLYPH_HEIGHT, ADVANCE = 5, 7, 6

VIRIDIS = [(0.0, (68, 1, 84)), (0.125, (71, 44, 122)), (0.25, (59, 81, 139)), (0.375, (44, 113, 142)),
           (0.5, (33, 144, 141)), (0.625, (39, 173, 129)), (0.75, (92, 200, 99)), (0.875, (170, 220, 50)),
           (1.0, (253, 231, 37))]
LEVELS = 200
WHITE, GREY, BLACK, RED, BUMP_VSS, DARK = range(LEVELS, LEVELS + 6)
NAMED = {WHITE: (255, 255, 255), GREY: (200, 200, 200), BLACK: (0, 0, 0), RED: (230, 30, 40),
         BUMP_VSS: (80, 200, 255), DARK: (90, 90, 90)}

FILL_UM = 2.0
TEXT_PX = GLYPH_HEIGHT
MARGIN = 40


# ----------------------------------------------------------------------------
# Drawing on an index image
# ----------------------------------------------------------------------------

def palette():
    colours = []
    for step in range(LEVELS):
        value = step / (LEVELS - 1)
        for (low, first), (high, second) in zip(VIRIDIS, VIRIDIS[1:]):
            if low <= value <= high:
                part = (value - low) / (high - low)
                colours.append(tuple(round(a + (b - a) * part) for a, b in zip(first, second)))
                break
    colours += [NAMED[index] for index in sorted(NAMED)]
    return colours


def write_png(path, image, colours):
    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0))
    png += chunk(b"PLTE", bytes(value for colour in colours for value in colour))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    path.write_bytes(png)


def text_mask(text):
    mask = numpy.zeros((GLYPH_HEIGHT, ADVANCE * len(text)), dtype=bool)
    for position, character in enumerate(text):
        code = ord(character) - 32 if 32 <= ord(character) < 127 else ord("?") - 32
        for column, bits in enumerate(FONT[5 * code:5 * code + 5]):
            for row in range(GLYPH_HEIGHT):
                if bits >> row & 1:
                    mask[row, ADVANCE * position + column] = True
    return mask[:, :-1]


def put_text(image, text, column, row, bold=False, colour=BLACK, anchor="left"):
    if not text:
        return 0
    mask = text_mask(text)
    if bold:
        mask = mask | numpy.pad(mask, ((0, 0), (1, 0)))[:, :-1]
    if anchor == "centre":
        column -= mask.shape[1] // 2
    elif anchor == "right":
        column -= mask.shape[1]
    rows, columns = numpy.nonzero(mask)
    rows, columns = rows + row, columns + column
    inside = (rows >= 0) & (rows < image.shape[0]) & (columns >= 0) & (columns < image.shape[1])
    image[rows[inside], columns[inside]] = colour
    return mask.shape[1]


def rectangle(image, left, top, right, bottom, colour, fill=False):
    left, right = sorted((int(round(left)), int(round(right))))
    top, bottom = sorted((int(round(top)), int(round(bottom))))
    left, top = max(left, 0), max(top, 0)
    right, bottom = min(right, image.shape[1] - 1), min(bottom, image.shape[0] - 1)
    if right < left or bottom < top:
        return
    if fill:
        image[top:bottom + 1, left:right + 1] = colour
        return
    image[top, left:right + 1] = colour
    image[bottom, left:right + 1] = colour
    image[top:bottom + 1, left] = colour
    image[top:bottom + 1, right] = colour


def disc(image, column, row, radius, colour, ring=False):
    rows, columns = numpy.ogrid[:image.shape[0], :image.shape[1]]
    distance = numpy.hypot(rows - row, columns - column)
    image[(distance <= radius) & ((distance >= radius - 1.2) if ring else True)] = colour


def nice_step(span, count):
    raw = span / count
    power = 10.0 ** math.floor(math.log10(raw))
    return next(factor * power for factor in (1, 2, 2.5, 5, 10) if factor * power >= raw)


def label(value):
    return f"{value:.10g}"


# ----------------------------------------------------------------------------
# Layout facts from the same sign-off run
# ----------------------------------------------------------------------------

def read_def(path, master):
    """Die area and the outlines' lower left corners and orientations of
    the instances of one master."""
    if not path.is_file():
        raise InputError(f"no DEF {path}")
    units, die, placed = None, None, []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif master and line.lstrip().startswith("-"):
                match = component.match(line)
                if match and match[2] == master:
                    placed.append((match[1], float(match[3]), float(match[4]), match[5]))
            elif line.startswith("END COMPONENTS"):
                break
    if units is None or die is None:
        raise InputError(f"{path} has no UNITS or DIEAREA line")
    die = [value / units for value in die]
    return die, [(name, x / units, y / units, orientation) for name, x, y, orientation in placed]


def outlines(placed, width, height):
    boxes = []
    for name, x, y, orientation in placed:
        w, h = (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)
        boxes.append((name, x, y, x + w, y + h))
    return sorted(boxes, key=lambda box: (box[2], box[1]))


def read_bumps(path):
    """Bumps as the centres of their feed points, a group of points each."""
    try:
        power = tomllib.loads(Path(path).read_text())["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"no feed points in {path}: {error}")
    bumps = []
    for net in RAILS:
        points = [(float(point[1]), float(point[2])) for point in power.get(net, [])]
        if not points:
            raise InputError(f"{path} has no feed point of {net}")
        groups = []
        for x, y in sorted(points):
            for group in groups:
                if any(abs(x - gx) <= 8.0 and abs(y - gy) <= 8.0 for gx, gy in group):
                    group.append((x, y))
                    break
            else:
                groups.append([(x, y)])
        for group in groups:
            xs, ys = [x for x, y in group], [y for x, y in group]
            bumps.append((net, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2, len(group)))
    return bumps


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

class Frame:
    """Die coordinates to pixels. A rotated frame turns the die a quarter
    turn clockwise, north to the right."""

    def __init__(self, die, scale, rotated, left, top):
        self.x0, self.y0, self.x1, self.y1 = die
        self.scale, self.rotated, self.left, self.top = scale, rotated, left, top
        span_x, span_y = self.x1 - self.x0, self.y1 - self.y0
        self.width = math.ceil((span_y if rotated else span_x) * scale)
        self.height = math.ceil((span_x if rotated else span_y) * scale)

    def pixel(self, x, y):
        if self.rotated:
            return self.left + (y - self.y0) * self.scale, self.top + (x - self.x0) * self.scale
        return self.left + (x - self.x0) * self.scale, self.top + (self.y1 - y) * self.scale


def drop_grid(frame, points):
    x = numpy.asarray(points["x"])
    y = numpy.asarray(points["y"])
    drop = numpy.asarray(points["drop"]) * 1000.0
    columns, rows = frame.pixel(x, y)
    columns = numpy.clip((columns - frame.left).astype(int), 0, frame.width - 1)
    rows = numpy.clip((rows - frame.top).astype(int), 0, frame.height - 1)
    grid = numpy.full((frame.height, frame.width), -1.0)
    numpy.maximum.at(grid, (rows, columns), drop)

    # Pixels without a node take the mean of their filled neighbours, out to
    # FILL_UM. A pixel needs two such neighbours, so that the single node of
    # a macro or a slice does not spread over its area.
    for _ in range(max(1, math.ceil(FILL_UM * frame.scale))):
        empty = grid < 0
        if not empty.any():
            break
        valid = numpy.pad(numpy.where(empty, 0.0, grid), 1)
        count = numpy.pad((~empty).astype(float), 1)
        total = numpy.zeros_like(grid)
        number = numpy.zeros_like(grid)
        for down in (-1, 0, 1):
            for across in (-1, 0, 1):
                if down or across:
                    total += valid[1 + down:1 + down + grid.shape[0], 1 + across:1 + across + grid.shape[1]]
                    number += count[1 + down:1 + down + grid.shape[0], 1 + across:1 + across + grid.shape[1]]
        grow = empty & (number >= 2)
        if not grow.any():
            break
        grid[grow] = total[grow] / number[grow]
    return grid


def cross(image, column, row, colour):
    column, row = int(round(column)), int(round(row))
    image[row, column - 3:column + 4] = colour
    image[row - 3:row + 4, column] = colour


def draw(level, net, run, scale, rotated, boxes, bumps, path, colours):
    rail = level["rails"][net]
    supply_mv = level["supply_v"] * 1000.0
    die = level["die"]
    line = TEXT_PX + 5
    frame = Frame(die, scale, rotated, MARGIN, 8 + 2 * line + 4)
    bar_top = frame.top + frame.height + 8 + line + 6
    legend_lines = 4 + (1 if bumps else 0)
    height = bar_top + 12 + line + 6 + legend_lines * line + 4
    width = max(frame.width + 2 * MARGIN, 460)
    image = numpy.full((height, width), WHITE, dtype=numpy.uint8)

    # Drop
    grid = drop_grid(frame, rail["points"])
    worst_mv = rail["drop_v"] * 1000.0
    step = nice_step(worst_mv, 5)
    top_mv = step * math.ceil(worst_mv / step - 1e-9)
    levels = numpy.clip(numpy.round(grid / top_mv * (LEVELS - 1)), 0, LEVELS - 1).astype(numpy.uint8)
    area = numpy.where(grid < 0, GREY, levels).astype(numpy.uint8)
    image[frame.top:frame.top + frame.height, frame.left:frame.left + frame.width] = area
    rectangle(image, frame.left - 1, frame.top - 1, frame.left + frame.width, frame.top + frame.height, BLACK)

    # Axes in um
    span_h = (die[3] - die[1]) if rotated else (die[2] - die[0])
    span_v = (die[2] - die[0]) if rotated else (die[3] - die[1])
    tick = nice_step(span_h, 8)
    value = 0.0
    while value <= span_h + 1e-9:
        column = int(frame.left + value * scale)
        image[frame.top + frame.height + 1:frame.top + frame.height + 4, column] = BLACK
        put_text(image, label(value), column, frame.top + frame.height + 6, anchor="centre")
        value += tick
    tick_v = nice_step(span_v, 2 if rotated else 6)
    value = 0.0
    while value <= span_v + 1e-9:
        row = int(frame.top + (value if rotated else span_v - value) * scale)
        image[row, frame.left - 4:frame.left - 1] = BLACK
        put_text(image, label(value), frame.left - 6, row - TEXT_PX // 2, anchor="right")
        value += tick_v

    # Slice outlines, each with the top's drop at its supply node
    for name, left, bottom, right, top in boxes:
        c0, r0 = frame.pixel(left, top)
        c1, r1 = frame.pixel(right, bottom)
        rectangle(image, c0, r0, c1, r1, BLACK)
        first_column, first_row = min(c0, c1), min(r0, r1)
        middle_row = (r0 + r1) / 2
        put_text(image, name, int(first_column) + 4, int(middle_row) - line - 2, bold=True)
        nodes = [node for node in zip(rail["points"]["x"], rail["points"]["y"])
                 if left < node[0] < right and bottom < node[1] < top]
        at_node = rail["by_instance"].get(name)
        if at_node is not None and len(nodes) == 1:
            column, row = frame.pixel(*nodes[0])
            cross(image, column, row, BLACK)
            put_text(image, f"{at_node * 1000:.2f} mV", int(column) + 9, int(row) - TEXT_PX // 2)

    # Bumps
    for bump_net, x, y, _ in bumps:
        column, row = frame.pixel(x, y)
        if bump_net == "VDD":
            rectangle(image, column - 4, row - 4, column + 4, row + 4, RED, fill=True)
            rectangle(image, column - 4, row - 4, column + 4, row + 4, BLACK)
        else:
            disc(image, column, row, 4.5, BLACK)
            disc(image, column, row, 3.3, BUMP_VSS)

    # Worst node
    instance, layer, x, y = rail["node"]
    column, row = frame.pixel(x, y)
    disc(image, column, row, 7, RED, ring=True)
    disc(image, column, row, 8, RED, ring=True)

    # Title
    put_text(image, f"{level['name']} {net} static drop, run {run}", MARGIN, 8, bold=True)
    axes = "axes in um, north to the right" if rotated else "axes in um"
    put_text(image, f"{level['power_mw']:.2f} mW, supply {level['supply_v']:.3f} V, {rail['nodes']} nodes, {axes}",
             MARGIN, 8 + line)

    # Colour bar in mV
    bar_width = min(360, width - 2 * MARGIN - 40)
    ramp = numpy.linspace(0, LEVELS - 1, bar_width).round().astype(numpy.uint8)
    image[bar_top:bar_top + 10, MARGIN:MARGIN + bar_width] = ramp
    rectangle(image, MARGIN - 1, bar_top - 1, MARGIN + bar_width, bar_top + 10, BLACK)
    value = 0.0
    while value <= top_mv + 1e-9:
        column = int(MARGIN + value / top_mv * (bar_width - 1))
        image[bar_top + 11:bar_top + 14, column] = BLACK
        put_text(image, label(round(value, 6)), column, bar_top + 16, anchor="centre")
        value += step
    put_text(image, "mV", MARGIN + bar_width + 8, bar_top + 2)

    # Legend
    row = bar_top + 16 + line + 6
    disc(image, MARGIN + 4, row + 3, 5, RED, ring=True)
    put_text(image, f"worst node, {worst_mv:.3f} mV, {100 * rail['drop_v'] / level['supply_v']:.3f}% "
                    f"of {supply_mv:.0f} mV, at x {x:.2f}, y {y:.2f}", MARGIN + 14, row)
    row += line
    put_text(image, f"{instance} ({layer})", MARGIN + 14, row)
    row += line
    if bumps:
        rectangle(image, MARGIN, row - 1, MARGIN + 8, row + 7, RED, fill=True)
        rectangle(image, MARGIN, row - 1, MARGIN + 8, row + 7, BLACK)
        put_text(image, "VDD bump", MARGIN + 14, row)
        disc(image, MARGIN + 74, row + 3, 4.5, BLACK)
        disc(image, MARGIN + 74, row + 3, 3.3, BUMP_VSS)
        put_text(image, "VSS bump, each drawn at the centre of its feed points", MARGIN + 84, row)
        row += line
        cross(image, MARGIN + 4, row + 3, BLACK)
        put_text(image, "slice supply node of the top's solver, with its drop; boxes are the slice outlines",
                 MARGIN + 14, row)
        row += line
    rectangle(image, MARGIN, row - 1, MARGIN + 8, row + 7, GREY, fill=True)
    hidden = "slices and macros" if boxes else "macros"
    put_text(image, f"no solver node ({hidden}), gaps to {FILL_UM:g} um filled", MARGIN + 14, row)

    write_png(path, image, colours)
    return image.shape


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--level", required=True, choices=("wcb_slice", "wcb_top"))
    parser.add_argument("--run", required=True, help="run name for the titles")
    parser.add_argument("--output", required=True, help="folder for LEVEL_RAIL_ir.png")
    parser.add_argument("--blocks", help="sign-off output folder of the hardened block whose outlines are drawn")
    parser.add_argument("--bumps", help="TOML with power.sources, the bump feed points")
    parser.add_argument("--scale", type=float, help="pixels per um")
    arguments = parser.parse_args()

    try:
        level = read_level(arguments.level, arguments.signoff, keep_nodes=True)
        signoff = Path(arguments.signoff)
        boxes = []
        master = None
        if arguments.blocks:
            block = load_report(Path(arguments.blocks))
            master = block.get("top", block["name"])
            size = [block["figures"].get(key) for key in ("die_width_um", "die_height_um")]
            if None in size:
                raise InputError(f"{arguments.blocks}/report.json gives no die size of {master}")
        die, placed = read_def(signoff / "layout" / "final.def", master)
        level["die"] = die
        if arguments.blocks:
            if not placed:
                raise InputError(f"{signoff}/layout/final.def places no {master}")
            boxes = outlines(placed, *size)
        bumps = read_bumps(arguments.bumps) if arguments.bumps else []
    except (InputError, OSError) as error:
        print(f"ir_map ERROR {error}")
        return 2

    width, height = die[2] - die[0], die[3] - die[1]
    rotated = height > 3 * width
    scale = arguments.scale or (1.0 if rotated else 4.5)
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    colours = palette()
    for net in RAILS:
        path = output / f"{arguments.level}_{net.lower()}_ir.png"
        shape = draw(level, net, arguments.run, scale, rotated, boxes, bumps, path, colours)
        print(f"ir_map: {path} {shape[1]} x {shape[0]} px, {path.stat().st_size // 1024} KB, "
              f"worst {level['rails'][net]['drop_v'] * 1000:.3f} mV")
    print(f"ir_map PASS {arguments.level}: {len(RAILS)} maps of run {arguments.run}, "
          f"{len(boxes)} outlines, {len(bumps)} bumps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"ir_map ERROR {type(error).__name__}: {error}")
        sys.exit(2)
