# ============================================================================
# pin_move.py  Database copy with port pins out of side or order
# ============================================================================

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()


def replace(term, boxes):
    for pin in list(term.getBPins()):
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(term)
    for layer, x0, y0, x1, y1 in boxes:
        odb.dbBox.create(pin, layer, x0, y0, x1, y1)
    pin.setPlacementStatus("PLACED")


def shapes(term):
    return [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for pin in term.getBPins() for box in pin.getBoxes()]


# Slice: drain_valid moves to the west edge at its own height
if block.getName() == "wcb_slice":
    term = block.findBTerm("drain_valid")
    die = block.getDieArea()
    moved = [(layer, die.xMin(), y0, die.xMin() + (x1 - x0), y1) for layer, x0, y0, x1, y1 in shapes(term)]
    replace(term, moved)
    print("pin_move: drain_valid put on the west edge")

# Top: the store_valid pins of slices 2 and 5 trade places
else:
    low, high = block.findBTerm("store_valid[2]"), block.findBTerm("store_valid[5]")
    low_shapes, high_shapes = shapes(low), shapes(high)
    replace(low, high_shapes)
    replace(high, low_shapes)
    print("pin_move: store_valid[2] and store_valid[5] swapped")
odb.write_db(database, sys.argv[2])
