#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck proof of a synthesized level against its RTL
# ============================================================================
# tools/equiv.sh DESIGN SYNTH_DIR EQ_DIR RTL_FILES..
set -euo pipefail

design=$1
synth_dir=$2
shift 2
eq_dir=$1
shift
sources=("$@")

SYNTH=${SYNTH:-gatesyn}
EQUIV=${EQUIV:-eqcheck}
root=$PWD

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
mkdir -p "$eq_dir"
work=$(realpath "$eq_dir")
rm -rf "$work/in" "$work/passed"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Libraries, as synthesis reads them
# ----------------------------------------------------------------------------
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for threshold in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib.gz | sort | head -n 1)")
  done
done
libs+=("$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$lib_dir/fakeregfile_128x64.lib")

lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# ----------------------------------------------------------------------------
# Reference and netlist
# ----------------------------------------------------------------------------
# The top has several clocks, so the guard against new clock pulses is off
# there and crossings are left to the sign-off checks.
box_args=()
clocks="'core_clk'"
control_rule=on
if [[ $design == igu_top ]]; then
  box_args=(--blackbox igu_slice)
  clocks="'core_clk', 'tap_tck'"
  control_rule=off
fi

"$SYNTH" ref --top "$design" "${lib_args[@]}" "${box_args[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]/#/$root/}" \
  > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }

cp "$synth_dir/synth.v" "$work/in/synth.v"
cp -r "$synth_dir/stages" "$work/in/stages"

# An x in the reference may take any value where the findings show one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

lib_list=$(printf "'%s', " "${libs[@]}")

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/synth.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$clocks]
control_rule: $control_rule
hints: ['in/stages']
threads: 4
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
status=0
(cd "$work" && "$EQUIV" --config job.yaml) > "$work/run.log" 2>&1 || status=$?
tail -n 5 "$work/run.log"
if [[ $status -ne 0 ]]; then
  echo "equiv.sh: $design is not proved equal (exit $status)"
  exit 1
fi
touch "$work/passed"
