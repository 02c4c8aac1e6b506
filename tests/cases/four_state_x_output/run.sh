#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state check on a top netlist with one output at X
# ============================================================================
# The netlist is written from the real top netlist at run time, with
# elem_valid[5] assigned X. The check must fail and name that output.
set -u
cd "$(dirname "$0")/../../.."
. checks/netsim_common.sh

out=${BUILD:-build}/netsim/bad/four_state_x_output
mkdir -p "$out"
python3 tests/cases/four_state_x_output/edit_netlist.py --netlist "$TOP_NETLIST" --port "elem_valid[5]" \
  --out "$out/igu_top_x.v" || exit 1

TOP_NETLIST="$out/igu_top_x.v" NETSIM_OUT="$out" checks/four_state_sim.sh > "$out.log" 2>&1
status=$?
tail -n 1 "$out.log"
if [ $status -eq 0 ]; then
  echo "four_state_x_output: the check passed an output at X"
  exit 1
fi
if ! grep -q "^\[cycle [0-9]*\] UNKNOWN elem_valid = " "$out.log"; then
  echo "four_state_x_output: the check failed, but did not name elem_valid"
  exit 1
fi
grep -m 3 "UNKNOWN" "$out.log"
echo "four_state_x_output: failed as it must"
