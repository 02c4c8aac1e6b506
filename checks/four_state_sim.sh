#!/usr/bin/env bash
# ============================================================================
# four_state_sim.sh : no unknown control output of the netlists after reset
# ============================================================================
set -u
cd "$(dirname "$0")/.."
. checks/netsim_common.sh

name=four_state_sim
out=${NETSIM_OUT:-$NETSIM_DIR/$name}
tests=${FOUR_STATE_TESTS:-workload reset_min}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/summary.txt

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
need_file "$SLICE_NETLIST" "$TOP_NETLIST" "$MACRO_MODEL" "$BENCH_DIR/igu_tb.f" "$BENCH_DIR/igu_control_monitor.sv"
check_period
[ -x "$SIMULATOR_RUN" ] || missing+=("$SIMULATOR_RUN")
cell_model_list "$out/cells"
stop_if_missing "$name" "$out"

# The testbench drives the netlists in place of the RTL, from X.
{
  cat "$out/cells/cells.f"
  echo "$MACRO_MODEL"
  echo "$SLICE_NETLIST"
  echo "$TOP_NETLIST"
  bench_list
  echo "$BENCH_DIR/igu_control_monitor.sv"
} > "$out/files.f"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
failed=0
figures=()
for test in $tests; do
  start=$SECONDS
  log=$out/$test.log
  "$SIMULATOR_RUN" "$out/files.f" igu_tb,igu_control_monitor 1 +test="$test" +period_ns="$PERIOD_NS" > "$log" 2>&1
  status=$?
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)
  control=$(grep -E "^CONTROL (PASS|FAIL)" "$log" | tail -n 1)
  counts=$(sed -n 's/^CONTROL samples \([0-9]*\) unknown \([0-9]*\) signals \([0-9]*\)/\1 samples, \2 unknown in \3 signals/p' "$log")
  cycles=$(sed -n 's/^FIGURE cycles //p' "$log")
  figures+=("$test ${counts:-no samples}, ${cycles:-?} cycles, ${verdict:-no bench verdict}, $((SECONDS - start)) s")
  grep "UNKNOWN" "$log" | head -n 3
  grep "^UNKNOWN total" "$log" | head -n 10
  if [ $status -ne 0 ] || [ "$control" != "CONTROL PASS" ] || [ "$verdict" != "BENCH PASS" ]; then
    failed=1
    [ -n "$verdict" ] || grep -m 5 -i "error" "$log"
    grep -m 3 "CHECK FAILED" "$log"
  fi
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
result=PASS
[ $failed -eq 0 ] || result=FAIL
summary="$name $result: $(IFS=';'; echo "${figures[*]}" | sed 's/;/; /g') ($(netlist_label))"
echo "$summary" | tee "$out/summary.txt"
[ $failed -eq 0 ]
