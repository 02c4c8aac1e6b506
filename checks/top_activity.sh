#!/usr/bin/env bash
# ============================================================================
# top_activity.sh : workload activity of the top's own cells
# ============================================================================
set -u
cd "$(dirname "$0")/.."
. checks/netsim_common.sh

name=top_activity
out=${ACTIVITY_OUT:-${BUILD:-build}/top_activity}
test=${ACTIVITY_TEST:-workload}
activity=$out/$test.vcd.gz
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.vcd "$out"/*.vcd.gz "$out"/summary.txt

fail() {
  echo "$name FAIL: $*" | tee "$out/summary.txt"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
need_file "$SLICE_NETLIST" "$TOP_NETLIST" "$MACRO_MODEL" "$BENCH_DIR/igu_tb.f" "$BENCH_DIR/igu_activity_dump.sv" \
  checks/top_activity.py
check_period
[ -x "$SIMULATOR_RUN" ] || missing+=("$SIMULATOR_RUN")
need_command python3
cell_model_list "$out/cells"
stop_if_missing "$name" "$out"

{
  cat "$out/cells/cells.f"
  echo "$MACRO_MODEL"
  echo "$SLICE_NETLIST"
  echo "$TOP_NETLIST"
  bench_list
  echo "$BENCH_DIR/igu_activity_dump.sv"
} > "$out/files.f"

# ----------------------------------------------------------------------------
# Netlist run with the top's nets dumped
# ----------------------------------------------------------------------------
start=$SECONDS
log=$out/$test.log
"$SIMULATOR_RUN" "$out/files.f" igu_tb,igu_activity_dump 1 +test="$test" +period_ns="$PERIOD_NS" \
  +activity_vcd="$out/nets.vcd" > "$log" 2>&1
status=$?
run_seconds=$((SECONDS - start))
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
[ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] ||
  fail "the $test run ended with exit $status and '${verdict:-no verdict}', see $log"
[ -s "$out/nets.vcd" ] || fail "the $test run wrote no value changes"

# The window is the bench's measured stretch of the sustained workload.
from_ns=${ACTIVITY_FROM_NS:-$(sed -n 's/^FIGURE measure_start_ns //p' "$log")}
to_ns=${ACTIVITY_TO_NS:-$(sed -n 's/^FIGURE measure_end_ns //p' "$log")}
[[ $from_ns =~ ^[0-9]+$ && $to_ns =~ ^[0-9]+$ ]] && [ "$to_ns" -gt "$from_ns" ] ||
  fail "no measured window in $log (from '${from_ns}' to '${to_ns}')"

# ----------------------------------------------------------------------------
# Window, as the activity of every pin of the top's own cells
# ----------------------------------------------------------------------------
start=$SECONDS
python3 checks/top_activity.py --vcd "$out/nets.vcd" --netlist "$TOP_NETLIST" --scope igu_tb.dut \
  --skip-master igu_slice --from-ns "$from_ns" --to-ns "$to_ns" --out "$activity" > "$out/window.log" 2>&1
status=$?
cat "$out/window.log"
[ $status -eq 0 ] || fail "the window could not be written, see $out/window.log"
rm -f "$out/nets.vcd"

summary="$name PASS: $test run in $run_seconds s, window $from_ns to $to_ns ns in $((SECONDS - start)) s, $activity ($(netlist_label))"
echo "$summary" | tee "$out/summary.txt"
