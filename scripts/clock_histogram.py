"""Insertion-delay histogram of the clk flops by level"""

import argparse
import collections
import sys
from pathlib import Path

GROUPS = ("top", "u_port0", "u_port1", "u_port2", "u_port3")
BINS = {"slow": (1.95, 0.05), "fast": (0.80, 0.025)}


def read_flops(path):
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 6:
            sys.exit(f"clock_histogram: FAIL: unparsed line {number} of {path}: {line}")
        rows[fields[0]] = {
            "group": fields[1],
            "early": float(fields[2]),
            "late": float(fields[3]),
            "setup": float(fields[4]) if fields[4] not in ("INF", "inf") else float("inf"),
            "hold": float(fields[5]) if fields[5] not in ("INF", "inf") else float("inf"),
        }
    if not rows:
        sys.exit(f"clock_histogram: FAIL: no flops in {path}")
    return rows


def histogram(folder, corner):
    rows = read_flops(folder / f"func_{corner}.flops")
    start, step = BINS[corner]
    lines = [f"{corner} corner, early arrival in bins of {step * 1000:.0f} ps from {start:.3f} ns"]
    everything = []
    for group in GROUPS:
        values = [row for row in rows.values() if row["group"] == group]
        if not values:
            sys.exit(f"clock_histogram: FAIL: no flops of {group} at the {corner} corner")
        everything.extend(values)
        early = [row["early"] for row in values]
        late = [row["late"] for row in values]
        counts = collections.Counter(int((value - start) / step) for value in early)
        bins = " ".join(f"{counts.get(index, 0):5d}" for index in range(12))
        lines.append(f"  {group:8} {len(values):5d}  early {min(early):.3f} to {max(early):.3f}  "
                     f"late {min(late):.3f} to {max(late):.3f}  | {bins}")
    spread = max(row["late"] for row in everything) - min(row["early"] for row in everything)
    lines.append(f"  all {len(everything)} flops: spread {spread:.3f} ns")
    return lines


def slacks(folder, before):
    lines = ["worst slack by level of the flops: setup of what they launch (slow), hold of what they capture (fast)"]
    for mode in ("func", "capture"):
        for corner, key in (("slow", "setup"), ("fast", "hold")):
            after_rows = read_flops(folder / f"{mode}_{corner}.flops")
            before_rows = read_flops(before / f"{mode}_{corner}.flops") if before else None
            for group in GROUPS:
                figure = min(row[key] for row in after_rows.values() if row["group"] == group)
                text = f"{figure:.3f}"
                if before_rows:
                    old = min(row[key] for row in before_rows.values() if row["group"] == group)
                    text = f"{old:.3f} -> {figure:.3f}"
                lines.append(f"  {mode:8} {corner:5} {key:6} {group:8} {text}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of the clock_leaves tables")
    parser.add_argument("--before", type=Path, help="the same tables before a change, for comparison")
    args = parser.parse_args()
    lines = []
    for corner in ("slow", "fast"):
        if args.before:
            lines.append("before:")
            lines.extend(histogram(args.before, corner))
            lines.append("after:")
        lines.extend(histogram(args.folder, corner))
    lines.extend(slacks(args.folder, args.before))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
