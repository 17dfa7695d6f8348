#!/bin/bash
# STRICT ANTENNA ITEMS BY CELL: where each item of a strict check's report sits, and what drives its net.
# Usage: cells.sh REPORT.lyrdb TOP_ODB PARTITION_ODB OUTDIR
set -eu
report=${1:?report}; top_odb=${2:?top database}; partition_odb=${3:?partition database}; out=${4:?output folder}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
rm -f "$out/cells.txt" "$out/cells.txt.inside"
python3 "$here/cells.py" points "$report" "$out/points.txt"
ANTENNA_LEVEL=top ANTENNA_ODB=$top_odb ANTENNA_POINTS=$out/points.txt ANTENNA_CELLS=$out/cells.txt \
  openroad -no_init -exit "$here/cells.tcl" > "$out/cells_top.log" 2>&1 || { tail -n 5 "$out/cells_top.log"; exit 1; }
ANTENNA_LEVEL=partition ANTENNA_ODB=$partition_odb ANTENNA_CELLS=$out/cells.txt \
  openroad -no_init -exit "$here/cells.tcl" > "$out/cells_partition.log" 2>&1 || { tail -n 5 "$out/cells_partition.log"; exit 1; }
grep -h "FLW-093" "$out/cells_top.log" "$out/cells_partition.log"
python3 "$here/cells.py" table "$out/cells.txt" | tee "$out/cells_table.txt"
