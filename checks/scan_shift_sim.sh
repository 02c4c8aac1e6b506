#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh : scan shift through every chain, then one capture
# ============================================================================
set -u
cd "$(dirname "$0")/.."
. checks/netsim_common.sh

name=scan_shift_sim
out=${NETSIM_OUT:-$NETSIM_DIR/$name}
levels=${LEVELS:-igu_slice igu_top}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/summary.txt

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
gate_libraries=()
for threshold in RVT LVT SLVT; do
  gate_libraries+=("$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_${threshold}_TT_nldm_220123.lib")
done
need_file "$SLICE_NETLIST" "$SLICE_CHAIN_MAP" "$MACRO_MODEL" "$BENCH_DIR/igu_scan_tb.sv" checks/scan_chain_trace.py \
  checks/clock_gate_probes.py "${gate_libraries[@]}"
case " $levels " in
  *" igu_top "*) need_file "$TOP_NETLIST" "$TOP_CHAIN_MAP" ;;
esac
need_command python3
[ -x "$SIMULATOR_RUN" ] || missing+=("$SIMULATOR_RUN")
cell_model_list "$out/cells"
stop_if_missing "$name" "$out"

# ----------------------------------------------------------------------------
# Chains in the netlists against the chain maps
# ----------------------------------------------------------------------------
trace_options=(--slice-netlist "$SLICE_NETLIST" --slice-map "$SLICE_CHAIN_MAP" --out "$out")
case " $levels " in
  *" igu_top "*) trace_options+=(--top-netlist "$TOP_NETLIST" --top-map "$TOP_CHAIN_MAP") ;;
esac
python3 checks/scan_chain_trace.py "${trace_options[@]}" > "$out/trace.log" 2>&1
trace_status=$?
[ $trace_status -eq 0 ] || grep -v " faults 0$\| without lockup 0$" "$out/trace.log" | head -n 10

# ----------------------------------------------------------------------------
# Shift and capture simulation of each level
# ----------------------------------------------------------------------------
failed=0
figures=()
if [ $trace_status -eq 0 ]; then
  figures+=("netlist chains as in the maps")
else
  failed=1
  figures+=("netlist chains differ from the maps")
fi

for level in $levels; do
  start=$SECONDS
  list=$out/$level.f
  log=$out/$level.log
  chains=4
  probe_options=(--liberty "${gate_libraries[@]}" --slice-netlist "$SLICE_NETLIST" --out "$out/$level/scan_gates.svh")
  [ "$level" = igu_top ] && probe_options+=(--top-netlist "$TOP_NETLIST")
  mkdir -p "$out/$level"
  if ! python3 checks/clock_gate_probes.py "${probe_options[@]}" > "$out/$level/probes.log" 2>&1; then
    failed=1
    figures+=("$level no clock gate probes: $(tail -n 1 "$out/$level/probes.log")")
    continue
  fi
  {
    cat "$out/cells/cells.f"
    echo "$MACRO_MODEL"
    echo "$SLICE_NETLIST"
    if [ "$level" = igu_top ]; then
      chains=36
      echo "$TOP_NETLIST"
      echo "+define+SCAN_TOP"
    fi
    echo "+incdir+$out/$level"
    echo "$BENCH_DIR/igu_scan_tb.sv"
  } > "$list"

  if [ ! -s "$out/expect_$level.txt" ]; then
    failed=1
    figures+=("$level no expectations")
    continue
  fi
  "$SIMULATOR_RUN" "$list" igu_scan_tb 1 +expect="$out/expect_$level.txt" > "$log" 2>&1
  status=$?

  passed=$(grep -c "^CHAIN [0-9]* PASS" "$log")
  verdict=$(grep -E "^SHIFT (PASS|FAIL)" "$log" | tail -n 1)
  capture=$(grep -E "^CAPTURE (PASS|FAIL)" "$log" | tail -n 1)
  closed=$(echo "$capture" | sed -nE 's/^CAPTURE [A-Z]+ ([0-9]+) gates, ([0-9]+) closed, ([0-9]+) open.*/\2 of \1 gates closed, \3 open/p')
  lengths=$(awk -F'\t' 'NR > 1 { print $4 }' "$out/chain_map_$level.tsv" | sort -n | sed -n '1p;$p' | paste -sd- -)
  lockups=$(awk -F'\t' 'NR > 1 { sum += $6 } END { print sum + 0 }' "$out/chain_map_$level.tsv")
  figures+=("$level $passed/$chains chains shifted, length $lengths, lockups $lockups, capture ${closed:-none}, $((SECONDS - start)) s")
  grep "^CHAIN [0-9]* FAIL\|^GATE .* FAIL\|^CAPTURE FAIL" "$log" | head -n 10
  if [ $status -ne 0 ] || [ "$passed" -ne "$chains" ] || [ "$verdict" != "SHIFT PASS $chains chains" ] ||
     [[ "$capture" != "CAPTURE PASS "* ]]; then
    failed=1
    [ -n "$verdict" ] || { grep -m 5 -i "error" "$log"; figures+=("$level no result, exit $status"); }
  fi
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
result=PASS
[ $failed -eq 0 ] || result=FAIL
summary="$name $result: $(IFS=';'; echo "${figures[*]}" | sed 's/;/; /g') ($(netlist_label))"
echo "$summary" | tee "$out/summary.txt"
[ $failed -eq 0 ]
