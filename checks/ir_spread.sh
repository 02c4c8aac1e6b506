#!/usr/bin/env bash
# ============================================================================
# ir_spread.sh : top's static drop, slices drawn over their pins
# ============================================================================
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
ROUTER=${ROUTER:-openroad}
IR_TOP=${IR_TOP:-$BUILD/flow/igu_top}
IR_SLICE_VIEWS=${IR_SLICE_VIEWS:-$BUILD/flow/igu_slice}
IR_SOURCES=${IR_SOURCES:-$IR_TOP/bump_sources.txt}
IR_OUT=${IR_OUT:-$BUILD/ir_spread}
IR_ACTIVITY=${IR_ACTIVITY:-}
IR_SLICE_RUN=${IR_SLICE_RUN:-igu_slice}
IR_SLICE_REPORT=${IR_SLICE_REPORT:-}
limits=signoff/igu_top.limits.toml
slice_limits=signoff/igu_slice.limits.toml
run_table=runs/signoff.csv
sdc=constraints/igu_top.sdc

# The slice's power figure comes from its sign-off, which takes power at the
# typical corner, so the drop is judged there too.
IR_CORNER=${IR_CORNER:-typical}

# The activity run takes the period in ns and the constraints in ps, and
# both must give the same clock.
PERIOD_NS=${PERIOD_NS:-0.909}
CORE_PERIOD=${CORE_PERIOD:-909}
export PERIOD_NS CORE_PERIOD

fail() {
  echo "ir_spread: FAIL, $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
missing=()
for file in "$IR_TOP/final.odb" "$IR_TOP/final.spef" "$IR_SOURCES" \
            "$IR_SLICE_VIEWS/igu_slice_$IR_CORNER.lib" "$IR_SLICE_VIEWS/igu_slice.lef" \
            "$sdc" "$limits" "$slice_limits" "$run_table" "$FLOW_HOME/platforms/asap7/rcx_patterns.rules" \
            ${IR_SLICE_REPORT:+"$IR_SLICE_REPORT"}; do
  [ -r "$file" ] || missing+=("$file")
done
[ ${#missing[@]} -eq 0 ] || fail "cannot read ${missing[*]}"
awk -v ns="$PERIOD_NS" -v ps="$CORE_PERIOD" 'BEGIN { exit !(ns > 0 && (1000 * ns - ps) ^ 2 < 0.25) }' ||
  fail "PERIOD_NS $PERIOD_NS ns and CORE_PERIOD $CORE_PERIOD ps give different periods"

limit=$(awk -F= '/^ir_drop_pct/ {gsub(/[ \t]/, "", $2); print $2}' "$limits")
slice_limit=$(awk -F= '/^ir_drop_pct/ {gsub(/[ \t]/, "", $2); print $2}' "$slice_limits")
signoff_slice_mw=${IR_SLICE_MW:-$(awk -F, -v run="$IR_SLICE_RUN" '$1 == run && $2 == "power_mw" {print $3}' "$run_table")}
number='^[0-9]+([.][0-9]+)?$'
[[ $limit =~ $number ]] || fail "no ir_drop_pct in $limits"
[[ $slice_limit =~ $number ]] || fail "no ir_drop_pct in $slice_limits"
[[ $signoff_slice_mw =~ $number ]] && awk -v power="$signoff_slice_mw" 'BEGIN {exit !(power > 0)}' ||
  fail "no $IR_SLICE_RUN power_mw above 0 in $run_table"

# ----------------------------------------------------------------------------
# Macro power
# ----------------------------------------------------------------------------
# The locked limits fix each macro at the sign-off's figure, which a speed
# grade cannot set again. A grade passes its own figure in IR_MACRO_MW (2.18
# mW at 1.2 GHz), and each slice then draws the difference for every macro
# in its netlist on top of its sign-off power.
macro_master=fakeregfile_128x64
signoff_macro_mw=$(awk -F= -v master="$macro_master" '
  /^\[/ { inside = ($0 ~ /^\[power\.macro_mw\]/) }
  inside && $1 ~ "^[ \t]*" master "[ \t]*$" { gsub(/[ \t]/, "", $2); print $2 }' "$slice_limits")
[[ $signoff_macro_mw =~ $number ]] || fail "no macro_mw of $macro_master in $slice_limits"
IR_MACRO_MW=${IR_MACRO_MW:-$signoff_macro_mw}
[[ $IR_MACRO_MW =~ $number ]] || fail "IR_MACRO_MW is '$IR_MACRO_MW', not a power in mW"
slice_mw=$signoff_slice_mw
macro_note=""
if awk -v own="$IR_MACRO_MW" -v locked="$signoff_macro_mw" 'BEGIN { exit !(own != locked) }'; then
  [ -r "$IR_SLICE_VIEWS/final.v" ] || fail "cannot read $IR_SLICE_VIEWS/final.v to count its macros"
  macros=$(grep -c "^[[:space:]]*$macro_master[[:space:]]" "$IR_SLICE_VIEWS/final.v")
  [ "$macros" -gt 0 ] || fail "no $macro_master in $IR_SLICE_VIEWS/final.v"
  slice_mw=$(awk -v power="$signoff_slice_mw" -v count="$macros" -v own="$IR_MACRO_MW" -v locked="$signoff_macro_mw" \
    'BEGIN { printf "%.3f", power + count * (own - locked) }')
  macro_note=", slices at $slice_mw mW ($macros macros at $IR_MACRO_MW mW)"
  echo "macro power: each slice draws $slice_mw mW, $IR_SLICE_RUN's $signoff_slice_mw mW with $macros macros at $IR_MACRO_MW mW in place of $signoff_macro_mw"
fi
factor=$(awk -v own="$slice_mw" -v power="$signoff_slice_mw" 'BEGIN { print own / power }')

# ----------------------------------------------------------------------------
# Slice's own drop
# ----------------------------------------------------------------------------
# With the slice's sign-off report, its drop on each rail is scaled by the
# slice's current, which follows its power at a fixed supply, and added to
# the top's at 1.25 times the workload's power, where both levels together
# must stay within 3%.
slice_drops=""
if [ -n "$IR_SLICE_REPORT" ]; then
  slice_drops=$(python3 - "$IR_SLICE_REPORT" <<'PYTHON'
import json
import re
import sys
report = json.load(open(sys.argv[1]))
drops = {}
for item in report["checks"]["ir"]["items"]:
    found = re.match(r"drop/(VDD|VSS)$", item["name"])
    if found:
        drops[found.group(1)] = float(item["text"].split()[0])
print(drops["VDD"], drops["VSS"], report["checks"]["power"]["figures"]["power_mw"]["value"])
PYTHON
  ) || fail "no drop on both rails and no power in $IR_SLICE_REPORT"
  read -r _ _ report_mw <<< "$slice_drops"
  # The report and the recorded power must be the same slice's.
  awk -v report="$report_mw" -v recorded="$signoff_slice_mw" \
    'BEGIN { exit !(report > 0 && (report - recorded) ^ 2 <= (0.02 * recorded) ^ 2) }' ||
    fail "$IR_SLICE_REPORT gives $report_mw mW, $run_table's $IR_SLICE_RUN $signoff_slice_mw mW"
fi

rm -rf "$IR_OUT"
mkdir -p "$IR_OUT"

# ----------------------------------------------------------------------------
# Workload activity of the top's own cells
# ----------------------------------------------------------------------------
# Without a given file, the netlist run of the sustained workload writes one
# from this layout's netlists.
if [ -z "$IR_ACTIVITY" ]; then
  start=$SECONDS
  ACTIVITY_OUT=$IR_OUT/activity TOP_NETLIST=$IR_TOP/final.v SLICE_NETLIST=$IR_SLICE_VIEWS/final.v \
    FLOW_HOME="$FLOW_HOME" checks/top_activity.sh > "$IR_OUT/activity.log" 2>&1 ||
    fail "no workload activity: $(tail -n 1 "$IR_OUT/activity.log")"
  IR_ACTIVITY=$IR_OUT/activity/workload.vcd.gz
  echo "activity: $((SECONDS - start)) s, $(tail -n 1 "$IR_OUT/activity.log")"
fi
[ -s "$IR_ACTIVITY" ] || fail "cannot read the activity file $IR_ACTIVITY"

# ----------------------------------------------------------------------------
# One router session a net
# ----------------------------------------------------------------------------
for net in VDD VSS; do
  log=$IR_OUT/$net.log
  start=$SECONDS
  env FLOW_HOME="$FLOW_HOME" DESIGN_NAME=igu_top RESULTS_DIR="$IR_TOP" \
      SLICE_VIEWS="$IR_SLICE_VIEWS" FLOW_CORNER="$IR_CORNER" SDC_FILE="$sdc" \
      IR_NET=$net IR_SOURCES="$IR_SOURCES" IR_OUT="$IR_OUT" IR_SLICE_MW="$slice_mw" \
      IR_ACTIVITY="$IR_ACTIVITY" \
      OMP_NUM_THREADS=4 \
    "$ROUTER" -exit checks/ir_spread.tcl > "$log" 2>&1
  status=$?
  echo "$net: $((SECONDS - start)) s, exit $status, log $log"
  [ "$status" -eq 0 ] || fail "the $net analysis stopped (exit $status): $(grep -m1 -E '^\[ERROR|^Error' "$log")"
  if grep -qE '^\[ERROR|^Error' "$log"; then
    fail "the $net analysis reported $(grep -m1 -E '^\[ERROR|^Error' "$log")"
  fi
  grep -q "^IR-DONE $net" "$log" || fail "the $net analysis did not finish, see $log"
done

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
top_mw=$(awk '$1 == "Total" && NF >= 5 {printf "%.1f", 1000 * $5}' "$IR_OUT/power_VDD.rpt")
[[ $top_mw =~ $number ]] || fail "no total power in $IR_OUT/power_VDD.rpt"

# Every pin of the top's own cells must carry the workload's activity, at
# the sign-off's bar of 95%, or the cells fall back to the default.
# The router joins each slice's pins at one node, so its vias must carry
# exactly its own current, over more than one via. More would be the top's
# current passing through the joined pins, which flatters the grid.
cat "$IR_OUT"/VDD.log "$IR_OUT"/VSS.log | awk -v limit="$limit" -v top_mw="$top_mw" -v note="$macro_note" \
  -v slice_drops="$slice_drops" -v slice_limit="$slice_limit" -v factor="$factor" '
  /^IR-ACTIVITY / {
    pins[$2] = $4
    unannotated[$2] = $6
  }
  /^IR-NET / {
    supply = $4
    worst[$2] = $6
    place[$2] = $8
  }
  /^IR-SLICE / {
    name = $2
    drop[name, $3] = $5
    if (!(name in seen)) {
      seen[name] = 1
      order[++slices] = name
    }
    if ($9 < 0.95 * $7 || $9 > 1.05 * $7 || $11 < 2) {
      spread = spread sprintf(" %s %s %.2f mA against %.2f through %d vias;", name, $3, $9, $7, $11)
    }
    vias[name, $3] = $11
    largest[name, $3] = $13
  }
  END {
    if (!("VDD" in worst) || !("VSS" in worst) || slices == 0 || supply <= 0) {
      print "ir_spread: FAIL, the reports could not be read"
      exit 1
    }
    printf "%-10s %8s %8s %8s  %-10s %s\n", "slice", "VDD mV", "VSS mV", "worst %", "vias", "largest via %"
    low = 1e9
    high = -1
    for (i = 1; i <= slices; i++) {
      name = order[i]
      worse = drop[name, "VDD"] > drop[name, "VSS"] ? drop[name, "VDD"] : drop[name, "VSS"]
      pct = worse / (10 * supply)
      if (pct < low) low = pct
      if (pct > high) high = pct
      printf "%-10s %8.2f %8.2f %8.2f  %4d/%-4d  %.2f/%.2f\n", name, drop[name, "VDD"], drop[name, "VSS"], pct,
        vias[name, "VDD"], vias[name, "VSS"], largest[name, "VDD"], largest[name, "VSS"]
    }
    verdict = "PASS"
    for (net in worst) {
      if (!(net in pins) || pins[net] == 0 || unannotated[net] > 0.05 * pins[net]) {
        printf "ir_spread: FAIL, the activity file misses %d of the %d pins of the top'"'"'s own cells (%s)\n",
          unannotated[net], pins[net], net
        exit 1
      }
    }
    for (net in worst) {
      share[net] = worst[net] / (10 * supply)
      if (share[net] > limit) verdict = "FAIL"
    }
    if (spread != "") {
      verdict = "FAIL"
      print "ir_spread: pin current differs from the slice current:" spread
    }
    if (slice_drops != "") {
      split(slice_drops, signed)
      own["VDD"] = signed[1] * factor
      own["VSS"] = signed[2] * factor
      for (net in own) {
        both[net] = 1.25 * (own[net] + share[net])
        if (own[net] > slice_limit || both[net] > 3.0) verdict = "FAIL"
      }
      printf "ir_spread: slice VDD %.2f%%, VSS %.2f%% (sign-off %.2f%%, %.2f%% times %.4f), limit %s%%; both levels at 1.25 times VDD %.2f%%, VSS %.2f%%, limit 3%%\n",
        own["VDD"], own["VSS"], signed[1], signed[2], factor, slice_limit, both["VDD"], both["VSS"]
    }
    printf "ir_spread: %s, VDD %.2f%% (%.2f mV at %s), VSS %.2f%% (%.2f mV at %s), limit %s%%, slices %.2f to %.2f %%, top cells %s mW at the workload'"'"'s activity%s\n",
      verdict, share["VDD"], worst["VDD"], place["VDD"], share["VSS"], worst["VSS"], place["VSS"], limit, low, high, top_mw, note
    exit (verdict == "PASS" ? 0 : 1)
  }'
