# deliberate test bug: ties every clock gate's test enable high in a copy of a netlist, so that no gate closes in capture
# ============================================================================
# open_gates.py
# Clock gates held open in a netlist copy
# ============================================================================

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

instance = re.compile(r"(ICG\w+\s+(\\\S+\s|\w+)\s*\()(.*?)(\);)", re.S)
pieces = []
last = 0
count = 0
for match in instance.finditer(text):
    test_enable = re.search(r"\.SE\(\s*([^()]*?)\s*\)", match.group(3))
    if not test_enable:
        continue
    start = match.start(3) + test_enable.start(1)
    pieces.append(text[last:start])
    pieces.append("1'b1")
    last = match.start(3) + test_enable.end(1)
    count += 1
if not count:
    sys.exit("open_gates.py: no clock gate with an SE connection")
pieces.append(text[last:])
open(target, "w").write("".join(pieces))
print(f"open_gates.py: SE of {count} clock gates tied high")
