#!/usr/bin/env python3
# Undetected faults by class, place and what their cones reach

import argparse
import re
import sys
from collections import Counter, defaultdict

FLOP_PINS = ["D", "SCD", "SCE", "CLK", "RESET_B"]
ICG_PINS = ["CLK", "GATE", "SCE"]
UNDETECTED = ("possible_detect", "untestable_sram", "untestable_constraint", "untestable_nonscan", "untestable_shift",
              "undetectable_redundant", "undetectable_spare", "undetectable_tied", "undetectable_unused", "aborted")


def module_of(path):
    """RTL module path of an instance name, from the dotted part of a flattened register name."""
    local = path.split("/")[-1]
    if "." not in local:
        return None
    parts = local.split(".")[:-1]
    return ".".join(parts[:2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--relabel-sce", metavar="FAULTS",
                        help="write a copy of the fault list with one detected SCE stuck-at-0 fault called redundant")
    args = parser.parse_args()

    # read the model
    cells = {}
    loads = defaultdict(list)
    driver = {}
    functions = {}
    identity = set()
    chain_flops = set()
    po = set()
    for line in open(args.model):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        key = fields[0]
        if key == "func":
            count = int(fields[3])
            functions[fields[1]] = (fields[2], fields[4:4 + count])
            if count == 1 and fields[5:] == ["a0"]:
                identity.add(fields[1])
        elif key == "po":
            po.add(int(fields[1]))
        elif key in ("comb", "flop", "icg"):
            spare = fields[-1] == "spare"
            nets = [int(x) for x in fields[3:len(fields) - (1 if spare else 0)]]
            if key == "comb":
                pins = functions[fields[2]][1]
            elif key == "flop":
                pins = FLOP_PINS
            else:
                pins = ICG_PINS
            cells[fields[1]] = (key, fields[2], nets[0], list(zip(pins, nets[1:])))
            if nets[0] >= 0:
                driver[nets[0]] = fields[1]
            for pin, net in zip(pins, nets[1:]):
                if net >= 0:
                    loads[net].append((fields[1], pin))
        elif key == "chain":
            chain_flops.update(fields[6:])
        elif key == "sram":
            index = fields.index("in")
            for pair in fields[index + 2:]:
                pin, net = pair.rsplit("=", 1)
                loads[int(net)].append((fields[1], "sram:" + re.sub(r"\[\d+\]", "", pin)))

    # where a net's cone ends
    memo = {}

    def endpoints(net):
        if net in memo:
            return memo[net]
        found = set()
        stack = [net]
        seen = {net}
        while stack:
            n = stack.pop()
            if n in po:
                found.add(("output", None))
            for cell, pin in loads[n]:
                if pin.startswith("sram:"):
                    found.add(("sram " + pin[5:], cell))
                    continue
                kind, cell_type, out, _ = cells[cell]
                if kind == "flop":
                    found.add(("flop " + pin, cell))
                elif kind == "icg" and pin != "CLK":
                    found.add(("clock gate " + pin, cell))
                elif out >= 0 and out not in seen:
                    seen.add(out)
                    stack.append(out)
        memo[net] = found
        return found

    # a net's source behind buffers
    def source(net):
        while net in driver:
            kind, cell_type, _, pins = cells[driver[net]]
            if kind != "comb" or cell_type not in identity:
                break
            net = pins[0][1]
        return net

    def sce_testable(instance):
        if instance not in chain_flops:
            return False
        pins = dict(cells[instance][3])
        return source(pins["D"]) != source(pins["SCD"])

    # A copy of the list with the first detected SCE stuck-at-0 fault of a chain flop whose D is not its SCD
    # called redundant, for the check's negative case
    if args.relabel_sce:
        lines = open(args.faults).read().splitlines()
        for index, line in enumerate(lines):
            fields = line.split()
            if line.startswith("#") or fields[0] not in ("detected", "detected_chain") or fields[2:4] != ["SCE", "0"]:
                continue
            if sce_testable(fields[1]):
                lines[index] = " ".join(["undetectable_redundant"] + fields[1:])
                print(f"classes: {fields[1]} SCE stuck-at-0, {fields[0]}, now called redundant")
                break
        else:
            sys.exit("classes: no detected SCE stuck-at-0 fault to relabel")
        with open(args.relabel_sce, "w") as out:
            out.write("\n".join(lines) + "\n")
        return

    summary = defaultdict(Counter)
    wrongly_redundant = []
    places = defaultdict(Counter)
    modules = defaultdict(Counter)
    for line in open(args.faults):
        if line.startswith("#"):
            continue
        fields = line.split()
        status, instance, pin, value, members = fields[0], fields[1], fields[2], fields[3], int(fields[4])
        if status not in UNDETECTED:
            continue
        if status == "undetectable_redundant" and pin == "SCE" and value == "0" and sce_testable(instance):
            wrongly_redundant.append(instance)
        region = instance.split("/")[0] if instance.startswith("u_port") else "top"
        if instance not in cells:
            sys.exit(f"classes: {instance} is not in the model")
        kind, cell_type, out, pins = cells[instance]
        if pin in dict(pins) and kind != "flop":
            net = out
        elif kind == "flop" and pin != "Q":
            ends = {("flop " + pin, instance)}
            net = None
        else:
            net = out
        if net is not None:
            ends = endpoints(net) if net >= 0 else set()
        kinds = sorted({e[0] for e in ends}) or ["nothing"]
        summary[status][" + ".join(kinds)] += 1
        places[status][region] += 1
        names = {module_of(e[1]) for e in ends if e[1]} - {None}
        for name in names or {"(unnamed)"}:
            modules[status][name] += 1

    with open(args.output, "w") as out:
        out.write("# Undetected faults by class, written by atpg/classes.py\n")
        for status in UNDETECTED:
            if status not in summary:
                continue
            total = sum(places[status].values())
            out.write(f"\n{status} {total}\n")
            out.write("  by place: " + ", ".join(f"{k} {v}" for k, v in sorted(places[status].items())) + "\n")
            out.write("  cone reaches:\n")
            for kinds, count in summary[status].most_common(12):
                out.write(f"    {count:7d}  {kinds}\n")
            out.write("  modules of the pins reached:\n")
            for name, count in modules[status].most_common(12):
                out.write(f"    {count:7d}  {name}\n")
    print(f"classes: wrote {args.output}")
    if wrongly_redundant:
        print(f"classes: FAIL, {len(wrongly_redundant)} SCE stuck-at-0 faults of chain flops are called redundant "
              f"although D is not SCD behind buffers, first {wrongly_redundant[0]}")
        sys.exit(1)
    print("classes: no SCE stuck-at-0 fault of a chain flop whose D is not its SCD is called redundant")


if __name__ == "__main__":
    main()
