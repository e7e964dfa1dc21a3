# ============================================================================
# cell_census.py  Instance counts of a database by flow class
# ============================================================================

import argparse
import re
import sys
from collections import Counter

import odb

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Each rule names a class and tests the instance's own name (after its last
# hierarchy separator), its master's name and whether the master is a block.
# The names are those that ORFS and the project's hooks give: yosys numbers
# its cells _N_ and keeps register names with a $_ type suffix, the resizer
# names port buffers inputN and outputN, hold buffers holdN and repeaters
# wireN, load_slewN, rebufferN, splitN and placeN, the tree builder names
# clkbuf_*, clkload* and delaybuf_*, and the project's hooks name the top's
# trunk and taps clock_*, the slice's macro clock buffers *_clock_buffer,
# the scan port buffers scan_in_buffer_N and scan_out_buffer_N, the delay
# cells ahead of port registers *_hold_N and ahead of other pins
# hold_cell_*, and the reset repeaters
# *_north_repeater_N, *_south_repeater_N and their sink buffers *_local_buffer_N.
RULES = [
    ("macro",        lambda name, master, block: block),
    ("filler",       lambda name, master, block: master.startswith("FILLER")),
    ("decap",        lambda name, master, block: master.startswith("DECAP")),
    ("tap",          lambda name, master, block: master.startswith("TAPCELL")),
    ("logic",        lambda name, master, block: bool(re.fullmatch(r"_\d+_", name))),
    ("logic",        lambda name, master, block: "$_" in name),
    ("logic",        lambda name, master, block: name.endswith(".u_icg") and master.startswith("ICG")),
    ("logic",        lambda name, master, block: master.startswith(("TIELO", "TIEHI"))),
    ("port buffer",  lambda name, master, block: bool(re.fullmatch(r"(input|output)\d+", name))),
    ("port buffer",  lambda name, master, block: bool(re.fullmatch(r"scan_(in|out)_buffer_\d+", name))),
    ("hold buffer",  lambda name, master, block: bool(re.fullmatch(r"hold\d+", name))),
    ("hold buffer",  lambda name, master, block: bool(re.fullmatch(r".+_hold_\d+", name))),
    ("hold buffer",  lambda name, master, block: name.startswith("hold_cell_")),
    ("repeater",     lambda name, master, block: bool(re.fullmatch(r"(wire|load_slew|rebuffer|split|place)\d+", name))),
    ("repeater",     lambda name, master, block: bool(re.fullmatch(r".+_(north|south)_repeater_\d+", name))),
    ("repeater",     lambda name, master, block: bool(re.fullmatch(r".+_local_buffer_\d+", name))),
    ("clock tree",   lambda name, master, block: name.startswith(("clkbuf_", "delaybuf_"))),
    ("clock tree",   lambda name, master, block: bool(re.fullmatch(r"clkload\d+", name))),
    ("clock tree",   lambda name, master, block: name.startswith("clock_")),
    ("clock tree",   lambda name, master, block: name.endswith("_clock_buffer")),
]

CELL_CLASSES     = ["logic", "port buffer", "repeater", "clock tree", "hold buffer"]
PHYSICAL_CLASSES = ["filler", "decap", "tap"]


def classify(instance):
    name = instance.getName().split("/")[-1]
    master = instance.getMaster()
    classes = {label for label, test in RULES if test(name, master.getName(), master.isBlock())}
    return classes, name


# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------

def census(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"cell_census: {path} holds no block")
    block = chip.getBlock()

    counts = Counter()
    unclassified = []
    ambiguous = []
    for instance in block.getInsts():
        classes, name = classify(instance)
        if not classes:
            unclassified.append(f"{instance.getName()} ({instance.getMaster().getName()})")
        elif len(classes) > 1:
            ambiguous.append(f"{instance.getName()} ({', '.join(sorted(classes))})")
        else:
            counts[classes.pop()] += 1
    return block.getName(), counts, unclassified, ambiguous


def main():
    parser = argparse.ArgumentParser(description="count the instances of a database by flow class")
    parser.add_argument("--database", required=True)
    parser.add_argument("--run", default="", help="run name printed beside the figures")
    options = parser.parse_args()

    design, counts, unclassified, ambiguous = census(options.database)

    for label, names in (("unclassified", unclassified), ("in several classes", ambiguous)):
        if names:
            print(f"cell_census: {len(names)} instances {label}, for example:", file=sys.stderr)
            for name in names[:10]:
                print(f"  {name}", file=sys.stderr)
    if unclassified or ambiguous or not counts:
        print("cell_census: FAIL", file=sys.stderr)
        sys.exit(1)

    run = f" ({options.run})" if options.run else ""
    cells = sum(counts[label] for label in CELL_CLASSES)
    physical = sum(counts[label] for label in PHYSICAL_CLASSES)
    print(f"design {design}{run}, {options.database}")
    for label in CELL_CLASSES:
        print(f"  {label:<12} {counts[label]:>7}")
    print(f"  {'cells':<12} {cells:>7}")
    print(f"  {'macro':<12} {counts['macro']:>7}")
    for label in PHYSICAL_CLASSES:
        print(f"  {label:<12} {counts[label]:>7}")
    print(f"  {'physical':<12} {physical:>7}")
    print(f"  {'instances':<12} {cells + counts['macro'] + physical:>7}")


main()
