# deliberate test bug: every LVT cell of the routed database is swapped to its SLVT twin
# ============================================================================
# slvt_swap.py
# Swap every LVT cell to SLVT in the routed database
# ============================================================================
#
#   openroad -python -exit tests/faults/slvt_swap.py DATABASE

import os
import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

# The kit draws the L and SL twins on one footprint with the same pins.
swapped = 0
missing = set()
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if not name.endswith("_ASAP7_75t_L"):
        continue
    twin = db.findMaster(name[:-len("_L")] + "_SL")
    if twin is None:
        missing.add(name)
        continue
    if inst.swapMaster(twin):
        swapped += 1
if swapped == 0:
    sys.exit("slvt_swap.py: no LVT cell swapped")

odb.write_db(db, path + ".new")
os.replace(path + ".new", path)
print(f"slvt_swap.py: {swapped} instances swapped to SLVT, {len(missing)} masters without an SLVT twin")
