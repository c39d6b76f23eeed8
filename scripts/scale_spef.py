#!/usr/bin/env python3
# Scale the capacitance of a SPEF file

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--factor", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    # the capacitance unit carries the factor, as sign-off's slow-corner files do
    found = False
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"scale_spef: cannot read {line.strip()}")
                line = f"*C_UNIT {float(fields[1]) * args.factor:g} {fields[2]}\n"
                found = True
            target.write(line)
    if not found:
        sys.exit(f"scale_spef: {args.source} has no *C_UNIT line")
    print(f"scale_spef: {args.target} takes {args.factor} times the capacitance of {args.source}")


if __name__ == "__main__":
    main()
