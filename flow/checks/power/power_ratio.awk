FNR == 1 {
  run = FILENAME
  sub(/.*\//, "", run)
  sub(/_power\.rpt$/, "", run)
  runs[++count] = run
}

$1 == "POWER" && $2 == "annotated" && NF == 6 { annotated[run] = $3; pins[run] = $5 }
$1 == "POWER" && $2 == "parasitics" { parasitics[run] = $3 }
$1 == "POWER" && $2 == "clock" && $8 == "edges" { clock[run] = $3 " ns, " $7 " edges" }
$1 == "POWER" && $2 ~ /^(total|sram|cells)$/ && $4 == "mW" && $3 ~ /^[0-9.]+$/ { figure[run, $2] = $3 }
$1 == "Total" && NF == 6 && $5 ~ /^[0-9.]+e[-+][0-9]+$/ { reported[run] = $5 * 1e3 }
$1 == "KIND" {
  kind = $0
  sub(/^KIND +/, "", kind)
  sub(/: .*/, "", kind)
  if (!(kind in seen)) {
    seen[kind] = 1
    kinds[++kind_count] = kind
  }
  cells[run, kind] = $(NF - 4)
  by_kind[run, kind] = $NF
}

function fail(message) {
  printf "CHECK FAIL power_ratio %s %s: %s\n", level, stage, message
  failed = 1
}

END {
  # REPORTS
  need["workload"] = need["quarter"] = need["idle"] = 1
  for (i = 1; i <= count; i++)
    delete need[runs[i]]
  for (name in need)
    fail(name " run has no report")
  for (i = 1; i <= count; i++) {
    run = runs[i]
    if (!((run, "total") in figure) || !((run, "cells") in figure) || !(run in reported))
      fail(run " report holds no power figures")
    else if (reported[run] <= 0 || figure[run, "total"] < 0.99 * reported[run] || figure[run, "total"] > 1.01 * reported[run])
      fail(sprintf("%s cells add up to %.4f mW against %.4f mW reported", run, figure[run, "total"], reported[run]))
    if (!(run in pins) || pins[run] == 0 || annotated[run] < 0.95 * pins[run])
      fail(sprintf("%s has VCD activity on %d of %d pins, under 95%%", run, annotated[run], pins[run]))
  }
  if (failed)
    exit 1

  # BY KIND
  printf "%s at %s, typical corner, parasitics %s\n", level, stage, parasitics["workload"]
  printf "%-28s %7s", "kind, mW", "cells"
  for (i = 1; i <= count; i++)
    printf " %9s", runs[i]
  printf " %9s %9s\n", "quarter %", "idle %"
  for (k = 1; k <= kind_count; k++) {
    kind = kinds[k]
    printf "%-28s %7d", kind, cells["workload", kind]
    for (i = 1; i <= count; i++)
      printf " %9.4f", by_kind[runs[i], kind]
    full = by_kind["workload", kind]
    if (full > 0)
      printf " %9.1f %9.1f\n", 100 * by_kind["quarter", kind] / full, 100 * by_kind["idle", kind] / full
    else
      printf " %9s %9s\n", "-", "-"
  }
  printf "%-28s %7s", "standard cells", ""
  for (i = 1; i <= count; i++)
    printf " %9.4f", figure[runs[i], "cells"]
  printf "\n"
  for (i = 1; i <= count; i++)
    printf "%s: clock %s, %d of %d pins from the VCD\n", runs[i], clock[runs[i]], annotated[runs[i]], pins[runs[i]]
  printf "\n"

  # RATIOS
  full = figure["workload", "cells"]
  if (full <= 0) {
    fail("full-load standard-cell power is zero")
    exit 1
  }
  limit["quarter"] = quarter_limit
  limit["idle"] = idle_limit
  split("quarter idle", checked)
  for (i = 1; i <= 2; i++) {
    run = checked[i]
    ratio = 100 * figure[run, "cells"] / full
    verdict = ratio <= limit[run] ? "PASS" : "FAIL"
    printf "CHECK %s power_ratio %s %s %s: %.4f of %.4f mW, %.1f%% (at most %s%%)\n", verdict, level, stage, run,
           figure[run, "cells"], full, ratio, limit[run]
    if (verdict == "FAIL")
      failed = 1
  }
  exit failed
}
