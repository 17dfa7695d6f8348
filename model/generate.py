#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import scenarios
import spb_model

STEADY = range(1, scenarios.LOADED_CROSSINGS)


def write_case(directory, run, stimulus, outputs):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "stimulus.hex"), "w") as handle:
        for cycle, (level, valid, word) in sorted(stimulus.items()):
            handle.write(f"{cycle:08x}{level:01x}{valid:02x}{word:064x}\n")
    with open(os.path.join(directory, "expected.hex"), "w") as handle:
        for cycle, (valid, word) in enumerate(outputs):
            if valid:
                handle.write(f"{cycle:08x}{valid:01x}{word:048x}\n")
    with open(os.path.join(directory, "length.hex"), "w") as handle:
        handle.write(f"{run.length:08x}\n")


def lane_words(outputs):
    points = 0
    statuses = []
    for cycle, (valid, word) in enumerate(outputs):
        for lane in range(spb_model.LANES):
            if not (valid >> lane) & 1:
                continue
            value = (word >> (48 * lane)) & ((1 << 48) - 1)
            if value >> 46 == spb_model.KIND_POINT:
                points += 1
            else:
                statuses.append((cycle, (value >> 30) & 0xF, (value >> 14) & 0xFFFF))
    return points, statuses


def workload_figures(block):
    hits = [block.accepted[crossing] for crossing in STEADY]
    points = [shown for _, crossing, shown, _ in block.releases if crossing in STEADY]
    latency = max(last - cycle for cycle, _, _, last in block.releases if last is not None)
    return hits, points, latency


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()

    failed = False
    for name, builder in scenarios.RUNS.items():
        if arguments.only and name not in arguments.only:
            continue
        run = builder()
        stimulus = run.stimulus()
        if max(stimulus) >= run.length:
            print(f"{name}: stimulus runs past the end of the run")
            failed = True
        block, outputs = spb_model.run(stimulus, run.length)
        unplanned = sorted(set(block.reset_races) - run.busy_resets)
        if unplanned or len(block.reset_races) < len(run.busy_resets):
            print(f"{name}: resets on cycles with points {block.reset_races}, planned {sorted(run.busy_resets)}")
            failed = True
        write_case(os.path.join(arguments.out, name), run, stimulus, outputs)

        points, statuses = lane_words(outputs)
        shown = " ".join(f"{index}:{count}" for _, index, count in statuses)
        print(f"{name}: {run.length} cycles, {len(stimulus)} stimulus lines, {points} points, status {shown}")

        if name == "workload":
            hits, per_crossing, latency = workload_figures(block)
            print(f"workload: accepted hits per crossing {min(hits)} to {max(hits)} "
                  f"over crossings {STEADY.start} to {STEADY.stop - 1}")
            print(f"workload: points per crossing {min(per_crossing)} to {max(per_crossing)}")
            print(f"workload: largest release-to-last-point latency {latency} cycles")
            if (min(hits), max(hits)) != (24, 24) or (min(per_crossing), max(per_crossing)) != (12, 12) or latency > 22:
                print("workload: figures miss 24 hits, 12 points and 22 cycles")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
