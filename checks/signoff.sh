#!/usr/bin/env bash
# ============================================================================
# signoff.sh : build release 1.2 and run its sign-off and checks
# ============================================================================
# Release 1.2 is the 1.2 GHz grade: release 1.1's patched sources laid out
# again at 833 ps in a build folder of their own. Steps that read different
# results run side by side: the slice's sign-off and the netlist
# simulations. The top's sign-off takes 8 cores and the other steps 4 each,
# so that the machine (15 cores, 47 GB) is busy but not oversubscribed.
set -u
cd "$(dirname "$0")/.."

log_dir=build/signoff_logs_1_2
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

# Grade's layouts and sign-off folders
grade="make GRADE=1200"
grade_slice=build/flow_1200/igu_slice
grade_top=build/flow_1200/igu_top
slice_signoff=build/signoff/igu_slice-1200
top_signoff=build/signoff/igu_top-1200

# Patched copy and the grade's synthesis of both levels. The slice keeps
# release 1.1's netlist and the top is synthesized at 833 ps.
step eco_source   make eco-src
step grade_synth  $grade build/eco/synth/igu_slice/synth.v build/eco/synth_1200/igu_top/synth.v

# Slice, then the top on its views
step slice_layout $grade slice-final slice-views
step top_layout   $grade top-final
step reset_assertion env FLOW_BUILD=build/flow_1200 checks/reset_assertion.sh

# ---- ECO on the grade's routed top -----------------------------------------
# A stage after top-final goes here, and grade_top then names its results
# folder, which every step below reads.
# ----------------------------------------------------------------------------

step floorplan    $grade floorplan-check
step dropin_grid  $grade dropin-floorplan

# Hand-off views, before any step writes a tracked file, so that their
# manifests name the commit that built them, and the top's abstract held to
# release 1.1's
step views_files  $grade views-files
step dropin_views $grade dropin-check

# The slice's sign-off, beside the chain maps and the netlist simulations,
# which read the layout databases and netlists but no sign-off report. The
# simulations and figures take the grade's period, layouts, chain maps and
# settings.
step_bg slice_signoff signoff run signoff/igu_slice-1200.toml -j 4 $RECORD
step chain_maps $grade chain-maps CHAIN_MAP_TOP_LAYOUT=$grade_top/final.odb
sims="FLOW_BUILD=build/flow_1200 FLOW_GRADE_SETTINGS=flow/grade_1200.tcl CHAIN_MAP_DIR=doc/grade_1200
      PERIOD_NS=0.833 NETSIM_DESIGN=build/eco/design-1200.json NETSIM_DIR=build/netsim_1200
      FIGURES_REPORT=build/flatsta_1200/layout_figures"
for check in scan_shift_sim mbist_netlist_sim four_state_sim layout_figures; do
  if [ -x "checks/$check.sh" ]; then
    step "$check" env $sims SLICE_NETLIST=$grade_slice/final.v TOP_NETLIST=$grade_top/final.v \
      LAYOUT_TOP_DEF=$grade_top/final.def LAYOUT_TOP_CHAINS=$grade_top/scan_chains.tsv "checks/$check.sh"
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
step top_signoff signoff run signoff/igu_top-1200.toml -j "$SIGNOFF_JOBS" $RECORD
verdict top_signoff

# The views held to what sign-off read
step views $grade views

# Own checks that read the sign-off's netlists, parasitics and recorded
# figures, side by side, at 833 ps. The IR figures count each macro at
# 2.18 mW, which the locked limits leave at 2.0 in the sign-off's own.
flat="CORE_PERIOD=833 FLAT_SLICE_NETLIST=$slice_signoff/layout/final.v FLAT_TOP_NETLIST=$top_signoff/layout/final.v
      FLAT_SLICE_SPEF_DIR=$slice_signoff/parasitics FLAT_TOP_SPEF_DIR=$top_signoff/parasitics
      SKEW_REPORT=build/flatsta_1200/clock_skew_levels FLAT_REPORT=build/flatsta_1200/flat_timing
      MARGINS_REPORT=build/flatsta_1200/port_margins"
ir="PERIOD_NS=0.833 FLOW_GRADE_SETTINGS=flow/grade_1200.tcl IR_TOP=$grade_top IR_SLICE_VIEWS=$grade_slice
    IR_SOURCES=$grade_top/bump_sources.txt IR_OUT=build/ir_spread_1200 IR_SLICE_RUN=igu_slice-1200
    IR_MACRO_MW=2.18 IR_SLICE_REPORT=$slice_signoff/report.json"
for check in clock_skew_levels flat_timing port_margins ir_spread; do
  if [ -x "checks/$check.sh" ]; then
    step_bg "$check" env $flat $ir "checks/$check.sh"
  else
    failed+=("$check")
    echo "== $check: FAIL, not written yet"
  fi
done
wait_steps

echo "signoff: ${#failed[@]} failed: ${failed[*]:-none}"
[ "${#failed[@]}" -eq 0 ]
