# ============================================================================
# netsim_common.sh : inputs shared by the netlist simulation checks
# ============================================================================
# Sourced from the repository root by scan_shift_sim.sh, mbist_netlist_sim.sh,
# four_state_sim.sh and top_activity.sh.

# ----------------------------------------------------------------------------
# Netlists and chain maps
# ----------------------------------------------------------------------------
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
NETLIST_STAGE=${NETLIST_STAGE:-final}
FLOW_BUILD=${FLOW_BUILD:-build/flow}
SLICE_NETLIST=${SLICE_NETLIST:-$FLOW_BUILD/igu_slice/$NETLIST_STAGE.v}
TOP_NETLIST=${TOP_NETLIST:-$FLOW_BUILD/igu_top/$NETLIST_STAGE.v}
# The chain maps are those kept with the documents, traced in the final
# layouts, so a netlist that no longer matches them fails the scan check.
# A speed grade keeps its own maps in a folder of their own.
CHAIN_MAP_DIR=${CHAIN_MAP_DIR:-doc}
SLICE_CHAIN_MAP=${SLICE_CHAIN_MAP:-$CHAIN_MAP_DIR/chain_map_igu_slice.tsv}
TOP_CHAIN_MAP=${TOP_CHAIN_MAP:-$CHAIN_MAP_DIR/chain_map_igu_top.tsv}
MACRO_MODEL=${MACRO_MODEL:-macros/fakeregfile_128x64.v}
CELL_MODELS=${CELL_MODELS:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
SIMULATOR_RUN=${SIMULATOR_RUN:-tools/netlist_sim_run.sh}

# ----------------------------------------------------------------------------
# Bench and period
# ----------------------------------------------------------------------------
# The bench files and the design description whose bist run is repeated.
# The core clock's period in the functional and mbist runs is that of the
# release (0.909 ns) or of a speed grade (0.833 ns).
BENCH_DIR=${BENCH_DIR:-tb}
NETSIM_DESIGN=${NETSIM_DESIGN:-design.json}
PERIOD_NS=${PERIOD_NS:-0.909}
NETSIM_DIR=${NETSIM_DIR:-${BUILD:-build}/netsim}

# The bench's own list with its files taken from BENCH_DIR
bench_list() {
  grep "^tb/" "$BENCH_DIR/igu_tb.f" | sed "s|^tb/|$BENCH_DIR/|"
}

# ----------------------------------------------------------------------------
# Missing inputs
# ----------------------------------------------------------------------------
missing=()

need_file() {
  local file
  for file in "$@"; do
    [ -s "$file" ] || missing+=("$file")
  done
}

need_command() {
  local command
  for command in "$@"; do
    command -v "$command" > /dev/null 2>&1 || missing+=("command $command")
  done
}

# Print the check's FAIL line and stop when an input is missing.
stop_if_missing() {
  if [ ${#missing[@]} -gt 0 ]; then
    echo "$1 FAIL: missing ${missing[*]}" | tee "$2/summary.txt"
    exit 1
  fi
}

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so each RVT model file is renamed for them into DIR at run time,
# without the UDPs that the RVT files already define. The sequential file goes
# first, because its UDPs must be defined before they are used.
cell_model_list() {
  local dir=$1
  local sequential=$CELL_MODELS/asap7sc7p5t_SEQ_RVT_TT_220101.v
  local file
  local threshold
  mkdir -p "$dir"
  need_file "$sequential" "$CELL_MODELS/empty.v"
  [ -s "$sequential" ] || return 1
  {
    echo "$sequential"
    for file in "$CELL_MODELS"/asap7sc7p5t_*_RVT_*.v "$CELL_MODELS/empty.v"; do
      [ "$file" = "$sequential" ] || echo "$file"
    done
  } > "$dir/cells_rvt.f"
  cp "$dir/cells_rvt.f" "$dir/cells.f"
  for threshold in L SL; do
    while read -r file; do
      awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$file" |
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" > "$dir/$(basename "$file" .v)_$threshold.v"
      echo "$dir/$(basename "$file" .v)_$threshold.v" >> "$dir/cells.f"
    done < "$dir/cells_rvt.f"
  done
}

# The netlists named in the summary lines, with the period where it is not
# the release's
netlist_label() {
  local label
  if [ "$SLICE_NETLIST" = "$FLOW_BUILD/igu_slice/$NETLIST_STAGE.v" ] &&
     [ "$TOP_NETLIST" = "$FLOW_BUILD/igu_top/$NETLIST_STAGE.v" ]; then
    label="stage $NETLIST_STAGE"
    [ "$FLOW_BUILD" = build/flow ] || label="$label of $FLOW_BUILD"
  else
    label="netlists $SLICE_NETLIST $TOP_NETLIST"
  fi
  [ "$PERIOD_NS" = 0.909 ] || label="$label, period $PERIOD_NS ns"
  echo "$label"
}

# A period in ns that the simulator can take
check_period() {
  [[ $PERIOD_NS =~ ^[0-9]+([.][0-9]+)?$ ]] && awk -v period="$PERIOD_NS" 'BEGIN { exit !(period > 0) }' ||
    missing+=("a period above 0 in PERIOD_NS (given '$PERIOD_NS')")
}
