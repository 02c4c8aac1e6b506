#!/usr/bin/env bash
# ============================================================================
# signoff.sh : rebuild both levels and run the sign-off and own checks
# ============================================================================
# Steps that read different results run side by side: the slice's sign-off
# beside the top's layout, and the netlist simulations beside the top's
# sign-off. The top's sign-off takes 8 cores and the other steps 4 each, so
# that the machine (15 cores, 47 GB) is busy but not oversubscribed.
set -u
cd "$(dirname "$0")/.."

log_dir=build/signoff_logs
mkdir -p "$log_dir"
rm -f "$log_dir"/*.rc
SIGNOFF_JOBS=${SIGNOFF_JOBS:-8}
RECORD=${RECORD:---record}
failed=()

# Run one step and keep going, so that every failure shows
step() {
  local name=$1
  shift
  echo "== $name: $*   ($(date -u +%H:%M:%S))"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "   $name pass   ($(date -u +%H:%M:%S))"
  else
    failed+=("$name")
    echo "   $name FAIL, see $log_dir/$name.log   ($(date -u +%H:%M:%S))"
  fi
}

# The same, in the background; wait_steps collects the results
started=()
step_bg() {
  local name=$1
  shift
  echo "== $name (beside the next steps): $*   ($(date -u +%H:%M:%S))"
  ( "$@" >"$log_dir/$name.log" 2>&1; echo $? >"$log_dir/$name.rc" ) &
  started+=("$name")
}
wait_steps() {
  wait
  local name
  for name in "${started[@]}"; do
    if [ "$(cat "$log_dir/$name.rc" 2>/dev/null)" = 0 ]; then
      echo "   $name pass   ($(date -u +%H:%M:%S))"
    else
      failed+=("$name")
      echo "   $name FAIL, see $log_dir/$name.log   ($(date -u +%H:%M:%S))"
    fi
  done
  started=()
}

# The sign-off command's own verdict line, which a pass or fail of the step
# alone does not tell (an open item ends the run as SIGNOFF OPEN)
verdict() {
  local line
  line=$(grep -h "^SIGNOFF " "$log_dir/$1.log" 2>/dev/null | tail -n 1)
  echo "   $1 verdict: ${line:-none found, so the step failed}"
  [ -n "$line" ] || failed+=("$1 verdict")
}

# Layout of both levels, slice first
step synth        make synth
step equiv        make equiv
step slice_layout make slice-final slice-views

# The slice's sign-off reads only the slice, beside the top's layout
step_bg slice_signoff signoff run signoff/igu_slice.toml -j 4 $RECORD
step top_layout   make top-final
step floorplan    make floorplan-check
wait_steps
verdict slice_signoff

# The top's sign-off, beside the chain maps and the netlist simulations,
# which read the layout databases and netlists but no sign-off report
step_bg top_signoff signoff run signoff/igu_top.toml -j "$SIGNOFF_JOBS" $RECORD
step chain_maps make chain-maps
for check in scan_shift_sim mbist_netlist_sim four_state_sim layout_figures; do
  if [ -x "checks/$check.sh" ]; then
    step "$check" "checks/$check.sh"
  else
    failed+=("$check")
    echo "== $check: FAIL, not written yet"
  fi
done
wait_steps
verdict top_signoff

# Hand-off views of both levels, held to what sign-off read
step views make views

# Own checks that read the sign-off's netlists, parasitics and recorded
# figures, side by side
for check in clock_skew_levels flat_timing ir_spread; do
  if [ -x "checks/$check.sh" ]; then
    step_bg "$check" "checks/$check.sh"
  else
    failed+=("$check")
    echo "== $check: FAIL, not written yet"
  fi
done
wait_steps

echo "signoff: ${#failed[@]} failed: ${failed[*]:-none}"
[ "${#failed[@]}" -eq 0 ]
