#!/usr/bin/env python3
# Scan chain probes
import argparse
import re
import sys

PARTITIONS = 4
LEVEL_CHAINS = 8


def fail(text):
    sys.exit(f"scan_probes: {text}")


def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    chains = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("chain "):
            fields = line.split()
            if len(fields) != 5 or not fields[4].isdigit():
                fail(f"{path}:{number}: header must be 'chain N scan_in[i] scan_out[i] LENGTH'")
            chains.append({"index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                           "length": int(fields[4]), "flops": []})
        elif chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        else:
            fail(f"{path}:{number}: flop before the first chain header")
    if len(chains) != LEVEL_CHAINS:
        fail(f"{path} has {len(chains)} chains, {LEVEL_CHAINS} expected")
    seen = set()
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            fail(f"{path}: chain {chain['index']} stands at position {position}")
        if chain["length"] != len(chain["flops"]):
            fail(f"{path}: chain {position} says {chain['length']} flops and lists {len(chain['flops'])}")
        for flop in chain["flops"]:
            if flop in seen:
                fail(f"{path}: {flop} stands in two places")
            seen.add(flop)
    return chains


# Collect the scan flop instances of a netlist, by unescaped name
def read_scan_flops(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    pattern = re.compile(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\(", re.M)
    return {match.group(1).lstrip("\\") for match in pattern.finditer(text)}


def reference(flop):
    return flop if re.fullmatch(r"[A-Za-z_]\w*", flop) else f"\\{flop} "


def main():
    parser = argparse.ArgumentParser(description="Write the scan testbench's chain table and flop probes")
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--dut", default="dut")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    top = read_chains(args.top_chains)
    partition = read_chains(args.partition_chains)

    # Check every listed flop against its netlist, and every scan flop against the lists
    for chains, netlist in ((top, args.top_netlist), (partition, args.partition_netlist)):
        flops = read_scan_flops(netlist)
        listed = {flop for chain in chains for flop in chain["flops"]}
        missing = sorted(listed - flops)
        if missing:
            fail(f"{len(missing)} chain flops are not scan flops of {netlist}, first {missing[0]}")
        outside = sorted(flops - listed)
        if outside:
            fail(f"{len(outside)} scan flops of {netlist} are on no chain, first {outside[0]}")
        print(f"scan_probes: {netlist}: {len(flops)} scan flops, all on the chains")

    # Number the chip's chains: 0 to 7 the top's, 8N+8 to 8N+15 those of u_portN
    table = [(chain, f"{args.dut}", 0) for chain in top]
    for port in range(PARTITIONS):
        table += [(chain, f"{args.dut}.u_port{port}", port) for chain in partition]
    longest = max(chain["length"] for chain, _, _ in table)

    lines = [
        "// Generated from the scan chain descriptions",
        f"localparam int CHAIN_COUNT = {len(table)};",
        f"localparam int LONGEST_CHAIN = {longest};",
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(c["length"]) for c, _, _ in table) + "};",
        "localparam int CHAIN_PHASE [CHAIN_COUNT] = '{" + ", ".join(str(p) for _, _, p in table) + "};",
        "",
        "wire [LONGEST_CHAIN-1:0] chain_state [CHAIN_COUNT];",
        "int unsigned chain_edges [CHAIN_COUNT][LONGEST_CHAIN];",
        "",
    ]
    for number, (chain, scope, _) in enumerate(table):
        for position, flop in enumerate(chain["flops"]):
            path = f"{scope}.{reference(flop)}"
            lines.append(f"assign chain_state[{number}][{position}] = {path}.Q;")
            lines.append(f"always @(posedge {path}.CLK) chain_edges[{number}][{position}]++;")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"scan_probes: {len(table)} chains, {sum(c['length'] for c, _, _ in table)} flops, "
          f"longest {longest}, written to {args.output}")


if __name__ == "__main__":
    main()
