# deliberate test bug: one SRAM macro is mirrored about its vertical axis, so its pins face the die edge
# ============================================================================
# macro_turned.py
# Mirror one macro in the placed database
# ============================================================================
#
#   openroad -python -exit tests/faults/macro_turned.py DATABASE

import os
import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                key=lambda inst: inst.getName())
if not macros:
    sys.exit("macro_turned.py: no macro in the database")
macro = macros[0]

# The flip keeps the macro's box where it was.
flips = {"R0": "MY", "MY": "R0", "MX": "R180", "R180": "MX"}
before = macro.getOrient()
if before not in flips:
    sys.exit(f"macro_turned.py: {macro.getName()} has orientation {before}")
x, y = macro.getLocation()
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
macro.setOrient(flips[before])
macro.setLocation(x, y)
macro.setPlacementStatus(status)

odb.write_db(db, path + ".new")
os.replace(path + ".new", path)
print(f"macro_turned.py: {macro.getName()} turned from {before} to {flips[before]}")
