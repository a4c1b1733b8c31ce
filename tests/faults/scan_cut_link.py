# deliberate test bug: one scan flop in the middle of a chain loses its SI connection
# ============================================================================
# scan_cut_link.py
# Cut one scan chain link in the routed database
# ============================================================================
#
#   openroad -python -exit tests/faults/scan_cut_link.py DATABASE

import os
import sys

import odb

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


# Scan inputs fed straight from another scan flop's QN, in name order
links = []
for inst in block.getInsts():
    if not is_scan_flop(inst):
        continue
    scan_input = inst.findITerm("SI")
    net = scan_input.getNet() if scan_input else None
    if net is None:
        continue
    drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
    if len(drivers) == 1 and is_scan_flop(drivers[0].getInst()):
        links.append((inst.getName(), scan_input, net.getName()))
if not links:
    sys.exit("scan_cut_link.py: no scan flop fed from another scan flop")

links.sort(key=lambda link: link[0])
name, scan_input, net_name = links[len(links) // 2]
scan_input.disconnect()

# The copy may share the file with the real build, so a new file replaces it.
odb.write_db(db, path + ".new")
os.replace(path + ".new", path)
print(f"scan_cut_link.py: SI of {name} disconnected from {net_name}")
