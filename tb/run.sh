#!/bin/sh
set -u
cd "$(dirname "$0")/.." || exit 1

ALL_RUNS="workload stalls stalls2 clamps first_frame divide flat geometry core_reset ring_reset ring monitor"

plusargs_of() {
  case "$1" in
    workload) echo "+test=workload +seed=1" ;;
    stalls) echo "+test=stalls +seed=2" ;;
    stalls2) echo "+test=stalls +seed=11" ;;
    clamps) echo "+test=clamps +seed=3" ;;
    first_frame) echo "+test=first_frame +seed=4" ;;
    divide) echo "+test=divide +seed=5" ;;
    flat) echo "+test=flat +seed=6" ;;
    geometry) echo "+test=geometry +seed=12" ;;
    core_reset) echo "+test=core_reset +seed=7" ;;
    ring_reset) echo "+test=ring_reset +seed=8" ;;
    ring) echo "+test=ring +seed=9" ;;
    monitor) echo "+test=monitor +seed=10" ;;
    *) return 1 ;;
  esac
}

# Other lane counts build apart and run only the cases that have their output.
lanes=${LANES:-2}
case "$lanes" in
  2) out=build/bench; prefix=""; define=""; default_runs=$ALL_RUNS ;;
  1 | 3) out=build/bench_lanes$lanes; prefix="lanes${lanes}_"; define="-DTDR_LANES=$lanes"
    default_runs="workload stalls stalls2 geometry core_reset ring_reset ring monitor" ;;
  *) echo "LANES must be 1, 2 or 3"; exit 1 ;;
esac

runs=${*:-$default_runs}
for run in $runs; do
  if ! plusargs_of "$run" > /dev/null; then
    echo "unknown run $run (known: $ALL_RUNS)"
    exit 1
  fi
done

# BUILD
jobs=${JOBS:-2}
if [ "$jobs" -gt 4 ]; then
  jobs=4
fi
mkdir -p "$out"
sources="rtl/tdr_pkg.sv"
for file in rtl/*.sv; do
  case "$file" in
    rtl/tdr_pkg.sv | rtl/aging_monitor.sv) ;;
    *) sources="$sources $file" ;;
  esac
done
sources="$sources $(ls sim/*.sv) $(ls tb/*.sv)"
echo "building the testbench in $out"
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$jobs" \
    --Mdir "$out" --top-module tdr_tb -o tdr_tb $define $sources > "$out/build.log" 2>&1; then
  grep -A4 '%Error' "$out/build.log" | head -40
  echo "build failed, see $out/build.log"
  exit 1
fi

# RUNS
# The simulator's own report lines start with "- " and follow the bench's
# last line, so they are left out when the verdict is taken.
failed=0
total_start=$(date +%s.%N)
for run in $runs; do
  log="$out/$run.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2046
  "$out/tdr_tb" $(plusargs_of "$run") +period_ns=0.833 > "$log" 2>&1
  status=$?
  end=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  seconds=$(echo "$end - $start" | bc)
  printf '%-24s %-12s %6.2f s\n' "$prefix$run" "$last" "$seconds"
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
    failed=1
  fi
done
total_end=$(date +%s.%N)
printf 'total %.2f s\n' "$(echo "$total_end - $total_start" | bc)"
exit $failed
