#!/bin/bash
# ============================================================================
# ci_flow.sh
# Flow through placement with its constraint and floorplan checks
# ============================================================================

set -u
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
VARIANT=${VARIANT:-base}
RESULTS=build/flow/results/asap7/vqe/$VARIANT
LOGS=build/flow/logs/asap7/vqe/$VARIANT
REPORTS=build/flow/reports/asap7/vqe/$VARIANT

mkdir -p build/flow

passed=0
failed=0

verdict() {
  if [ "$2" = pass ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1${3:+: $3}"
    failed=$((failed + 1))
  fi
}

finish() {
  echo "ci_flow: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------
if [ "${1:-}" != --checks-only ]; then
  if make place VARIANT="$VARIANT" > build/flow/ci_place.log 2>&1; then
    verdict "flow through placement" pass
  else
    tail -20 build/flow/ci_place.log
    verdict "flow through placement" fail "see build/flow/ci_place.log"
    finish
  fi
fi

# ----------------------------------------------------------------------------
# Tool logs
# ----------------------------------------------------------------------------
stage_logs="2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn
            3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_5_place_dp"
for stage in $stage_logs; do
  log=$LOGS/$stage.log
  if [ ! -s "$log" ]; then
    verdict "log $stage" fail "missing"
  elif grep -q -E '^\[ERROR|^Error' "$log"; then
    verdict "log $stage" fail "$(grep -m1 -E '^\[ERROR|^Error' "$log")"
  else
    verdict "log $stage" pass
  fi
done

# The kit's SS and FF libraries differ in a few arcs (STA-1111), which is
# the only 'not found' that may appear.
unmatched=$(grep -h -i 'not found' $LOGS/2_1_floorplan.log $LOGS/3_3_place_gp.log 2>/dev/null \
              | grep -v 'STA-1111' | head -3)
if [ -n "$unmatched" ]; then
  verdict "constraints in the flow" fail "$unmatched"
else
  verdict "constraints in the flow" pass
fi

# ----------------------------------------------------------------------------
# Queries on the placed database
# ----------------------------------------------------------------------------
checks_log=build/flow/ci_flow_checks.log
make --no-print-directory -j1 -C "$FLOW_HOME" -f "$FLOW_HOME/Makefile" \
  DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$PWD/build/flow" FLOW_VARIANT="$VARIANT" \
  RUN_SCRIPT="$PWD/scripts/flow_checks.tcl" RUN_LOG_NAME_STEM=flow_checks \
  CHECK_ODB="$PWD/$RESULTS/3_place.odb" CHECK_REPORT="$PWD/$REPORTS/flow_checks.rpt" \
  run > "$checks_log" 2>&1

sdc_warnings=$(sed -n '/CHECK sdc_begin/,/CHECK sdc_end/p' "$checks_log" | grep -i -E 'warning|error' \
                 | grep -v STA-1111 | head -3)
if ! grep -q 'CHECK sdc_end' "$checks_log"; then
  verdict "SDC read" fail "session stopped, see $checks_log"
elif [ -n "$sdc_warnings" ]; then
  verdict "SDC read" fail "$sdc_warnings"
else
  verdict "SDC read" pass
fi

if grep -q 'CHECK check_setup clean' "$checks_log"; then
  verdict "unconstrained endpoints" pass
else
  verdict "unconstrained endpoints" fail "$(head -3 "$PWD/$REPORTS/flow_checks.rpt.setup" 2>/dev/null || echo 'no report')"
fi

for net in VDD VSS; do
  if grep -q "CHECK supply $net checked" "$checks_log"; then
    verdict "supply $net" pass
  else
    verdict "supply $net" fail "$(grep -m1 "CHECK supply $net" "$checks_log" || echo 'no result')"
  fi
done

if grep -q 'CHECK placement legal' "$checks_log"; then
  verdict "legal placement and macros" pass
else
  verdict "legal placement and macros" fail "$(grep -m1 'CHECK placement' "$checks_log" || echo 'no result')"
fi

slvt=$(sed -n 's/^CHECK slvt \([0-9.]*\) percent.*/\1/p' "$checks_log")
if [ -n "$slvt" ] && awk -v share="$slvt" 'BEGIN { exit !(share <= 28.0) }'; then
  verdict "SLVT share $slvt%" pass
else
  verdict "SLVT share" fail "${slvt:-no figure} (limit 28%)"
fi

# ----------------------------------------------------------------------------
# Early sign-off and floorplan
# ----------------------------------------------------------------------------
if signoff run signoff/vqe.toml --early "$RESULTS/3_place.odb" > build/flow/ci_early.log 2>&1; then
  verdict "signoff early" pass
else
  tail -15 build/flow/ci_early.log
  verdict "signoff early" fail "see build/flow/ci_early.log"
fi

if openroad -python -exit scripts/check_floorplan.py --floorplan "$RESULTS/2_floorplan.odb" \
     --placed "$RESULTS/3_place.odb" --config flow/config.mk > build/flow/ci_floorplan.log 2>&1; then
  verdict "floorplan check" pass
else
  grep '^FAIL' build/flow/ci_floorplan.log | head -10
  verdict "floorplan check" fail "see build/flow/ci_floorplan.log"
fi

# The same check must reject a configuration off the plan.
if openroad -python -exit scripts/check_floorplan.py --floorplan "$RESULTS/2_floorplan.odb" \
     --placed "$RESULTS/3_place.odb" --config tests/cases/floorplan_bad/config.mk \
     > build/flow/ci_floorplan_bad.log 2>&1; then
  verdict "floorplan check rejects tests/cases/floorplan_bad" fail "it passed"
elif grep -q '^FAIL utilization setting' build/flow/ci_floorplan_bad.log; then
  verdict "floorplan check rejects tests/cases/floorplan_bad" pass
else
  verdict "floorplan check rejects tests/cases/floorplan_bad" fail "failed for another reason"
fi

finish
