#!/bin/bash
# ============================================================================
# scan_shift.sh
# Scan chain trace, shift and capture simulation of the placed netlist
# ============================================================================

set -u
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
VARIANT=${VARIANT:-base}
RESULTS=build/flow/results/asap7/vqe/$VARIANT
REPORTS=build/flow/reports/asap7/vqe/$VARIANT

netlist=""
odb=""
chains_report=""

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --odb)     odb=$2; shift 2 ;;
    --chains)  chains_report=$2; shift 2 ;;
    *)         echo "usage: $0 [--netlist FILE | --odb FILE] [--chains scan_chains.txt]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "FAIL scan_shift: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Without a netlist or database the newest placed database is taken. The
# chains exist from global placement on, because stitch.tcl runs after it.
if [ -z "$netlist" ] && [ -z "$odb" ]; then
  for stage in 3_place 3_5_place_dp 3_4_place_resized 3_3_place_gp; do
    if [ -f "$RESULTS/$stage.odb" ]; then
      odb=$RESULTS/$stage.odb
      break
    fi
  done
  [ -n "$odb" ] || fail "no placed database in $RESULTS"
  if [ -z "$chains_report" ] && [ -f "$REPORTS/scan_chains.txt" ]; then
    chains_report=$REPORTS/scan_chains.txt
  fi
fi

if [ -n "$odb" ]; then
  [ -f "$odb" ] || fail "no database $odb"
  work=build/checks/scan/$(basename "$odb" .odb)
  mkdir -p "$work"
  netlist=$work/vqe.v
  echo "scan_shift: writing $netlist from $odb"
  cat > "$work/write_netlist.tcl" <<EOF
read_db $odb
write_verilog $netlist
EOF
  openroad -no_init -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "openroad could not write the netlist, see $work/write_netlist.log"
else
  [ -f "$netlist" ] || fail "no netlist $netlist"
  work=build/checks/scan/$(basename "$netlist" .v)
  mkdir -p "$work"
fi
[ -s "$netlist" ] || fail "empty netlist $netlist"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit models exist for _R names only, so copies are renamed to _L and
# _SL. Every flop output is given 20 ps of delay. The netlist has no delays,
# and a clock that passes an ICG arrives some delta cycles after the free
# clock, so a gated flop could otherwise capture data launched by the same
# edge.
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=build/checks/scan/cells
mkdir -p "$cells"
for file in asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
            asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
            asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v; do
  [ -f "$kit/$file" ] || fail "no cell models $kit/$file"
done
python3 - "$kit" "$cells" <<'PYTHON' || fail "cell model copies failed"
import re, sys

kit, cells = sys.argv[1:]
files = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
         "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
         "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
delayed = 0
for vt in ("R", "L", "SL"):
    for name in files:
        text = open(f"{kit}/{name}").read()
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
        parts = re.split(r"(?m)^(?=module\s)", text)
        for i, part in enumerate(parts):
            if re.match(r"module\s+(DFF|SDF)", part):
                parts[i], count = re.subn(r"(?m)^(\s*)buf \((QN?), ", r"\1buf #0.02 (\2, ", part)
                delayed += count
        open(f"{cells}/{vt}_{name}", "w").write("".join(parts))
if delayed == 0:
    sys.exit("no flop output found in the sequential models")
PYTHON

# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
echo "scan_shift: tracing $netlist"
python3 - "$netlist" "$cells/R_asap7sc7p5t_"*.v "$work/chains.args" "$work/capture_targets.svh" \
  "${chains_report:-none}" <<'PYTHON'
import re, sys
from collections import defaultdict

netlist_path = sys.argv[1]
model_paths  = sys.argv[2:-3]
args_path    = sys.argv[-3]
capture_path = sys.argv[-2]
report_path  = sys.argv[-1]
GATE_CANDIDATES = 4
FREE_CANDIDATES = 8
CHAINS       = 8
SYNCHRONIZER = re.compile(r"u_(core|cfg)_reset_sync[./]stage[12]_q")

errors = []

# Output pins of every kit cell, under all three Vt names
outputs = {}
for path in model_paths:
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        pins = set()
        for declaration in re.finditer(r"\boutput\s+([^;]+);", match.group(3)):
            pins.update(name.strip() for name in declaration.group(1).split(","))
        for vt in ("R", "L", "SL"):
            outputs[re.sub(r"_R$", "_" + vt, match.group(1))] = pins

# Netlist tokens and statements
text = open(netlist_path).read()
text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
text = re.sub(r"//[^\n]*", " ", text)
tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S", text)

# Single-bit nets of a connection, None for a constant
def references(tokens):
    names, i = [], 0
    while i < len(tokens):
        token = tokens[i]
        if token in ("{", "}", ","):
            i += 1
        elif re.match(r"\d", token):
            names.append(None)
            i += 1
        elif i + 3 < len(tokens) and tokens[i + 1] == "[":
            names.append(f"{token}[{tokens[i + 2]}]")
            i += 4
        else:
            names.append(token)
            i += 1
    return names

statements, current = [], []
for token in tokens:
    if token == ";":
        statements.append(current)
        current = []
    else:
        current.append(token)
if current and current != ["endmodule"]:
    statements.append(current)

ports = {}
instances = {}
aliases = []
in_top = False
for statement in statements:
    if statement and statement[0] == "endmodule":
        statement = statement[1:]
        in_top = False
    if not statement:
        continue
    head = statement[0]
    if head == "module":
        in_top = statement[1] == "vqe"
        continue
    if not in_top:
        continue
    if head in ("input", "output", "inout", "wire"):
        names = statement[1:]
        bits = None
        if names and names[0] == "[":
            high, low = sorted((int(names[1]), int(names[3])), reverse=True)
            bits = range(low, high + 1)
            names = names[5:]
        for name in (n for n in names if n != ","):
            if head == "wire":
                continue
            if bits is None:
                ports[name] = head
            for bit in bits or ():
                ports[f"{name}[{bit}]"] = head
        continue
    if head == "assign":
        equal = statement.index("=")
        left, right = references(statement[1:equal]), references(statement[equal + 1:])
        if len(left) != len(right):
            errors.append(f"unparsed assign: {' '.join(statement)}")
        aliases.extend(zip(left, right))
        continue
    if len(statement) >= 4 and statement[2] == "(" and statement[-1] == ")":
        cell, name = head, statement[1]
        pins, i = {}, 3
        while i < len(statement) - 1:
            if statement[i] == ",":
                i += 1
                continue
            if statement[i] != "." or statement[i + 2] != "(":
                errors.append(f"unparsed connection of {name}")
                break
            pin, depth, j = statement[i + 1], 1, i + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(statement[j], 0)
                j += 1
            pins[pin] = references(statement[i + 3:j - 1])
            i = j
        instances[name] = (cell, pins)
        continue
    errors.append(f"unparsed statement: {' '.join(statement[:8])}")

if not instances:
    errors.append("no instances in module vqe")

# Nets, with assigns merged
parent = {}

def root(net):
    parent.setdefault(net, net)
    while parent[net] != net:
        parent[net] = parent[parent[net]]
        net = parent[net]
    return net

for left, right in aliases:
    if left and right:
        parent[root(left)] = root(right)

drivers = {}
loads = defaultdict(list)
for port, direction in ports.items():
    if direction == "input":
        drivers[root(port)] = ("port", port)
    else:
        loads[root(port)].append(("port", port))
for name, (cell, pins) in instances.items():
    for pin, nets in pins.items():
        if len(nets) != 1 or nets[0] is None:
            continue
        net = root(nets[0])
        if pin in outputs.get(cell, ()):
            drivers[net] = (name, pin)
        else:
            loads[net].append((name, pin))

def kind(cell):
    if re.match(r"(BUF|HB)", cell):
        return "buffer"
    if re.match(r"(INV|CKINV)", cell):
        return "inverter"
    return "other"

def pin_net(name, pin):
    nets = instances[name][1].get(pin, [None])
    return root(nets[0]) if len(nets) == 1 and nets[0] else None

# Chain endpoints behind a net, through buffers and inverters
def endpoints(net):
    found, stack, seen = [], [(net, 0)], set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if name == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, parity))
                continue
            cell = instances[name][0]
            if pin == "SI":
                found.append((name, pin, parity))
            elif kind(cell) != "other" and pin == "A":
                output = pin_net(name, "Y")
                if output:
                    stack.append((output, parity ^ (kind(cell) == "inverter")))
    return found

def plain(name):
    return name[1:] if name.startswith("\\") else name

def clock_root(name):
    net = pin_net(name, "CLK")
    for _ in range(32):
        if net is None or net not in drivers:
            return "undriven"
        source, pin = drivers[net]
        if source == "port":
            return pin
        cell = instances[source][0]
        if cell.startswith("ICG"):
            net = pin_net(source, "CLK")
        elif kind(cell) != "other":
            net = pin_net(source, "A")
        else:
            return f"{cell} {source}"
    return "too deep"

# Chains from scan_in[n]
registers = {name for name, (cell, _) in instances.items() if re.match(r"(DFF|SDF)", cell)}
chained = {}
position = {}
table = []
for chain in range(CHAINS):
    start = root(f"scan_in[{chain}]")
    flops, polarity, net, status = [], 0, start, "broken"
    while True:
        found = endpoints(net)
        where = f"behind register {len(flops)} ({plain(flops[-1])})" if flops else "at scan_in"
        if not found:
            errors.append(f"chain {chain} is broken {where}, which reaches no SI pin or scan_out")
            break
        if len(found) > 1:
            errors.append(f"chain {chain} forks {where} into {len(found)} scan inputs")
            break
        name, pin, parity = found[0]
        polarity ^= parity
        if name == "port":
            if pin != f"scan_out[{chain}]":
                errors.append(f"chain {chain} reaches {pin}")
            else:
                status = "ok"
            break
        if name in chained:
            errors.append(f"chain {chain} reaches {plain(name)}, already on chain {chained[name]}")
            break
        chained[name] = chain
        position[name] = (chain, len(flops), polarity)
        flops.append(name)
        polarity ^= 1
        net = pin_net(name, "QN")
        if net is None:
            errors.append(f"chain {chain}: {plain(name)} has no QN net")
            break
    clocks = sorted({clock_root(name) for name in flops})
    if len(clocks) > 1:
        errors.append(f"chain {chain} mixes clocks {', '.join(clocks)}")
    elif clocks and clocks[0] not in ("clk_core", "clk_cfg"):
        errors.append(f"chain {chain} is clocked from {clocks[0]}")
    table.append((chain, len(flops), "/".join(clocks) or "-", "inverting" if polarity else "direct",
                  status, plain(flops[0]) if flops else "-", plain(flops[-1]) if flops else "-"))

# Registers left off the chains
synchronizers = sorted(name for name in registers if SYNCHRONIZER.search(name))
for name in synchronizers:
    if name in chained:
        errors.append(f"synchronizer register {plain(name)} is on chain {chained[name]}")
if len(synchronizers) != 4:
    errors.append(f"{len(synchronizers)} synchronizer registers found, 4 expected")
loose = sorted(registers - set(chained) - set(synchronizers))
if loose:
    errors.append(f"registers on no chain: {len(loose)}, first {', '.join(plain(name) for name in loose[:5])}")

# Lengths against the flow's stitch report
if report_path != "none":
    reported = {}
    for line in open(report_path):
        fields = line.split()
        if len(fields) == 4 and fields[0].isdigit():
            reported[int(fields[0])] = int(fields[1])
        elif fields:
            errors.append(f"unparsed line in {report_path}: {line.strip()}")
    for chain, length, *_ in table:
        if reported.get(chain) != length:
            errors.append(f"chain {chain} has {length} registers, the stitch report gives {reported.get(chain)}")

# Table
print(f"{'chain':>5}  {'length':>6}  {'clock':<8}  {'polarity':<9}  {'end':<6}  first / last register")
for chain, length, clock, polarity, status, first, last in table:
    print(f"{chain:>5}  {length:>6}  {clock:<8}  {polarity:<9}  {status:<6}  {first} / {last}")
print(f"registers: {len(registers)}, on chains {len(chained)}, synchronizers {len(synchronizers)}, "
      f"stitch report {'not given' if report_path == 'none' else report_path}")

with open(args_path, "w") as out:
    for chain, length, clock, polarity, *_ in table:
        out.write(f"+length{chain}={length} +invert{chain}={int(polarity == 'inverting')} "
                  f"+cfg{chain}={int(clock == 'clk_cfg')}\n")

# ----------------------------------------------------------------------------
# Capture targets
# ----------------------------------------------------------------------------
# The capture cycle needs clock gates whose enable can be set to 0 from the
# chains, with the registers behind them, and free registers. A gate
# qualifies when one chained register drives its ENA pin through buffers and
# inverters alone, so that register's content decides the enable. Gates with
# the most registers come first, and free registers go by name, so the
# choice depends on the netlist alone.
def nearest_gate(name):
    net = pin_net(name, "CLK")
    for _ in range(32):
        if net is None or net not in drivers:
            return None
        source, pin = drivers[net]
        if source == "port":
            return ""
        cell = instances[source][0]
        if cell.startswith("ICG"):
            return source
        if kind(cell) == "other":
            return None
        net = pin_net(source, "A")
    return None

def enable_register(gate):
    net, parity = pin_net(gate, "ENA"), 0
    for _ in range(16):
        if net is None or net not in drivers:
            return None
        source, pin = drivers[net]
        if source == "port":
            return None
        cell = instances[source][0]
        if kind(cell) != "other":
            parity ^= kind(cell) == "inverter"
            net = pin_net(source, "A")
        elif source in position and pin == "QN":
            return source, parity
        else:
            return None
    return None

# The input port or cell behind a pin, through buffers and inverters
def input_behind(name, pin):
    if instances[name][1].get(pin) == [None]:
        return "a constant"
    net = pin_net(name, pin)
    for _ in range(32):
        if net is None or net not in drivers:
            return "nothing"
        source, output = drivers[net]
        if source == "port":
            return output
        cell = instances[source][0]
        if kind(cell) == "other":
            return f"{cell} {plain(source)}"
        net = pin_net(source, "A")
    return "too deep"

behind = defaultdict(list)
for name in position:
    behind[nearest_gate(name)].append(name)

gates = []
for gate in sorted(name for name, (cell, _) in instances.items() if cell.startswith("ICG")):
    source = enable_register(gate)
    members = sorted(behind.get(gate, []))
    if source and clock_root(gate) == "clk_core" and len(members) >= 2 and source[0] not in members:
        gates.append((gate, source, members))
gates.sort(key=lambda item: (-len(item[2]), item[0]))
gates = gates[:GATE_CANDIDATES]

# A register whose D depends on its own output within a few cells (a hold
# mux, say) may never take a D unlike its content, so those are left out.
def holds_itself(name, depth=3):
    own = pin_net(name, "QN")
    frontier, seen = [pin_net(name, "D")], set()
    for _ in range(depth + 1):
        following = []
        for net in frontier:
            if net is None or net in seen:
                continue
            if net == own:
                return True
            seen.add(net)
            driver = drivers.get(net)
            if not driver or driver[0] == "port" or driver[0] in position:
                continue
            cell, pins = instances[driver[0]]
            following += [root(nets[0]) for pin, nets in pins.items()
                          if pin not in outputs.get(cell, ()) and len(nets) == 1 and nets[0]]
        frontier = following
    return False

controls = {source[0] for _, source, _ in gates}
free = []
for name in sorted(behind.get("", [])):
    data = pin_net(name, "D")
    driver = drivers.get(data)
    if (clock_root(name) == "clk_core" and name not in controls and driver and driver[0] != "port"
            and kind(instances[driver[0]][0]) == "other" and not instances[driver[0]][0].startswith("TIE")
            and not holds_itself(name)):
        free.append(name)
free = free[:FREE_CANDIDATES]

if not gates:
    errors.append("no clock gate has an enable driven by one chained register")
if not free:
    errors.append("no free clk_core register with logic on its D pin")

# Targets: kind 0 free, 1 behind a gate, 2 the gate's enable register. The
# value is what the register holds before capture. The enable register's
# value closes its gate, and the testbench sets the others from their D.
targets = [(name, 0, -1, 0) for name in free]
for index, (gate, (source, parity), members) in enumerate(gates):
    targets.append((source, 2, index, 1 ^ parity))
    targets.extend((name, 1, index, 0) for name in members)
    print(f"capture gate {plain(gate)}: {len(members)} registers, ENA from {plain(source)}"
          f"{' inverted' if parity else ''}, SE from {input_behind(gate, 'SE')}")

def reference(name, pin):
    return f"dut.{name} .{pin}"

with open(capture_path, "w") as out:
    out.write(f"// Capture targets of {netlist_path}, written by scripts/scan_shift.sh\n")
    out.write(f"localparam int CAPTURE_TARGETS = {max(len(targets), 1)};\n")
    out.write(f"localparam int CAPTURE_GATES   = {max(len(gates), 1)};\n")
    out.write("wire [CAPTURE_TARGETS-1:0] capture_d;\n")
    out.write("wire [CAPTURE_TARGETS-1:0] capture_qn;\n")
    out.write("wire [CAPTURE_GATES-1:0]   capture_enable;\n")
    for index, (name, *_) in enumerate(targets):
        out.write(f"assign capture_d[{index}]  = {reference(name, 'D')};\n")
        out.write(f"assign capture_qn[{index}] = {reference(name, 'QN')};\n")
    for index, (gate, *_) in enumerate(gates):
        out.write(f"assign capture_enable[{index}] = {reference(gate, 'ENA')};\n")
    out.write("task automatic capture_describe();\n")
    out.write(f"  capture_count = {len(targets)};\n  gate_count = {len(gates)};\n")
    for index, (name, what, gate, value) in enumerate(targets):
        chain, offset, parity = position[name]
        out.write(f"  target_kind[{index}] = {what}; target_gate[{index}] = {gate}; "
                  f"target_chain[{index}] = {chain}; target_index[{index}] = {offset}; "
                  f"target_parity[{index}] = {parity}; target_value[{index}] = {value};\n")
    out.write("endtask\n")
    out.write("function automatic string target_name(int target);\n  case (target)\n")
    for index, (name, *_) in enumerate(targets):
        out.write(f'    {index}: return "{plain(name)}";\n')
    out.write('    default: return "?";\n  endcase\nendfunction\n')
    out.write("function automatic string gate_name(int gate);\n  case (gate)\n")
    for index, (gate, *_) in enumerate(gates):
        out.write(f'    {index}: return "{plain(gate)}";\n')
    out.write('    default: return "?";\n  endcase\nendfunction\n')
print(f"capture targets: {len(gates)} clock gates with {sum(len(m) for *_, m in gates)} registers, "
      f"free registers {', '.join(plain(name) for name in free)}")

for error in errors[:40]:
    print(f"ERROR {error}")
if len(errors) > 40:
    print(f"ERROR ... {len(errors) - 40} more")
sys.exit(1 if errors else 0)
PYTHON
[ $? -eq 0 ] || fail "chain trace found errors"

# ----------------------------------------------------------------------------
# Shift simulation
# ----------------------------------------------------------------------------
echo "scan_shift: compiling the shift and capture simulation"
if ! iverilog -g2012 -o "$work/scan.vvp" -s vqe_scan_tb -I "$work" \
       tests/scan/vqe_scan_tb.sv "$netlist" tb/models/*.sv "$cells"/*.v \
       > "$work/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$work/compile.log" | tail -20
  fail "compile errors, see $work/compile.log"
fi

echo "scan_shift: shifting, one capture cycle, shifting out"
timeout "${SCAN_TIMEOUT:-3600}" vvp -n "$work/scan.vvp" $(cat "$work/chains.args") > "$work/run.log" 2>&1
status=$?
grep -E '^(ERROR|CHAIN|CAPTURE|PASS|FAIL)' "$work/run.log"

[ $status -eq 124 ] && fail "simulation timed out, see $work/run.log"
grep -q '^FAIL scan_capture' "$work/run.log" && fail "capture cycle failed, see $work/run.log"
[ $status -eq 0 ]   || fail "simulation exit status $status, see $work/run.log"
grep -q '^PASS scan_shift' "$work/run.log" || fail "no shift verdict in $work/run.log"
grep -q '^PASS scan_capture' "$work/run.log" || fail "no capture verdict in $work/run.log"
