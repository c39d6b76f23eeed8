#!/usr/bin/env python3
# Scan chain description of the whole block
import argparse
import hashlib
import os
import re
import sys

PARTITIONS = 4
LEVEL_CHAINS = 8
BLOCK = "port_partition"

PROTOCOL = """\
Protocol
--------
Pins: test_mode and scan_enable (static), test_clk (200 MHz, 5.0 ns),
clk (120 MHz, 8.33 ns), rst_n and trst_n, scan_in[39:0], scan_out[39:0]
and the output scan_phase. scan_enable changes only while clk and
test_clk are both stopped low.

1. Stop clk and test_clk low. Set test_mode high and scan_enable low,
   pulse rst_n and trst_n low (the testbench holds them low for 20 ns)
   and release them. In test modes the resets skip their synchronizers
   and reach the flops straight from the pins, so rst_n must stay
   released (high) through shift and capture, or the chains are cleared.
2. Raise scan_enable, with both clocks stopped, at least one test_clk
   period before the first test_clk pulse.
3. Shift by pulsing test_clk at 200 MHz. While scan_enable is low the
   phase ring is held at phase 0, so the first test_clk pulse after
   scan_enable rises makes a shift_phase0 pulse, and pulse k makes a
   pulse of shift_phase(k mod 4), whatever test_clk did before. Each
   phase is a 50 MHz clock, a 2.5 ns pulse every 20 ns, rising 0, 5, 10
   and 15 ns after the phase-0 edge for phases 0 to 3. A chain moves one
   bit toward scan_out on each pulse of its own phase (PHASE below). The
   testbench sets a chain's next scan_in bit and samples its scan_out
   1 ns after the falling edge of test_clk that ends a pulse of the
   chain's phase.
4. scan_phase is high while the next rising edge of test_clk makes a
   shift_phase0 pulse, and high whenever scan_enable is low, so a tester
   that counts pulses from another start can find phase 0 by it.
5. Capture: stop test_clk low and lower scan_enable, test_mode staying
   high. test_clk may run on while scan_enable is low, and the phase ring
   stays at phase 0. Give one pulse on clk (the testbench holds it high
   for 4.165 ns), which every level takes aligned. Stop clk low and raise
   scan_enable again before the next shift.
6. Unload by shifting as in step 3, loading the next pattern at the same
   time.

SRAM enables are held off and SRAM outputs are forced to zero while
test_mode is high.
"""

FORMAT = """\
Chains
------
Chains 0 to 7 are the top's own and shift on shift_phase0. Chains 8N+8
to 8N+15 belong to u_portN and shift on shift_phaseN. Each chain starts
with the line

    chain INDEX SCAN_IN SCAN_OUT PHASE LENGTH

and lists its flops in shift order, one a line: the first takes scan_in
and the last drives scan_out. Names are instance paths with / between
levels of hierarchy, so a partition's flops start with u_portN/. Dots and
brackets inside a name belong to the flattened instance name, which is an
escaped identifier in the Verilog netlist.
"""


def fail(text):
    sys.exit(f"scan_description: {text}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# Read a level's chain list as the flow wrote it from the stitched database
def read_level_chains(path):
    chains = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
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
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            fail(f"{path}: chain {chain['index']} stands at position {position}")
        if chain["length"] != len(chain["flops"]):
            fail(f"{path}: chain {position} says {chain['length']} flops and lists {len(chain['flops'])}")
        if any("/" in flop for flop in chain["flops"]):
            fail(f"{path}: chain {position} has a flop name with a /")
    return chains


def bit_of(pin, bus):
    match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", pin)
    if not match:
        fail(f"pin {pin} is not a bit of {bus}")
    return int(match.group(1))


def net_name(text):
    return text.strip().lstrip("\\").strip()


# Collect the buffers and the partitions' scan connections of the top's netlist
def read_top_netlist(path):
    text = read_text(path)
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
    buffered = {}
    loads = {}
    blocks = {}
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: value for pin, value in connection.findall(body)}
        if cell == BLOCK:
            blocks[name.lstrip("\\")] = pins
        elif set(pins) == {"A", "X"}:
            source, sink = net_name(pins["A"]), net_name(pins["X"])
            buffered[sink] = source
            loads.setdefault(source, []).append(sink)
    if len(blocks) != PARTITIONS:
        fail(f"{path} places {len(blocks)} copies of {BLOCK}, {PARTITIONS} expected")
    return buffered, loads, blocks


def bus_nets(value, width, where):
    value = value.strip()
    nets = [net_name(part) for part in value.strip("{}").split(",")] if value.startswith("{") else [net_name(value)]
    if len(nets) != width:
        fail(f"{where} connects {len(nets)} nets, {width} expected")
    return list(reversed(nets))


# Follow a net back through buffers to a top port bit
def port_behind(net, buffered, bus):
    seen = set()
    while net in buffered and net not in seen:
        seen.add(net)
        net = buffered[net]
    match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", net)
    return int(match.group(1)) if match else None


# Follow a net forward through buffers to a top port bit, where the output port's net is named after the port
def port_ahead(net, loads, bus):
    pending = [net]
    seen = set()
    found = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        match = re.fullmatch(re.escape(bus) + r"\[(\d+)\]", net)
        if match:
            found.add(int(match.group(1)))
        pending += loads.get(net, [])
    return found


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain description of the whole block")
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    print(f"scan_description: reading {args.top_chains} and {args.partition_chains}")
    top = read_level_chains(args.top_chains)
    partition = read_level_chains(args.partition_chains)

    # Top chains keep the pins that the top's stitching gave them
    chip = []
    for chain in top:
        scan_in, scan_out = bit_of(chain["scan_in"], "scan_in"), bit_of(chain["scan_out"], "scan_out")
        if scan_in != scan_out:
            fail(f"top chain {chain['index']} runs from scan_in[{scan_in}] to scan_out[{scan_out}]")
        chip.append({"pin": scan_in, "phase": 0, "prefix": "", "chain": chain})

    # Partition chains take the top pins that reach their copy's scan pins through the top's buffers
    print(f"scan_description: tracing the partitions' scan pins in {args.top_netlist}")
    buffered, loads, blocks = read_top_netlist(args.top_netlist)
    for port in range(PARTITIONS):
        instance = f"u_port{port}"
        if instance not in blocks:
            fail(f"{args.top_netlist} has no {instance}")
        pins = blocks[instance]
        for bus in ("scan_in", "scan_out"):
            if bus not in pins:
                fail(f"{instance} has no {bus} connection")
        inputs = bus_nets(pins["scan_in"], LEVEL_CHAINS, f"{instance}.scan_in")
        outputs = bus_nets(pins["scan_out"], LEVEL_CHAINS, f"{instance}.scan_out")
        for chain in partition:
            scan_in = port_behind(inputs[bit_of(chain["scan_in"], "scan_in")], buffered, "scan_in")
            reached = port_ahead(outputs[bit_of(chain["scan_out"], "scan_out")], loads, "scan_out")
            if scan_in is None:
                fail(f"{instance}/{chain['scan_in']} is not driven from a scan_in pin through buffers")
            if reached != {scan_in}:
                fail(f"{instance}/{chain['scan_out']} reaches scan_out {sorted(reached)}, not scan_out[{scan_in}]")
            chip.append({"pin": scan_in, "phase": port, "prefix": f"{instance}/", "chain": chain})

    # Every chip pin carries exactly one chain, numbered by its pin
    chip.sort(key=lambda entry: entry["pin"])
    pins = [entry["pin"] for entry in chip]
    if pins != list(range(LEVEL_CHAINS * (PARTITIONS + 1))):
        fail(f"the chains use scan pins {pins}, not 0 to {LEVEL_CHAINS * (PARTITIONS + 1) - 1} once each")
    for entry in chip:
        expected = 0 if entry["pin"] < LEVEL_CHAINS else entry["pin"] // LEVEL_CHAINS - 1
        if entry["phase"] != expected:
            fail(f"chain {entry['pin']} would shift on phase {entry['phase']}, not {expected}")

    # Write the header, then the chains
    sources = [args.top_chains, args.partition_chains, args.top_netlist]
    lines = ["Belukha-FCE scan chains", "", "Written from the stitched chain lists of both levels and the top's",
             "final netlist:", ""]
    lines += [f"    {os.path.basename(os.path.dirname(path))}/{os.path.basename(path)}  sha256 {digest(path)}"
              for path in sources]
    lines += ["", f"{len(chip)} chains, {sum(entry['chain']['length'] for entry in chip)} flops, "
              f"longest {max(entry['chain']['length'] for entry in chip)}.", ""]
    lines += FORMAT.splitlines() + [""] + PROTOCOL.splitlines()
    out = [("# " + line).rstrip() for line in lines]
    out.append("")
    out.append("# chain scan_in scan_out phase length")
    for entry in chip:
        chain = entry["chain"]
        out.append(f"chain {entry['pin']} scan_in[{entry['pin']}] scan_out[{entry['pin']}] {entry['phase']} "
                   f"{chain['length']}")
        out += [f"  {entry['prefix']}{flop}" for flop in chain["flops"]]
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"scan_description: {len(chip)} chains written to {args.output}")


if __name__ == "__main__":
    main()
