#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift check on a broken and on a reordered slice chain
# ============================================================================
# Both netlists are written from the real slice netlist at run time. The
# check must fail on each, for the reason given.
set -u
cd "$(dirname "$0")/../../.."
. checks/netsim_common.sh

out=${BUILD:-build}/netsim/bad/scan_shift
mkdir -p "$out"
failures=0

expect_failure() {
  local case_name=$1
  local reason=$2
  shift 2
  env "$@" NETSIM_OUT="$out/$case_name" checks/scan_shift_sim.sh > "$out/$case_name.log" 2>&1
  local status=$?
  tail -n 1 "$out/$case_name.log"
  if [ $status -eq 0 ]; then
    echo "$case_name: the check passed a bad netlist"
    failures=$((failures + 1))
  elif ! grep -q -E "$reason" "$out/$case_name.log"; then
    echo "$case_name: the check failed, but not with: $reason"
    failures=$((failures + 1))
  else
    grep -E "$reason" "$out/$case_name.log" | head -n 3
    echo "$case_name: failed as it must"
  fi
}

# One flop dropped from slice chain 2
python3 tests/cases/scan_shift_bad/edit_netlist.py --netlist "$SLICE_NETLIST" --map "$SLICE_CHAIN_MAP" \
  --chain 2 --position 500 --mode break --out "$out/igu_slice_break.v" || exit 1
expect_failure break "^CHAIN 2 FAIL cycles 1096 expected 1097" SLICE_NETLIST="$out/igu_slice_break.v"

# Two neighbours of slice chain 1 in the wrong order
python3 tests/cases/scan_shift_bad/edit_netlist.py --netlist "$SLICE_NETLIST" --map "$SLICE_CHAIN_MAP" \
  --chain 1 --position 300 --mode swap --out "$out/igu_slice_swap.v" || exit 1
expect_failure swap "^TRACE igu_slice chain 1: map position 300" SLICE_NETLIST="$out/igu_slice_swap.v"

[ $failures -eq 0 ]
