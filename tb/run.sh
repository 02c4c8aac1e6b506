#!/usr/bin/env bash
# ============================================================================
# run.sh : build the testbench once and run its tests
# ============================================================================
#
# Usage: tb/run.sh [--sim COMMAND] [--seed N] [--no-build] [TEST ...]
#
# Without --sim the bench is built with Verilator into build/tb/ and every
# test runs, or the tests named. With --sim, COMMAND is the four-state run
# script in tools/, which compiles and runs one test at once from the file
# list, the test, the seed and the period.

set -u
cd "$(dirname "$0")/.."

simulator=""
seed=1
build=1
tests=()
while [ $# -gt 0 ]; do
  case "$1" in
    --sim)      simulator="$2"; shift 2 ;;
    --seed)     seed="$2"; shift 2 ;;
    --no-build) build=0; shift ;;
    -h|--help)  sed -n 5,10p "$0"; exit 0 ;;
    *)          tests+=("$1"); shift ;;
  esac
done

all_tests=(workload conflict_free stalls backpressure idx_latency errors
           core_reset csr_reset reset_min joint_reset bist port_drain)
[ ${#tests[@]} -eq 0 ] && tests=("${all_tests[@]}")

period_ns=0.909
out=build/tb
mkdir -p "$out/logs"

# File list with the kit path filled in
: "${FLOW_HOME:?FLOW_HOME must point at the flow scripts}"
sed "s|\${FLOW_HOME}|$FLOW_HOME|" tb/igu_tb.f > "$out/files.f"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
if [ -z "$simulator" ] && [ $build -eq 1 ]; then
  start=$(date +%s)
  # An empty -MAKEFLAGS argument would take the next option as its value
  cache=()
  command -v ccache > /dev/null && cache=(-MAKEFLAGS "OBJCACHE=ccache")
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
         --top-module igu_tb -Mdir "$out/obj" -o igu_tb -j 4 "${cache[@]}" \
         -f "$out/files.f" > "$out/build.log" 2>&1; then
    grep -m 20 "%Error" "$out/build.log"
    echo "build failed, see $out/build.log"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
failed=0
total_start=$(date +%s.%N)
for test in "${tests[@]}"; do
  log="$out/logs/$test.log"
  start=$(date +%s.%N)
  # The bist run plants a stuck bit in three macros until cycle 8000, as
  # the sign-off's does.
  plusargs=(+test="$test")
  [ "$test" = bist ] && plusargs+=(+macro_fault=2,13,21 +macro_fault_cycles=8000)
  if [ -z "$simulator" ]; then
    "$out/obj/igu_tb" "${plusargs[@]}" +seed="$seed" +period_ns=$period_ns > "$log" 2>&1
  else
    "$simulator" "$out/files.f" "$test" "$seed" "$period_ns" > "$log" 2>&1
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # The simulator's own closing lines are left out of the last-line rule.
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
  last=$(grep -v -E "^- |^$|^[A-Za-z0-9_.-]+: (warning|note)" "$log" | tail -n 1)
  assertion=$(grep -m 1 -E "^%Error|^ERROR|Assertion failed|assertion failed" "$log")
  note=$(grep -h "^FIGURE [a-z_]*elements_per_cycle" "$log" | tr '\n' ' ')
  if [ "$verdict" != "BENCH PASS" ] || [ "$last" != "BENCH PASS" ] || [ -n "$assertion" ] ||
     grep -q "BENCH FAIL" "$log"; then
    failed=$((failed + 1))
    verdict="BENCH FAIL"
    note="$note$(grep -m 1 "CHECK FAILED" "$log")${assertion:+ $assertion}"
  fi
  printf "%-14s %-10s %6.2f s  %s\n" "$test" "$verdict" "$seconds" "$note"
done
printf "total %.2f s, %d of %d failed\n" "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed" "${#tests[@]}"
[ $failed -eq 0 ]
