#!/usr/bin/env bash
# ============================================================================
# clock_skew_levels.sh : clock arrivals of both levels, functional mode
# ============================================================================
set -u
cd "$(dirname "$0")/.."
source checks/flat_common.sh

report_dir=${SKEW_REPORT:-$BUILD/flatsta/clock_skew_levels}

require_inputs clock_skew_levels
if [ "$FLAT_CLOCKS" != propagated ]; then
  echo "clock_skew_levels: FAIL, clocks are $FLAT_CLOCKS, and skew needs them propagated"
  exit 1
fi
mkdir -p "$report_dir"
if ! prepare_liberty "$report_dir/liberty"; then
  echo "clock_skew_levels: FAIL, cannot prepare the kit's Liberty from $LIB_DIR"
  exit 1
fi

# Registers that talk across the slice boundary are held to the sign-off
# bar for port registers: within 5% of the period, or 30 ps if that is more,
# of their clock's mean arrival over the registers of both levels.
run_sessions checks/clock_skew_levels.tcl "$report_dir" "$report_dir/liberty" func

python3 checks/flat_report.py skew "$report_dir" func "$FLAT_CLOCKS"
