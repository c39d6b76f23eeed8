#!/usr/bin/env python3
# Scan output removal for equivalence
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drop_scan_outputs.py NETLIST TOP")
    path, top = sys.argv[1], sys.argv[2]
    text = open(path).read()
    start = re.search(r"^module\s+\\?%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"drop_scan_outputs: module {top} not found in {path}")
    end = text.index("endmodule", start.end())
    module = text[start.start():end]
    header_end = module.index(");")
    header = module[:header_end]
    body = module[header_end:]
    header, removed = re.subn(r",\s*scan_out\b|\bscan_out\s*,", "", header, count=1)
    body, declared = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?scan_out\s*;)", r"\1wire\2", body, count=1, flags=re.M)
    if not removed or not declared:
        sys.exit(f"drop_scan_outputs: no scan_out port on {top}")
    sys.stdout.write(text[:start.start()] + header + body + text[end:])
    print(f"drop_scan_outputs: scan_out of {top} is now a wire", file=sys.stderr)


if __name__ == "__main__":
    main()
