#!/usr/bin/env python3
# Functional and shift power by level

import argparse
import sys
from pathlib import Path


def read_summary(path):
    if not path.exists():
        sys.exit(f"power_table: no summary {path}")
    fields = dict(line.split(None, 1) for line in path.read_text().splitlines() if line.strip())
    return {key: value.strip() for key, value in fields.items()}


def main():
    parser = argparse.ArgumentParser(description="Print the functional and shift power of each level and their ratio.")
    parser.add_argument("folder", type=Path, help="the power folder, with one folder a level")
    parser.add_argument("--partition", default="port_partition")
    parser.add_argument("--top", default="belukha_fce")
    parser.add_argument("--corners", nargs="+", default=["typ", "slow"])
    args = parser.parse_args()

    print(f"{'level':<26} {'corner':<7} {'func mW':>9} {'shift mW':>9} {'shift/func':>11}  higher")
    for corner in args.corners:
        rows = []
        powers = {}
        for level in (args.partition, args.top):
            powers[level] = {mode: read_summary(args.folder / level / f"{mode}_{corner}.summary") for mode in ("func", "shift")}
            rows.append((level, {mode: float(summary["total_mw"]) for mode, summary in powers[level].items()}))

        # add the partitions to the top's own cells
        copies = int(powers[args.top]["func"].get("block_copies", 0))
        if copies:
            rows.append((f"{args.top} + {copies} partitions",
                         {mode: rows[1][1][mode] + copies * rows[0][1][mode] for mode in ("func", "shift")}))

        for name, power in rows:
            ratio = power["shift"] / power["func"]
            higher = "shift" if ratio > 1 else "func"
            print(f"{name:<26} {corner:<7} {power['func']:>9.3f} {power['shift']:>9.3f} {ratio:>11.3f}  {higher}")


if __name__ == "__main__":
    main()
