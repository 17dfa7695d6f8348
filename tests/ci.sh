#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a count.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
rm -f "$out/results"

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name" | tee -a "$out/results"
  else
    echo "FAIL $name" | tee -a "$out/results"
    tail -n 25 "$out/$name.log"
  fi
}

vectors_match() {
  rm -rf "$out/cases"
  python3 model/generate.py --out "$out/cases" && diff -r -x README.rst "$out/cases" tests/cases
}

# FUNCTION AT BOTH LEVELS
function_lane() {
  step model_checks python3 model/test_model.py
  step vectors_match vectors_match
  step top_function signoff run signoff/chamoli_spb.toml --only lock,design,bench,mutants -j 8 --out "$out/top_function"
  step coverage bash tests/coverage.sh
  step partition_function signoff run signoff/spb_partition.toml --only lock,design,bench -j 8 --out "$out/partition_function"
  step drc_topmetal2_fault make check-drc-topmetal2-fault
}

# PARTITION THROUGH PLACEMENT, TOP ON ITS SYNTHESIZED NETLIST
# The layout steps share nothing with the function steps, so the two lanes run side by side.
layout_lane() {
  local placed=build/spb_partition/placed.odb
  step partition_place make spb_partition-place
  step partition_constraints make spb_partition-check CHECK_ODB=$placed
  step partition_targets make spb_partition-targets CHECK_ODB=$placed
  step partition_early signoff run signoff/spb_partition.toml --early $placed --out "$out/partition_early"
  step top_early make top-early-synth
}

function_lane &
function_pid=$!
layout_lane &
layout_pid=$!
wait $function_pid
wait $layout_pid

passed=$(grep -c "^PASS" "$out/results")
failed=$(grep -c "^FAIL" "$out/results")
echo "ci: $passed passed, $failed failed"
[ "$passed" -eq 11 ] && [ "$failed" -eq 0 ] || { echo "failed:$(grep "^FAIL" "$out/results" | cut -c5- | tr '\n' ' ')"; exit 1; }
