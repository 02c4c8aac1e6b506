#!/usr/bin/env bash
# ============================================================================
# mbist_netlist_sim.sh : memory BIST through the TAP on the top netlist
# ============================================================================
set -u
cd "$(dirname "$0")/.."
. checks/netsim_common.sh

name=mbist_netlist_sim
out=${NETSIM_OUT:-$NETSIM_DIR/$name}
fault_macro=${FAULT_MACRO:-13}
fault_inject=${MBIST_FAULT_INJECT:-1}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.tsv "$out"/summary.txt

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
bench_files=("$BENCH_DIR/igu_tb_pkg.sv" "$BENCH_DIR/igu_tap_driver.sv" "$BENCH_DIR/igu_mbist_tb.sv")
need_file "$SLICE_NETLIST" "$TOP_NETLIST" "$MACRO_MODEL" "$NETSIM_DESIGN" "$BENCH_DIR/igu_tb.f" "${bench_files[@]}"
check_period
[ -x "$SIMULATOR_RUN" ] || missing+=("$SIMULATOR_RUN")
cell_model_list "$out/cells"
stop_if_missing "$name" "$out"

# The macro model holds the stuck bit itself when +macro_fault names its macro
{
  cat "$out/cells/cells.f"
  echo "$MACRO_MODEL"
  echo "$SLICE_NETLIST"
  echo "$TOP_NETLIST"
  printf '%s\n' "${bench_files[@]}"
} > "$out/mbist.f"

# The full testbench in place of the RTL, for its own BIST run
{
  cat "$out/cells/cells.f"
  echo "$MACRO_MODEL"
  echo "$SLICE_NETLIST"
  echo "$TOP_NETLIST"
  bench_list
} > "$out/bench.f"

failed=0
figures=()

# One run's per-macro report and its failing macros
macro_report() {
  local log=$1
  local report=$2
  printf 'macro\tname\tresult\n' > "$report"
  grep "^MACRO " "$log" | sed 's/^MACRO //' >> "$report"
  awk -F'\t' 'NR > 1 && $3 != "PASS" { printf "%s%s", separator, $1; separator = "," }' "$report"
}

# ----------------------------------------------------------------------------
# Pass case: every macro passes
# ----------------------------------------------------------------------------
start=$SECONDS
"$SIMULATOR_RUN" "$out/mbist.f" igu_mbist_tb 1 +period_ns="$PERIOD_NS" > "$out/pass.log" 2>&1
status=$?
failing=$(macro_report "$out/pass.log" "$out/report_pass.tsv")
reported=$(($(wc -l < "$out/report_pass.tsv") - 1))
done_after=$(sed -n 's/.*DONE seen \([0-9]*\) core cycles.*/\1/p' "$out/pass.log")
figures+=("pass case ${reported}/24 macros reported, failing ${failing:-none}, DONE after ${done_after:-?} cycles, $((SECONDS - start)) s")
if [ $status -ne 0 ] || [ "$reported" -ne 24 ] || [ -n "$failing" ] || ! grep -q "^MBIST PASS" "$out/pass.log"; then
  failed=1
  grep -m 5 "CHECK FAILED\|error" "$out/pass.log"
fi

# ----------------------------------------------------------------------------
# Fault case: one stuck read-data bit, and the report must name that macro
# ----------------------------------------------------------------------------
start=$SECONDS
fault_options=(+period_ns="$PERIOD_NS" +expect_fail="$fault_macro")
[ "$fault_inject" = 1 ] && fault_options+=(+macro_fault="$fault_macro" +macro_fault_bit=17 +macro_fault_value=0)
"$SIMULATOR_RUN" "$out/mbist.f" igu_mbist_tb 1 "${fault_options[@]}" > "$out/fault.log" 2>&1
status=$?
failing=$(macro_report "$out/fault.log" "$out/report_fault.tsv")
reported=$(($(wc -l < "$out/report_fault.tsv") - 1))
injected=$(grep -c "^FAULT macro $fault_macro " "$out/fault.log")
named=$(awk -F'\t' -v macro="$failing" '$1 == macro { print " (" $2 ")" }' "$out/report_fault.tsv")
figures+=("fault case macro $fault_macro bit 17 stuck at 0, injected $injected, failing ${failing:-none}$named, $((SECONDS - start)) s")
if [ $status -ne 0 ] || [ "$reported" -ne 24 ] || [ "$failing" != "$fault_macro" ] ||
   ! grep -q "^MBIST PASS" "$out/fault.log"; then
  failed=1
  grep -m 5 "CHECK FAILED\|error" "$out/fault.log"
fi

# ----------------------------------------------------------------------------
# The testbench's own BIST run
# ----------------------------------------------------------------------------
# The sign-off's bist run, with its planted fault, at the period that the
# design description gives the core clock, which must be PERIOD_NS
start=$SECONDS
read -r -a bist_plusargs <<< "$(sed -n 's/^ *"\(+test=bist[^"]*\)",*$/\1/p' "$NETSIM_DESIGN")"
design_period=$(python3 -c 'import json, sys
clocks = json.load(open(sys.argv[1])).get("clocks", [])
print(*[clock.get("period_ns") for clock in clocks if clock.get("port") == "core_clk"])' "$NETSIM_DESIGN" 2>/dev/null)
if [ ${#bist_plusargs[@]} -eq 0 ]; then
  echo "no bist run in $NETSIM_DESIGN" > "$out/bench_bist.log"
  status=1
elif ! awk -v design="$design_period" -v period="$PERIOD_NS" 'BEGIN { exit !(design != "" && design + 0 == period + 0) }'; then
  echo "$NETSIM_DESIGN gives core_clk ${design_period:-no period}, and PERIOD_NS is $PERIOD_NS ns" > "$out/bench_bist.log"
  cat "$out/bench_bist.log"
  status=1
else
  "$SIMULATOR_RUN" "$out/bench.f" igu_tb 1 "${bist_plusargs[@]}" +period_ns="$PERIOD_NS" > "$out/bench_bist.log" 2>&1
  status=$?
fi
verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/bench_bist.log" | tail -n 1)
named=$(sed -n 's/^RESULT BIST with .*failing macros //p' "$out/bench_bist.log")
figures+=("bench run ${bist_plusargs[*]} ${verdict:-no verdict}, failing macros ${named:-not read}, $((SECONDS - start)) s")
if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
  failed=1
  grep -m 5 "CHECK FAILED\|error" "$out/bench_bist.log"
fi

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
result=PASS
[ $failed -eq 0 ] || result=FAIL
summary="$name $result: $(IFS=';'; echo "${figures[*]}" | sed 's/;/; /g') ($(netlist_label))"
echo "$summary" | tee "$out/summary.txt"
[ $failed -eq 0 ]
