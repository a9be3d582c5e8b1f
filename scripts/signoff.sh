#!/usr/bin/env bash
# Rebuilds the layout from the sources to the GDS, ECO included, writes and
# checks the hand-off views, then runs the whole sign-off and the project's
# own checks on the ECO'd layout. One line a step goes to
# build/checks/signoff.txt; each step's log lies beside it. Every step runs
# even after a failure, so that one pass shows every miss.
set -uo pipefail
cd "$(dirname "$0")/.."
CHECKS=build/checks
mkdir -p "$CHECKS"
SUMMARY=$CHECKS/signoff.txt
: > "$SUMMARY"

WORK=$PWD/build/flow
PLACED=$WORK/results/asap7/havelock_tdr/base/3_place.def
ROUTED=$WORK/results/asap7/havelock_tdr/eco/6_final.def
ECO_REPORTS=$WORK/reports/asap7/havelock_tdr/eco
SIGNOFF_OUT=build/signoff/havelock_tdr
JOBS=${SIGNOFF_JOBS:-4}

passed=0
failed=0

step() {
  local name=$1
  shift
  local log=$CHECKS/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    printf '%-16s PASS %6d s\n' "$name" $((SECONDS - start)) | tee -a "$SUMMARY"
  else
    failed=$((failed + 1))
    printf '%-16s FAIL %6d s (%s)\n' "$name" $((SECONDS - start)) "$log" | tee -a "$SUMMARY"
    tail -15 "$log"
  fi
}

# The landings that the committed IR sources model must be the ones that the
# routed layout gives.
landings() {
  python3 scripts/gen_landings.py --def "$ROUTED" --toml "$CHECKS/landings.toml" --csv "$CHECKS/landings.csv" \
    && diff -u signoff/havelock_tdr.landings.toml "$CHECKS/landings.toml" \
    && diff -u views/landings.csv "$CHECKS/landings.csv"
}

# SIGNOFF OPEN also exits 0: the verdict line is printed into the summary.
# The record check holds the run's figures to the committed runs/signoff.csv;
# a change that moves them renews that file first (signoff run --record).
whole_signoff() {
  signoff run signoff/havelock_tdr.toml -D layout=eco -j "$JOBS"
}

# LAYOUT
step flow make eco
step slack_cts make check-slack-cts
step routed python3 scripts/check_routed.py --figures "$ECO_REPORTS/6_final_figures.rpt" --drc "$ECO_REPORTS/6_0_eco_drc.rpt" \
  --grt-logs "$WORK/logs/asap7/havelock_tdr/base"
step landings landings

# HAND-OFF VIEWS
# The whole run's rebuilt check needs the views, so they are written first.
# Their checks compare with the whole run's own slack on this layout, so they
# run after it.
step views make views-write

# SIGN-OFF
step signoff whole_signoff
grep -E '^SIGNOFF ' "$CHECKS/signoff.log" | tail -1 | sed 's/^/verdict          /' | tee -a "$SUMMARY"

# OWN CHECKS
step check_views make check-views VIEWS_SIGNOFF="$SIGNOFF_OUT"
step floorplan python3 scripts/check_floorplan.py --def "$PLACED" --config flow/config.mk
step short_gaps python3 scripts/check_short_gaps.py --gds "$WORK/results/asap7/havelock_tdr/eco/6_final.gds"
step slvt python3 scripts/check_slvt.py "$ROUTED"
step monitor python3 scripts/check_monitor.py --def "$ROUTED" --config flow/config.mk
step monitor_ir python3 scripts/check_monitor_ir.py --folder "$SIGNOFF_OUT/ir"
step monitor_timing make check-monitor-timing CHECK_DEF="$ROUTED" \
  CHECK_SPEF_SLOW="$SIGNOFF_OUT/parasitics/SS.spef" CHECK_SPEF_FAST="$SIGNOFF_OUT/parasitics/FF.spef"
step scan make check-scan CHECK_DEF="$ROUTED"
step xprop make check-xprop
step equiv make equiv NETLIST="$WORK/results/asap7/havelock_tdr/eco/6_final.v"

echo "$passed passed, $failed failed" | tee -a "$SUMMARY"
[ "$failed" -eq 0 ]
