# ============================================================================
# flat_common.sh : inputs and sessions of the flat checks
# ============================================================================
# Sourced by flat_timing.sh and clock_skew_levels.sh from the project's root.

BUILD=${BUILD:-build}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
STA=${STA:-sta}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The sign-off command writes each level's final netlist and parasitics under
# its out folder.
FLAT_SLICE_NETLIST=${FLAT_SLICE_NETLIST:-$BUILD/signoff/igu_slice/layout/final.v}
FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$BUILD/signoff/igu_top/layout/final.v}
FLAT_SLICE_SPEF_DIR=${FLAT_SLICE_SPEF_DIR:-$BUILD/signoff/igu_slice/parasitics}
FLAT_TOP_SPEF_DIR=${FLAT_TOP_SPEF_DIR:-$BUILD/signoff/igu_top/parasitics}
FLAT_TOP_SDC=${FLAT_TOP_SDC:-constraints/igu_top.sdc}
FLAT_CLOCKS=${FLAT_CLOCKS:-propagated}
FLAT_JOBS=${FLAT_JOBS:-4}

LIB_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM
MACRO_LIB=$LIB_DIR/fakeregfile_128x64.lib

declare -A CORNER_TAG=([slow]=SS [fast]=FF)

# Exit with a FAIL line when an input is missing, so the check can't pass
# without running.
require_inputs() {
  local check=$1
  local missing=()
  local file
  for file in "$FLAT_SLICE_NETLIST" "$FLAT_TOP_NETLIST" "$FLAT_TOP_SDC" "$MACRO_LIB" \
              "$FLAT_SLICE_SPEF_DIR"/{SS,FF}.spef "$FLAT_TOP_SPEF_DIR"/{SS,FF}.spef; do
    [ -r "$file" ] || missing+=("$file")
  done
  if [ "$FLAT_CLOCKS" != propagated ] && [ "$FLAT_CLOCKS" != ideal ]; then
    missing+=("FLAT_CLOCKS=$FLAT_CLOCKS (propagated or ideal)")
  fi
  if [ "$FLAT_JOBS" -gt 4 ] 2>/dev/null; then
    FLAT_JOBS=4
  fi
  if [ ${#missing[@]} -gt 0 ]; then
    echo "$check: FAIL, cannot read ${missing[*]}"
    exit 1
  fi
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# An ICG held open by SE passes no rising edge in OpenSTA, because the kit
# states its falling arc only under a condition. The sequential libraries are
# copied without that condition, as the sign-off timer reads them, so that the
# registers behind clock gates stay timed in shift mode.
prepare_liberty() {
  local liberty_dir=$1
  local corner tag vt lib copy
  mkdir -p "$liberty_dir"
  for corner in slow fast; do
    tag=${CORNER_TAG[$corner]}
    local list=()
    for vt in R L SL; do
      for lib in "$LIB_DIR"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_${tag}_nldm_*.lib.gz; do
        [ -r "$lib" ] || return 1
        list+=("$lib")
      done
      lib=$(ls "$LIB_DIR"/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_*.lib) || return 1
      copy=$liberty_dir/$(basename "$lib")
      sed '/combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' "$lib" > "$copy" || return 1
      cmp -s "$lib" "$copy" && return 1
      list+=("$copy")
    done
    list+=("$MACRO_LIB")
    echo "${list[*]}" > "$liberty_dir/$corner.list"
  done
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One sta session for a mode and corner, in its own folder. Its log ends with
# FLAT-DONE when every report was written.
run_session() {
  local script=$1 session_dir=$2 mode=$3 corner=$4 liberty_dir=$5
  local tag=${CORNER_TAG[$corner]}
  local start=$SECONDS
  rm -rf "$session_dir"
  mkdir -p "$session_dir"
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SESSION_DIR=$session_dir \
  FLAT_LIBERTY="$(cat "$liberty_dir/$corner.list")" \
  FLAT_TOP_NETLIST=$FLAT_TOP_NETLIST FLAT_SLICE_NETLIST=$FLAT_SLICE_NETLIST \
  FLAT_TOP_SPEF=$FLAT_TOP_SPEF_DIR/$tag.spef FLAT_SLICE_SPEF=$FLAT_SLICE_SPEF_DIR/$tag.spef \
  FLAT_TOP_SDC=$FLAT_TOP_SDC FLAT_CLOCKS=$FLAT_CLOCKS \
    "$STA" -no_init -no_splash -threads 1 -exit "$script" > "$session_dir/session.log" 2>&1
  echo $? > "$session_dir/status"
  echo $((SECONDS - start)) > "$session_dir/seconds"
}

# Sessions for every listed mode and corner, FLAT_JOBS at a time.
run_sessions() {
  local script=$1 report_dir=$2 liberty_dir=$3 modes=$4
  local mode corner
  for mode in $modes; do
    for corner in slow fast; do
      while [ "$(jobs -rp | wc -l)" -ge "$FLAT_JOBS" ]; do
        wait -n
      done
      run_session "$script" "$report_dir/${mode}_$corner" "$mode" "$corner" "$liberty_dir" &
    done
  done
  wait
}
