FNR == 1 {
  run = FILENAME
  sub(/.*\//, "", run)
  sub(/_power\.rpt$/, "", run)
  runs[++count] = run
}

$1 == "vcd" { annotated[run] = $2 }
$1 == "unannotated" { unannotated[run] = $2 }
$1 ~ /^(Sequential|Combinational|Clock|Macro|Total)$/ && NF == 6 {
  internal[run, $1] = $2
  switching[run, $1] = $3
  leakage[run, $1] = $4
  total[run, $1] = $5
}
$1 == "KIND" {
  kind = $0
  sub(/^KIND /, "", kind)
  sub(/: .*/, "", kind)
  kinds[kind] = 1
  by_kind[run, kind] = $(NF - 1)
}

function cell(run, group) { return total[run, group] * 1e3 }

END {
  # CHECKS
  for (i = 1; i <= count; i++) {
    run = runs[i]
    # Cells added by the clock step have no VCD activity, so a tree database is not fully annotated.
    if (!(run SUBSEP "Total" in total) || annotated[run] < 0.9 * (annotated[run] + unannotated[run])) {
      printf "ERROR %s: no power report, or too few pins with VCD activity (%d of %d)\n", run,
             annotated[run], annotated[run] + unannotated[run]
      failed = 1
    }
  }
  if (failed)
    exit 1

  # STANDARD CELLS
  printf "%-9s %9s %9s %9s %9s %9s %9s %9s %9s\n", "run", "cells mW", "seq", "comb", "clock", "internal",
         "switching", "leakage", "annotated"
  for (i = 1; i <= count; i++) {
    run = runs[i]
    standard[run] = cell(run, "Total") - cell(run, "Macro")
    printf "%-9s %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f %9.4f %8.1f%%\n", run, standard[run], cell(run, "Sequential"),
           cell(run, "Combinational"), cell(run, "Clock"),
           (internal[run, "Total"] - internal[run, "Macro"]) * 1e3,
           (switching[run, "Total"] - switching[run, "Macro"]) * 1e3,
           (leakage[run, "Total"] - leakage[run, "Macro"]) * 1e3,
           100.0 * annotated[run] / (annotated[run] + unannotated[run])
  }

  # BY KIND
  printf "\n%-28s", "kind, mW"
  for (i = 1; i <= count; i++)
    printf " %9s", runs[i]
  printf "\n"
  for (kind in kinds) {
    printf "%-28s", kind
    for (i = 1; i <= count; i++)
      printf " %9.4f", by_kind[runs[i], kind]
    printf "\n"
  }

  # RATIOS
  printf "\n"
  limit["idle"] = 15
  limit["quarter"] = 40
  for (i = 1; i <= count; i++) {
    run = runs[i]
    if (run in limit)
      printf "RATIO %s %.1f%% of workload (at most %d%%)\n", run, 100.0 * standard[run] / standard["workload"],
             limit[run]
  }
}
