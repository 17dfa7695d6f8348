#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/coverage
minimum=${COVERAGE_MIN:-90}
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=8.3167

fail() {
  echo "CHECK FAIL coverage: $*"
  exit 1
}

rm -rf "$out"
mkdir -p "$out/runs" "$out/annotated"

# BUILD
for model in RM_IHPSG13_2P_512x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
  [ -f "$sram/$model" ] || fail "missing SRAM model $sram/$model"
done
rtl=$(python3 -c 'import glob, json; print(" ".join(sorted({f for p in json.load(open("design.json"))["files"] for f in glob.glob(p)})))') \
  || fail "cannot read the RTL list from design.json"
tests=$(python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))') \
  || fail "cannot read the runs from design.json"
[ -n "$rtl" ] && [ -n "$tests" ] || fail "no RTL or no runs in design.json"

start=$SECONDS
verilator --binary --timing --coverage-line --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -DFUNCTIONAL \
  --top-module chamoli_spb_tb --Mdir "$out/obj" -o bench -j 4 \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  tests/coverage/coverage.vlt tests/coverage/kit_cells.v \
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  $rtl tb/chamoli_spb_tb.v > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "Verilator build failed"; }
echo "build $((SECONDS - start)) s"

# RUNS
start=$SECONDS
for test in $tests; do
  "$out/obj/bench" +test="$test" +period_ns=$period +verilator+coverage+file+"$out/runs/$test.dat" \
    > "$out/runs/$test.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$out/runs/$test.log" || grep -q "BENCH FAIL\|%Error" "$out/runs/$test.log"; then
    tail -n 20 "$out/runs/$test.log"
    fail "run $test did not pass"
  fi
  [ -s "$out/runs/$test.dat" ] || fail "run $test wrote no coverage data"
done
echo "runs $((SECONDS - start)) s"

# MERGE AND ANNOTATE
verilator_coverage --write "$out/merged.dat" "$out"/runs/*.dat > "$out/merge.log" 2>&1 \
  || { cat "$out/merge.log"; fail "verilator_coverage could not merge the runs"; }
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" > "$out/annotate.log" 2>&1 \
  || { cat "$out/annotate.log"; fail "verilator_coverage could not annotate the sources"; }

# FIGURES
python3 tests/coverage/summary.py --minimum "$minimum" --out "$out" --rtl $rtl --data "$out/merged.dat" \
  > "$out/summary.log" 2>&1
status=$?
cat "$out/summary.log"
grep -q "^CHECK " "$out/summary.log" || fail "no figures from tests/coverage/summary.py"
exit $status
