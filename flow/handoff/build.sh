#!/bin/bash
# Hand-off views of one level: build.sh DESIGN RESULTS OUT WORK [PARTITION_GDS_CELL]
set -euo pipefail
design=$1 results=$2 out=$3 work=$4 partition=${5:-}
here=$(dirname "$0")
session="${OPENROAD:-openroad} -threads 2 -no_init -no_splash -exit"
commit=$(git describe --always --dirty)
source_note="$(basename "$results") (commit $commit)"
rm -rf "$out" "$work" && mkdir -p "$out" "$work"
# Corner SPEFs are written by the checks that read them first; a build without those checks writes its own.
for corner in slow typ fast; do
  [ -s "$results/6_final.$corner.spef" ] || [ ! -s "$results/6_final.spef" ] \
    || echo "source $here/../lib/session.tcl; session_corner_spef $results/6_final.spef $corner $results/6_final" | tclsh
done
for file in 6_final.odb 6_final.gds 6_final.def 6_final.slow.spef 6_final.typ.spef 6_final.fast.spef; do
  [ -s "$results/$file" ] || { echo "$results/$file: missing"; exit 1; }
done
export FLOW_HOME HANDOFF_PARTITION_VIEWS

# SDC, ONE PER MODE
for mode in func shift; do
  for corner in slow fast; do
    HANDOFF_ODB=$results/6_final.odb HANDOFF_SPEF=$results/6_final.$corner.spef HANDOFF_CORNER=$corner \
      HANDOFF_SDC=constraints/$design.$mode.sdc HANDOFF_RECORD=$work/${mode}_$corner.record \
      $session "$here/sdc_record.tcl" > "$work/sdc_${mode}_$corner.log" 2>&1 || { tail -n 5 "$work/sdc_${mode}_$corner.log"; exit 1; }
    tail -n 1 "$work/sdc_${mode}_$corner.log"
  done
  tclsh "$here/sdc_write.tcl" constraints/$design.$mode.sdc "$work/${mode}_slow.record" "$work/${mode}_fast.record" \
    "$out/$design.$mode.sdc" "$source_note" handoff
done
tclsh "$here/sdc_write.tcl" constraints/$design.func.sdc "$work/func_slow.record" "$work/func_fast.record" \
  "$work/$design.model.sdc" "$source_note" model

# LIBERTY, ONE SESSION PER CORNER
for corner in slow typ fast; do
  HANDOFF_DESIGN=$design HANDOFF_ODB=$results/6_final.odb HANDOFF_SPEF=$results/6_final.$corner.spef HANDOFF_CORNER=$corner \
    HANDOFF_SDC=$work/$design.model.sdc HANDOFF_LIBERTY=$out/${design}_$corner.lib \
    $session "$here/liberty.tcl" > "$work/liberty_$corner.log" 2>&1 || { tail -n 5 "$work/liberty_$corner.log"; exit 1; }
  grep "^${design}_$corner.lib" "$work/liberty_$corner.log"
done

# LEF WITH ANTENNA AREAS
HANDOFF_ODB=$results/6_final.odb HANDOFF_LEF=$out/$design.lef HANDOFF_PARTITION_LEF=${HANDOFF_PARTITION_LEF:-} \
  $session "$here/lef.tcl" > "$work/lef.log" 2>&1 || { tail -n 5 "$work/lef.log"; exit 1; }
tail -n 1 "$work/lef.log"

# NETLISTS
HANDOFF_ODB=$results/6_final.odb HANDOFF_NETLIST=$out/$design $session "$here/netlist.tcl" > "$work/netlist.log" 2>&1 \
  || { tail -n 5 "$work/netlist.log"; exit 1; }
tail -n 1 "$work/netlist.log"

# GDS
klayout -b -r "$here/gds.py" -rd source="$results/6_final.gds" -rd out="$out/$design.gds" -rd partition="$partition" \
  -rd partition_gds="${HANDOFF_PARTITION_GDS:-}"

# SPEF
for corner in slow typ fast; do cp "$results/6_final.$corner.spef" "$out/$design.$corner.spef"; done

# MANIFEST
{
  echo "file,bytes,commit,source"
  for file in $(cd "$out" && ls | grep -v '^manifest'); do
    case $file in
      *.spef) source_file=$results/6_final.${file#$design.} ;;
      *.gds) source_file=$results/6_final.gds${partition:+ with $partition} ;;
      *.lib) corner=${file##*_}; source_file="$results/6_final.odb and 6_final.${corner%.lib}.spef" ;;
      *.sdc) source_file="constraints/$file on $results/6_final.odb" ;;
      *) source_file=$results/6_final.odb ;;
    esac
    echo "$file,$(stat -c %s "$out/$file"),$commit,\"$source_file\""
  done
} > "$out/manifest.csv"
cat "$out/manifest.csv"
