#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

# Wrappers around kit cells and the simulation models of kit cells hold no
# logic of the project, so they are left out of the figures.
EXCLUDED = {
    "rtl/spb_clock_gate.v": "wrapper around the kit clock gate sg13g2_slgcp_1",
    "rtl/spb_clock_mux.v": "wrapper around the kit multiplexer sg13g2_mux2_2",
    "rtl/spb_sram_2p.v": "wrapper around the kit SRAM RM_IHPSG13_2P_512x32_c2_bm_bist",
    "tests/coverage/kit_cells.v": "behavioural models of sg13g2_slgcp_1 and sg13g2_mux2_2",
}

TOP_FILES = ("rtl/chamoli_spb.v", "rtl/spb_top_", "rtl/spb_reset_sync.v")
PARTITION_FILES = ("rtl/spb_partition.v", "rtl/spb_part_")


def level_of(path):
    if path.startswith(TOP_FILES):
        return "top"
    if path.startswith(PARTITION_FILES):
        return "partition"
    return None


def read_points(paths):
    """Coverage points summed over instances, keyed by file, line, column and kind."""
    points = defaultdict(int)
    spans = {}
    for path in paths:
        with open(path, encoding="latin-1") as handle:
            header = handle.readline()
            if not header.startswith("# SystemC::Coverage"):
                raise ValueError(f"{path}: not a Verilator coverage file")
            for line in handle:
                if not line.startswith("C '"):
                    continue
                body, count = line.rstrip("\n").rsplit("' ", 1)
                fields = dict(item.split("\x02", 1) for item in body[3:].split("\x01") if item)
                key = (fields["f"], int(fields["l"]), int(fields["n"]), fields.get("t", "line"), fields.get("o", ""))
                points[key] += int(count)
                spans[key] = fields.get("S", fields["l"])
    return points, spans


def percent(hit, total):
    return 100.0 * hit / total if total else 0.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--minimum", type=float, required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--data", nargs="+", required=True)
    arguments = parser.parse_args()

    points, spans = read_points(arguments.data)
    if not points:
        print("CHECK FAIL coverage: no coverage points read")
        return 1

    # TALLY
    # A line point is a basic block or a branch arm that Verilator counts as a
    # line; a branch point is every arm of an if, case or ?:.
    tally = defaultdict(lambda: [0, 0, 0, 0])
    uncovered = []
    for key, count in sorted(points.items()):
        path, line, column, kind, arm = key
        if path in EXCLUDED or level_of(path) is None:
            continue
        figures = tally[path]
        if kind == "line":
            figures[0] += 1
            figures[1] += count > 0
        if arm != "block":
            figures[2] += 1
            figures[3] += count > 0
        if count == 0:
            uncovered.append(f"{path}:{line}:{column} {kind} {arm} lines {spans[key]}")

    missing = [path for path in arguments.rtl
               if path not in tally and path not in EXCLUDED and level_of(path) is not None]

    # REPORT
    rows = []
    levels = defaultdict(lambda: [0, 0, 0, 0])
    for path in sorted(tally):
        figures = tally[path]
        for index in range(4):
            levels[level_of(path)][index] += figures[index]
            levels["all"][index] += figures[index]
        rows.append(f"{path:40s} lines {figures[1]:4d}/{figures[0]:<4d} branches {figures[3]:4d}/{figures[2]:<4d}")

    with open(f"{arguments.out}/summary.txt", "w") as handle:
        for row in rows:
            handle.write(row + "\n")
        for level in ("top", "partition", "all"):
            figures = levels[level]
            handle.write(f"{level:10s} lines {percent(figures[1], figures[0]):5.1f}% ({figures[1]}/{figures[0]}) "
                         f"branches {percent(figures[3], figures[2]):5.1f}% ({figures[3]}/{figures[2]})\n")
        handle.write("\nleft out\n")
        for path, reason in EXCLUDED.items():
            handle.write(f"  {path}: {reason}\n")
        for path in missing:
            handle.write(f"  {path}: structural, no line or branch point\n")
    with open(f"{arguments.out}/uncovered.txt", "w") as handle:
        for entry in uncovered:
            handle.write(entry + "\n")

    for level in ("top", "partition"):
        figures = levels[level]
        print(f"{level:10s} lines {percent(figures[1], figures[0]):5.1f}% branches {percent(figures[3], figures[2]):5.1f}%")
    print("left out: " + ", ".join(list(EXCLUDED) + missing))

    # VERDICT
    # Every level must reach the minimum on its own, so a well-covered level
    # cannot hide a poor one.
    short = []
    for level in ("top", "partition"):
        figures = levels[level]
        if figures[0] == 0 or figures[2] == 0:
            short.append(f"{level} has no points")
            continue
        for name, hit, total in (("lines", figures[1], figures[0]), ("branches", figures[3], figures[2])):
            if percent(hit, total) < arguments.minimum:
                short.append(f"{level} {name} {percent(hit, total):.1f}%")
    total = levels["all"]
    verdict = "PASS" if not short else "FAIL"
    reason = "" if not short else f" (below {arguments.minimum:g}%: {', '.join(short)})"
    print(f"CHECK {verdict} coverage lines {percent(total[1], total[0]):.1f}% "
          f"branches {percent(total[3], total[2]):.1f}%{reason}")
    return 0 if not short else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"CHECK FAIL coverage: {error}")
        sys.exit(1)
