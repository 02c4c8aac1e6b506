#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift check on bad chains, chain maps and clock gates
# ============================================================================
# The bad netlists are written from the real slice netlist, and the bad maps
# from the slice's chain map, at run time. The check must fail on each, for
# the reason given.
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

# Two neighbours of slice chain 1 in the wrong order in the map
python3 tests/cases/scan_shift_bad/edit_map.py --map "$SLICE_CHAIN_MAP" \
  --chain 1 --position 300 --mode swap --out "$out/chain_map_swap.tsv" || exit 1
expect_failure map_swap "^TRACE igu_slice chain 1: map position 300" SLICE_CHAIN_MAP="$out/chain_map_swap.tsv"

# Slice chain 2 one flop short in the map
python3 tests/cases/scan_shift_bad/edit_map.py --map "$SLICE_CHAIN_MAP" \
  --chain 2 --position 500 --mode short --out "$out/chain_map_short.tsv" || exit 1
expect_failure map_short "^CHAIN 2 FAIL cycles 1097 expected 1096" SLICE_CHAIN_MAP="$out/chain_map_short.tsv"

# Every slice clock gate with its test enable on scan_mode
sed -E '/^ *ICG/,/;/ s/\.SE\([^)]*\)/.SE(scan_mode)/' "$SLICE_NETLIST" > "$out/igu_slice_gates_on_scan_mode.v"
if ! grep -q "\.SE(scan_mode)" "$out/igu_slice_gates_on_scan_mode.v"; then
  echo "gates_on_scan_mode: no clock gate test enable found in $SLICE_NETLIST"
  exit 1
fi
expect_failure gates_on_scan_mode "^GATE .* FAIL enable 0 test enable 1 gated clock 1" \
  SLICE_NETLIST="$out/igu_slice_gates_on_scan_mode.v"

[ $failures -eq 0 ]
