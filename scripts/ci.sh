#!/usr/bin/env bash
# Runs every check of a landing and prints one line a check and a total.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf '%-16s PASS %5d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf '%-16s FAIL %5d s (build/ci/%s.log)\n' "$name" $((SECONDS - start)) "$name"
    tail -25 "$log"
  fi
}

# FUNCTION
step model python3 model/test_model.py
step floorplan_case make test-check-floorplan
step slack_case make test-check-slack
step sdc_case make test-check-sdc-exceptions
step short_gaps_case make test-check-short-gaps
step signoff_rtl make signoff-rtl

# IMPLEMENTATION
step place make place
step floorplan make check-floorplan
step slack make check-slack
step exceptions make check-sdc-exceptions
step early make early
ECO=build/flow/results/asap7/havelock_tdr/eco
step route make eco
step slack_cts make check-slack-cts
step routed python3 scripts/check_routed.py --figures build/flow/reports/asap7/havelock_tdr/eco/6_final_figures.rpt \
  --drc build/flow/reports/asap7/havelock_tdr/eco/6_0_eco_drc.rpt --grt-logs build/flow/logs/asap7/havelock_tdr/base
step floorplan_routed make check-floorplan-routed
step short_gaps python3 scripts/check_short_gaps.py --gds $ECO/6_final.gds
step scan make check-scan CHECK_DEF=$ECO/6_final.def
step equiv make equiv NETLIST=$PWD/$ECO/6_final.v

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
