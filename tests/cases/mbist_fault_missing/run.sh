#!/usr/bin/env bash
# ============================================================================
# run.sh : BIST check expecting a failing macro where no fault is injected
# ============================================================================
# The fault case runs without its stuck bit, so BIST reports every macro
# passing while the check expects macro 13. The check must fail.
set -u
cd "$(dirname "$0")/../../.."

out=${BUILD:-build}/netsim/bad/mbist_fault_missing
mkdir -p "$out"
MBIST_FAULT_INJECT=0 NETSIM_OUT="$out" checks/mbist_netlist_sim.sh > "$out.log" 2>&1
status=$?
tail -n 1 "$out.log"
if [ $status -eq 0 ]; then
  echo "mbist_fault_missing: the check passed without a fault"
  exit 1
fi
if ! grep -q "fault case macro 13 .*injected 0, failing none" "$out.log"; then
  echo "mbist_fault_missing: the check failed, but not for the missing fault"
  exit 1
fi
grep "CHECK FAILED" "$out.log" | head -n 3
echo "mbist_fault_missing: failed as it must"
