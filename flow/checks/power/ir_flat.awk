FILENAME ~ /top_power\.rpt$/ {
  if ($1 == "POWER" && $2 == "activity")
    activity = $3
  if ($1 == "POWER" && $2 == "annotated" && NF == 6) {
    top_annotated = $3
    top_pins = $5
  }
  if ($1 == "POWER" && $2 == "cells" && $4 == "mW")
    top_mw = $3
  next
}

FNR == 1 {
  file = FILENAME
  sub(/.*\//, "", file)
  sub(/\.log$/, "", file)
  split(file, parts, "_")
  level = parts[1]
  net = parts[2]
  seen[level, net] = 1
}

$1 == "IR" && $2 == "loads" { loads[level, net] = $3; missing[level, net] = $5; load_mw[level, net] = $10 }
$1 == "IR" && $2 == "worst" && $5 ~ /^[0-9.]+$/ && $6 == "mV" {
  worst[level, net, $4] = $5
  where = $0
  sub(/^.* mV at /, "", where)
  sub(/, [0-9]+ pin nodes$/, "", where)
  place[level, net, $4] = where
}
/ERROR/ { errors[level, net] = $0 }

function fail(message) {
  printf "CHECK FAIL ir_flat %s: %s\n", stage, message
  failed = 1
}

END {
  split("VDD VSS", nets)
  split("u_part0 u_part1 u_part2 u_part3", partitions)
  limit_mv = limit_pct / 100 * supply * 1000

  # REPORTS
  if (activity == "")
    fail("the top's own power has no report")
  else if (activity != "vectorless" && (top_pins == 0 || top_annotated < 0.95 * top_pins))
    fail(sprintf("the top's own cells have VCD activity on %d of %d pins, under 95%%", top_annotated, top_pins))
  for (i = 1; i <= 2; i++) {
    net = nets[i]
    for (j = 1; j <= 2; j++) {
      level = j == 1 ? "partition" : "top"
      if (!((level, net) in seen))
        fail(level " " net " has no log")
      else if ((level, net) in errors)
        fail(level " " net ": " errors[level, net])
      else if (!((level, net, "all") in worst) || loads[level, net] == 0)
        fail(level " " net " gives no drop or no load")
      else if (missing[level, net] != 0)
        fail(sprintf("%s %s: %d loads are not in the database", level, net, missing[level, net]))
    }
    for (k = 1; k <= 4; k++)
      if (!(("top", net, partitions[k]) in worst))
        fail("top " net " gives no drop at the pins of " partitions[k])
  }
  if (failed)
    exit 1

  # SUM OF THE LEVELS
  printf "method: two solutions added, not one flat network. The partition alone is fed at its TopMetal1 pins and\n"
  printf "gives its own worst drop. The top, with each partition as one load spread over its pins, is fed at the\n"
  printf "chip's taps and gives the drop at each partition's pins. The flat figure per rail is the worst partition's\n"
  printf "pin drop plus the partition's own worst drop, or the worst drop at a top cell if that is larger.\n"
  printf "loads at %s times full load: each partition %s mW, top with the four partitions %s mW, supply %s V\n", scale,
         load_mw["partition", "VDD"], load_mw["top", "VDD"], supply
  if (activity == "vectorless")
    printf "the top's own cells take the timer's default activity (%s mW at full load), an estimate\n\n", top_mw
  else
    printf "the top's own cells take the workload's activity (%s mW at full load, %d of %d pins from the VCD)\n\n", top_mw,
           top_annotated, top_pins
  for (i = 1; i <= 2; i++) {
    net = nets[i]
    own = worst["partition", net, "all"]
    pins = -1
    for (k = 1; k <= 4; k++) {
      printf "%s %s: top drop at pins %.3f mV\n", net, partitions[k], worst["top", net, partitions[k]]
      if (worst["top", net, partitions[k]] > pins) {
        pins = worst["top", net, partitions[k]]
        at = partitions[k]
      }
    }
    flat = pins + own
    where = sprintf("%.3f mV at the pins of %s plus %.3f mV inside the partition", pins, at, own)
    if (worst["top", net, "all"] > flat) {
      flat = worst["top", net, "all"]
      where = sprintf("at the top cell %s", place["top", net, "all"])
    }
    printf "%s: partition own worst %.3f mV, top worst %.3f mV\n", net, own, worst["top", net, "all"]
    verdict = flat <= limit_mv ? "PASS" : "FAIL"
    printf "CHECK %s ir_flat %s %s: %.3f mV, %.2f%% of %s V (at most %s%%), %s\n", verdict, stage, net, flat,
           100 * flat / (supply * 1000), supply, limit_pct, where
    if (verdict == "FAIL")
      failed = 1
  }
  exit failed
}
