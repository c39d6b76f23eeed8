#!/usr/bin/env python3
# Summary of a gate-level scan or BIST run
import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return f"{head} ({'changed files' if changed else 'clean'})"


# Read the scan testbench's table and totals
def scan_figures(log, problems):
    figures = {}
    table = [line for line in log if re.match(r"^\s+\d+\s+(top|u_port\d)\s+\d", line)]
    if len(table) != 40:
        problems.append(f"the chain table has {len(table)} rows, 40 expected")
    figures["table"] = table
    total = next((line for line in log if line.startswith("scan: ") and " chains, " in line), None)
    match = total and re.match(r"scan: (\d+) chains, (\d+) bits checked at scan_out, (\d+) unknown bits captured", total)
    if not match:
        problems.append("no total line 'scan: N chains, ...'")
    else:
        figures["chains"], figures["bits"], figures["unknown"] = match.groups()
    capture = next((line for line in log if "capture: one clk pulse" in line), None)
    match = capture and re.search(r"(\d+) flops changed", capture)
    if not match:
        problems.append("no capture line")
    else:
        figures["changed"] = match.group(1)
    return figures


# Read the BIST testbench's status and read-back lines
def bist_figures(log, problems):
    figures = {}
    status = next((line for line in log if "] BIST status: done" in line), None)
    match = status and re.search(r"done (\S) running (\S) fail ([0-9a-fA-Fx]+) after (\d+) cycles", status)
    if not match:
        problems.append("no BIST status line after the run")
    else:
        done, running, flags, cycles = match.groups()
        figures.update(done=done, running=running, flags=flags, cycles=cycles)
        if re.fullmatch(r"[0-9a-fA-F]+", flags):
            figures["memories"] = 4 * len(flags)
            figures["failing"] = bin(int(flags, 16)).count("1")
        else:
            problems.append(f"fail flags {flags} are not all known")
    reads = next((line for line in log if "table words read back" in line), None)
    match = reads and re.search(r"(\d+) table words read back", reads)
    if not match:
        problems.append("no read-back line")
    else:
        figures["words"] = match.group(1)
    return figures


def main():
    parser = argparse.ArgumentParser(description="Write the summary of a gate-level run from its log")
    parser.add_argument("kind", choices=["scan", "bist"])
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the run")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--description", help="scan chain description that the run read")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    problems = []
    try:
        log = open(args.log).read().splitlines()
    except OSError as error:
        log = []
        problems.append(f"cannot read {args.log}: {error.strerror}")
    verdict_line = next((line for line in reversed(log) if re.match(r"^[A-Z]+ (PASS|FAIL)", line)), None)
    if verdict_line is None:
        problems.append("no verdict line, the simulation did not run to its end")
    elif not re.fullmatch(r"[A-Z]+ PASS", verdict_line.strip()):
        problems.append(f"the testbench reported '{verdict_line}'")
    if args.status != 0:
        problems.append(f"the run exited with {args.status}")
    figures = scan_figures(log, problems) if args.kind == "scan" else bist_figures(log, problems)
    if args.kind == "bist" and figures.get("failing"):
        problems.append(f"{figures['failing']} memories failed")
    if args.kind == "scan" and figures.get("unknown", "0") != "0":
        problems.append(f"{figures['unknown']} unknown bits captured")

    inputs = list(args.netlist) + ([args.description] if args.description else [])
    for path in inputs:
        if not os.path.isfile(path):
            problems.append(f"no file {path}")

    out = [f"sim-{args.kind} summary", ""]
    out.append(f"verdict: {'PASS' if not problems else 'FAIL'}")
    out += [f"problem: {problem}" for problem in problems]
    out.append(f"written: {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}")
    out.append(f"commit: {commit()}")
    out.append(f"log: {args.log}")
    for path in args.netlist:
        if os.path.isfile(path):
            out.append(f"netlist: {os.path.basename(os.path.dirname(path))}/{os.path.basename(path)} "
                       f"sha256 {digest(path)}")
    if args.description and os.path.isfile(args.description):
        out.append(f"description: {os.path.basename(args.description)} sha256 {digest(args.description)}")
    if args.kind == "scan":
        for key, label in (("chains", "chains"), ("bits", "bits checked at scan_out"),
                           ("unknown", "unknown bits captured"), ("changed", "flops changed by the capture pulse")):
            if key in figures:
                out.append(f"{label}: {figures[key]}")
        if figures.get("table"):
            out += ["", "chain  level    phase  length  bits out  through  edges load/flush/se-fall/capture/se-rise/unload  gated"]
            out += figures["table"]
    else:
        if "memories" in figures:
            out.append(f"memories: {figures['memories']} tested, {figures['failing']} failing "
                       f"(fail flags {figures['flags']})")
        if "cycles" in figures:
            out.append(f"run: done {figures['done']}, running {figures['running']} after {figures['cycles']} cycles")
        if "words" in figures:
            out.append(f"table words read back as cleared: {figures['words']}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"sim-{args.kind}: summary in {args.output}, verdict {'PASS' if not problems else 'FAIL'}")
    for problem in problems:
        print(f"sim-{args.kind}: {problem}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
