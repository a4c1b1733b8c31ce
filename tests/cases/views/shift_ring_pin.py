#!/usr/bin/env python3
# ============================================================================
# shift_ring_pin.py
# vqe LEF copy with one ring pin moved a track
# ============================================================================

import argparse
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser()
parser.add_argument("source", help="vqe.lef to copy")
parser.add_argument("target", help="shifted copy to write")
parser.add_argument("--tech-lef", required=True, help="tech LEF that gives the layer pitches")
parser.add_argument("--pin", default="ring_out_data[100]")
args = parser.parse_args()


def fail(text):
    sys.exit(f"shift_ring_pin.py: {text}")


# Routing pitch of each layer
pitches = {}
layer = None
for line in open(args.tech_lef):
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER" and words[-1] != ";":
        layer = words[1]
    elif layer and len(words) >= 2 and words[0] == "PITCH":
        pitches.setdefault(layer, Decimal(words[1]))

text = open(args.source).read()
block = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(args.pin), re.escape(args.pin)),
                  text, re.S | re.M)
if not block:
    fail(f"no pin {args.pin} in {args.source}")

# Ring pins sit on the west and east edges, so every shape of the pin moves
# along y, by the pitch of its own layer.
moved = []
layer = None
lines = block.group(0).split("\n")
for number, line in enumerate(lines):
    found = re.match(r"\s*LAYER (\S+)", line)
    if found:
        layer = found.group(1)
        continue
    found = re.match(r"(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)(\s*;.*)", line)
    if not found:
        continue
    if layer not in pitches:
        fail(f"no pitch for layer {layer} in {args.tech_lef}")
    x0, y0, x1, y1 = (Decimal(value) for value in found.group(2, 3, 4, 5))
    step = pitches[layer]
    lines[number] = f"{found.group(1)}{x0} {y0 + step} {x1} {y1 + step}{found.group(6)}"
    moved.append(f"{layer} y {y0}-{y1} to {y0 + step}-{y1 + step}")
if not moved:
    fail(f"pin {args.pin} has no RECT shape")

text = text[:block.start()] + "\n".join(lines) + text[block.end():]
open(args.target, "w").write(text)
print(f"shift_ring_pin.py: {args.pin} moved one track up, {', '.join(moved)}")
