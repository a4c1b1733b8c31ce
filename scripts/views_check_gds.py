#!/usr/bin/env python3
# ============================================================================
# views_check_gds.py
# GDS outline and pins against the vqe LEF
# ============================================================================

import argparse
import os
import re
import sys

import klayout.db as kdb

flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--tech", default=f"{flow}/platforms/asap7/KLayout/asap7.lyt",
                    help="KLayout technology that holds the kit's LEF/DEF layer map")
parser.add_argument("--report", required=True)
args = parser.parse_args()

lines = []
failures = []


def note(text):
    lines.append(text)
    print(text)


def problem(reason, details=()):
    failures.append(reason)
    note(f"FAIL: {reason}")
    for detail in details:
        note(f"  {detail}")


def finish():
    if failures:
        verdict = "VIEWS GDS CHECK FAIL: " + "; ".join(failures)
    else:
        verdict = "VIEWS GDS CHECK PASS"
    note("")
    note(verdict)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    sys.exit(1 if failures else 0)


def give_up(reason):
    problem(reason)
    finish()


# An exception still ends the report with a verdict
def stopped(kind, value, trace):
    problem(f"check stopped: {kind.__name__}: {value}")
    finish()


sys.excepthook = stopped


note("views GDS check")
note(f"  GDS        {args.gds}")
note(f"  LEF        {args.lef}")
note(f"  layer map  {args.tech}")
for path in (args.gds, args.lef, args.tech):
    if not os.path.isfile(path):
        give_up(f"missing file {path}")

# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------
# The LEF/DEF reader options of the kit's technology name the GDS layer of
# each LEF layer (M4 : 40/0), its pins (M4.PIN) and labels (M4.LABEL).
tech_text = open(args.tech).read()
found = re.search(r"<lefdef>.*?<layer-map>layer_map\((.*?)\)</layer-map>", tech_text, re.S)
if not found:
    give_up(f"no LEF/DEF layer map in {args.tech}")
layer_map = {}
for name, layer, datatype in re.findall(r"'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'", found.group(1)):
    layer_map[name] = (int(layer), int(datatype))
if not layer_map:
    give_up(f"layer map of {args.tech} does not parse")

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
macro = None
size = None
origin = (0.0, 0.0)
foreign = None
pins = {}
pin = None
in_port = False
layer = None
for number, raw in enumerate(open(args.lef), 1):
    words = raw.replace(";", " ; ").split()
    if not words:
        continue
    keyword = words[0]
    if keyword == "MACRO":
        if macro:
            give_up(f"{args.lef} holds more than one macro")
        macro = words[1]
    elif macro and keyword == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif macro and keyword == "ORIGIN":
        origin = (float(words[1]), float(words[2]))
    elif macro and keyword == "FOREIGN":
        foreign = words[1:-1]
    elif macro and keyword == "PIN" and pin is None:
        pin = words[1]
        pins[pin] = []
    elif pin and keyword == "END" and words[1:2] == [pin]:
        pin = None
    elif pin and keyword == "PORT":
        in_port = True
    elif pin and in_port and keyword == "END":
        in_port = False
    elif pin and in_port and keyword == "LAYER":
        layer = words[1]
    elif pin and in_port and keyword == "RECT":
        values = [word for word in words[1:-1] if word != "MASK"]
        if words[1] == "MASK":
            values = values[1:]
        pins[pin].append((layer, tuple(float(value) for value in values)))
    elif pin and in_port and keyword in ("POLYGON", "VIA", "PATH"):
        problem(f"{keyword} in pin {pin} at line {number} is not handled")

if not macro or not size:
    give_up(f"no MACRO with SIZE in {args.lef}")
if origin != (0.0, 0.0) or (foreign and [float(value) for value in foreign[1:3]] not in ([], [0.0, 0.0])):
    give_up(f"ORIGIN {origin} or FOREIGN {' '.join(foreign or [])} not at 0 0 is not handled")
shape_count = sum(len(shapes) for shapes in pins.values())
note("")
note(f"LEF: macro {macro}, SIZE {size[0]:g} BY {size[1]:g}, {len(pins)} pins with {shape_count} shapes")

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
layout = kdb.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    give_up(f"GDS has {len(tops)} top cells: {' '.join(cell.name for cell in tops)}")
top = tops[0]
if top.name != macro:
    problem(f"GDS top cell is {top.name}, the LEF macro is {macro}")
dbu = layout.dbu
note(f"GDS: top cell {top.name}, database unit {dbu:g} um")


def to_dbu(value):
    steps = value / dbu
    if abs(steps - round(steps)) > 1e-6:
        problem(f"LEF value {value} is off the GDS grid of {dbu:g} um")
    return int(round(steps))


def gds_layer(name):
    if name not in layer_map:
        return None
    return layout.find_layer(*layer_map[name])


def top_boxes(name):
    """Rectangles of one mapped layer in the top cell itself"""
    index = gds_layer(name)
    boxes = set()
    if index is None:
        return boxes
    for shape in top.shapes(index).each():
        if shape.is_text():
            continue
        polygon = shape.polygon
        if polygon is not None and polygon.is_box():
            box = polygon.bbox()
            boxes.add((box.left, box.bottom, box.right, box.top))
    return boxes


def top_labels(name):
    index = gds_layer(name)
    labels = []
    if index is None:
        return labels
    for shape in top.shapes(index).each():
        if shape.is_text():
            labels.append((shape.text_string, shape.text_pos.x, shape.text_pos.y))
    return labels


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
outline = (0, 0, to_dbu(size[0]), to_dbu(size[1]))
box = top.bbox()
bounding = (box.left, box.bottom, box.right, box.top)
note("")
note(f"outline: LEF SIZE as GDS box {outline}, top cell bounding box {bounding}")
if bounding != outline:
    problem(f"top cell bounding box {bounding} differs from the LEF SIZE {outline}")

# The kit's map names BOUNDARY and DIEAREA. Only shapes of the top cell
# itself count, since every standard cell carries its own BOUNDARY.
for name in ("BOUNDARY", "DIEAREA"):
    index = gds_layer(name)
    if index is None or top.shapes(index).is_empty():
        note(f"  {name} {layer_map.get(name)}: no shape in the top cell")
        continue
    region = kdb.Region(top.shapes(index))
    box = region.bbox()
    extent = (box.left, box.bottom, box.right, box.top)
    note(f"  {name} {layer_map[name]}: {region.count()} shapes, extent {extent}")
    if extent != outline:
        problem(f"{name} extent {extent} differs from the LEF SIZE {outline}")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every LEF pin shape needs an equal rectangle on the pin or the drawing
# layer of its metal, and every pin its name as a label (label or pin
# layer) inside one of its shapes.
lef_layers = sorted({layer for shapes in pins.values() for layer, _ in shapes})
for layer in lef_layers:
    for name in (layer, f"{layer}.PIN", f"{layer}.LABEL"):
        if name not in layer_map:
            problem(f"layer map has no {name}")

pin_boxes = {layer: top_boxes(f"{layer}.PIN") for layer in lef_layers}
drawn_boxes = {layer: top_boxes(layer) for layer in lef_layers}
labels = {layer: top_labels(f"{layer}.LABEL") + top_labels(f"{layer}.PIN") for layer in lef_layers}

on_pin_layer = 0
on_drawing_only = 0
missing_shapes = []
missing_labels = []
lef_boxes = {layer: set() for layer in lef_layers}
for name, shapes in sorted(pins.items()):
    labelled = False
    for layer, rect in shapes:
        box = tuple(to_dbu(value) for value in rect)
        lef_boxes[layer].add(box)
        if box in pin_boxes[layer]:
            on_pin_layer += 1
        elif box in drawn_boxes[layer]:
            on_drawing_only += 1
        else:
            missing_shapes.append(f"{name} {layer} {' '.join(f'{value:g}' for value in rect)}")
        x0, y0, x1, y1 = box
        if any(text == name and x0 <= x <= x1 and y0 <= y <= y1 for text, x, y in labels[layer]):
            labelled = True
    if shapes and not labelled:
        missing_labels.append(name)
    if not shapes:
        missing_shapes.append(f"{name} has no RECT in the LEF")

note("")
note(f"pins: {on_pin_layer} LEF shapes found on the pin layer, {on_drawing_only} on the drawing layer only")
if missing_shapes:
    problem(f"{len(missing_shapes)} LEF pin shapes without an equal GDS shape", missing_shapes)
if missing_labels:
    problem(f"{len(missing_labels)} pins without their label in the GDS", missing_labels)

# Pin shapes and labels of the GDS that the LEF does not have
extra_shapes = []
for layer in lef_layers:
    for box in sorted(pin_boxes[layer] - lef_boxes[layer]):
        extra_shapes.append(f"{layer}.PIN {' '.join(f'{value * dbu:g}' for value in box)}")
if extra_shapes:
    problem(f"{len(extra_shapes)} GDS pin shapes not in the LEF", extra_shapes)
extra_labels = sorted({text for layer in lef_layers for text, _, _ in labels[layer]} - set(pins))
if extra_labels:
    problem(f"{len(extra_labels)} GDS labels that name no LEF pin", extra_labels)
if not (missing_shapes or missing_labels or extra_shapes or extra_labels):
    note(f"  every pin shape has its GDS shape and every pin its label, on {' '.join(lef_layers)}")

finish()
