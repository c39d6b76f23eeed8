#!/usr/bin/env python3
# ATPG tool run under limits
import argparse
import os
import re
import resource
import select
import signal
import subprocess
import sys
import time

ANALYZING = re.compile(r"Analyzing network with (\d+) inputs, (\d+) outputs, (\d+) faults, (\d+) unique faults")
RANDOM = re.compile(r"Generated (\d+) random patterns, detecting (\d+)/(\d+) faults")
TOTAL = re.compile(r"Generated (\d+) patterns total, detecting (\d+)/(\d+) faults")
KEPT = re.compile(r"Kept (\d+) patterns, detecting (\d+)/(\d+) faults \(([\d.]+)% coverage\)")
DETECTION = re.compile(r"Detection progress:\s*(\d+)%.*patterns=(\d+),? unobservable=(\d+|-)")
COMPRESSION = re.compile(r"Compression progress:\s*(\d+)%")
CRASH = re.compile(r"memory allocation of \d+ bytes failed|thread '.*' panicked.*")

# Each pattern found by the solver is added with 63 random variations of it
PATTERNS_PER_CALL = 64


def hours(seconds):
    if seconds < 7200:
        return f"{seconds:.0f} s ({seconds / 60:.0f} min)"
    return f"{seconds:.0f} s ({seconds / 3600:.1f} h)"


def gib(size):
    return f"{size / 2**30:.1f} GiB"


# Run the tool, stamp every progress record with the time since the start and write it to the log
def run(name, command, limit, memory, log):
    def restrict():
        resource.setrlimit(resource.RLIMIT_AS, (memory, memory))

    records = []
    start = time.monotonic()
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, preexec_fn=restrict)
    stopped = False
    pending = b""
    last_report = 0.0
    while True:
        elapsed = time.monotonic() - start
        if elapsed > limit and not stopped:
            print(f"{name}: stopping the tool at the {limit} s limit", flush=True)
            process.send_signal(signal.SIGTERM)
            stopped = True
        if elapsed > limit + 60:
            process.kill()
        ready, _, _ = select.select([process.stdout], [], [], 1.0)
        if not ready:
            continue
        chunk = os.read(process.stdout.fileno(), 65536)
        if not chunk:
            break
        pending += chunk
        *complete, pending = re.split(rb"[\r\n]", pending)
        for raw in complete:
            text = raw.decode("utf-8", "replace").rstrip()
            if text:
                stamp = time.monotonic() - start
                records.append((stamp, text))
                log.write(f"{stamp:9.1f}  {text}\n")
        log.flush()
        if records and elapsed - last_report >= 300:
            print(f"{name}: {elapsed:.0f} s, {records[-1][1]}", flush=True)
            last_report = elapsed
    if pending.strip():
        records.append((time.monotonic() - start, pending.decode("utf-8", "replace").rstrip()))
        log.write(f"{records[-1][0]:9.1f}  {records[-1][1]}\n")
    _, status, usage = os.wait4(process.pid, 0)
    seconds = time.monotonic() - start
    return records, os.waitstatus_to_exitcode(status), stopped, seconds, usage.ru_maxrss * 1024


def summarize(records, exitcode, stopped, seconds, peak, args):
    lines = []
    figures = {}
    for stamp, text in records:
        for key, pattern in (("analyzing", ANALYZING), ("random", RANDOM), ("total", TOTAL), ("kept", KEPT),
                             ("compression", COMPRESSION)):
            match = pattern.search(text)
            if match:
                figures[key] = (stamp, [float(value) if "." in value else int(value) for value in match.groups()])
        match = DETECTION.search(text)
        if match and match.group(3) != "-":
            figures["detection"] = (stamp, [int(match.group(1)), int(match.group(2)), int(match.group(3))])
    failure = next((match.group(0) for _, text in records for match in [CRASH.search(text)] if match), None)

    lines.append(f"run time          {hours(seconds)}, limit {args.limit} s")
    lines.append(f"peak memory       {gib(peak)}, limit {args.memory} GiB")
    if "analyzing" not in figures:
        lines.append("network           not read by the tool")
    else:
        inputs, outputs, faults, unique = figures["analyzing"][1]
        lines.append(f"network           {inputs} inputs, {outputs} outputs (flops included)")
        lines.append(f"faults            {faults} stuck-at faults, {unique} after collapsing")
    if "random" in figures:
        stamp, (random, detected, unique) = figures["random"]
        lines.append(f"random patterns   {random}, detecting {detected}/{unique} ({100 * detected / unique:.2f}%) "
                     f"after {stamp:.0f} s")
        lines.append(f"left after them   {unique - detected} faults for the solver")

    # Each solver call either finds a pattern (64 patterns added) or proves the fault unobservable
    if "random" in figures and "detection" in figures and "total" not in figures:
        start, (random, random_detected, unique) = figures["random"]
        stamp, (percent, patterns, unobservable) = figures["detection"]
        found = (patterns - random) // PATTERNS_PER_CALL
        calls = found + unobservable
        phase = max(stamp - start, 1e-9)
        resolved = percent * unique // 100
        left = unique - resolved
        lines.append(f"solver phase      {calls} calls in {phase:.0f} s ({calls / phase:.2f} calls/s), "
                     f"{found} patterns found, {unobservable} faults unobservable")
        lines.append(f"reached           {percent}% of the faults resolved (detected or unobservable), "
                     f"{patterns} patterns so far")
        lines.append(f"faults left       about {left} (to the 1% step of the progress line)")
        if resolved > random_detected and calls:
            optimistic = left * phase / (resolved - random_detected)
            pessimistic = left * phase / calls
            lines.append(f"projected         {hours(optimistic)} more at the phase's rate of resolved faults, "
                         f"{hours(pessimistic)} at one call per fault left")
            # The tool keeps one byte for every pattern and fault until it compresses the pattern set
            low = patterns + PATTERNS_PER_CALL * left * found / (resolved - random_detected)
            high = patterns + PATTERNS_PER_CALL * left * found / calls
            lines.append(f"detection table   {gib(patterns * unique)} now, {gib(low * unique)} to {gib(high * unique)} "
                         f"at the end of the solver phase ({low:.0f} to {high:.0f} patterns by {unique} faults)")
        else:
            lines.append("projected         no solver progress to project from")
    if "total" in figures:
        stamp, (patterns, detected, unique) = figures["total"]
        lines.append(f"solver phase      done after {stamp:.0f} s, {patterns} patterns, "
                     f"{detected}/{unique} detected ({100 * detected / unique:.2f}%)")
    if "compression" in figures and "kept" not in figures:
        lines.append(f"compression       stopped at {figures['compression'][1][0]}%")

    finished = "kept" in figures and exitcode == 0 and not stopped
    if finished:
        stamp, (patterns, detected, unique, coverage) = figures["kept"]
        lines.append(f"result            {patterns} patterns, {detected}/{unique} faults detected ({coverage}%)")
        verdict = f"PASS, finished in {seconds:.0f} s with {patterns} patterns and {coverage}% coverage"
    elif stopped:
        verdict = f"FAIL, stopped at the {args.limit} s limit"
    elif failure and "memory allocation" in failure:
        verdict = f"FAIL, out of memory at the {args.memory} GiB limit after {seconds:.0f} s ({failure})"
    elif failure:
        verdict = f"FAIL, the tool stopped after {seconds:.0f} s with exit code {exitcode}: {failure}"
    elif exitcode != 0:
        verdict = f"FAIL, the tool exited with code {exitcode} after {seconds:.0f} s"
    else:
        verdict = "FAIL, the tool exited without its final 'Kept' line"
    return lines, verdict, finished


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--tool", required=True)
    parser.add_argument("--network", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--memory", type=int, required=True, help="GiB")
    parser.add_argument("--log", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    header = [f"# Generated by scripts/atpg_tool_run.py from {args.log}", f"level             {args.name}"]
    missing = [path for path in (args.tool, args.network) if not os.path.exists(path)]
    if missing:
        lines, verdict, finished = [], f"FAIL, no file {' '.join(missing)}", False
    else:
        version = subprocess.run([args.tool, "--version"], capture_output=True, text=True).stdout.strip()
        command = [args.tool, "atpg", args.network, "-o", args.patterns, "--seed", str(args.seed)]
        header += [f"tool              {version}", f"command           {' '.join(command)}"]
        print(f"{args.name}: {' '.join(command)}, log in {args.log}", flush=True)
        if os.path.exists(args.patterns):
            os.remove(args.patterns)
        with open(args.log, "w") as log:
            result = run(args.name, command, args.limit, args.memory * 2**30, log)
        lines, verdict, finished = summarize(*result, args)
        if finished and not os.path.exists(args.patterns):
            verdict, finished = f"FAIL, no pattern file {args.patterns}", False

    with open(args.summary, "w") as summary:
        summary.write("\n".join(header + lines + [f"verdict           {verdict}"]) + "\n")
    for line in lines:
        print(f"{args.name}: {line}")
    print(f"{args.name}: {verdict}", flush=True)
    return 0 if finished else 1


if __name__ == "__main__":
    sys.exit(main())
