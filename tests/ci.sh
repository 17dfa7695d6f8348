#!/usr/bin/env bash
# Runs every CI step, keeps going after a failure, and ends with a count.
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name"
    tail -n 25 "$out/$name.log"
  fi
}

vectors_match() {
  rm -rf "$out/cases"
  python3 model/generate.py --out "$out/cases" && diff -r -x README.rst "$out/cases" tests/cases
}

# MODEL AND VECTORS
step model_checks python3 model/test_model.py
step vectors_match vectors_match

# FUNCTION AT BOTH LEVELS
step top_function signoff run signoff/chamoli_spb.toml --only lock,design,bench,mutants -j 8 --out "$out/top_function"
step coverage bash tests/coverage.sh
step partition_function signoff run signoff/spb_partition.toml --only lock,design,bench -j 8 --out "$out/partition_function"

# PARTITION THROUGH PLACEMENT
placed=build/spb_partition/placed.odb
step partition_place make spb_partition-place
step partition_constraints make spb_partition-check CHECK_ODB=$placed
step partition_targets make spb_partition-targets CHECK_ODB=$placed
step partition_early signoff run signoff/spb_partition.toml --early $placed --out "$out/partition_early"

# TOP ON ITS SYNTHESIZED NETLIST
step top_early make top-early-synth

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "failed:$failures"; exit 1; }
