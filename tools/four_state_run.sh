#!/usr/bin/env bash
# ============================================================================
# four_state_run.sh : one testbench run in poppy, four-state
# ============================================================================
# four_state_run.sh FILE_LIST TEST SEED PERIOD_NS
set -u
files=$1
test=$2
seed=$3
period_ns=$4

exec poppy sim -f "$files" --timescale 1ns/1ps --top igu_tb --seed "$seed" --threads 4 \
  +test="$test" +seed="$seed" +period_ns="$period_ns"
