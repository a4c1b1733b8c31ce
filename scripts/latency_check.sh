#!/bin/bash
# ============================================================================
# latency_check.sh
# Index issue latency and ring latency simulation
# ============================================================================

set -u
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
JOBS=${JOBS:-4}
RTL_DIR=rtl
patch_file=""
plusargs=()

while [ $# -gt 0 ]; do
  case $1 in
    --rtl)           RTL_DIR=${2%/}; shift 2 ;;
    --patch)         patch_file=$2; shift 2 ;;
    --index-latency) plusargs+=("+index_latency=$2"); shift 2 ;;
    --ring-latency)  plusargs+=("+ring_latency=$2"); shift 2 ;;
    --seed)          plusargs+=("+seed=$2"); shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--patch FILE] [--index-latency N] [--ring-latency N] [--seed N]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "FAIL latency_check: $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=tests/latency/vqe_latency_tb.sv
command -v verilator > /dev/null || fail "verilator not found"
[ -f "$cell_models" ] || fail "no cell models at $cell_models"
[ -f "$bench" ]       || fail "no testbench $bench"
[ -d "$RTL_DIR" ]     || fail "no RTL folder $RTL_DIR"

# A patch is applied to a copy of the RTL folder, never to the folder itself
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch $patch_file"
  patched=build/checks2/latency/patched
  rm -rf "$patched"
  mkdir -p "$patched"
  cp -r "$RTL_DIR" "$patched/rtl"
  patch -s -d "$patched" -p1 < "$patch_file" || fail "patch $patch_file does not apply"
  RTL_DIR=$patched/rtl
fi

rtl_files=$(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + name[len("rtl"):] if name.startswith("rtl/") else name)
' "$RTL_DIR") || fail "design.json unreadable"
for file in $rtl_files; do
  [ -f "$file" ] || fail "missing $file"
done

work=build/checks2/latency/$([ -n "$patch_file" ] && echo patched_sim || echo "$RTL_DIR" | tr '/' '_')
rm -rf "$work"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# The kit's cell file is not lint clean, and only its ICG cell is used.
cat > "$work/cells.vlt" <<EOF
\`verilator_config
lint_off -file "$cell_models"
lint_off -rule SPECIFYIGN -file "$cell_models"
EOF

verilator --binary --timing -j "$JOBS" --timescale 1ns/1ps \
  --top-module vqe_latency_tb -Mdir "$work/obj" -o vqe_latency_tb \
  "$work/cells.vlt" "$cell_models" tb/models/*.sv $rtl_files "$bench" \
  > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "build failed, see $work/build.log"; }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
echo "${plusargs[*]:-}" > "$work/plusargs"
timeout 120 "$work/obj/vqe_latency_tb" "${plusargs[@]}" > "$work/run.log" 2>&1
status=$?
cat "$work/run.log"

[ $status -eq 0 ] || fail "simulation exited with $status"
grep -q "LATENCY FAIL" "$work/run.log" && fail "latency not met"
[ "$(grep '^LATENCY' "$work/run.log" | tail -n 1)" = "LATENCY PASS" ] || fail "no LATENCY PASS line"
echo "PASS latency_check"
