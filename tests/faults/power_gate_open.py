# deliberate test bug: the pipeline clock gate enables of lane 3 are tied high, so its operand, product and tree registers are clocked in idle
# ============================================================================
# power_gate_open.py
# Tie the lane 3 pipeline clock gate enables high
# ============================================================================
#
#   openroad -python -exit tests/faults/power_gate_open.py DATABASE
#
# From r10's idle power per instance, one open gate adds about 0.12 mW,
# and the idle ratio needs about 0.28 mW more to pass 15%, so the six
# pipeline gates of one lane are tied.
# Their registers are qualified by a valid bit, so the workload still
# computes the same results. The group gate is left alone because its
# registers accumulate.

import os
import sys

import odb

LANE  = "g_lane[3].u_lane."
GATES = ["u_weight_gate", "u_activation_gate", "g_product[0].u_gate", "g_product[1].u_gate",
         "u_tree_sum_gate", "u_tree_carry_gate"]
TIE   = "TIEHIx1_ASAP7_75t_R"

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()

by_name = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()
           if inst.getMaster().getName().startswith("ICG")}
missing = [gate for gate in GATES if f"{LANE}{gate}.u_icg" not in by_name]
if missing:
    sys.exit(f"power_gate_open.py: no clock gate {', '.join(missing)} under {LANE}")
gates = [by_name[f"{LANE}{gate}.u_icg"] for gate in GATES]

# The tie cell stands on the first gate, because the power run reads no
# placement legality.
tie = odb.dbInst_create(block, db.findMaster(TIE), "fault_lane3_enable_tie")
x, y = gates[0].getLocation()
tie.setLocation(x, y)
tie.setPlacementStatus("PLACED")
high = odb.dbNet_create(block, "fault_lane3_enable_high")
tie.findITerm("H").connect(high)
for gate in gates:
    enable = gate.findITerm("ENA")
    enable.disconnect()
    enable.connect(high)

odb.write_db(db, path + ".new")
os.replace(path + ".new", path)
print(f"power_gate_open.py: ENA of {len(gates)} clock gates under {LANE} tied high")
