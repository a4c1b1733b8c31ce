#!/bin/bash
# ============================================================================
# reset_xcheck.sh
# Four-state power-up and reset simulation of vqe
# ============================================================================

set -u
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
RTL_DIR=rtl

while [ $# -gt 0 ]; do
  case $1 in
    --rtl) RTL_DIR=${2%/}; shift 2 ;;
    *)     echo "usage: $0 [--rtl DIR]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "FAIL reset_xcheck: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The clock gate wrapper instantiates the kit's ICG cell, whose model is in
# the sequential cell file.
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cell_models" ] || fail "no cell models at $cell_models"
[ -d "$RTL_DIR" ]     || fail "no RTL folder $RTL_DIR"

rtl_files=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$RTL_DIR") || fail "design.json unreadable"
for file in $rtl_files; do
  [ -f "$file" ] || fail "missing $file"
done

work=build/checks/xcheck/$(echo "$RTL_DIR" | tr '/' '_')
rm -rf "$work"
mkdir -p "$work/rtl"

# ----------------------------------------------------------------------------
# Staged RTL copy
# ----------------------------------------------------------------------------
# Icarus 13 stops treating a genvar as constant in an instance whose port
# expression compares it, such as .activations((lane < 2) ? ...). The copy
# moves each such comparison into a localparam of the loop body, which
# leaves the logic unchanged.
staged=""
for file in $rtl_files; do
  cp "$file" "$work/rtl/"
  staged="$staged $work/rtl/$(basename "$file")"
done
python3 - $staged <<'PYTHON' || fail "RTL staging failed"
import re, sys

for path in sys.argv[1:]:
    text = open(path).read()
    genvars = set(re.findall(r"for\s*\(\s*genvar\s+(\w+)", text))
    pattern = re.compile(r"(\.\w+\s*\(\s*)\(\s*(\w+)\s*(<=|>=|<|>|==|!=)\s*(\w+)\s*\)\s*\?")
    names = {"<": "below", "<=": "upto", ">": "above", ">=": "from", "==": "is", "!=": "not"}
    count = 0
    while True:
        match = next((m for m in pattern.finditer(text) if m.group(2) in genvars), None)
        if match is None:
            break
        genvar, operator, bound = match.group(2), match.group(3), match.group(4)
        name = f"{genvar}_{names[operator]}_{bound}"
        loop = list(re.finditer(r"for\s*\(\s*genvar\s+" + genvar + r"\b[^;]*;[^;]*;[^)]*\)\s*begin(\s*:\s*\w+)?[^\n]*\n",
                                text[:match.start()]))[-1]
        declaration = f"    localparam bit {name} = {genvar} {operator} {bound};\n"
        text = (text[:match.start()] + match.group(1) + name + " ?" + text[match.end():])
        if declaration not in text:
            text = text[:loop.end()] + declaration + text[loop.end():]
        count += 1
    if count:
        open(path, "w").write(text)
        print(f"reset_xcheck: {path}: {count} genvar comparison moved to a localparam")
PYTHON

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
echo "reset_xcheck: RTL from $RTL_DIR, output in $work"
if ! iverilog -g2012 -o "$work/xcheck.vvp" -s vqe_xcheck_tb \
       tests/xcheck/vqe_xcheck_tb.sv $staged tb/models/*.sv "$cell_models" \
       > "$work/compile.log" 2>&1; then
  grep -v "sorry:" "$work/compile.log" | tail -20
  fail "compile errors, see $work/compile.log"
fi

timeout 600 vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1
status=$?
grep -E '^(ERROR|PASS|FAIL)' "$work/run.log"

if [ $status -ne 0 ]; then
  fail "simulation exit status $status, see $work/run.log"
fi
grep -q '^PASS reset_xcheck' "$work/run.log" || fail "no verdict in $work/run.log"
