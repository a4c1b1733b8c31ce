# deliberate test bug: two more delay buffers at the clk_cfg root, so clk_cfg arrives late at the register file
# ============================================================================
# clock_cfg_delay.py
# Extra delay buffers on the clk_cfg root net
# ============================================================================
#
#   openroad -python -exit tests/faults/clock_cfg_delay.py DATABASE

import os
import sys

import odb

BUFFERS = 2
MASTER  = "BUFx4_ASAP7_75t_L"

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

port = block.findBTerm("clk_cfg")
root = port.getNet() if port else None
if root is None:
    sys.exit("clock_cfg_delay.py: no clk_cfg net")
loads = [iterm for iterm in root.getITerms() if iterm.getIoType() == "INPUT"]
if not loads:
    sys.exit("clock_cfg_delay.py: clk_cfg drives no cell")
master = db.findMaster(MASTER)

# The buffers stand on the first load, because the timing session reads
# no placement legality.
x, y = loads[0].getInst().getLocation()
net = root
for index in range(BUFFERS):
    buffer = odb.dbInst_create(block, master, f"fault_clk_cfg_delay_{index}")
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(net)
    net = odb.dbNet_create(block, f"fault_clk_cfg_delayed_{index}")
    net.setSigType("CLOCK")
    buffer.findITerm("Y").connect(net)
for iterm in loads:
    iterm.disconnect()
    iterm.connect(net)

odb.write_db(db, path + ".new")
os.replace(path + ".new", path)
print(f"clock_cfg_delay.py: {BUFFERS} {MASTER} between clk_cfg and {len(loads)} loads")
