# ============================================================================
# census_unknown_cell.py  Database with one instance of no flow class
# ============================================================================

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# A buffer under a name that no flow step gives
master = database.findMaster("BUFx2_ASAP7_75t_R")
odb.dbInst_create(block, master, "spare_buffer_0")
odb.write_db(database, sys.argv[2])
