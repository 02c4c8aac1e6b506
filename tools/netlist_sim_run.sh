#!/usr/bin/env bash
# ============================================================================
# netlist_sim_run.sh : one netlist simulation in poppy, four-state
# ============================================================================
# netlist_sim_run.sh FILE_LIST TOP[,TOP...] SEED [+PLUSARG ...]
set -u
files=$1
tops=$2
seed=$3
shift 3

top_options=()
for top in ${tops//,/ }; do
  top_options+=(--top "$top")
done

# Cell models carry zero delays, so their specify blocks are left out.
exec poppy sim -f "$files" -nospecify --timescale 1ns/1ps "${top_options[@]}" \
  --seed "$seed" --threads 4 +seed="$seed" "$@"
