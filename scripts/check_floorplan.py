# ============================================================================
# check_floorplan.py
# Floorplan, pin, macro, scan chain and test control checks
# ============================================================================
#
# Run inside OpenROAD's Python:
#   openroad -python -exit scripts/check_floorplan.py --floorplan F.odb \
#     --placed P.odb --config flow/config.mk

import argparse
import os
import re
import sys

import odb

PLAN = {
    "utilization": (54.0, 2.0),
    "aspect": (1.5, 0.02),
    "halo_um": 2.0,
    "max_routing_layer": "M7",
    "supply_layer": "M9",
    "chains": 8,
}

SIDES = [
    ("idx_*", "north"), ("ld_*", "north"),
    ("res_*", "south"), ("cfg_*", "south"), ("clk_*", "south"), ("rst_*", "south"),
    ("scan_*", "south"), ("test_mode", "south"),
    ("ring_in_*", "west"), ("ring_out_*", "east"),
]

results = []


def check(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def read_config(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as config:
        for line in config:
            match = pattern.match(line.split("#", 1)[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL database: {path} is missing")
        sys.exit(1)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return db, block


def glob(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
def check_settings(settings):
    target, tolerance = PLAN["utilization"]
    value = settings.get("VQE_UTILIZATION")
    check("utilization setting", value is not None and abs(float(value) - target) <= tolerance,
          f"VQE_UTILIZATION = {value}, plan {target:g} +- {tolerance:g}")

    target, tolerance = PLAN["aspect"]
    value = settings.get("VQE_ASPECT")
    check("aspect setting", value is not None and abs(float(value) - target) <= tolerance,
          f"VQE_ASPECT = {value}, plan {target:g} +- {tolerance:g}")

    value = settings.get("MAX_ROUTING_LAYER")
    check("routing layers", value == PLAN["max_routing_layer"],
          f"MAX_ROUTING_LAYER = {value}, plan {PLAN['max_routing_layer']}")

    value = settings.get("MACRO_ROWS_HALO_X")
    check("row halo setting", value is not None and float(value) >= PLAN["halo_um"],
          f"MACRO_ROWS_HALO_X = {value}, plan {PLAN['halo_um']:g} um")


# ----------------------------------------------------------------------------
# Outline and utilization at the floorplan
# ----------------------------------------------------------------------------
def check_outline(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_ANTENNACELL"):
            continue
        used += master.getWidth() * master.getHeight() / dbu / dbu
    utilization = 100.0 * used / core_area
    target, tolerance = PLAN["utilization"]
    check("utilization", abs(utilization - target) <= tolerance,
          f"{utilization:.2f}% of a {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um core "
          f"(cells, taps and macros {used:.0f} um2), plan {target:g} +- {tolerance:g}")

    aspect = core.dx() / core.dy()
    target, tolerance = PLAN["aspect"]
    check("aspect", abs(aspect - target) <= tolerance,
          f"core width / height {aspect:.4f}, plan {target:g} +- {tolerance:g}")


# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
def pin_face(inst):
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin_box = iterm.getBBox()
        xs.append((pin_box.xMin() + pin_box.xMax()) / 2)
    if not xs:
        return None
    return "east" if sum(xs) / len(xs) > centre else "west"


def check_macros(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    grid = block.getTech().getManufacturingGrid()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    masters = sorted({inst.getMaster().getName() for inst in macros})
    check("macro count", len(macros) == 10, f"{len(macros)} macros of {', '.join(masters)}")

    halo = round(PLAN["halo_um"] * dbu)
    rows = [row.getBBox() for row in block.getRows()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    die_centre = (die.xMin() + die.xMax()) / 2
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        legal = (inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
                 and box.xMin() >= die.xMin() and box.yMin() >= die.yMin()
                 and box.xMax() <= die.xMax() and box.yMax() <= die.yMax()
                 and box.xMin() % grid == 0 and box.yMin() % grid == 0)
        overlaps = [other.getName() for other in macros if other is not inst
                    and other.getBBox().xMin() < box.xMax() and box.xMin() < other.getBBox().xMax()
                    and other.getBBox().yMin() < box.yMax() and box.yMin() < other.getBBox().yMax()]
        check(f"macro legal {name}", legal and not overlaps,
              f"{inst.getPlacementStatus()} at ({box.xMin() / dbu:.3f}, {box.yMin() / dbu:.3f}) um"
              + (f", overlaps {', '.join(overlaps)}" if overlaps else ""))

        face = pin_face(inst)
        wanted = "east" if (box.xMin() + box.xMax()) / 2 < die_centre else "west"
        check(f"macro orientation {name}", face == wanted,
              f"{inst.getOrient()}, pins face {face}, wanted {wanted} (towards the die centre)")

        if face == "east":
            strip = (box.xMax(), box.yMin(), box.xMax() + halo, box.yMax())
        else:
            strip = (box.xMin() - halo, box.yMin(), box.xMin(), box.yMax())
        in_strip = lambda r: r.xMin() < strip[2] and strip[0] < r.xMax() and r.yMin() < strip[3] and strip[1] < r.yMax()
        row_hits = sum(1 for row in rows if in_strip(row))
        cell_hits = [cell.getName() for cell in cells
                     if cell.getPlacementStatus() != "NONE" and in_strip(cell.getBBox())]
        check(f"macro halo {name}", row_hits == 0 and not cell_hits,
              f"{PLAN['halo_um']:g} um on the {face} face: {row_hits} rows, {len(cell_hits)} cells")


# ----------------------------------------------------------------------------
# Pins and supplies
# ----------------------------------------------------------------------------
def edge_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(), "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(), "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def check_pins(block):
    die = block.getDieArea()
    tech = block.getTech()
    top = tech.findLayer(PLAN["max_routing_layer"]).getRoutingLevel()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    band_top = max(box.yMax() for box in macros) if macros else die.yMin()
    for pattern, side in SIDES:
        bterms = [b for b in block.getBTerms() if glob(pattern, b.getName())]
        wrong = []
        for bterm in bterms:
            boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
            if not boxes:
                wrong.append(f"{bterm.getName()} unplaced")
                continue
            box = boxes[0]
            if edge_of(box, die) != side:
                wrong.append(f"{bterm.getName()} on {edge_of(box, die)}")
            elif box.getTechLayer().getRoutingLevel() > top:
                wrong.append(f"{bterm.getName()} on {box.getTechLayer().getName()}")
            elif side in ("west", "east") and box.yMin() < band_top:
                wrong.append(f"{bterm.getName()} below the north band")
        check(f"pins {pattern}", bterms and not wrong,
              f"{len(bterms)} on the {side} edge" + (f", {len(wrong)} wrong: {', '.join(wrong[:4])}" if wrong else ""))

    # Index and load pins stand between the two codebook stacks.
    codebook = [inst.getBBox() for inst in block.getInsts()
                if inst.getMaster().getName() == "fakeram7_128x64"]
    if codebook:
        west = max(box.xMax() for box in codebook if box.xMax() < (die.xMin() + die.xMax()) / 2)
        east = min(box.xMin() for box in codebook if box.xMin() > (die.xMin() + die.xMax()) / 2)
        outside = [b.getName() for b in block.getBTerms()
                   if (glob("idx_*", b.getName()) or glob("ld_*", b.getName()))
                   and not all(west <= box.xMin() and box.xMax() <= east
                               for pin in b.getBPins() for box in pin.getBoxes())]
        check("pins above the gather channel", not outside,
              f"idx_* and ld_* between x = {west / block.getDbUnitsPerMicron():.2f} and "
              f"{east / block.getDbUnitsPerMicron():.2f} um" + (f", outside: {outside[:4]}" if outside else ""))

    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        layers = set()
        if net:
            for bterm in net.getBTerms():
                for pin in bterm.getBPins():
                    layers.update(box.getTechLayer().getName() for box in pin.getBoxes())
        check(f"supply pins {net_name}", layers == {PLAN["supply_layer"]},
              f"pins on {', '.join(sorted(layers)) or 'nothing'}, plan {PLAN['supply_layer']}")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
def driven_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(16):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((i for i in net.getITerms() if i.getIoType() == "OUTPUT"), None)
        if driver is None:
            return None
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def check_chains(block):
    scan_flops = {inst.getName() for inst in block.getInsts()
                  if inst.getMaster().getName().startswith("SDFH")}
    visited = set()
    chains = []
    for index in range(PLAN["chains"]):
        bterm = block.findBTerm(f"scan_in[{index}]")
        net = bterm.getNet() if bterm else None
        flops = []
        end = None
        for _ in range(len(scan_flops) + 8):
            if net is None:
                break
            # The next SI pin or scan_out port, directly or through buffers
            # and delay cells. A QN net may also feed functional buffers, so
            # every buffered branch is searched, not only the last one seen.
            next_net = None
            pending = [net]
            seen = set()
            while pending and next_net is None and end is None:
                here = pending.pop(0)
                if here.getName() in seen:
                    continue
                seen.add(here.getName())
                outputs = [b.getName() for b in here.getBTerms() if b.getIoType() == "OUTPUT"
                           and b.getName().startswith("scan_out")]
                if outputs:
                    end = outputs[0]
                    break
                for load in driven_loads(here):
                    inst = load.getInst()
                    name = load.getMTerm().getName()
                    if inst.getName() in scan_flops and name == "SI":
                        flops.append(inst)
                        next_net = inst.findITerm("QN").getNet()
                        break
                    if inst.getMaster().getName().startswith(("BUF", "HB")) and name == "A":
                        pending.append(inst.findITerm("Y").getNet())
            if end is not None:
                break
            net = next_net
        chains.append((index, flops, end))

    for index, flops, end in chains:
        clocks = {clock_root(flop.findITerm("CLK")) for flop in flops}
        names = [flop.getName() for flop in flops]
        repeated = visited.intersection(names)
        visited.update(names)
        last = names[-1] if names else "none"
        synchronizer = re.search(r"\.stage[12]_q", last) is not None
        check(f"scan chain {index}", end is not None and flops and len(clocks) == 1 and not repeated
              and not synchronizer,
              f"scan_in[{index}] reaches {end or 'no scan_out'} through {len(flops)} flops on "
              f"{', '.join(sorted(str(c) for c in clocks)) or 'no clock'}, last {last}")

    cfg_chains = [index for index, flops, _ in chains
                  if any(clock_root(f.findITerm("CLK")) == "clk_cfg" for f in flops)]
    check("clk_cfg chain", len(cfg_chains) == 1,
          f"clk_cfg flops on chains {cfg_chains or 'none'}")
    missing = scan_flops - visited
    check("every scan flop on a chain", not missing,
          f"{len(visited)} of {len(scan_flops)} scan flops" + (f", missing {sorted(missing)[:3]}" if missing else ""))


# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------
def reached_pins(block, port, through):
    """(instance, master, pin) of every load behind the port, through the cells named"""
    bterm = block.findBTerm(port)
    pending = [bterm.getNet()] if bterm is not None and bterm.getNet() is not None else []
    found, seen = [], set()
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for load in driven_loads(net):
            inst = load.getInst()
            master = inst.getMaster().getName()
            if master.startswith(through) and load.getMTerm().getName() == "A":
                pending.append(inst.findITerm("Y").getNet())
            else:
                found.append((inst.getName(), master, load.getMTerm().getName()))
    return found


def check_test_controls(block):
    se_pins = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()
               if inst.getMaster().getName().startswith(("SDFH", "ICG")) and inst.findITerm("SE") is not None}
    gates = sum(1 for master in se_pins.values() if master.startswith("ICG"))

    loads = reached_pins(block, "scan_en", ("BUF", "HB"))
    on_tree = {name for name, _, pin in loads if pin == "SE"}
    missing = sorted(set(se_pins) - on_tree)
    others = [f"{name}/{pin}" for name, _, pin in loads if pin != "SE"]
    check("scan_en tree", bool(se_pins) and not missing and not others,
          f"{len(on_tree)} of {len(se_pins)} SE pins ({len(se_pins) - gates} scan flops, {gates} clock gates) "
          f"behind buffers" + (f", missing {missing[:3]}" if missing else "") + (f", other loads {others[:3]}" if others else ""))

    # test_mode only selects the synchronizers' reset bypass.
    loads = reached_pins(block, "test_mode", ("BUF", "HB", "INV"))
    enables = [f"{name}/{pin}" for name, _, pin in loads if pin == "SE"]
    check("test_mode loads", bool(loads) and not enables,
          f"{len(loads)} cell inputs" + (f", of which {len(enables)} SE pins: {enables[:3]}" if enables else ", no SE pin"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    check_settings(read_config(args.config))
    _, floorplan = load(args.floorplan)
    check_outline(floorplan)
    _, placed = load(args.placed)
    check_macros(placed)
    check_pins(placed)
    check_chains(placed)
    check_test_controls(placed)

    failed = results.count(False)
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL check_floorplan stopped: {error!r}")
        sys.exit(1)
