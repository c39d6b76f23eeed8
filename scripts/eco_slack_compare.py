#!/usr/bin/env python3
# Compare the flow's and sign-off's setup slack at an ECO's worst endpoints

import argparse
import re
import sys

LINE = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)")


def read(path):
    slacks = {}
    for line in open(path):
        match = LINE.match(line)
        if match:
            slacks[match.group(1)] = float(match.group(4))
    if not slacks:
        sys.exit(f"eco_slack_compare: no endpoint in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--limit", type=float, default=0.050, help="largest difference allowed, ns")
    args = parser.parse_args()

    # the worst endpoints by sign-off's reading, with the flow's beside them
    flow, signoff = read(args.flow), read(args.signoff)
    missing = sorted(set(signoff) - set(flow))
    if missing:
        sys.exit(f"eco_slack_compare: {len(missing)} endpoints not in the flow's report, first {missing[0]}")
    worst = sorted(signoff, key=lambda name: signoff[name])[:args.worst]
    largest = 0.0
    print(f"{'endpoint':<60} {'flow':>8} {'sign-off':>8} {'difference':>10}")
    for name in worst:
        difference = flow[name] - signoff[name]
        largest = max(largest, abs(difference))
        print(f"{name:<60} {flow[name]:8.3f} {signoff[name]:8.3f} {difference:10.3f}")
    verdict = "within" if largest <= args.limit else "OVER"
    print(f"eco_slack_compare: {len(signoff)} endpoints, largest difference on the {len(worst)} worst "
          f"{largest * 1000:.0f} ps, {verdict} {args.limit * 1000:.0f} ps")
    sys.exit(0 if largest <= args.limit else 1)


if __name__ == "__main__":
    main()
