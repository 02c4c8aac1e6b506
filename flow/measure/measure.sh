#!/usr/bin/env bash
# ============================================================================
# measure.sh : static timing of routed layouts at other periods
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The layouts come from a finished build, release 1.1's ECO top by default,
# and are only read.
RELEASE_BUILD=${RELEASE_BUILD:-build}
FLAT_SLICE_NETLIST=${FLAT_SLICE_NETLIST:-$RELEASE_BUILD/signoff/igu_slice/layout/final.v}
FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$RELEASE_BUILD/signoff/igu_top-eco/layout/final.v}
FLAT_SLICE_SPEF_DIR=${FLAT_SLICE_SPEF_DIR:-$RELEASE_BUILD/signoff/igu_slice/parasitics}
FLAT_TOP_SPEF_DIR=${FLAT_TOP_SPEF_DIR:-$RELEASE_BUILD/signoff/igu_top-eco/parasitics}
SLICE_LIB_DIR=${SLICE_LIB_DIR:-$RELEASE_BUILD/flow/igu_slice}
source checks/flat_common.sh

report_dir=${MEASURE_REPORT:-$BUILD/measure}
periods=${MEASURE_PERIODS:-909 833}
levels=${MEASURE_LEVELS:-slice top flat}
modes=${MEASURE_MODES:-func shift capture mbist}
jobs=${MEASURE_JOBS:-4}
setup_window=${MEASURE_SETUP_WINDOW:-80}
hold_window=${MEASURE_HOLD_WINDOW:-20}
[ "$jobs" -gt 4 ] 2>/dev/null && jobs=4

missing=()
for file in "$FLAT_SLICE_NETLIST" "$FLAT_TOP_NETLIST" "$MACRO_LIB" \
            "$FLAT_SLICE_SPEF_DIR"/{SS,FF}.spef "$FLAT_TOP_SPEF_DIR"/{SS,FF}.spef \
            "$SLICE_LIB_DIR"/igu_slice_{slow,fast}.lib \
            constraints/igu_slice.sdc constraints/igu_top.sdc; do
  [ -r "$file" ] || missing+=("$file")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "measure: FAIL, cannot read ${missing[*]}"
  exit 1
fi

mkdir -p "$report_dir"
if ! prepare_liberty "$report_dir/liberty"; then
  echo "measure: FAIL, cannot prepare the kit's Liberty from $LIB_DIR"
  exit 1
fi

# The constraints are copied once, so that every session reads the same
# files even if the checkout changes during the run.
mkdir -p "$report_dir/constraints"
cp constraints/igu_slice.sdc constraints/igu_top.sdc "$report_dir/constraints/"
md5sum "$report_dir"/constraints/*.sdc > "$report_dir/constraints/md5.txt"

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
session() {
  local period=$1 level=$2 mode=$3 corner=$4
  local tag=${CORNER_TAG[$corner]}
  local dir=$report_dir/$period/$level/${mode}_$corner
  local start=$SECONDS
  rm -rf "$dir"
  mkdir -p "$dir"
  CORE_PERIOD=$period MEASURE_LEVEL=$level \
  MEASURE_SETUP_WINDOW=$setup_window MEASURE_HOLD_WINDOW=$hold_window \
  MEASURE_FLAT_SESSION=checks/flat_session.tcl \
  MEASURE_SLICE_SDC=$report_dir/constraints/igu_slice.sdc \
  MEASURE_SLICE_LIB=$SLICE_LIB_DIR/igu_slice_$corner.lib \
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SESSION_DIR=$dir FLAT_CLOCKS=propagated \
  FLAT_LIBERTY="$(cat "$report_dir/liberty/$corner.list")" \
  FLAT_TOP_NETLIST=$FLAT_TOP_NETLIST FLAT_SLICE_NETLIST=$FLAT_SLICE_NETLIST \
  FLAT_TOP_SPEF=$FLAT_TOP_SPEF_DIR/$tag.spef FLAT_SLICE_SPEF=$FLAT_SLICE_SPEF_DIR/$tag.spef \
  FLAT_TOP_SDC=$report_dir/constraints/igu_top.sdc \
    "$STA" -no_init -no_splash -threads 1 -exit flow/measure/measure_session.tcl \
    > "$dir/session.log" 2>&1
  echo $? > "$dir/status"
  echo $((SECONDS - start)) > "$dir/seconds"
}

# Longest sessions first, single-threaded, jobs at a time
list=()
for level in flat top slice; do
  [[ " $levels " == *" $level "* ]] || continue
  for period in $periods; do
    for mode in $modes; do
      for corner in slow fast; do
        list+=("$period $level $mode $corner")
      done
    done
  done
done

for entry in "${list[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  session $entry &
done
wait

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
python3 flow/measure/classify.py "$report_dir" --periods "$periods" --levels "$levels" --modes "$modes" \
  --setup-window "$setup_window" --hold-window "$hold_window" \
  --slice-def "${MEASURE_SLICE_DEF:-$RELEASE_BUILD/signoff/igu_slice/layout/final.def}" \
  --top-def "${MEASURE_TOP_DEF:-$RELEASE_BUILD/signoff/igu_top-eco/layout/final.def}"
