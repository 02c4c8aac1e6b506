#!/usr/bin/env bash
# ============================================================================
# ci.sh : landing checks of Mullet-IGU
# ============================================================================
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
missed=()

# Run one step, keep its log, print its tail on failure
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/   | /'
  fi
}

# Function checks, two lanes beside the layout steps
# Releases 1.0 and 1.1 stay products beside release 1.2, so the
# configurations of every release run coverage and mutants. The lanes take
# four cores each, and the steps after them read none of their results.
function_checks=lock,design,bench,coverage,mutants
step eco_source     make eco-src
lane() {
  local lane_name=$1
  shift
  local config
  passed=0
  failed=0
  missed=()
  for config in "$@"; do
    step "${config}_function" signoff run "signoff/$config.toml" --only "$function_checks" \
      --out "$log_dir/${config}_function" -j 4
  done > "$log_dir/$lane_name.out"
  echo "$passed $failed ${missed[*]:-}" > "$log_dir/$lane_name.counts"
}
lane lane_top igu_top-1200 igu_top &
lane lane_rest igu_top-eco igu_slice-1200 igu_slice &
lanes_started=$SECONDS

# Slice flow to GDS, its views, and equivalence of its placed netlist
step slice_layout   make slice-final slice-views
step slice_equiv    make equiv-place-igu_slice

# Constraints and taps before routing
step slice_early    signoff run signoff/igu_slice.toml --early build/flow/igu_slice/6_detail_place.def --out "$log_dir/slice_early"
step top_synth      make build/synth/igu_top/synth.v
step top_early      signoff run signoff/igu_top.toml --early build/synth/igu_top/synth.v --out "$log_dir/top_early"

# Floorplan and scan targets, and the check itself on a bad case
step floorplan      make floorplan-check-slice
step floorplan_bad  make floorplan-check-bad

# The 1.2 GHz grade: its constraints and taps before routing, its slice's
# floorplan, and the top's outline, pins and bump straps
# against release 1.1's, on the grid stage
step grade_slice_place    make GRADE=1200 slice-place
step grade_slice_early    signoff run signoff/igu_slice-1200.toml --early build/flow_1200/igu_slice/6_detail_place.def --out "$log_dir/grade_slice_early"
step grade_top_synth      make GRADE=1200 build/eco/synth_1200/igu_top/synth.v
step grade_top_early      signoff run signoff/igu_top-1200.toml --early build/eco/synth_1200/igu_top/synth.v --out "$log_dir/grade_top_early"
step grade_floorplan      make GRADE=1200 floorplan-check-slice
step grade_dropin         make GRADE=1200 dropin-floorplan
step grade_dropin_bad     env DROPIN_CANDIDATE_LEF=build/flow_1200/igu_top_placed/grid_abstract.lef tests/cases/dropin_lef_bad/run.sh
step reset_assertion_bad  tests/cases/reset_assertion_bad/run.sh

# Lanes' results
wait
echo "== function lanes: ended $((SECONDS - lanes_started)) s after they started"
for lane_name in lane_top lane_rest; do
  cat "$log_dir/$lane_name.out"
  if read -r lane_passed lane_failed lane_missed < "$log_dir/$lane_name.counts"; then
    passed=$((passed + lane_passed))
    failed=$((failed + lane_failed))
    [ -n "$lane_missed" ] && missed+=($lane_missed)
  else
    failed=$((failed + 1))
    missed+=("$lane_name")
    echo "   $lane_name left no counts, so it failed"
  fi
done

echo "ci: ${missed[*]:-nothing} missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
