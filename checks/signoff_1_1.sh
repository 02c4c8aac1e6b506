#!/usr/bin/env bash
# ============================================================================
# signoff_1_1.sh : rebuild release 1.1 and run its sign-off and checks
# ============================================================================
# Release 1.0's levels are rebuilt, and the arbiter ECO on its routed top
# makes release 1.1's top. Steps that read different results run side by
# side: the slice's sign-off and the netlist simulations. The top's sign-off
# takes 8 cores and the other steps 4 each, so that the machine (15 cores,
# 47 GB) is busy but not oversubscribed.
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

# Release 1.0's layout of both levels, slice first
step synth        make synth
step equiv        make equiv
step slice_layout make slice-final slice-views
step top_layout   make top-final
step floorplan    make floorplan-check

# Release 1.1: the patched copy, its synthesis and the ECO on the routed top
eco_top=build/flow/igu_top_eco
step eco_source   make eco-src
step eco_synth    make build/eco/synth/igu_top/synth.v
step eco_layout   make eco-final

# Hand-off views, before any step writes a tracked file, so that their
# manifests name the commit that built them
step views_files  make views-files
step release_1_0  checks/release_1_0.sh
step release_1_1  env RELEASE_SUMS=runs/release_1_1.sha256 checks/release_1_0.sh

# The slice's sign-off, beside the chain maps and the netlist simulations,
# which read the layout databases and netlists but no sign-off report
step_bg slice_signoff signoff run signoff/igu_slice.toml -j 4 $RECORD
step chain_maps make chain-maps CHAIN_MAP_TOP_LAYOUT=$eco_top/final.odb
for check in scan_shift_sim mbist_netlist_sim four_state_sim layout_figures; do
  if [ -x "checks/$check.sh" ]; then
    step "$check" env TOP_NETLIST=$eco_top/final.v LAYOUT_TOP_DEF=$eco_top/final.def \
      LAYOUT_TOP_CHAINS=build/flow/igu_top/scan_chains.tsv "checks/$check.sh"
  else
    failed+=("$check")
    echo "== $check: FAIL, not written yet"
  fi
done
wait_steps
verdict slice_signoff

# The top's power and IR checks read the slice's own run, so the top's
# sign-off starts once that run has ended. Side by side, the top reached its
# power check 33 minutes in, before the slice's run had written its report
# (record R27).
step top_signoff signoff run signoff/igu_top-eco.toml -j "$SIGNOFF_JOBS" $RECORD
verdict top_signoff

# The views held to what sign-off read
step views make views

# Own checks that read the sign-off's netlists, parasitics and recorded
# figures, side by side. The ECO keeps release 1.0's grid, so its feed points
# are those of release 1.0's grid stage.
flat="FLAT_TOP_NETLIST=build/signoff/igu_top-eco/layout/final.v FLAT_TOP_SPEF_DIR=build/signoff/igu_top-eco/parasitics"
for check in clock_skew_levels flat_timing port_margins ir_spread; do
  if [ -x "checks/$check.sh" ]; then
    step_bg "$check" env $flat IR_TOP=$eco_top IR_SOURCES=build/flow/igu_top/bump_sources.txt "checks/$check.sh"
  else
    failed+=("$check")
    echo "== $check: FAIL, not written yet"
  fi
done
wait_steps

echo "signoff: ${#failed[@]} failed: ${failed[*]:-none}"
[ "${#failed[@]}" -eq 0 ]
