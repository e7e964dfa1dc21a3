# ============================================================================
# floorplan_flip_macro.py  Placed slice with one macro turned east
# ============================================================================

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# Mirroring about the y axis puts the macro's pins on its east edge.
macro = next(instance for instance in block.getInsts() if instance.getMaster().isBlock())
macro.setPlacementStatus("PLACED")
macro.setOrient("MY")
macro.setPlacementStatus("FIRM")
odb.write_db(database, sys.argv[2])
