FNR == 1 {
  run = FILENAME
  sub(/.*\//, "", run)
  file_kind = run
  sub(/_(power\.rpt|clocks\.txt)$/, "", run)
  sub(/^[a-z]+_/, "", file_kind)
  if (file_kind == "power.rpt")
    reports[run] = 1
  else
    clock_files[run] = 1
}

# CLOCK EDGES
file_kind == "clocks.txt" && NF == 2 && $2 ~ /^[0-9]+$/ { edges[run, $1] = $2 }

# SESSION REPORT
file_kind == "power.rpt" && $1 == "POWER" && $2 == "link" && $4 ~ /^u_part0,u_part1,u_part2,u_part3$/ && $6 == 16 && $8 == 0 {
  linked[run] = 1
}
file_kind == "power.rpt" && $1 == "POWER" && $2 == "annotated" && NF == 6 { annotated[run] = $3; pins[run] = $5 }
file_kind == "power.rpt" && $1 == "POWER" && $2 == "parasitics" { parasitics[run] = $3 " and " $4 }
file_kind == "power.rpt" && $1 == "POWER" && NF == 5 && $3 ~ /^(cells|sram)$/ && $5 == "mW" && $4 ~ /^[0-9.]+$/ {
  figure[run, $2, $3] = $4
}
file_kind == "power.rpt" && $1 == "POWER" && $2 == "total" && $4 == "mW" && $3 ~ /^[0-9.]+$/ { figure[run, "total"] = $3 }
file_kind == "power.rpt" && $1 == "Total" && NF == 6 && $5 ~ /^[0-9.]+e[-+][0-9]+$/ { reported[run] = $5 * 1e3 }
file_kind == "power.rpt" && $1 == "KIND" {
  level = $2
  kind = $0
  sub(/^KIND [^ ]+ /, "", kind)
  sub(/: .*/, "", kind)
  if (!(kind in seen)) {
    seen[kind] = 1
    kinds[++kind_count] = kind
  }
  group = level == "top" ? "top" : "partitions"
  cells[run, group, kind] += $(NF - 1)
  by_kind[run, group, kind] += $NF
}

function fail(message) {
  printf "CHECK FAIL power_ratio chamoli_spb %s: %s\n", stage, message
  failed = 1
}

END {
  # REPORTS
  split("workload quarter idle", runs)
  split("top u_part0 u_part1 u_part2 u_part3", levels)
  for (i = 1; i <= 3; i++) {
    run = runs[i]
    if (!(run in reports)) {
      fail(run " run has no report")
      continue
    }
    if (!(run in linked))
      fail(run " report holds no complete flat link")
    for (j = 1; j <= 5; j++)
      if (!((run, levels[j], "cells") in figure) || !((run, levels[j], "sram") in figure))
        fail(run " report holds no power figures for " levels[j])
    if (!((run, "total") in figure) || !(run in reported))
      fail(run " report holds no total")
    else if (reported[run] <= 0 || figure[run, "total"] < 0.99 * reported[run] || figure[run, "total"] > 1.01 * reported[run])
      fail(sprintf("%s cells add up to %.4f mW against %.4f mW reported", run, figure[run, "total"], reported[run]))
    if (!(run in pins) || pins[run] == 0 || annotated[run] < 0.95 * pins[run])
      fail(sprintf("%s has VCD activity on %d of %d pins, under 95%%", run, annotated[run], pins[run]))
    if (!(run in clock_files))
      fail(run " run has no clock edge count")
    else if (edges[run, "top"] == 0)
      fail(run " dump has no clock edge at the clk port")
    for (j = 2; j <= 5; j++)
      if ((run in clock_files) && !((run, levels[j]) in edges))
        fail(run " dump has no clock of " levels[j])
  }
  if (failed)
    exit 1

  # BY LEVEL
  printf "chamoli_spb at %s, flat, typical corner, parasitics %s\n", stage, parasitics["workload"]
  printf "%-28s %9s %9s %9s %9s %9s\n", "standard cells, mW", "workload", "quarter", "idle", "quarter %", "idle %"
  for (j = 1; j <= 5; j++) {
    level = levels[j]
    for (i = 1; i <= 3; i++)
      sum[runs[i]] += figure[runs[i], level, "cells"]
    row(level, figure["workload", level, "cells"], figure["quarter", level, "cells"], figure["idle", level, "cells"])
  }
  row("whole block", sum["workload"], sum["quarter"], sum["idle"])
  for (i = 1; i <= 3; i++)
    for (j = 1; j <= 5; j++)
      sram[runs[i]] += figure[runs[i], levels[j], "sram"]
  row("SRAM macros, left out", sram["workload"], sram["quarter"], sram["idle"])
  printf "\n"

  # BY KIND
  printf "%-28s %7s %9s %9s %9s\n", "kind, mW", "cells", "workload", "quarter", "idle"
  split("top partitions", groups)
  for (g = 1; g <= 2; g++)
    for (k = 1; k <= kind_count; k++) {
      kind = kinds[k]
      if (cells["workload", groups[g], kind] == 0)
        continue
      printf "%-28s %7d %9.4f %9.4f %9.4f\n", groups[g] ", " kind, cells["workload", groups[g], kind],
             by_kind["workload", groups[g], kind], by_kind["quarter", groups[g], kind], by_kind["idle", groups[g], kind]
    }
  for (i = 1; i <= 3; i++) {
    run = runs[i]
    printf "%s: clock edges in the window: top %d, partitions %d %d %d %d; %d of %d pins from the VCD\n", run,
           edges[run, "top"], edges[run, "u_part0"], edges[run, "u_part1"], edges[run, "u_part2"], edges[run, "u_part3"],
           annotated[run], pins[run]
  }
  printf "The ratios take the standard cells of the top and all four partitions. The 16 SRAM macros are left out, as in the partition check.\n\n"

  # RATIOS
  full = sum["workload"]
  if (full <= 0) {
    fail("full-load standard-cell power is zero")
    exit 1
  }
  limit["quarter"] = quarter_limit
  limit["idle"] = idle_limit
  split("quarter idle", checked)
  for (i = 1; i <= 2; i++) {
    run = checked[i]
    ratio = 100 * sum[run] / full
    verdict = ratio <= limit[run] ? "PASS" : "FAIL"
    printf "CHECK %s power_ratio chamoli_spb %s %s: %.4f of %.4f mW, %.1f%% (at most %s%%)\n", verdict, stage, run,
           sum[run], full, ratio, limit[run]
    if (verdict == "FAIL")
      failed = 1
  }
  exit failed
}

function row(name, full, quarter, idle) {
  printf "%-28s %9.4f %9.4f %9.4f", name, full, quarter, idle
  if (full > 0)
    printf " %9.1f %9.1f\n", 100 * quarter / full, 100 * idle / full
  else
    printf " %9s %9s\n", "-", "-"
}
