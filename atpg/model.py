#!/usr/bin/env python3
# Flat test model of the whole block

import argparse
import re
import sys
from collections import defaultdict

NO_FAULT_CELLS = re.compile(r"^sg13g2_(fill_\d+|decap_\d+|antennanp|tap\w*)$")
CLOCK_ROLES = {"clk": "clk", "test_clk": "test_clk", "tck": "tck"}
CONTROL_ROLES = {"test_mode": "test_mode", "scan_enable": "scan_enable", "rst_n": "rst_n", "trst_n": "trst_n"}


def fail(message):
    print(f"model: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------------------------------------------
# Liberty

def liberty_groups(text):
    """Yield (kind, name, body) for each cell group of a Liberty file."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = text.find("{", index)
            close = text.find("}", index)
            if close < 0:
                fail("unbalanced Liberty cell group")
            if 0 <= brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match.group(1), text[start:index - 1]


def top_level_groups(body, kind):
    """Yield (name, body) for each group of the given kind directly inside body."""
    pattern = re.compile(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{")
    index = 0
    depth = 0
    while index < len(body):
        match = pattern.search(body, index)
        if not match:
            return
        depth = body.count("{", 0, match.start()) - body.count("}", 0, match.start())
        start = match.end()
        level = 1
        cursor = start
        while level:
            brace = body.find("{", cursor)
            close = body.find("}", cursor)
            if 0 <= brace < close:
                level += 1
                cursor = brace + 1
            else:
                level -= 1
                cursor = close + 1
        if depth == 0:
            yield match.group(1), body[start:cursor - 1]
        index = cursor


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def strip_subgroups(body):
    """Drop nested groups so that attributes of the group itself are read."""
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def read_liberty(path):
    cells = {}
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    for name, body in liberty_groups(text):
        own = strip_subgroups(body)
        cell = {"name": name, "pins": {}, "ff": None, "icg": attribute(own, "clock_gating_integrated_cell")}
        for kind in ("pin", "bus"):
            for pin_name, pin_body in top_level_groups(body, kind):
                pin_own = strip_subgroups(pin_body)
                cell["pins"][pin_name] = {"direction": attribute(pin_own, "direction"),
                                         "function": attribute(pin_own, "function"),
                                         "state_function": attribute(pin_own, "state_function"),
                                         "bus": kind == "bus"}
        for ff_name, ff_body in top_level_groups(body, "ff"):
            cell["ff"] = {"state": ff_name.split(",")[0].strip(), "next_state": attribute(ff_body, "next_state"),
                          "clear": attribute(ff_body, "clear"), "preset": attribute(ff_body, "preset"),
                          "clocked_on": attribute(ff_body, "clocked_on")}
        cells[name] = cell
    return cells


def to_rpn(expression, pins):
    """Liberty function to reverse Polish notation over input indices."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[!'()*&+|^]|[01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        out = parse_xor()
        while peek() in ("+", "|"):
            take()
            out = out + parse_xor() + ["|"]
        return out

    def parse_xor():
        out = parse_and()
        while peek() == "^":
            take()
            out = out + parse_and() + ["^"]
        return out

    def parse_and():
        out = parse_unary()
        while peek() is not None and peek() not in ("+", "|", "^", ")", "'"):
            if peek() in ("*", "&"):
                take()
            out = out + parse_unary() + ["&"]
        return out

    def parse_unary():
        if peek() == "!":
            take()
            out = parse_unary() + ["!"]
        elif peek() == "(":
            take()
            out = parse_or()
            if take() != ")":
                fail(f"unbalanced function {expression}")
        else:
            token = take()
            if token in ("0", "1"):
                out = [token]
            elif token in pins:
                out = [f"a{pins.index(token)}"]
            else:
                fail(f"function {expression} names {token}, not an input")
        while peek() == "'":
            take()
            out = out + ["!"]
        return out

    rpn = parse_or()
    if position != len(tokens):
        fail(f"could not read function {expression}")
    return rpn


# ----------------------------------------------------------------------------------------------------------------
# Verilog netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bB][01xXzZ]+|\d+|\[|\]|\(|\)|\{|\}|,|;|\.|:|#")


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def read_modules(path):
    """Modules as dicts: ports (ordered bit names with direction), instances (type, name, connections)."""
    modules = {}
    stream = list(tokens_of(path))
    index = 0

    def expect(value):
        nonlocal index
        if stream[index] != value:
            fail(f"{path}: expected {value}, found {stream[index]} near token {index}")
        index += 1

    def read_range():
        nonlocal index
        if stream[index] != "[":
            return None
        msb = int(stream[index + 1])
        lsb = int(stream[index + 3])
        index += 5
        return msb, lsb

    def read_expression():
        """Bit list of one connection, most significant first."""
        nonlocal index
        token = stream[index]
        if token == "{":
            index += 1
            bits = []
            while stream[index] != "}":
                bits += read_expression()
                if stream[index] == ",":
                    index += 1
            index += 1
            return bits
        if re.match(r"\d+'[bB]", token):
            index += 1
            digits = token.split("'")[1][1:]
            return [f"1'b{d}" for d in digits]
        index += 1
        if stream[index] == "[":
            bit = int(stream[index + 1])
            if stream[index + 2] == ":":
                msb, lsb = bit, int(stream[index + 3])
                index += 5
                step = -1 if msb >= lsb else 1
                return [f"{token}[{b}]" for b in range(msb, lsb + step, step)]
            index += 3
            return [f"{token}[{bit}]"]
        return [("bus", token)]

    while index < len(stream):
        if stream[index] != "module":
            index += 1
            continue
        index += 1
        name = stream[index]
        index += 1
        module = {"name": name, "ports": {}, "order": [], "widths": {}, "instances": []}
        while stream[index] != ";":
            index += 1
        index += 1
        while stream[index] != "endmodule":
            token = stream[index]
            if token in ("input", "output", "inout", "wire"):
                index += 1
                width = read_range()
                names = []
                while stream[index] != ";":
                    if stream[index] != ",":
                        names.append(stream[index])
                    index += 1
                index += 1
                for net in names:
                    module["widths"][net] = width
                    if token != "wire":
                        module["ports"][net] = token
                        module["order"].append(net)
                continue
            cell_type = token
            instance = stream[index + 1]
            index += 2
            expect("(")
            connections = {}
            while stream[index] != ")":
                expect(".")
                pin = stream[index]
                index += 1
                expect("(")
                if stream[index] == ")":
                    bits = []
                else:
                    bits = read_expression()
                expect(")")
                connections[pin] = bits
                if stream[index] == ",":
                    index += 1
            expect(")")
            expect(";")
            module["instances"].append((cell_type, instance, connections))
        index += 1
        modules[name] = module
    return modules


def expand_bits(module, bits):
    """Resolve whole-bus references into bit names."""
    out = []
    for bit in bits:
        if isinstance(bit, tuple):
            width = module["widths"].get(bit[1])
            if width is None:
                out.append(bit[1])
            else:
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                out += [f"{bit[1]}[{b}]" for b in range(msb, lsb + step, step)]
        else:
            out.append(bit)
    return out


def port_bits(module, port):
    width = module["widths"].get(port)
    if width is None:
        return [port]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{port}[{b}]" for b in range(msb, lsb + step, step)]


# ----------------------------------------------------------------------------------------------------------------
# Flattening

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", action="append", default=[])
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    # read the cell library
    library = read_liberty(args.liberty)
    macros = {}
    for path in args.macro_liberty:
        macros.update(read_liberty(path))
    print(f"model: {len(library)} cells from {args.liberty}, {len(macros)} macros")

    top_modules = read_modules(args.top_netlist)
    partition_modules = read_modules(args.partition_netlist)
    top = top_modules.get("belukha_fce")
    partition = partition_modules.get("port_partition")
    if not top or not partition:
        fail("netlists must define belukha_fce and port_partition")

    nets = {}
    net_names = []

    def net_id(name):
        if name not in nets:
            nets[name] = len(net_names)
            net_names.append(name)
        return nets[name]

    cells = []
    skipped = defaultdict(int)

    def add_instances(module, prefix, alias):
        for cell_type, instance, connections in module["instances"]:
            path = prefix + instance
            if cell_type == "port_partition":
                if prefix:
                    fail("nested partitions")
                inner = {}
                for port in partition["order"]:
                    bits = port_bits(partition, port)
                    outer = expand_bits(module, connections.get(port, []))
                    if outer and len(outer) != len(bits):
                        fail(f"{instance}.{port}: {len(outer)} bits for a {len(bits)}-bit port")
                    for position, bit in enumerate(bits):
                        inner[bit] = outer[position] if outer else None
                add_instances(partition, instance + "/", inner)
                continue
            if NO_FAULT_CELLS.match(cell_type):
                skipped[cell_type] += 1
                continue
            definition = library.get(cell_type) or macros.get(cell_type)
            if definition is None:
                fail(f"{path}: no Liberty cell {cell_type}")
            pins = {}
            for pin, bits in connections.items():
                bits = expand_bits(module, bits)
                resolved = []
                for bit in bits:
                    if bit.startswith("1'b"):
                        resolved.append(net_id("<const" + bit[3] + ">"))
                        continue
                    if alias is not None:
                        base = bit
                        if base in alias or base.split("[")[0] in partition["ports"]:
                            outer = alias.get(base)
                            resolved.append(-1 if outer is None else outer_net(outer))
                            continue
                        resolved.append(net_id(prefix + bit))
                    else:
                        resolved.append(outer_net(bit))
                pins[pin] = resolved
            cells.append((path, cell_type, definition, pins))

    def outer_net(bit):
        if bit.startswith("1'b"):
            return net_id("<const" + bit[3] + ">")
        return net_id(bit)

    add_instances(top, "", None)
    print(f"model: {len(cells)} cells flattened, {len(net_names)} nets; no faults on "
          + ", ".join(f"{count} {name}" for name, count in sorted(skipped.items())))

    # top-level ports
    lines = []
    for port in top["order"]:
        direction = top["ports"][port]
        for bit in port_bits(top, port):
            role = CLOCK_ROLES.get(bit) or CONTROL_ROLES.get(bit) or "free"
            if direction == "input":
                lines.append(f"pi {net_id(bit)} {bit} {role}")
            elif direction == "output":
                lines.append(f"po {net_id(bit)} {bit}")
            else:
                fail(f"port {bit} is {direction}")

    # cell functions
    functions = {}
    cell_lines = []
    for path, cell_type, definition, pins in cells:
        spare = " spare" if "/spare_" in "/" + path or path.startswith("spare_") else ""
        if cell_type in macros:
            outputs = []
            inputs = []
            for pin, bits in pins.items():
                info = definition["pins"].get(pin)
                if info is None:
                    fail(f"{path}: macro pin {pin} not in its Liberty")
                if info["direction"] == "output":
                    outputs += [b for b in bits]
                else:
                    inputs += [f"{pin}[{len(bits) - 1 - k}]={b}" if len(bits) > 1 else f"{pin}={b}"
                               for k, b in enumerate(bits)]
            cell_lines.append(f"sram {path} {cell_type} out {len(outputs)} {' '.join(map(str, outputs))} "
                              f"in {len(inputs)} {' '.join(inputs)}")
            continue
        for pin, bits in pins.items():
            if len(bits) != 1:
                fail(f"{path}.{pin}: {len(bits)} bits on a single-bit pin")
        pin_net = {pin: bits[0] for pin, bits in pins.items()}
        inputs = [p for p, info in definition["pins"].items() if info["direction"] == "input"]
        outputs = [p for p, info in definition["pins"].items() if info["direction"] == "output"]
        if definition["ff"]:
            ff = definition["ff"]
            if ff["preset"] or ff["clear"] != "!RESET_B" or ff["clocked_on"] != "CLK":
                fail(f"{cell_type}: flop form {ff} is not modelled")
            if ff["next_state"] not in ("(SCE*SCD)+(!SCE*D)", "D"):
                fail(f"{cell_type}: next state {ff['next_state']} is not modelled")
            if outputs != ["Q"] or definition["pins"]["Q"]["function"] != ff["state"]:
                fail(f"{cell_type}: outputs {outputs} are not modelled")
            scan = "SCD" in inputs
            fields = [pin_net.get(p, -1) for p in ("Q", "D", "SCD", "SCE", "CLK", "RESET_B")] if scan else \
                [pin_net.get("Q", -1), pin_net.get("D", -1), -2, -2, pin_net.get("CLK", -1),
                 pin_net.get("RESET_B", -1)]
            cell_lines.append(f"flop {path} {cell_type} {' '.join(map(str, fields))}{spare}")
            continue
        if definition["icg"]:
            if definition["icg"] != "latch_posedge_precontrol" or \
                    definition["pins"]["GCLK"]["state_function"].replace(" ", "") != "CLK*int_GATE":
                fail(f"{cell_type}: clock gate form {definition['icg']} is not modelled")
            fields = [pin_net.get(p, -1) for p in ("GCLK", "CLK", "GATE", "SCE")]
            cell_lines.append(f"icg {path} {cell_type} {' '.join(map(str, fields))}{spare}")
            continue
        if len(outputs) != 1:
            fail(f"{path}: {cell_type} has outputs {outputs}")
        output = outputs[0]
        function = definition["pins"][output]["function"]
        if function is None:
            fail(f"{cell_type}.{output} has no function")
        if cell_type not in functions:
            functions[cell_type] = (output, inputs, to_rpn(function, inputs))
        fields = [pin_net.get(output, -1)] + [pin_net.get(p, -1) for p in inputs]
        cell_lines.append(f"comb {path} {cell_type} {' '.join(map(str, fields))}{spare}")

    # chains
    chain_lines = []
    flop_paths = {path for path, cell_type, definition, pins in cells if definition.get("ff")}
    current = None
    for line in open(args.chains):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if fields[0] == "chain":
            current = fields[1:6] + []
            chain_lines.append(current)
            continue
        if current is None:
            fail(f"flop {fields[0]} before any chain line")
        if fields[0] not in flop_paths:
            fail(f"chain {current[0]} names {fields[0]}, not a flop of the netlists")
        current.append(fields[0])
    total = 0
    for chain in chain_lines:
        if int(chain[4]) != len(chain) - 5:
            fail(f"chain {chain[0]} lists {len(chain) - 5} flops, its line says {chain[4]}")
        total += len(chain) - 5
    print(f"model: {len(chain_lines)} chains, {total} flops")

    with open(args.output, "w") as out:
        out.write("# Flat test model, written by atpg/model.py\n")
        out.write(f"# top {args.top_netlist}\n# partition {args.partition_netlist}\n# chains {args.chains}\n")
        out.write(f"nets {len(net_names)}\n")
        for index, name in enumerate(net_names):
            out.write(f"net {index} {name}\n")
        for name, count in sorted(skipped.items()):
            out.write(f"skipped {name} {count}\n")
        for name, (output, inputs, rpn) in sorted(functions.items()):
            out.write(f"func {name} {output} {len(inputs)} {' '.join(inputs)} : {' '.join(rpn)}\n")
        out.write("\n".join(lines) + "\n")
        out.write("\n".join(cell_lines) + "\n")
        for chain in chain_lines:
            out.write("chain " + " ".join(chain) + "\n")
    print(f"model: wrote {args.output}")


if __name__ == "__main__":
    main()
