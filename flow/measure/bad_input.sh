#!/usr/bin/env bash
# ============================================================================
# bad_input.sh : the classifier refuses broken session reports
# ============================================================================
set -u
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
missed=()

# ----------------------------------------------------------------------------
# Session folders
# ----------------------------------------------------------------------------
# Slice sessions at 833 ps with a single failing path, written as the
# session script writes them, at both corners.
make_session() {
  local dir=$work/$1/833/slice/func_slow
  mkdir -p "$dir"
  echo MEASURE-DONE > "$dir/session.log"
  echo 0 > "$dir/status"
  printf 'level slice\nmode func\nworst setup_ps -40.3\nworst hold_ps 43.2\nfailing setup 1\nfailing hold 0\n' \
    > "$dir/figures.txt"
  printf 'path\tsetup\t-40.33\tu_slice_ctrl.elem_base[0]$_DFF_P_/QN\tu_addr_gen.push_addr[31]$_DFFE_PP_/D\t' \
    > "$dir/setup.paths"
  printf 'core_clk\tcore_clk\t224.84\t184.61\t19.70\t1019.82\t979.49\tsetup\n' >> "$dir/setup.paths"
  printf 'point\tu_slice_ctrl.elem_base[0]$_DFF_P_/QN\tSDFHx1_ASAP7_75t_R\toutput\t323.92\n' >> "$dir/setup.paths"
  printf 'point\tu_addr_gen.push_addr[31]$_DFFE_PP_/D\tSDFHx1_ASAP7_75t_R\tinput\t1019.82\n' >> "$dir/setup.paths"
  printf 'done\t1\n' >> "$dir/setup.paths"
  printf 'done\t0\n' > "$dir/hold.paths"
  cp -r "$dir" "${dir%_slow}_fast"
  echo "$dir"
}

expect_fail() {
  local case=$1 pattern=$2
  local output status
  output=$(python3 flow/measure/classify.py "$work/$case" --periods 833 --levels slice --modes func 2>&1)
  status=$?
  if [ $status -ne 0 ] && grep -q "$pattern" <<< "$output"; then
    echo "$case: refused as expected (exit $status): $(grep "$pattern" <<< "$output")"
  else
    missed+=("$case")
    echo "$case: NOT refused (exit $status): $output"
  fi
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# The same sessions unbroken are read
make_session good > /dev/null
if ! python3 flow/measure/classify.py "$work/good" --periods 833 --levels slice --modes func > "$work/good.log" 2>&1; then
  missed+=(good)
  echo "good: refused, so the cases below prove nothing: $(tail -1 "$work/good.log")"
fi

# A report line of unknown shape
dir=$(make_session bad_line)
sed -i '3s/.*/point\tu_addr_gen.push_addr[31]$_DFFE_PP_\/D 1019.82/' "$dir/setup.paths"
expect_fail bad_line "classify: FAIL, .*cannot parse"

# A report cut short before its closing line
dir=$(make_session cut_short)
sed -i '/^done/d' "$dir/setup.paths"
expect_fail cut_short "classify: FAIL, .*no closing line"

# A session that is missing
dir=$(make_session missing_corner)
rm -r "${dir%_slow}_fast"
expect_fail missing_corner "classify: FAIL, .*sessions not read"

if [ ${#missed[@]} -gt 0 ]; then
  echo "bad_input: FAIL, ${missed[*]}"
  exit 1
fi
echo "bad_input: PASS, the unbroken case read and 3 of 3 broken inputs refused"
