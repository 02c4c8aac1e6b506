#!/usr/bin/env bash
# ============================================================================
# run.sh : drop-in check on moved pins and bumps
# ============================================================================
# The bad abstracts and feed points are written at run time from a candidate
# abstract and the top's sign-off file. The pin cases run against the committed
# table of release 1.1's abstract, and also against a reference LEF when one is
# given. The check must pass the unchanged copy and fail each bad one, naming
# the pin or net that was moved.
set -u
cd "$(dirname "$0")/../../.."

reference=${DROPIN_REFERENCE:-flow/grade_1200/igu_top_abstract_1_1.tsv}
reference_lef=${DROPIN_REFERENCE_LEF:-}
reference_sources=${DROPIN_REFERENCE_SOURCES:-signoff/igu_top.common.toml}
candidate_lef=${DROPIN_CANDIDATE_LEF:-${BUILD:-build}/views_1200/igu_top/igu_top.lef}
out=${BUILD:-build}/dropin/bad
mkdir -p "$out"
failures=0

# Candidate abstract
if [ ! -s "$candidate_lef" ] && [ -n "$reference_lef" ]; then
  echo "dropin_lef_bad: no candidate $candidate_lef, the cases are edited from $reference_lef"
  candidate_lef=$reference_lef
fi

references=("$reference")
if [ -n "$reference_lef" ]; then
  references+=("$reference_lef")
fi

for file in "${references[@]}" "$reference_sources" "$candidate_lef"; do
  if [ ! -s "$file" ]; then
    echo "dropin_lef_bad: no input file $file"
    exit 1
  fi
done

run_check() {
  local case_name=$1
  shift
  checks/dropin_lef.py "$@" > "$out/$case_name.log" 2>&1
}

expect_failure() {
  local case_name=$1
  local reason=$2
  shift 2
  run_check "$case_name" "$@"
  local status=$?
  tail -n 1 "$out/$case_name.log"
  if [ $status -eq 0 ]; then
    echo "$case_name: the check passed a bad input"
    failures=$((failures + 1))
  elif ! grep -q -E "$reason" "$out/$case_name.log"; then
    echo "$case_name: the check failed, but not with: $reason"
    failures=$((failures + 1))
  else
    grep -E "$reason" "$out/$case_name.log" | head -n 3
    echo "$case_name: failed as it must"
  fi
}

# Changed copy written, or the case counts as missed
edited() {
  local case_name=$1 original=$2 copy=$3
  if cmp -s "$original" "$copy"; then
    echo "$case_name: the edit found nothing to change in $original"
    failures=$((failures + 1))
    return 1
  fi
}

# ----------------------------------------------------------------------------
# Bad abstracts
# ----------------------------------------------------------------------------
cp "$candidate_lef" "$out/igu_top_same.lef"
cp "$reference_sources" "$out/sources_same.toml"

# One RECT of bank_req_valid[0] moved 0.192 um north
awk -v CONVFMT=%.4f -v pin='bank_req_valid[0]' '
  $1 == "PIN" && $2 == pin { inside = 1 }
  inside && !moved && $1 == "RECT" { $3 += 0.192; $5 += 0.192; moved = 1 }
  $1 == "END" && $2 == pin { inside = 0 }
  { print }' "$candidate_lef" > "$out/igu_top_moved_pin.lef"
edited moved_pin "$candidate_lef" "$out/igu_top_moved_pin.lef"
moved_pin_written=$?

# bank_req_valid[1] moved from M4 to M6
awk -v pin='bank_req_valid[1]' '
  $1 == "PIN" && $2 == pin { inside = 1 }
  inside && $1 == "LAYER" && $2 == "M4" { sub(/M4/, "M6") }
  $1 == "END" && $2 == pin { inside = 0 }
  { print }' "$candidate_lef" > "$out/igu_top_pin_layer.lef"
edited pin_layer "$candidate_lef" "$out/igu_top_pin_layer.lef"
pin_layer_written=$?

# ----------------------------------------------------------------------------
# Pin cases, once for each reference
# ----------------------------------------------------------------------------
for reference_file in "${references[@]}"; do
  kind=${reference_file##*.}
  echo "reference $reference_file"

  run_check "same_$kind" "$reference_file" "$out/igu_top_same.lef" \
    --sources "$reference_sources" "$out/sources_same.toml"
  status=$?
  tail -n 1 "$out/same_$kind.log"
  if [ $status -ne 0 ] || ! grep -q "^dropin_lef: PASS, " "$out/same_$kind.log"; then
    echo "same_$kind: the check failed an unchanged copy"
    failures=$((failures + 1))
  fi

  if [ $moved_pin_written -eq 0 ]; then
    expect_failure "moved_pin_$kind" "^bank_req_valid\[0\]: RECT M[0-9]+ .* new in the candidate" \
      "$reference_file" "$out/igu_top_moved_pin.lef"
  fi
  if [ $pin_layer_written -eq 0 ]; then
    expect_failure "pin_layer_$kind" "^bank_req_valid\[1\]: layers M4 in the reference, M6 in the candidate" \
      "$reference_file" "$out/igu_top_pin_layer.lef"
  fi
done

# ----------------------------------------------------------------------------
# First VDD bump moved 1 um east
# ----------------------------------------------------------------------------
python3 - "$reference_sources" "$out/sources_moved_bump.toml" <<'EOF'
import re
import sys
from pathlib import Path

text = Path(sys.argv[1]).read_text()
start = text.find("sources.VDD = [")
point = re.compile(r'\["(M\d+)", ([-0-9.]+), ([-0-9.]+)\]').search(text, max(start, 0))
if start < 0 or point is None:
    sys.exit(f"no VDD feed point in {sys.argv[1]}")
layer, x, y = point.groups()
moved = f'["{layer}", {float(x) + 1.0:.3f}, {y}]'
Path(sys.argv[2]).write_text(text[:point.start()] + moved + text[point.end():])
print(f"VDD bump {x} {y} moved to {moved}")
EOF
if edited moved_bump "$reference_sources" "$out/sources_moved_bump.toml"; then
  expect_failure moved_bump "^sources\.VDD: feed point M9 .* new in the candidate" \
    "$candidate_lef" "$candidate_lef" --sources "$reference_sources" "$out/sources_moved_bump.toml"
fi

# ----------------------------------------------------------------------------
# A statement that the check does not read, inside bank_req_valid[1]
# ----------------------------------------------------------------------------
awk -v pin='bank_req_valid[1]' '
  { print }
  $1 == "PIN" && $2 == pin { print "    ANTENNAPARTIALMETALAREA 0.5 LAYER M4 ;" }' \
  "$candidate_lef" > "$out/igu_top_unknown_statement.lef"
if edited unknown_statement "$candidate_lef" "$out/igu_top_unknown_statement.lef"; then
  expect_failure unknown_statement "unknown statement 'ANTENNAPARTIALMETALAREA' in pin bank_req_valid\[1\]" \
    "$reference" "$out/igu_top_unknown_statement.lef"
fi

# ----------------------------------------------------------------------------
# A table row cut short
# ----------------------------------------------------------------------------
rm -f "$out/igu_top_candidate.tsv"
checks/dropin_lef.py --write-table "$candidate_lef" "$out/igu_top_candidate.tsv" > "$out/write_table.log" 2>&1
status=$?
tail -n 1 "$out/write_table.log"
awk -F '\t' -v OFS='\t' '$1 == "PIN" && $2 == "bank_req_valid[1]" && !cut { NF = 9; cut = 1 } { print }' \
  "$out/igu_top_candidate.tsv" > "$out/igu_top_short_row.tsv" 2> /dev/null
if [ $status -ne 0 ]; then
  echo "short_row: no table was written from $candidate_lef"
  failures=$((failures + 1))
elif edited short_row "$out/igu_top_candidate.tsv" "$out/igu_top_short_row.tsv"; then
  expect_failure short_row "^dropin_lef: FAIL, unreadable input: .*igu_top_short_row.tsv:[0-9]+: 9 columns in a PIN row" \
    "$out/igu_top_short_row.tsv" "$candidate_lef"
fi

# ----------------------------------------------------------------------------
# Candidate missing
# ----------------------------------------------------------------------------
rm -f "$out/igu_top_missing.lef"
expect_failure missing_file "^dropin_lef: FAIL, unreadable input: .*igu_top_missing.lef" \
  "$reference" "$out/igu_top_missing.lef"

[ $failures -eq 0 ]
