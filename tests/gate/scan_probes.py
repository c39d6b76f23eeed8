#!/usr/bin/env python3
# Scan chain probes
import argparse
import re
import sys

PARTITIONS = 4
CHAINS = 40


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
            if len(fields) != 6 or not all(field.isdigit() for field in (fields[1], fields[4], fields[5])):
                fail(f"{path}:{number}: header must be 'chain N scan_in[i] scan_out[i] PHASE LENGTH'")
            chains.append({"index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                           "phase": int(fields[4]), "length": int(fields[5]), "flops": []})
        elif chains:
            chains[-1]["flops"].append(line.strip())
        else:
            fail(f"{path}:{number}: flop before the first chain header")
    if len(chains) != CHAINS:
        fail(f"{path} has {len(chains)} chains, {CHAINS} expected")
    seen = set()
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            fail(f"{path}: chain {chain['index']} stands at position {position}")
        if (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{position}]", f"scan_out[{position}]"):
            fail(f"{path}: chain {position} runs from {chain['scan_in']} to {chain['scan_out']}")
        if not 0 <= chain["phase"] < PARTITIONS:
            fail(f"{path}: chain {position} shifts on phase {chain['phase']}")
        if chain["length"] != len(chain["flops"]):
            fail(f"{path}: chain {position} says {chain['length']} flops and lists {len(chain['flops'])}")
        for flop in chain["flops"]:
            if flop in seen:
                fail(f"{path}: {flop} stands in two places")
            seen.add(flop)
    return chains


# Split a flop's path into the partition copy that holds it, if any, and its name there
def split_path(flop):
    instance, _, name = flop.rpartition("/")
    if instance and not re.fullmatch(r"u_port[0-%d]" % (PARTITIONS - 1), instance):
        fail(f"{flop} lies in {instance}, which is no partition copy")
    return instance, name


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
    parser.add_argument("--chains", required=True, help="scan chain description of the whole block")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--dut", default="dut")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    print(f"scan_probes: {args.chains}: {len(chains)} chains")

    # Check every listed flop against its level's netlist, and every scan flop of each level and copy against the list
    listed = {}
    for chain in chains:
        for flop in chain["flops"]:
            instance, name = split_path(flop)
            listed.setdefault(instance, set()).add(name)
    top_flops = read_scan_flops(args.top_netlist)
    partition_flops = read_scan_flops(args.partition_netlist)
    scopes = [("", top_flops, args.top_netlist)]
    scopes += [(f"u_port{port}", partition_flops, args.partition_netlist) for port in range(PARTITIONS)]
    for instance, flops, netlist in scopes:
        names = listed.get(instance, set())
        prefix = f"{instance}/" if instance else ""
        missing = sorted(names - flops)
        if missing:
            fail(f"{len(missing)} chain flops are not scan flops of {netlist}, first {prefix}{missing[0]}")
        # A spare flop has its inputs tied until a metal fix wires it, so it belongs to no chain
        spares = {name for name in flops if name.startswith("spare_")}
        outside = sorted(flops - names - spares)
        if outside:
            fail(f"{len(outside)} scan flops of {netlist} are on no chain, first {prefix}{outside[0]}")
        print(f"scan_probes: {instance or 'top'}: {len(flops) - len(spares)} scan flops of {netlist}, all on the "
              f"chains, and {len(spares)} spare flops")

    # Probe each flop through its copy, in the chain and phase that the description gives
    table = [(chain, chain["phase"]) for chain in chains]
    longest = max(chain["length"] for chain, _ in table)

    lines = [
        "// Generated from the scan chain description",
        f"localparam int CHAIN_COUNT = {len(table)};",
        f"localparam int LONGEST_CHAIN = {longest};",
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(c["length"]) for c, _ in table) + "};",
        "localparam int CHAIN_PHASE [CHAIN_COUNT] = '{" + ", ".join(str(p) for _, p in table) + "};",
        "",
        "wire [LONGEST_CHAIN-1:0] chain_state [CHAIN_COUNT];",
        "int unsigned chain_edges [CHAIN_COUNT][LONGEST_CHAIN];",
        "",
    ]
    for number, (chain, _) in enumerate(table):
        for position, flop in enumerate(chain["flops"]):
            instance, name = split_path(flop)
            scope = f"{args.dut}.{instance}" if instance else args.dut
            path = f"{scope}.{reference(name)}"
            lines.append(f"assign chain_state[{number}][{position}] = {path}.Q;")
            lines.append(f"always @(posedge {path}.CLK) chain_edges[{number}][{position}]++;")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"scan_probes: {len(table)} chains, {sum(c['length'] for c, _ in table)} flops, "
          f"longest {longest}, written to {args.output}")


if __name__ == "__main__":
    main()
