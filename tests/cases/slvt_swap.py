# ============================================================================
# slvt_swap.py  Database copy with half its logic cells made SLVT
# ============================================================================

import re
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# Every other logic cell takes its SLVT twin of the same footprint
swapped = 0
for index, instance in enumerate(block.getInsts()):
    name = instance.getMaster().getName()
    if index % 2 or not re.search(r"_ASAP7_75t_[RL]$", name) or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    twin = database.findMaster(re.sub(r"_[RL]$", "_SL", name))
    if twin is not None and instance.swapMaster(twin):
        swapped += 1
print(f"slvt_swap: {swapped} cells made SLVT")
odb.write_db(database, sys.argv[2])
