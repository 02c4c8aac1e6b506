#!/usr/bin/env bash
# ============================================================================
# signoff.sh : rebuild both levels and run the sign-off and own checks
# ============================================================================
set -u
cd "$(dirname "$0")/.."

log_dir=build/signoff_logs
mkdir -p "$log_dir"
failed=()

# Run one step and keep going, so that every failure shows
step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "   pass"
  else
    failed+=("$name")
    echo "   FAIL, see $log_dir/$name.log"
  fi
}

# Layout of both levels, slice first
step synth        make synth
step equiv        make equiv
step slice_layout make slice-final slice-views
step top_layout   make top-final
step floorplan    make floorplan-check

# Sign-off of each level, slice first
step slice_signoff signoff run signoff/igu_slice.toml
step top_signoff   signoff run signoff/igu_top.toml

# Hand-off views of both levels, held to what sign-off read, and the chain
# maps that the scan shift simulation reads
step views      make views
step chain_maps make chain-maps

# Own checks that the sign-off command does not make. Each one is listed in
# signoff/pending until it exists and passes.
for check in scan_shift_sim mbist_netlist_sim four_state_sim layout_figures clock_skew_levels flat_timing ir_spread; do
  if [ -x "checks/$check.sh" ]; then
    step "$check" "checks/$check.sh"
  else
    failed+=("$check")
    echo "== $check: FAIL, not written yet"
  fi
done

echo "signoff: ${#failed[@]} failed: ${failed[*]:-none}"
[ "${#failed[@]}" -eq 0 ]
