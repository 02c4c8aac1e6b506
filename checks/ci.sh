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

# Function checks
step slice_function signoff run signoff/igu_slice.toml --only lock,design,bench,mutants --out "$log_dir/slice_function" -j 4
step top_function   signoff run signoff/igu_top.toml   --only lock,design,bench,mutants --out "$log_dir/top_function" -j 4

# Slice flow through global placement, then equivalence of its netlist
step slice_place    make place-igu_slice
step slice_equiv    make equiv-igu_slice

# Constraints and taps before routing
step slice_early    signoff run signoff/igu_slice.toml --early build/flow/igu_slice/4_place.def --out "$log_dir/slice_early"
step top_early      signoff run signoff/igu_top.toml   --early build/synth/igu_top/synth.v --out "$log_dir/top_early"

# Floorplan and scan targets
step floorplan      make check-floorplan-igu_slice

echo "ci: ${missed[*]:-nothing} missed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
