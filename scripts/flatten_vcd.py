#!/usr/bin/env python3
# Flatten a VCD below one scope

import argparse
import re
import sys

UNITS_PS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


def main():
    parser = argparse.ArgumentParser(
        description="Rewrite the scopes below SCOPE of a VCD into dotted signal names, as the flat netlist names "
                    "its registers, so that read_vcd -scope matches them.")
    parser.add_argument("scope", help="dotted path of the design instance, e.g. belukha_fce_tb.dut.u_port0")
    parser.add_argument("vcd_in")
    parser.add_argument("vcd_out")
    parser.add_argument("--window-ns", nargs=2, type=float, metavar=("FROM", "TO"),
                        help="also write this window in the dump's time steps to VCD_OUT.window")
    args = parser.parse_args()

    target = args.scope.split(".")
    stack = []
    signals = 0
    found = False
    timescale = None
    pending = ""

    with open(args.vcd_in, errors="replace") as source, open(args.vcd_out, "w") as sink:

        # rewrite the definitions
        for line in source:
            words = line.split()
            if words[:1] == ["$timescale"] or pending:
                pending += " " + line
                if "$end" in line:
                    match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)\b", pending.replace("$timescale", ""))
                    timescale = int(match[1]) * UNITS_PS[match[2]] if match else None
                    pending = ""
            if words[:1] == ["$enddefinitions"]:
                sink.write(line)
                break
            inside = len(stack) >= len(target) and stack[:len(target)] == target
            if words[:1] == ["$scope"]:
                stack.append(words[2])
                if stack == target:
                    found = True
                if not inside:
                    sink.write(line)
                continue
            if words[:1] == ["$upscope"]:
                stack.pop()
                if not inside or len(stack) < len(target):
                    sink.write(line)
                continue
            if words[:1] == ["$var"] and inside and len(words) >= 6:
                prefix = ".".join(stack[len(target):])
                words[4] = f"{prefix}.{words[4]}" if prefix else words[4]
                sink.write(" ".join(words) + "\n")
                signals += 1
                continue
            sink.write(line)
        else:
            sys.exit(f"flatten_vcd: {args.vcd_in} has no $enddefinitions")

        # copy the value changes
        while True:
            block = source.read(1 << 24)
            if not block:
                break
            sink.write(block)

    if not found or not signals:
        sys.exit(f"flatten_vcd: no signals below {args.scope} in {args.vcd_in}")
    print(f"flatten_vcd: {signals} signals below {args.scope}")

    # convert the window to time steps
    if args.window_ns:
        start, end = args.window_ns
        if timescale is None:
            sys.exit(f"flatten_vcd: {args.vcd_in} states no timescale")
        if not 0 <= start < end:
            sys.exit(f"flatten_vcd: the window {start} to {end} ns is empty")
        steps = [round(value * 1e3 / timescale) for value in (start, end)]
        with open(args.vcd_out + ".window", "w") as window:
            window.write(f"{steps[0]} {steps[1]}\n")
        print(f"flatten_vcd: window {start:g} to {end:g} ns, steps {steps[0]} to {steps[1]}")


if __name__ == "__main__":
    main()
