#!/usr/bin/env bash
# ============================================================================
# mutant_proof.sh : eqcheck proof of one mutant against the RTL
# ============================================================================
# tools/mutant_proof.sh DESCRIPTION OUT_DIR [COPY_DIR]
set -euo pipefail

description=$1
out_dir=$2
copy_dir=${3:-$out_dir/rtl}

SYNTH=${SYNTH:-gatesyn}
EQUIV=${EQUIV:-eqcheck}
YOSYS=${YOSYS:-yosys}
root=$PWD
name=$(basename "$description" .txt)

fail() {
  echo "mutant_proof.sh: $name: $*" >&2
  exit 1
}

# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------
field() {
  local count
  count=$(grep -c "^$1 " "$description" || true)
  if [[ $count -eq 0 && $# -eq 2 ]]; then
    return
  fi
  [[ $count -eq 1 ]] || fail "needs exactly one line '$1'"
  sed -n "s/^$1 \{1,\}//p" "$description"
}

level=$(field level)
file=$(field file)
line=$(field line)
original=$(field original)
mutated=$(field mutated)
qualified=$(field qualified optional)
boxes=$(field boxes optional)

case $level in
  igu_slice) design_json=designs/igu_slice.json ;;
  igu_top)   design_json=design.json ;;
  *)         fail "unknown level '$level'" ;;
esac
[[ $line =~ ^[0-9]+$ ]] || fail "line '$line' is no number"

mapfile -t sources < <(python3 -c '
import json, sys
print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
printf '%s\n' "${sources[@]}" | grep -qx "$file" || fail "$file is not a source of $level"

# ----------------------------------------------------------------------------
# Mutated copy
# ----------------------------------------------------------------------------
# The original text must stand exactly once on its line, so that a
# description which no longer matches the RTL is refused.
rm -rf "$copy_dir"
mkdir -p "$copy_dir"
copy=$(realpath "$copy_dir")
for source in "${sources[@]}"; do
  mkdir -p "$copy/$(dirname "$source")"
  cp "$source" "$copy/$source"
done

ORIGINAL=$original MUTATED=$mutated python3 -c '
import os, sys
path, number = sys.argv[1], int(sys.argv[2])
lines = open(path).read().split("\n")
original, mutated = os.environ["ORIGINAL"], os.environ["MUTATED"]
count = lines[number - 1].count(original) if 0 < number <= len(lines) else 0
if count != 1:
    sys.exit(f"line {number} holds the original text {count} times")
lines[number - 1] = lines[number - 1].replace(original, mutated)
open(path, "w").write("\n".join(lines))
' "$copy/$file" "$line" || fail "$file:$line does not match the description"
diff "$file" "$copy/$file" > "$copy/mutant.diff" || true
[[ -s $copy/mutant.diff ]] || fail "the mutation changes nothing"

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The register files stay boxes, compared at their pins.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for threshold in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${threshold}_SS_nldm_*.lib.gz | sort | head -n 1)")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${threshold}_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeregfile_128x64.lib")

lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# Modules named under "boxes" are black boxes in both designs, compared at
# their pins, so that a proof can stop at a partition's border.
for module in $boxes; do
  lib_args+=(--blackbox "$module")
done

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in" "$work/passed"
mkdir -p "$work/in"

# ----------------------------------------------------------------------------
# Qualified output
# ----------------------------------------------------------------------------
# "qualified OUTPUT by VALID" compares OUTPUT only while VALID is high. Both
# designs are then proved inside the same wrapper, which drives the port to
# 0 in the other cycles.
top=$level
wrapper=()
if [[ -n $qualified ]]; then
  read -r output by valid rest <<< "$qualified"
  [[ -n $valid && $by == by && -z $rest ]] || fail "qualified must read 'OUTPUT by VALID'"
  "$SYNTH" ports --top "$level" -o "$work/ports.json" "${sources[@]/#/$root/}" \
    > "$work/ports.log" 2>&1 || { tail -n 20 "$work/ports.log"; fail "no port list"; }
  top=${level}_qualified
  wrapper=("$work/$top.sv")
  python3 - "$work/ports.json" "$level" "$top" "$output" "$valid" > "${wrapper[0]}" <<'EOF' \
    || fail "no wrapper for '$qualified'"
import json, sys
ports_file, level, top, output, valid = sys.argv[1:]
ports = json.load(open(ports_file))["modules"][level]["ports"]
if ports.get(output, {}).get("direction") != "output" or ports.get(valid, {}).get("direction") != "output":
    sys.exit(f"{output} and {valid} must be outputs of {level}")
lines = [f"module {top} ("]
declarations = []
for port, info in ports.items():
    width = len(info["bits"])
    packed = f"[{width - 1}:0] " if width > 1 else ""
    declarations.append(f"  {info['direction']} logic {packed}{port}")
lines.append(",\n".join(declarations))
lines.append(");")
lines.append(f"  logic [{len(ports[output]['bits']) - 1}:0] {output}_raw;")
lines.append(f"  {level} u_{level} (.{output} ({output}_raw), .*);")
lines.append(f"  assign {output} = {valid} ? {output}_raw : '0;")
lines.append("endmodule")
print("\n".join(lines))
EOF
fi

# ----------------------------------------------------------------------------
# Reference of the RTL and of the mutant
# ----------------------------------------------------------------------------
"$SYNTH" ref --top "$top" "${lib_args[@]}" --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" "${sources[@]/#/$root/}" "${wrapper[@]}" \
  > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; fail "no reference of the RTL"; }

"$SYNTH" ref --top "$top" "${lib_args[@]}" --findings "$work/in/mutant_findings.txt" \
  -o "$work/in/mutant_ref.v" "${sources[@]/#/$copy/}" "${wrapper[@]}" \
  > "$work/mutant_ref.log" 2>&1 || { tail -n 20 "$work/mutant_ref.log"; fail "no reference of the mutant"; }

# ----------------------------------------------------------------------------
# Mutant as gate cells
# ----------------------------------------------------------------------------
# eqcheck takes word cells only in the golden, and a synthesized mutant
# could not be proved equal to its own RTL from reset within the budget,
# so the mutant's reference is lowered to Yosys gate cells without
# optimisation. Its x values become 0, which the proof then holds against
# every value of the golden's x.
{
  for lib in "${libs[@]}"; do
    echo "read_liberty -lib $lib"
  done
  echo "read_verilog -lib $work/in/mutant_ref.v.boxes"
  echo "read_verilog -icells $work/in/mutant_ref.v"
  echo "hierarchy -top $top"
  echo "techmap"
  echo "setundef -zero"
  echo "opt_clean -purge"
  echo "write_verilog -noattr -noexpr $work/in/mutant.v"
} > "$work/lower.ys"
"$YOSYS" -q -l "$work/lower.log" "$work/lower.ys" > /dev/null 2>&1 \
  || { tail -n 20 "$work/lower.log"; fail "the mutant could not be lowered"; }

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------
# Both designs start from the same reset, and registers that no reset sets
# power up alike where they pair, or else must never show at a port. The
# top has several clocks, so the guard against new clock pulses is off
# there, and it is proved in function mode with scan_mode and scan_en low.
case $level in
  igu_slice)
    clocks="'core_clk'"
    resets="{core_rst_n: 0}"
    reset_cycles=3
    control_rule=on
    constants=""
    ;;
  igu_top)
    clocks="'core_clk', 'tap_tck'"
    resets="{core_rst_n: 0, csr_rst_n: 0, tap_trst_n: 0}"
    reset_cycles=8
    control_rule=off
    constants="constants: {scan_mode: 0, scan_en: 0}"
    ;;
esac

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/mutant.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: reset
reset: $resets
reset_cycles: $reset_cycles
unset_registers: coupled
golden_x: free
coarse_cells: true
fine_cells: both
clock: [$clocks]
control_rule: $control_rule
threads: 4
budget_wall_s: 1800
budget_rss_gb: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
EOF
if [[ -n $constants ]]; then
  echo "$constants" >> "$work/job.yaml"
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
status=0
(cd "$work" && "$EQUIV" --config job.yaml) > "$work/run.log" 2>&1 || status=$?
grep -E "Found difference for|Verdict:" "$work/run.log" || tail -n 5 "$work/run.log"
if [[ $status -ne 0 ]]; then
  fail "not proved equivalent at the ports of $top (exit $status)"
fi
sha256sum "$description" "${sources[@]}" > "$work/passed"
echo "mutant_proof.sh: $name: equivalent at the ports of $top"
