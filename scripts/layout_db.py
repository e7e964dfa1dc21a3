# ============================================================================
# layout_db.py  Database reading shared by the layout checks
# ============================================================================

import os
import sys

import odb

SLICE_MASTER = "wcb_slice"


class CheckError(Exception):
    pass


def micron(block, value):
    return value / block.getDbUnitsPerMicron()


# A design with unplaced instances has no layout to judge. The stage is given
# with every figure, so that a placed database is never taken for a final one.
def open_layout(path):
    if not path or not os.path.isfile(path):
        raise CheckError(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CheckError(f"{path} holds no design")
    block = chip.getBlock()
    unplaced = [instance.getName() for instance in block.getInsts() if not instance.isPlaced()]
    if unplaced:
        raise CheckError(f"{path}: {len(unplaced)} instances not placed, {unplaced[0]} among them")
    routed = any(net.getWire() is not None for net in block.getNets() if net.getSigType() == "SIGNAL")
    return block, "routed" if routed else "placed, not routed"


# Slices, south to north
def slice_instances(block):
    slices = [instance for instance in block.getInsts() if instance.getMaster().getName() == SLICE_MASTER]
    return sorted(slices, key=lambda instance: instance.getBBox().yMin())


# Exit 2 for a check that cannot run, crashes included: Python's own exit
# status for an uncaught exception is 1, which would read as FAIL.
def run(name, body):
    try:
        passed = body()
    except CheckError as error:
        print(f"{name} ERROR {error}")
        sys.exit(2)
    except Exception as error:
        print(f"{name} ERROR {type(error).__name__}: {error}")
        sys.exit(2)
    sys.exit(0 if passed else 1)
