#!/usr/bin/env bash
# ============================================================================
# equiv.sh : eqcheck proof of a level's netlist against its RTL
# ============================================================================
# tools/equiv.sh DESIGN NETLIST STAGES_DIR EQ_DIR RTL_FILES..
set -euo pipefail

design=$1
netlist=$2
stages=$3
eq_dir=$4
shift 4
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

# The layout resizes lockup latches to any threshold.
for threshold in RVT LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${threshold}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeregfile_128x64.lib")

lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# ----------------------------------------------------------------------------
# Reference and netlist
# ----------------------------------------------------------------------------
# The top has several clocks, so the guard against new clock pulses is off
# there and crossings are left to the sign-off checks.
ref_args=()
clocks="'core_clk'"
control_rule=on
if [[ $design == igu_top ]]; then
  ref_args=(--blackbox igu_slice)
  clocks="'core_clk', 'tap_tck'"
  control_rule=off
fi

cp "$netlist" "$work/in/net.v"
netlist_sum=$(sha256sum < "$work/in/net.v" | cut -d " " -f 1)
cp -r "$stages" "$work/in/stages"

# A netlist with scan flops is proved in function mode, with scan_en held
# low. The stitched chains drive scan_out where the RTL ties it low, so the
# port is taken off the reference and made a plain wire in the netlist.
scan_job=""
if grep -qE '^ *SDF[HL]x[0-9]+_ASAP7' "$work/in/net.v"; then
  ref_args+=(--remove-port scan_out)
  scan_job="constants: {scan_en: 0}"
  perl -0777 -e '
    $_ = <STDIN>;
    $header = s/(module\s+\w+\s*\([^;]*?),\s*scan_out\s*(?=[,)])/$1/;
    $header ||= s/(module\s+\w+\s*\(\s*)scan_out\s*,\s*/$1/;
    $wire = s/^(\s*)output(\s*\[\d+:\d+\])?\s+scan_out\s*;/$1wire$2 scan_out;/m;
    die "equiv.sh: scan_out is not a port of the netlist\n" unless $header && $wire;
    print;
  ' < "$work/in/net.v" > "$work/in/net_scan.v"
  mv "$work/in/net_scan.v" "$work/in/net.v"
fi

"$SYNTH" ref --top "$design" "${lib_args[@]}" "${ref_args[@]}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]/#/$root/}" \
  > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }

# An x in the reference may take any value where the findings show one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

lib_list=$(printf "'%s', " "${libs[@]}")

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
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
if [[ -n $scan_job ]]; then
  echo "$scan_job" >> "$work/job.yaml"
fi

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

# The layout may be run again while the proof runs, and the proof then
# stands for a file that is gone.
if [[ $(sha256sum < "$netlist" | cut -d " " -f 1) != "$netlist_sum" ]]; then
  echo "equiv.sh: $netlist changed during the proof, run it again"
  exit 1
fi
echo "$netlist_sum" > "$work/passed"
