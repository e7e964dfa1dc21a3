# ============================================================================
# floorplan_check.py  Placed design against floorplan and scan targets
# ============================================================================

import argparse
import re
import sys

import odb

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

TARGETS = {
    "wcb_slice": {
        "utilization":      (50.0, 56.0),   # percent, cells, taps and macros over the core
        "macros":           9,
        "north_macros":     5,
        "south_macros":     4,
        "macro_orient":     ("R0", "MX"),   # pins stay on the west edge
        "channel_um":       9.0,            # free width west of each macro
        "flush_um":         0.27,           # one row of slack against the core edge
        "max_layer":        "M5",
        "supply_layer":     "M6",
        "chain_flops":      400,
        "west":             ("store_", "probe_in_"),
        "east":             ("drain_", "probe_out_"),
    },
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def check_settings(settings, target):
    if settings.get("MAX_ROUTING_LAYER") != target["max_layer"]:
        fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, target {target['max_layer']}")
    if settings.get("SCAN_CHAIN_MAX") and int(settings["SCAN_CHAIN_MAX"]) > target["chain_flops"]:
        fail(f"SCAN_CHAIN_MAX is {settings['SCAN_CHAIN_MAX']}, above {target['chain_flops']}")


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

def check_utilization(block, target):
    core = block.getCoreArea()
    core_area = micron(block, core.dx()) * micron(block, core.dy())
    used = 0.0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL") or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += micron(block, master.getWidth()) * micron(block, master.getHeight())
    percent = 100.0 * used / core_area
    low, high = target["utilization"]
    print(f"utilization {percent:.1f}% of {core_area:.0f} um2")
    if not low <= percent <= high:
        fail(f"utilization {percent:.1f}% outside {low}-{high}%")


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

def check_macros(block, target):
    core = block.getCoreArea()
    macros = [instance for instance in block.getInsts() if instance.getMaster().isBlock()]
    if len(macros) != target["macros"]:
        fail(f"{len(macros)} macros, target {target['macros']}")
    north = south = 0
    boxes = []
    for instance in macros:
        box = instance.getBBox()
        name = instance.getName()
        orient = instance.getOrient()
        boxes.append((name, box))
        if not instance.isFixed():
            fail(f"macro {name} is not fixed")
        if orient not in target["macro_orient"]:
            fail(f"macro {name} has orientation {orient}, its pins would not face west")
        slack = int(target["flush_um"] * block.getDbUnitsPerMicron())
        if core.yMax() - box.yMax() <= slack:
            north += 1
        elif box.yMin() - core.yMin() <= slack:
            south += 1
        else:
            fail(f"macro {name} is flush with neither the north nor the south core edge")
    if north != target["north_macros"] or south != target["south_macros"]:
        fail(f"macro rows {north} north and {south} south, target {target['north_macros']} and {target['south_macros']}")
    channel = target["channel_um"]
    for name, box in boxes:
        west = box.xMin() - int(channel * block.getDbUnitsPerMicron())
        if west < core.xMin():
            fail(f"macro {name} leaves less than {channel} um to the core edge on its west side")
            continue
        for other, other_box in boxes:
            if other == name:
                continue
            overlaps_y = other_box.yMin() < box.yMax() and other_box.yMax() > box.yMin()
            if overlaps_y and other_box.xMax() > west and other_box.xMin() < box.xMin():
                fail(f"macro {other} stands in the pin channel of {name}")
    return boxes


# ----------------------------------------------------------------------------
# Channel keep-outs
# ----------------------------------------------------------------------------

# The keep-outs steer global placement only and are lifted after it, so they
# are read from the floorplan database.
def check_keepouts(block, target):
    unit = block.getDbUnitsPerMicron()
    channel = int(0.95 * target["channel_um"] * unit)
    regions = [blockage.getBBox() for blockage in block.getBlockages()]
    for instance in block.getInsts():
        if not instance.getMaster().isBlock():
            continue
        box = instance.getBBox()
        covered = [region for region in regions
                   if region.xMax() == box.xMin() and region.xMin() <= box.xMin() - channel
                   and region.yMin() <= box.yMin() and region.yMax() >= box.yMax()]
        if not covered:
            fail(f"macro {instance.getName()} has no channel keep-out of {target['channel_um']} um on its west side")


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

def pin_side(block, term):
    die = block.getDieArea()
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if box.xMin() <= die.xMin():
                return "west", box
            if box.xMax() >= die.xMax():
                return "east", box
            if box.yMin() <= die.yMin():
                return "south", box
            if box.yMax() >= die.yMax():
                return "north", box
    return None, None


def check_pins(block, target, boxes):
    tech = block.getDb().getTech()
    highest = tech.findLayer(target["max_layer"]).getRoutingLevel()
    middle = (block.getCoreArea().yMin() + block.getCoreArea().yMax()) // 2
    band_low = max((box.yMax() for _, box in boxes if box.yMax() < middle), default=None)
    band_high = min((box.yMin() for _, box in boxes if box.yMin() > middle), default=None)
    counts = {}
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        name = term.getName()
        side, box = pin_side(block, term)
        if side is None:
            fail(f"pin {name} is not placed on the die edge")
            continue
        layer = box.getTechLayer()
        if layer.getRoutingLevel() > highest:
            fail(f"pin {name} is on {layer.getName()}, above {target['max_layer']}")
        if name.startswith(target["west"]):
            wanted = "west"
        elif name.startswith(target["east"]):
            wanted = "east"
        else:
            wanted = "south"
        if side != wanted:
            fail(f"pin {name} is on the {side} edge, target {wanted}")
        if wanted in ("west", "east") and band_low is not None and band_high is not None:
            if box.yMin() < band_low or box.yMax() > band_high:
                fail(f"pin {name} lies outside the logic band")
        counts[side] = counts.get(side, 0) + 1
    print("pins " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

def scan_pin(instance, name):
    term = instance.findITerm(name)
    return term.getNet() if term else None


def through_buffers(net):
    while net is not None:
        loads = [term for term in net.getITerms() if term.isInputSignal()]
        passing = [term for term in loads if term.getInst().getMaster().getName().startswith(("BUF", "INV", "HB"))]
        if len(loads) != 1 or len(passing) != 1:
            return net
        net = scan_pin(passing[0].getInst(), "Y")
    return net


def check_chains(block, target):
    flops = [instance for instance in block.getInsts() if instance.getMaster().getName().startswith("SDFH")]
    by_input = {}
    for flop in flops:
        net = scan_pin(flop, "SI")
        if net is not None:
            by_input.setdefault(net.getName(), []).append(flop)
    chains = 0
    counted = 0
    for term in block.getBTerms():
        if not re.match(r"scan_in\[\d+\]$", term.getName()):
            continue
        net = through_buffers(term.getNet())
        length = 0
        clocks = set()
        seen = set()
        while net is not None and net.getName() in by_input:
            readers = by_input[net.getName()]
            if len(readers) != 1:
                fail(f"chain from {term.getName()} branches at net {net.getName()}")
                break
            flop = readers[0]
            if flop.getName() in seen:
                fail(f"chain from {term.getName()} loops at {flop.getName()}")
                break
            seen.add(flop.getName())
            length += 1
            clock = scan_pin(flop, "CLK")
            clocks.add(clock.getName() if clock else None)
            net = through_buffers(scan_pin(flop, "QN"))
        if length == 0:
            continue
        chains += 1
        counted += length
        if length > target["chain_flops"]:
            fail(f"chain from {term.getName()} holds {length} flops, above {target['chain_flops']}")
        if None in clocks:
            fail(f"chain from {term.getName()} has a flop with no clock")
    unchained = len(flops) - counted
    print(f"scan chains {chains}, flops {counted} chained, {unchained} not")
    if flops and unchained:
        fail(f"{unchained} scan flops are on no chain")
    if not flops:
        fail("no scan flop in the design")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True)
    arguments = parser.parse_args()

    target = TARGETS[arguments.level]
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.database)
    block = database.getChip().getBlock()

    check_settings(read_settings(arguments.config), target)

    plan = odb.dbDatabase.create()
    odb.read_db(plan, arguments.floorplan)
    check_keepouts(plan.getChip().getBlock(), target)

    check_utilization(block, target)
    boxes = check_macros(block, target)
    check_pins(block, target, boxes)
    check_chains(block, target)

    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} findings")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


if __name__ == "__main__":
    main()
