# ============================================================================
# channel_lift_slice.py  Top database copy with slice 3 lifted 4 um
# ============================================================================

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# A fixed instance cannot be moved, so it is freed for the move and fixed again
instance = block.findInst("u_slice_3")
status = instance.getPlacementStatus()
x, y = instance.getLocation()
instance.setPlacementStatus("PLACED")
instance.setLocation(x, y + 4 * block.getDbUnitsPerMicron())
instance.setPlacementStatus(status)
print(f"channel_lift_slice: u_slice_3 lifted from {y} to {instance.getLocation()[1]} database units")
odb.write_db(database, sys.argv[2])
