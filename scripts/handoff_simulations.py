#!/usr/bin/env python3
# Simulation summaries for the hand-off set
import argparse
import hashlib
import os
import shutil
import sys


def fail(text):
    sys.exit(f"handoff: FAIL: {text}")


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Copy the last scan and BIST summaries into the hand-off set")
    parser.add_argument("--summary", action="append", required=True, metavar="KIND=PATH")
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=PATH",
                        help="netlist of the set, which the runs must have simulated")
    parser.add_argument("--description", required=True, help="scan chain description of the set")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlists = {}
    for entry in args.netlist:
        level, _, path = entry.partition("=")
        if not os.path.isfile(path):
            fail(f"no netlist {path}")
        netlists[level] = digest(path)
    if not os.path.isfile(args.description):
        fail(f"no scan chain description {args.description}")
    description = digest(args.description)

    for entry in args.summary:
        kind, _, path = entry.partition("=")
        print(f"handoff: reading the last sim-{kind} summary")
        if not os.path.isfile(path):
            fail(f"no summary {path}: run 'make sim-{kind}' on the final netlists first")
        fields = {}
        seen_netlists = {}
        for line in open(path).read().splitlines():
            key, _, value = line.partition(": ")
            if key == "netlist":
                name, _, checksum = value.partition(" sha256 ")
                seen_netlists[name.split("/")[0]] = checksum.strip()
            elif key and value:
                fields.setdefault(key, value)
        if fields.get("verdict") != "PASS":
            problem = fields.get("problem", "no verdict line")
            fail(f"sim-{kind} summary {path} says {fields.get('verdict', 'nothing')}: {problem}")

        # The runs must have simulated exactly the netlists of the set
        for level, checksum in netlists.items():
            if level not in seen_netlists:
                fail(f"sim-{kind} summary names no {level} netlist")
            if seen_netlists[level] != checksum:
                fail(f"sim-{kind} ran on another {level} netlist ({seen_netlists[level][:12]}, the set has "
                     f"{checksum[:12]}): run 'make gatesim-netlists sim-scan sim-bist'")
        if kind == "scan":
            if "description" not in fields:
                fail(f"sim-scan summary names no scan chain description")
            if fields["description"].split(" sha256 ")[-1].strip() != description:
                fail("sim-scan read another scan chain description than the set's: "
                     "run 'make gatesim-netlists sim-scan'")
        shutil.copyfile(path, os.path.join(args.out, f"sim_{kind}_summary.txt"))
        print(f"handoff: sim-{kind} PASS on the set's netlists ({fields.get('written', 'no date')})")


if __name__ == "__main__":
    main()
