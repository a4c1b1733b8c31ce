# deliberate test bug: ties one scan input low in a copy of a netlist, so that one chain is cut
# ============================================================================
# cut_chain.py
# Cut one scan chain in a netlist copy
# ============================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

# Scan flops whose SI comes from another flop, in file order
instance = re.compile(r"(SDFH\w+\s+(\\\S+\s|\w+)\s*\()(.*?)(\);)", re.S)
candidates = []
for match in instance.finditer(text):
    scan_input = re.search(r"\.SI\(\s*([^()]*?)\s*\)", match.group(3))
    if scan_input and not scan_input.group(1).startswith("scan_in_buffer"):
        candidates.append((match, scan_input))
if not candidates:
    sys.exit("cut_chain.py: no scan flop fed from another flop")

# The middle one loses its scan input
match, scan_input = candidates[len(candidates) // 2]
start = match.start(3) + scan_input.start(1)
end = match.start(3) + scan_input.end(1)
text = text[:start] + "1'b0" + text[end:]
open(target, "w").write(text)
print(f"cut_chain.py: SI of {match.group(2).strip()} tied low (was {scan_input.group(1)})")
