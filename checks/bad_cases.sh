#!/usr/bin/env bash
# ============================================================================
# bad_cases.sh : every flat, layout and views check against a bad input
# ============================================================================
# Each bad input is made from the inputs that the checks read, so this runs
# wherever the checks run. It passes only when every check fails, and for the
# reason that its bad input plants.
set -u
cd "$(dirname "$0")/.."
source checks/flat_common.sh

FLOW_BUILD=${FLOW_BUILD:-$BUILD/flow}
LAYOUT_STAGE=${LAYOUT_STAGE:-final}
slice_def=${LAYOUT_SLICE_DEF:-$FLOW_BUILD/igu_slice/$LAYOUT_STAGE.def}
slice_chains=${LAYOUT_SLICE_CHAINS:-$FLOW_BUILD/igu_slice/scan_chains.tsv}
export FLOW_BUILD LAYOUT_STAGE
only=${BAD_CASES:-"flat_timing clock_skew_levels slvt_share slice_utilization chain_balance ir_spread ir_activity views port_margins release_1_0"}

bad_dir=$BUILD/flatsta/bad
mkdir -p "$bad_dir"
missed=()

# Run a check on a bad input. It must exit non-zero and print a line that
# shows the planted fault.
expect_fail() {
  local name=$1 fault=$2
  shift 2
  local log=$bad_dir/$name.log
  local start=$SECONDS
  "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -Em1 "$fault" "$log")
  if [ "$status" -ne 0 ] && [ -n "$verdict" ]; then
    echo "$name: failed the bad input, as it must ($((SECONDS - start)) s): $verdict"
  else
    missed+=("$name")
    echo "$name: did not fail the bad input for its fault (exit $status): $(tail -n 1 "$log")"
  fi
}

# ----------------------------------------------------------------------------
# Release 1.0's files: one recorded checksum changed
# ----------------------------------------------------------------------------
if [[ " $only " == *" release_1_0 "* ]]; then
  awk '!done && /flow\/igu_top\/final.def$/ {$1 = "0" substr($1, 2); done = 1} {print}' runs/release_1_0.sha256 \
    > "$bad_dir/release_1_0.sha256"
  RELEASE_SUMS=$bad_dir/release_1_0.sha256 \
    expect_fail release_1_0 "^release_1_0: FAIL, .*flow/igu_top/final.def differs" checks/release_1_0.sh
fi

# ----------------------------------------------------------------------------
# Flat timing: core clock tightened from its functional period to 700 ps
# ----------------------------------------------------------------------------
if [[ " $only " == *" flat_timing "* ]]; then
  sed 's/^set func_period [0-9.]*$/set func_period 700.0/' "$FLAT_TOP_SDC" > "$bad_dir/igu_top_700ps.sdc"
  if cmp -s "$FLAT_TOP_SDC" "$bad_dir/igu_top_700ps.sdc"; then
    missed+=(flat_timing)
    echo "flat_timing: the core period was not found in $FLAT_TOP_SDC"
  else
    CORE_PERIOD=700 FLAT_TOP_SDC=$bad_dir/igu_top_700ps.sdc FLAT_REPORT=$bad_dir/flat_timing \
      expect_fail flat_timing "^flat_timing: FAIL, worst setup -" checks/flat_timing.sh
  fi
fi

# ----------------------------------------------------------------------------
# Clock skew: the top's clock net into slice 3 two hundred times as resistive
# ----------------------------------------------------------------------------
if [[ " $only " == *" clock_skew_levels "* ]]; then
  mkdir -p "$bad_dir/top_parasitics"
  python3 - "$FLAT_TOP_NETLIST" "$FLAT_TOP_SPEF_DIR" "$bad_dir/top_parasitics" <<'EOF'
import re, sys
from pathlib import Path

netlist, spef_dir, out_dir = sys.argv[1:]
text = Path(netlist).read_text()
block = re.search(r"\bigu_slice\s+\\?u_slice_3\s*\((.*?)\);", text, re.S).group(1)
net = re.search(r"\.core_clk\s*\(\s*\\?(\S+?)\s*\)", block).group(1)
for corner in ("SS", "FF"):
    lines = Path(spef_dir, f"{corner}.spef").read_text().splitlines(keepends=True)
    names = {key: name for key, name in (line.split() for line in lines if re.match(r"\*\d+ \S+$", line.strip()))}
    inside = scaled = False
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            name = line.split()[1]
            inside = names.get(name, name) == net
        elif line.startswith("*END"):
            inside = False
        elif inside and line.startswith("*RES"):
            scaled = True
        elif inside and scaled and re.match(r"\d+ ", line):
            words = line.split()
            words[3] = f"{float(words[3]) * 200:g}"
            lines[index] = " ".join(words) + "\n"
    if not scaled:
        sys.exit(f"no resistance on {net} in {corner}.spef")
    Path(out_dir, f"{corner}.spef").write_text("".join(lines))
print(f"slice 3 clock net {net} scaled")
EOF
  if [ $? -eq 0 ]; then
    FLAT_TOP_SPEF_DIR=$bad_dir/top_parasitics SKEW_REPORT=$bad_dir/clock_skew_levels \
      expect_fail clock_skew_levels "^clock_skew_levels: FAIL.* to \+[0-9]{3,}\.[0-9] ps from the top's" \
      checks/clock_skew_levels.sh
  else
    missed+=(clock_skew_levels)
  fi
fi

# ----------------------------------------------------------------------------
# SLVT share: every RVT cell of the slice made SLVT
# ----------------------------------------------------------------------------
if [[ " $only " == *" slvt_share "* ]]; then
  sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' "$slice_def" > "$bad_dir/slice_slvt.def"
  LAYOUT_SLICE_DEF=$bad_dir/slice_slvt.def FIGURES_REPORT=$bad_dir/slvt_share \
    expect_fail slvt_share "^slvt_share: FAIL, SLVT" checks/layout_figures.sh
fi

# ----------------------------------------------------------------------------
# Slice utilization: the upper half of the rows taken away
# ----------------------------------------------------------------------------
if [[ " $only " == *" slice_utilization "* ]]; then
  python3 - "$slice_def" "$bad_dir/slice_half_core.def" <<'EOF'
import re, sys
from pathlib import Path

lines = Path(sys.argv[1]).read_text().splitlines(keepends=True)
heights = sorted({int(line.split()[4]) for line in lines if line.startswith("ROW ")})
cut = heights[len(heights) // 2]
Path(sys.argv[2]).write_text("".join(line for line in lines if not (line.startswith("ROW ") and int(line.split()[4]) >= cut)))
EOF
  LAYOUT_SLICE_DEF=$bad_dir/slice_half_core.def FIGURES_REPORT=$bad_dir/slice_utilization \
    expect_fail slice_utilization "^slice_utilization: FAIL, [0-9.]+% of the" checks/layout_figures.sh
fi

# ----------------------------------------------------------------------------
# Chain balance: slice chain 2 cut to 90% of its flops
# ----------------------------------------------------------------------------
if [[ " $only " == *" chain_balance "* ]]; then
  awk -F'\t' '$1 != 2 { print; next } { chain[n++] = $0 } END { for (i = 0; i < int(n * 0.9); i++) print chain[i] }' \
    "$slice_chains" > "$bad_dir/slice_chains_cut.tsv"
  LAYOUT_SLICE_CHAINS=$bad_dir/slice_chains_cut.tsv FIGURES_REPORT=$bad_dir/chain_balance \
    expect_fail chain_balance "^chain_balance: FAIL, flops a chain" checks/layout_figures.sh
fi

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
# The workload activity comes from the check's own last run where there is
# one, since the netlist run takes minutes.
export IR_TOP=$FLOW_BUILD/igu_top IR_SLICE_VIEWS=$FLOW_BUILD/igu_slice
if [[ " $only " == *" ir_spread "* || " $only " == *" ir_activity "* ]]; then
  activity=$BUILD/ir_spread/activity/workload.vcd.gz
  if [ ! -s "$activity" ]; then
    activity=$bad_dir/activity/workload.vcd.gz
    ACTIVITY_OUT=$bad_dir/activity TOP_NETLIST=$IR_TOP/final.v SLICE_NETLIST=$IR_SLICE_VIEWS/final.v \
      checks/top_activity.sh > "$bad_dir/activity.log" 2>&1
    tail -n 1 "$bad_dir/activity.log"
  fi
fi

# One feed point a net in place of the bumps
if [[ " $only " == *" ir_spread "* ]]; then
  awk '$1 == "VDD" && !vdd++ || $1 == "VSS" && !vss++' "$FLOW_BUILD/igu_top/bump_sources.txt" \
    > "$bad_dir/one_point_sources.txt"
  IR_SOURCES=$bad_dir/one_point_sources.txt IR_OUT=$bad_dir/ir_spread IR_ACTIVITY=$activity \
    expect_fail ir_spread "^ir_spread: FAIL, VDD [0-9.]+%" checks/ir_spread.sh
fi

# Activity of the top's ports alone, so its cells find none
if [[ " $only " == *" ir_activity "* ]]; then
  if [ -s "$activity" ]; then
    gzip -dc "$activity" | sed '/^\$enddefinitions/q' | grep -v '^\$var .*/' > "$bad_dir/activity_ports.vcd"
    printf '#0\n$dumpvars\n$end\n#182000\n' >> "$bad_dir/activity_ports.vcd"
    IR_OUT=$bad_dir/ir_activity IR_ACTIVITY=$bad_dir/activity_ports.vcd \
      expect_fail ir_activity "^ir_spread: FAIL, the activity file misses [0-9]+ of the" checks/ir_spread.sh
  else
    missed+=(ir_activity)
    echo "ir_activity: no workload activity to plant the fault in"
  fi
fi

# ----------------------------------------------------------------------------
# Hand-off views: one pin taken out of the slice's abstract
# ----------------------------------------------------------------------------
if [[ " $only " == *" views "* ]]; then
  views_dir=${VIEWS_DIR:-$BUILD/views}
  bad_views=$bad_dir/views
  rm -rf "$bad_views"
  for level in igu_slice igu_top; do
    mkdir -p "$bad_views/$level"
    for file in "$views_dir/$level"/*; do
      ln -s "$(realpath "$file")" "$bad_views/$level/"
    done
  done
  rm -f "$bad_views/igu_slice/igu_slice.lef"
  awk '$1 == "PIN" && $2 == "beat_data[7]" { skip = 1 } !skip { print } $1 == "END" && $2 == "beat_data[7]" { skip = 0 }' \
    "$views_dir/igu_slice/igu_slice.lef" > "$bad_views/igu_slice/igu_slice.lef"
  if cmp -s "$views_dir/igu_slice/igu_slice.lef" "$bad_views/igu_slice/igu_slice.lef"; then
    missed+=(views)
    echo "views: pin beat_data[7] was not found in $views_dir/igu_slice/igu_slice.lef"
  else
    VIEWS_DIR=$bad_views expect_fail views "^views_check: igu_slice: netlist has 1 pin that the LEF lacks: beat_data\[7\]" \
      python3 checks/views_check.py
  fi
fi

# ----------------------------------------------------------------------------
# Port margins: one bank input's setup slack made negative in sessions that
# are otherwise whole, copied from a measured run where one exists
# ----------------------------------------------------------------------------
if [[ " $only " == *" port_margins "* ]]; then
  margins_dir=${MARGINS_REPORT:-$BUILD/flatsta/port_margins}
  bad_margins=$bad_dir/port_margins
  rm -rf "$bad_margins"
  for mode in func shift capture mbist; do
    for corner in slow fast; do
      session=$bad_margins/${mode}_$corner
      mkdir -p "$session"
      if [ -s "$margins_dir/${mode}_$corner/margins.tsv" ]; then
        cp "$margins_dir/${mode}_$corner/margins.tsv" "$session/"
      else
        {
          printf 'interface\tside\tdirection\tports\tslack_ps\tstartpoint\tendpoint\n'
          for interface in bank index elem csr tap scan resets; do
            for side in max min; do
              for direction in in out; do
                [ "$interface" = resets ] && [ "$direction" = out ] && continue
                printf '%s\t%s\t%s\t1\t50.0\tfrom\tto\n' "$interface" "$side" "$direction"
              done
            done
          done
        } > "$session/margins.tsv"
      fi
      echo FLAT-DONE > "$session/session.log"
      echo 0 > "$session/status"
      echo 1 > "$session/seconds"
    done
  done
  awk -F '\t' -v OFS='\t' '$1 == "bank" && $2 == "max" && $3 == "in" { $5 = "-5.0" } { print }' \
    "$bad_margins/func_slow/margins.tsv" > "$bad_margins/func_slow/margins.bad" &&
    mv "$bad_margins/func_slow/margins.bad" "$bad_margins/func_slow/margins.tsv"
  expect_fail port_margins "^negative: bank max in func slow -5.0 ps" \
    python3 checks/port_margins.py "$bad_margins" "func shift capture mbist"
fi

echo "bad_cases: ${#missed[@]} checks passed a bad input: ${missed[*]:-none}"
[ "${#missed[@]}" -eq 0 ]
