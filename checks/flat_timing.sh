#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh : setup and hold across both levels, every mode
# ============================================================================
set -u
cd "$(dirname "$0")/.."
source checks/flat_common.sh

report_dir=${FLAT_REPORT:-$BUILD/flatsta/flat_timing}
modes="func shift capture mbist"

require_inputs flat_timing
mkdir -p "$report_dir"
if ! prepare_liberty "$report_dir/liberty"; then
  echo "flat_timing: FAIL, cannot prepare the kit's Liberty from $LIB_DIR"
  exit 1
fi

# One session a mode and corner, four at a time
run_sessions checks/flat_timing.tcl "$report_dir" "$report_dir/liberty" "$modes"

python3 checks/flat_report.py timing "$report_dir" "$modes" "$FLAT_CLOCKS"
