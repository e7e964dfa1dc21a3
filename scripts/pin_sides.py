# ============================================================================
# pin_sides.py  Port pin sides and slice order of the slice or the top
# ============================================================================

import argparse
import re
from collections import Counter, defaultdict

from floorplan_check import pin_side
from layout_db import CheckError, micron, open_layout, run, slice_instances

WEST = ("store_", "probe_in_")
EAST = ("drain_", "probe_out_")


def bit_key(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def target_side(name):
    if name.startswith(WEST):
        return "west"
    if name.startswith(EAST):
        return "east"
    return "south"


# Each west or east bus of the top holds one equal group of bits per slice,
# slice 0 in the lowest bits.
def slice_order(block, heights, slices):
    findings = []
    for side in ("west", "east"):
        for s in range(slices):
            if not heights[side, s]:
                findings.append(f"no {side} pin of slice {s}")
        for s in range(slices - 1):
            below, above = heights[side, s], heights[side, s + 1]
            if below and above and max(below) >= min(above):
                findings.append(f"{side} pins of slice {s} reach {micron(block, max(below)):.3f} um, "
                                f"above the lowest of slice {s + 1} at {micron(block, min(above)):.3f} um")
    return findings


def check(arguments):
    block, stage = open_layout(arguments.database)
    terms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    if not terms:
        raise CheckError(f"{block.getName()} has no signal pin")
    slices = len(slice_instances(block))
    widths = Counter()
    for term in terms:
        base, index = bit_key(term.getName())
        widths[base] = max(widths[base], index + 1)

    # Sides
    findings = []
    sides = Counter()
    heights = defaultdict(list)
    for term in terms:
        name = term.getName()
        side, box = pin_side(block, term)
        if side is None:
            findings.append(f"pin {name} is not on the die edge")
            continue
        sides[side] += 1
        wanted = target_side(name)
        if side != wanted:
            findings.append(f"pin {name} is on the {side} edge, target {wanted}")
            continue
        if slices == 0 or wanted == "south":
            continue
        base, index = bit_key(name)
        if widths[base] % slices:
            findings.append(f"port {base} has {widths[base]} bits, not a multiple of {slices} slices")
            continue
        heights[wanted, index // (widths[base] // slices)].append((box.yMin() + box.yMax()) / 2)

    if slices:
        findings += slice_order(block, heights, slices)

    for finding in findings[1:]:
        print(f"pin_sides: {finding}")
    split = ", ".join(f"{side} {sides[side]}" for side in ("west", "east", "south", "north"))
    order = f", ordered by {slices} slices" if slices else ""
    figure = f"{len(terms)} signal pins ({split}{order})"
    if findings:
        print(f"pin_sides FAIL {block.getName()} ({stage}): {len(findings)} found, first {findings[0]}; {figure}")
        return False
    print(f"pin_sides PASS {block.getName()} ({stage}): {figure}")
    return True


parser = argparse.ArgumentParser()
parser.add_argument("--database", required=True)
run("pin_sides", lambda: check(parser.parse_args()))
