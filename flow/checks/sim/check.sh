#!/usr/bin/env bash
set -u
check=${1:-}
level=${2:-}
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "CHECK FAIL $check $level $*"
  exit 1
}

# True when the first file is missing or older than any of the others.
stale() {
  local target=$1
  shift
  [ -s "$target" ] || return 0
  for source in "$@"; do
    [ "$source" -nt "$target" ] && return 0
  done
  return 1
}

case "$check" in
  reset_x) test_name=reset ;;
  scan_shift) test_name=scan ;;
  *) fail "unknown check, use reset_x or scan_shift" ;;
esac
case "$level" in
  spb_partition) chains=2 ;;
  chamoli_spb) chains=8 ;;
  *) fail "unknown level, use spb_partition or chamoli_spb" ;;
esac

[ -n "${SIM_DIR:-}" ] || fail "SIM_DIR is not set"
[ -d "${PDK_ROOT:-}/ihp-sg13g2" ] || fail "no IHP SG13G2 kit under PDK_ROOT"
dir=$SIM_DIR
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$dir"

# Checks of one stage share the netlists, models and compiled benches.
exec 9> "$dir/lock"
flock 9

# NETLISTS
netlist() {
  local odb=$1
  local out=$2
  if [ "${SIM_WRITE_NETLISTS:-1}" = 0 ]; then
    [ -s "$out" ] || fail "no netlist $out"
    return
  fi
  [ -f "$odb" ] || fail "no database $odb"
  if stale "$out" "$odb" "$here/netlist.tcl"; then
    SIM_ODB=$odb SIM_NETLIST=$out.tmp ${OPENROAD:-openroad} -threads 1 -no_init -no_splash -exit "$here/netlist.tcl" \
      > "$out.log" 2>&1 && [ -s "$out.tmp" ] || fail "write_verilog failed on $odb (see $out.log)"
    mv "$out.tmp" "$out"
  fi
}

netlist "${SIM_PARTITION_ODB:-}" "$dir/spb_partition.v"
netlists=("$dir/spb_partition.v")
if [ "$level" = chamoli_spb ]; then
  netlist "${SIM_TOP_ODB:-}" "$dir/chamoli_spb.v"
  netlists=("$dir/chamoli_spb.v" "$dir/spb_partition.v")
fi

# CELL MODELS
# The kit's flops switch Q in the same time step as their clock, so a flop behind
# more clock buffers or gates than its scan predecessor can take the new value.
# A run-time copy of the models gives every flop primitive a Q delay instead.
stdcell=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
models=$dir/models
mkdir -p "$models"
if stale "$models/sg13g2_stdcell.v" "$stdcell"; then
  sed -E 's/^([[:space:]]*)(ihp_dff[a-z0-9_]*)[[:space:]]*\(/\1\2 #(`SIM_Q_DELAY) (/' "$stdcell" > "$models/sg13g2_stdcell.v"
  delayed=$(grep -c 'SIM_Q_DELAY' "$models/sg13g2_stdcell.v")
  [ "$delayed" -gt 0 ] || fail "no flop primitive found in $stdcell"
fi
cell_models=(
  "$models/sg13g2_stdcell.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# BENCH
q_delay=${SIM_Q_DELAY:-0.1}
bench=("$here/${level}_gate_tb.v" "$here/scan_flush.v")
vvp_file=$dir/${level}_q${q_delay}.vvp
if stale "$vvp_file" "${bench[@]}" "${netlists[@]}" "${cell_models[@]}"; then
  ${IVERILOG:-iverilog} -g2012 -DFUNCTIONAL -DSIM_Q_DELAY="$q_delay" -s "${level}_gate_tb" -o "$vvp_file" \
    "${bench[@]}" "${netlists[@]}" "${cell_models[@]}" > "$dir/${level}_iverilog.log" 2>&1 \
    || { rm -f "$vvp_file"; fail "compile error (see $dir/${level}_iverilog.log)"; }
fi

# CHAINS IN THE NETLIST
plusargs=("+test=$test_name")
if [ "$check" = scan_shift ]; then
  trace=(python3 "$here/scan_chains.py" "${netlists[0]}" --chains "$chains" --out "$dir/${level}_chains.txt")
  [ "$level" = chamoli_spb ] && trace+=(--partition "$dir/spb_partition.v")
  # A chain that does not trace is still shifted, so that the log shows what the simulation makes of it.
  trace_error=""
  rm -f "$dir/${level}_chains.txt"
  "${trace[@]}" > "$dir/${level}_chains.log" 2>&1 \
    || trace_error="netlist trace: $(grep -v '^scan flops' "$dir/${level}_chains.log" | grep -v ' inversions$' | head -1)"
  longest=$(sort -k2 -n "$dir/${level}_chains.txt" | tail -1 | cut -d' ' -f2)
  plusargs+=("+shift_cycles=$((${longest:-8000} + 200))")
fi
flock -u 9

# SIMULATION
log=$dir/${level}_${check}.log
timeout "${SIM_TIMEOUT:-900}" ${VVP:-vvp} -n "$vvp_file" "${plusargs[@]}" > "$log" 2>&1
status=$?
[ $status -eq 124 ] && fail "timeout after ${SIM_TIMEOUT:-900} s"
[ $status -eq 0 ] || fail "simulator exit $status (see $log)"

# VERDICT
if [ "$check" = reset_x ]; then
  grep -q '^RESET PASS' "$log" || fail "$(grep -m1 -E '^(in reset|after reset|RESET FAIL)' "$log" || echo "no result in $log")"
  echo "CHECK PASS $check $level $(sed -n 's/^RESET PASS //p' "$log")"
  exit 0
fi

if ! grep -q '^SCAN PASS' "$log"; then
  fail "${trace_error:+$trace_error, }$(grep -m1 -E '^chain .* FAIL|^SCAN FAIL' "$log" || echo "no result in $log")"
fi
[ -z "$trace_error" ] || fail "$trace_error"
mismatch=$(awk '
  FNR == NR { traced[$1] = $2; next }
  $1 == "chain" && $3 == "length" { measured[$2] = $4 }
  END {
    for (chain in traced) {
      if (!(chain in measured)) { print "chain " chain " not measured"; exit }
      if (measured[chain] != traced[chain]) { print "chain " chain " shifts " measured[chain] " against " traced[chain] " in the netlist"; exit }
    }
  }' "$dir/${level}_chains.txt" "$log")
[ -z "$mismatch" ] || fail "$mismatch"
[ "$(wc -l < "$dir/${level}_chains.txt")" -eq "$chains" ] || fail "traced $(wc -l < "$dir/${level}_chains.txt") chains of $chains"
lengths=$(awk '$1 == "chain" && $3 == "length" { print $2 ":" $4 }' "$log" | sort -n | tr '\n' ' ')
echo "CHECK PASS $check $level lengths ${lengths% } match the netlist"
