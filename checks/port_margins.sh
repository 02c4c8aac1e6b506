#!/usr/bin/env bash
# ============================================================================
# port_margins.sh : each interface's measured margin, every mode
# ============================================================================
set -u
cd "$(dirname "$0")/.."
source checks/flat_common.sh

report_dir=${MARGINS_REPORT:-$BUILD/flatsta/port_margins}
modes="func shift capture mbist"

require_inputs port_margins
mkdir -p "$report_dir"
if ! prepare_liberty "$report_dir/liberty"; then
  echo "port_margins: FAIL, cannot prepare the kit's Liberty from $LIB_DIR"
  exit 1
fi

run_sessions checks/port_margins.tcl "$report_dir" "$report_dir/liberty" "$modes"

python3 checks/port_margins.py "$report_dir" "$modes"
