#!/usr/bin/env python3
# Manifest of the hand-off set
import argparse
import datetime
import hashlib
import os
import re
import subprocess
import sys


def fail(text):
    sys.exit(f"handoff: FAIL: {text}")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def git(*words):
    try:
        return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(words)} failed: {error}")


def main():
    parser = argparse.ArgumentParser(description="Write the manifest of the hand-off set")
    parser.add_argument("--set", required=True, help="folder of the hand-off set")
    parser.add_argument("--rules", required=True, help="the extraction rules that flow/final.tcl reads")
    parser.add_argument("--expect", type=int, required=True, help="number of files the set must hold")
    parser.add_argument("--layouts", default="release 1.0", help="which layouts the set comes from")
    args = parser.parse_args()

    # The set holds one SPEF a level, which stands for every extraction corner only if the rules hold one model
    try:
        models = re.findall(r"^DensityModel\s+(\d+)", open(args.rules).read(), re.M)
    except OSError as error:
        fail(f"cannot read {args.rules}: {error.strerror}")
    if len(models) != 1:
        fail(f"{args.rules} holds {len(models)} extraction models: extract and hand off each one")

    files = []
    for folder, _, names in os.walk(args.set):
        files += [os.path.relpath(os.path.join(folder, name), args.set) for name in names if name != "MANIFEST"]
    files.sort()
    if len(files) != args.expect:
        fail(f"the set holds {len(files)} files, {args.expect} expected")
    empty = [name for name in files if os.path.getsize(os.path.join(args.set, name)) == 0]
    if empty:
        fail(f"{len(empty)} files of the set are empty, first {empty[0]}")

    head = git("rev-parse", "HEAD").strip()
    changed = git("status", "--porcelain", "--untracked-files=no").splitlines()
    lines = ["Belukha-FCE hand-off set", ""]
    lines.append(f"written: {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}")
    lines.append(f"layouts: {args.layouts}")
    lines.append(f"commit: {head}")
    lines.append(f"tree: {'clean' if not changed else f'{len(changed)} tracked files changed'}")
    lines += [f"  changed: {line[3:]}" for line in changed]
    lines += ["", f"extraction corners: 1 ({os.path.basename(args.rules)} holds one model)",
              "  each level's SPEF serves the slow, typical and fast timing corners", ""]
    lines.append(f"{'size':>12}  sha256{' ' * 60}file")
    for name in files:
        path = os.path.join(args.set, name)
        lines.append(f"{os.path.getsize(path):>12}  {digest(path)}  {name}")
    with open(os.path.join(args.set, "MANIFEST"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff: MANIFEST lists {len(files)} files at {head[:12]} ({'clean' if not changed else 'changed'} tree)")


if __name__ == "__main__":
    main()
