#!/usr/bin/env python3
# Stuck-at pattern bench files and planted faults
import argparse
import os
import re
import sys

CHAINS = 40
PARTITIONS = 4
KINDS = {"shift": 0, "capture": 1, "reset": 2}
PROTOCOL_PINS = {"test_mode", "scan_enable", "clk", "test_clk", "tck"}
RESET_PINS = {"rst_n", "trst_n"}
MEMORIES = ("kind", "inputs", "output_value", "output_care", "load", "unload_value", "unload_care")
EXPECTATIONS = ("detected", "possible", "undetected")


class BenchError(Exception):
    pass


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise BenchError(f"cannot read {what} {path}: {error.strerror}")


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def split_path(flop):
    instance, _, name = flop.rpartition("/")
    if instance and not re.fullmatch(r"u_port[0-%d]" % (PARTITIONS - 1), instance):
        raise BenchError(f"{flop} lies in {instance}, which is no partition copy")
    return instance, name


def hierarchical(flop):
    instance, name = split_path(flop)
    return f"dut.{instance}.{reference(name)}" if instance else f"dut.{reference(name)}"


def read_description(path):
    chains = []
    for number, line in enumerate(read_text(path, "chain description").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("chain "):
            fields = line.split()
            if len(fields) != 6 or not all(field.isdigit() for field in (fields[1], fields[4], fields[5])):
                raise BenchError(f"{path}:{number}: header must be 'chain N scan_in[i] scan_out[i] PHASE LENGTH'")
            chains.append({"index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                           "phase": int(fields[4]), "length": int(fields[5]), "flops": [],
                           "line": " ".join(fields)})
        elif chains:
            chains[-1]["flops"].append(line.strip())
        else:
            raise BenchError(f"{path}:{number}: flop before the first chain header")
    if len(chains) != CHAINS:
        raise BenchError(f"{path} has {len(chains)} chains, {CHAINS} expected")
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            raise BenchError(f"{path}: chain {chain['index']} stands at position {position}")
        if chain["length"] != len(chain["flops"]):
            raise BenchError(f"{path}: chain {position} says {chain['length']} flops and lists "
                             f"{len(chain['flops'])}")
        if not 0 <= chain["phase"] < PARTITIONS:
            raise BenchError(f"{path}: chain {position} shifts on phase {chain['phase']}")
    return chains


# Port bits of a module, in declaration order, from a non-ANSI netlist header, and its input ports' names
def read_ports(text, path):
    header = re.search(r"^module\s+\w+\s*\((.*?)\);(.*?)^\s*(?:wire|sg13g2_|endmodule)", text, re.S | re.M)
    if not header:
        raise BenchError(f"{path}: no module header")
    ports = {"input": [], "output": []}
    input_ports = []
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);",
                                                 header.group(2), re.M):
        if direction == "inout":
            raise BenchError(f"{path}: inout ports are not supported")
        for name in (name.strip() for name in names.split(",")):
            if direction == "input":
                input_ports.append(name)
            if msb == "":
                ports[direction].append(name)
            else:
                step = -1 if int(msb) >= int(lsb) else 1
                ports[direction] += [f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step)]
    return ports["input"], ports["output"], input_ports


# Sg13g2 scan flop instances of a netlist, by unescaped name
def scan_flops(text):
    pattern = re.compile(r"^\s*sg13g2_sdf\w+\s+(\\\S+|\w+)\s*\(", re.M)
    return {match.group(1).lstrip("\\") for match in pattern.finditer(text)}


def check_flops(chains, top_text, partition_text):
    found = {"": scan_flops(top_text), "partition": scan_flops(partition_text)}
    for chain in chains:
        for flop in chain["flops"]:
            instance, name = split_path(flop)
            if name not in found["partition" if instance else ""]:
                raise BenchError(f"chain {chain['index']} flop {flop} is no scan flop of its netlist")


def pin_base(name):
    return re.sub(r"\[\d+\]$", "", name)


# ----------------------------------------------------------------------------------------------------------------
# pattern file

class PatternReader:
    def __init__(self, path):
        self.path = path
        try:
            self.handle = open(path)
        except OSError as error:
            raise BenchError(f"cannot read pattern file {path}: {error.strerror}")
        self.number = 0

    def next(self, expected):
        for line in self.handle:
            self.number += 1
            text = line.strip()
            if text and not text.startswith("#"):
                return text.split()
        raise BenchError(f"{self.path}: the file ends where {expected} is due")

    def error(self, text):
        return BenchError(f"{self.path}:{self.number}: {text}")

    def record(self, keyword, fields_count, expected=None):
        fields = self.next(f"'{expected or keyword}'")
        if fields[0] != keyword or len(fields) != fields_count:
            raise self.error(f"'{expected or keyword}' expected, found '{' '.join(fields)[:60]}'")
        return fields

    def count(self, keyword):
        fields = self.record(keyword, 2, f"{keyword} COUNT")
        if not fields[1].isdigit():
            raise self.error(f"{keyword} count '{fields[1]}' is no number")
        return int(fields[1])

    def bits(self, text, length, allowed, what):
        if len(text) != length:
            raise self.error(f"{what} has {len(text)} characters, {length} expected")
        stray = set(text) - allowed
        if stray:
            raise self.error(f"{what} holds '{sorted(stray)[0]}', only {'/'.join(sorted(allowed))} allowed")
        return text


def hex_word(bits, width):
    return format(int(bits[::-1], 2) if bits else 0, f"0{(max(width, 1) + 3) // 4}x")


def value_and_care(text):
    value = text.replace("X", "0").replace("x", "0")
    care = text.translate(str.maketrans("01Xx", "1100"))
    return value, care


def read_patterns(path, chains, inputs, outputs, folder):
    reader = PatternReader(path)
    longest = max(chain["length"] for chain in chains)

    fields = reader.record("format", 2, "format 1")
    if fields[1] != "1":
        raise reader.error(f"format {fields[1]} is not supported, format 1 expected")

    # Input and output lists, checked against the top's ports
    listed_inputs = []
    for index in range(reader.count("inputs")):
        fields = reader.record("input", 3, "input I NAME")
        if fields[1] != str(index):
            raise reader.error(f"input {index} expected, found input {fields[1]}")
        name = fields[2]
        if name not in inputs:
            raise reader.error(f"{name} is no input port bit of the top")
        if pin_base(name) in PROTOCOL_PINS:
            raise reader.error(f"{name} is driven by the scan protocol and cannot be a pattern input")
        if name in listed_inputs:
            raise reader.error(f"{name} is listed twice")
        listed_inputs.append(name)
    listed_outputs = []
    for index in range(reader.count("outputs")):
        fields = reader.record("output", 3, "output J NAME")
        if fields[1] != str(index):
            raise reader.error(f"output {index} expected, found output {fields[1]}")
        if fields[2] not in outputs:
            raise reader.error(f"{fields[2]} is no output port bit of the top")
        if fields[2] in listed_outputs:
            raise reader.error(f"{fields[2]} is listed twice")
        listed_outputs.append(fields[2])
    listed = set(listed_outputs)
    missing = [name for name in outputs if name not in listed]
    if missing:
        raise reader.error(f"the output list leaves out {len(missing)} output bits, first {missing[0]}")

    # Chains, which must repeat the description
    chain_count = reader.count("chains")
    if chain_count != len(chains):
        raise reader.error(f"{chain_count} chains, the description has {len(chains)}")
    for chain in chains:
        fields = reader.record("chain", 6, "chain C SCAN_IN SCAN_OUT PHASE LENGTH")
        if " ".join(fields) != chain["line"]:
            raise reader.error(f"'{' '.join(fields)}' differs from the description's '{chain['line']}'")

    # Patterns, written straight into the memories
    pattern_count = reader.count("patterns")
    memories = {name: open(os.path.join(folder, f"{name}.mem.new"), "w") for name in MEMORIES}
    for handle in memories.values():
        handle.write(f"// Generated by tests/gate/atpg_bench.py from {path}\n")
    resets = [index for index, name in enumerate(listed_inputs) if name in RESET_PINS]
    kinds = {kind: 0 for kind in KINDS}
    masked = {"unload": 0, "outputs": 0}
    for pattern in range(pattern_count):
        fields = reader.record("pattern", 3, "pattern K KIND")
        if fields[1] != str(pattern):
            raise reader.error(f"pattern {pattern} expected, found pattern {fields[1]}")
        kind = fields[2]
        if kind not in KINDS:
            raise reader.error(f"pattern kind '{kind}' is none of {', '.join(KINDS)}")
        kinds[kind] += 1
        fields = reader.next("'inputs BITS'")
        if fields[0] != "inputs" or len(fields) > 2:
            raise reader.error(f"'inputs BITS' expected, found '{' '.join(fields)[:60]}'")
        stimulus = reader.bits(fields[1] if len(fields) == 2 else "", len(listed_inputs), set("01"), "inputs line")
        if kind == "reset" and not any(stimulus[index] == "0" for index in resets):
            raise reader.error(f"reset pattern {pattern} asserts neither rst_n nor trst_n")

        loads = read_chain_lines(reader, "load", chains, set("01"))
        expected = reader.bits(reader.record("outputs", 2, "outputs BITS")[1], len(listed_outputs), set("01Xx"),
                               "outputs line")
        if kind != "capture" and set(expected) - set("Xx"):
            raise reader.error(f"{kind} pattern {pattern} has no strobe, so its outputs line must be all X")
        unloads = read_chain_lines(reader, "unload", chains, set("01Xx"))
        reader.record("end", 1)

        if kind != "shift":
            masked["unload"] += sum(line.count("X") + line.count("x") for line in unloads.values())
        if kind == "capture":
            masked["outputs"] += expected.count("X") + expected.count("x")
        output_value, output_care = value_and_care(expected)
        memories["kind"].write(f"{KINDS[kind]}\n")
        memories["inputs"].write(hex_word(stimulus, len(listed_inputs)) + "\n")
        memories["output_value"].write(hex_word(output_value, len(listed_outputs)) + "\n")
        memories["output_care"].write(hex_word(output_care, len(listed_outputs)) + "\n")
        for chain in chains:
            value, care = value_and_care(unloads[chain["index"]])
            memories["load"].write(hex_word(loads[chain["index"]], longest) + "\n")
            memories["unload_value"].write(hex_word(value, longest) + "\n")
            memories["unload_care"].write(hex_word(care, longest) + "\n")
        if (pattern + 1) % 500 == 0:
            print(f"atpg_bench: {pattern + 1} of {pattern_count} patterns read")

    for line in reader.handle:
        reader.number += 1
        if line.strip() and not line.strip().startswith("#"):
            raise reader.error(f"text after the last pattern: '{line.strip()[:60]}'")

    # Close each memory with an all-ones word, which the testbench requires to find
    widths = {"kind": 2, "inputs": len(listed_inputs), "output_value": len(listed_outputs),
              "output_care": len(listed_outputs), "load": longest, "unload_value": longest, "unload_care": longest}
    for name, handle in memories.items():
        handle.write(hex_word("1" * max(widths[name], 1), widths[name]) + "\n")
        handle.close()
    return listed_inputs, listed_outputs, pattern_count, kinds, masked


def read_chain_lines(reader, keyword, chains, allowed):
    lines = {}
    for _ in chains:
        fields = reader.next(f"'{keyword} C BITS'")
        if fields[0] != keyword or len(fields) != 3 or not fields[1].isdigit():
            raise reader.error(f"'{keyword} C BITS' expected, found '{' '.join(fields)[:60]}'")
        chain = int(fields[1])
        if chain >= len(chains):
            raise reader.error(f"{keyword} names chain {chain}, which does not exist")
        if chain in lines:
            raise reader.error(f"{keyword} of chain {chain} given twice")
        lines[chain] = reader.bits(fields[2], chains[chain]["length"], allowed, f"{keyword} line of chain {chain}")
    return lines


# ----------------------------------------------------------------------------------------------------------------
# bench includes

def write_chains_include(path, chains, source, forces):
    longest = max(chain["length"] for chain in chains)
    starts = []
    total = 0
    for chain in chains:
        starts.append(total)
        total += chain["length"]
    lines = [
        f"// Generated by tests/gate/atpg_bench.py from {source}",
        f"localparam int CHAIN_COUNT = {len(chains)};",
        f"localparam int LONGEST_CHAIN = {longest};",
        f"localparam int FLOP_COUNT = {total};",
        "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
        "localparam int CHAIN_PHASE [CHAIN_COUNT] = '{" + ", ".join(str(c["phase"]) for c in chains) + "};",
        "localparam int CHAIN_START [CHAIN_COUNT] = '{" + ", ".join(str(start) for start in starts) + "};",
        "",
        "string flop_name [FLOP_COUNT];",
        "wire [LONGEST_CHAIN-1:0] chain_state [CHAIN_COUNT];",
        "bit [LONGEST_CHAIN-1:0] load_word [CHAIN_COUNT];",
        "",
    ]
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"assign chain_state[{chain['index']}][{position}] = {hierarchical(flop)}.Q;")
    lines += ["", "function automatic void name_flops();"]
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"  flop_name[{starts[chain['index']] + position}] = \"{flop}\";")
    lines += ["endfunction", ""]

    # Forces on the chain pins slow every shift in the simulator, even where they never run, so a build for the
    # serial mode alone leaves them out
    if not forces:
        lines += ["localparam bit PARALLEL_LOAD = 0;", "task automatic force_load(); endtask",
                  "task automatic release_load(); endtask"]
        write_file(path, lines)
        return
    lines += ["localparam bit PARALLEL_LOAD = 1;", "", "task automatic force_load();"]
    for chain in chains:
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"  force {hierarchical(flop)}.SCD = load_word[{chain['index']}][{position}];")
    lines += ["endtask", "", "task automatic release_load();"]
    for chain in chains:
        for flop in chain["flops"]:
            lines.append(f"  release {hierarchical(flop)}.SCD;")
    lines += ["endtask"]
    write_file(path, lines)


def write_patterns_include(path, source, folder, listed_inputs, listed_outputs, pattern_count, input_ports):
    lines = [
        f"// Generated by tests/gate/atpg_bench.py from {source}",
        f"localparam int PATTERN_COUNT = {pattern_count};",
        f"localparam int INPUT_COUNT = {len(listed_inputs)};",
        f"localparam int OUTPUT_COUNT = {len(listed_outputs)};",
        f"localparam int INPUT_WIDTH = {max(len(listed_inputs), 1)};",
        f"localparam int OUTPUT_WIDTH = {max(len(listed_outputs), 1)};",
        f"localparam string PATTERN_FOLDER = \"{os.path.abspath(folder)}\";",
        f"localparam string PATTERN_SOURCE = \"{source}\";",
        "",
        "string output_name [OUTPUT_WIDTH];",
        "wire [OUTPUT_WIDTH-1:0] output_pins;",
        "",
    ]
    if not listed_outputs:
        lines.append("assign output_pins = '0;")
    for index, name in enumerate(listed_outputs):
        lines.append(f"assign output_pins[{index}] = {name};")
    lines += ["", "function automatic void name_outputs();"]
    for index, name in enumerate(listed_outputs):
        lines.append(f"  output_name[{index}] = \"{name}\";")
    lines += ["endfunction", "", "task automatic apply_inputs(bit [INPUT_WIDTH-1:0] bits);"]
    for index, name in enumerate(listed_inputs):
        lines.append(f"  {name} = bits[{index}];")
    lines += ["endtask", "", "// Every functional input but scan_in at its shift value",
              "task automatic shift_inputs();"]
    for name in input_ports:
        if name in PROTOCOL_PINS or name == "scan_in":
            continue
        value = "1" if name in RESET_PINS else "'0"
        lines.append(f"  {name} = {value};")
    lines += ["endtask"]
    write_file(path, lines)


def write_file(path, lines):
    with open(path + ".new", "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def bench(args):
    os.makedirs(args.output, exist_ok=True)
    generated = [os.path.join(args.output, name) for name in ("atpg_chains.svh", "atpg_patterns.svh")]
    generated += [os.path.join(args.output, f"{name}.mem") for name in MEMORIES]

    # Leave nothing from an earlier run that a failed read could let the testbench take
    for path in generated:
        if os.path.exists(path):
            os.remove(path)

    chains = read_description(args.description)
    top_text = read_text(args.top_netlist, "netlist")
    partition_text = read_text(args.partition_netlist, "netlist")
    check_flops(chains, top_text, partition_text)
    inputs, outputs, input_ports = read_ports(top_text, args.top_netlist)
    print(f"atpg_bench: {args.description}: {len(chains)} chains, "
          f"{sum(len(chain['flops']) for chain in chains)} flops, all scan flops of the netlists")
    print(f"atpg_bench: top ports: {len(inputs)} input bits, {len(outputs)} output bits")

    listed_inputs, listed_outputs, pattern_count, kinds, masked = read_patterns(args.patterns, chains, inputs,
                                                                                outputs, args.output)
    for name in MEMORIES:
        os.replace(os.path.join(args.output, f"{name}.mem.new"), os.path.join(args.output, f"{name}.mem"))
    unlisted = [name for name in inputs if pin_base(name) not in PROTOCOL_PINS and not name.startswith("scan_in[")
                and name not in listed_inputs]
    print(f"atpg_bench: {args.patterns}: {pattern_count} patterns ("
          + ", ".join(f"{count} {kind}" for kind, count in kinds.items()) + f"), {len(listed_inputs)} inputs, "
          f"{len(listed_outputs)} outputs")
    if unlisted:
        print(f"atpg_bench: {len(unlisted)} functional input bits are not pattern inputs and stay at their shift "
              f"value, first {unlisted[0]}")
    print(f"atpg_bench: {masked['unload']} unload bits and {masked['outputs']} strobed output bits are X in the file "
          f"and left uncompared")

    # The generator counts the bits that it leaves unknown; the file must mark exactly those
    if args.report:
        text = read_text(args.report, "fault report")
        counted = re.search(r"^unknown_bits (\d+) unload, (\d+) strobed outputs$", text, re.M)
        if not counted:
            raise BenchError(f"{args.report} has no unknown_bits line")
        if (int(counted.group(1)), int(counted.group(2))) != (masked["unload"], masked["outputs"]):
            raise BenchError(f"the generator left {counted.group(1)} unload and {counted.group(2)} output bits "
                             f"unknown, the file marks {masked['unload']} and {masked['outputs']} X")
        print(f"atpg_bench: the X bits are those that {args.report} counts as unknown")

    write_chains_include(generated[0], chains, args.description, not args.serial_only)
    write_patterns_include(generated[1], args.patterns, args.output, listed_inputs, listed_outputs, pattern_count,
                           input_ports)
    print(f"atpg_bench: bench files written to {args.output}")


# ----------------------------------------------------------------------------------------------------------------
# planted faults

# Pin directions of the cell models
def read_directions(paths):
    directions = {}
    for path in paths:
        text = read_text(path, "cell models")
        for match in re.finditer(r"^\s*module\s+(\w+)\b(.*?)^\s*endmodule", text, re.S | re.M):
            pins = {}
            for direction, names in re.findall(r"^\s*(input|output|inout)\b\s*(?:\[[^]]*\])?\s*([^;]+);",
                                               match.group(2), re.M):
                for name in names.split(","):
                    pins[name.strip()] = direction
            directions[match.group(1)] = pins
    return directions


# Find a statement's end, stepping over escaped names, which may hold any character but white space
def statement_end(text, start):
    position = start
    while position < len(text):
        char = text[position]
        if char == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if char == ";":
            return position
        position += 1
    raise BenchError("a statement has no end")


def find_instance(text, name, path):
    escaped = re.escape("\\" + name) + r"\s" if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name) + r"\b"
    matches = list(re.finditer(r"^\s*(\w+)\s+" + escaped + r"\s*\(", text, re.M))
    if len(matches) != 1:
        raise BenchError(f"{path} has {len(matches)} instances named {name}")
    match = matches[0]
    return match.group(1), match.start(), statement_end(text, match.end())


# Connections of an instance statement as (pin, start, end) of the text inside .PIN( )
def connections(text, start, end):
    found = {}
    position = start
    depth = 0
    while position < end:
        char = text[position]
        if char == "\\":
            while not text[position].isspace():
                position += 1
            continue
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == "." and depth == 1:
            pin = re.match(r"\.(\w+)\s*\(", text[position:end])
            if pin:
                inner = position + pin.end()
                level = 1
                scan = inner
                while level:
                    if text[scan] == "\\":
                        while not text[scan].isspace():
                            scan += 1
                        continue
                    level += {"(": 1, ")": -1}.get(text[scan], 0)
                    scan += 1
                found[pin.group(1)] = (inner, scan - 1)
                position = scan
                continue
        position += 1
    return found


def plant(text, path, instance, pin, value, directions):
    cell, start, end = find_instance(text, instance, path)
    if cell not in directions:
        raise BenchError(f"{instance} is a {cell}, whose pins are unknown")
    direction = directions[cell].get(pin)
    if direction is None:
        raise BenchError(f"{cell} has no pin {pin}")
    pins = connections(text, start, end)
    constant = f"1'b{value}"
    if direction == "input":
        if pin in pins:
            inner, close = pins[pin]
            return text[:inner] + constant + text[close:], f"input {pin} tied to {constant}"
        close = text.rindex(")", start, end)
        return text[:close] + f", .{pin}({constant})" + text[close:], f"open input {pin} tied to {constant}"
    if direction != "output":
        raise BenchError(f"{cell} pin {pin} is an {direction}")
    if pin not in pins:
        raise BenchError(f"output {pin} of {instance} drives no net")
    inner, close = pins[pin]
    net = text[inner:close].strip()
    if not re.fullmatch(r"\\\S+|[A-Za-z_]\w*(\[\d+\])?", net):
        raise BenchError(f"output {pin} of {instance} drives '{net}', which is no single net")
    edited = text[:inner] + text[close:]
    closing = edited.rindex("endmodule")
    edited = edited[:closing] + f" assign {net} = {constant};\n" + edited[closing:]
    return edited, f"output {pin} opened, net {net} driven with {constant}"


def read_sample(path):
    faults = []
    for number, line in enumerate(read_text(path, "fault sample").splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split()
        if len(fields) != 6 or fields[0] != "fault":
            raise BenchError(f"{path}:{number}: 'fault ID EXPECT INSTANCE PIN VALUE' expected")
        _, identifier, expect, instance, pin, value = fields
        if not re.fullmatch(r"[A-Za-z0-9_.-]+", identifier):
            raise BenchError(f"{path}:{number}: fault ID '{identifier}' may hold only letters, digits, _ . -")
        if any(fault["id"] == identifier for fault in faults):
            raise BenchError(f"{path}:{number}: fault {identifier} given twice")
        if expect not in EXPECTATIONS:
            raise BenchError(f"{path}:{number}: EXPECT must be one of {', '.join(EXPECTATIONS)}, not {expect}")
        if value not in ("0", "1"):
            raise BenchError(f"{path}:{number}: VALUE must be 0 or 1, not {value}")
        faults.append({"id": identifier, "expect": expect, "instance": instance, "pin": pin, "value": value})
    if not faults:
        raise BenchError(f"{path} lists no fault")
    return faults


# Compared bits that a possible detect leaves unknown, by fault: (pattern, chain, bit) with bit None for every bit of
# the chain, or (pattern, None, output index)
def read_points(path):
    points = {}
    for number, line in enumerate(read_text(path, "unknown bits of the sample").splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        shape = [field.isdigit() for field in fields[1:]]
        if fields[0] == "unknown" and len(fields) in (5, 7) and fields[3] == "chain" and shape[:2] == [True, True] \
                and fields[4].isdigit() and (len(fields) == 5 or (fields[5] == "bit" and fields[6].isdigit())):
            point = (int(fields[2]), int(fields[4]), int(fields[6]) if len(fields) == 7 else None)
        elif fields[0] == "unknown" and len(fields) == 5 and fields[3] == "output" and shape[:2] == [True, True] \
                and fields[4].isdigit():
            point = (int(fields[2]), None, int(fields[4]))
        else:
            raise BenchError(f"{path}:{number}: 'unknown FAULT PATTERN chain C [bit B]' or "
                             f"'unknown FAULT PATTERN output K' expected")
        points.setdefault(fields[1], []).append(point)
    return points


# Sparse memories of the bits that a run's possible detects may leave unknown, and the run's testbench arguments.
# A lone detected fault runs to its first mismatch of 0 or 1, a group to its first mismatch at any other bit.
def write_run_settings(folder, faults, args, together):
    settings = ["+known_limit=1", "+mismatch_limit=100000"] if not together else ["+mismatch_limit=1"]
    possible = [fault for fault in faults if fault["expect"] == "possible"]
    if possible:
        if not args.points or not args.description:
            raise BenchError(f"faults {' '.join(f['id'] for f in possible)} are possible detects, which need "
                             f"--points and --description")
        points = read_points(args.points)
        chains = read_description(args.description)
        chain_words, output_words = {}, {}
        for fault in possible:
            if fault["id"] not in points:
                raise BenchError(f"{args.points} lists no unknown bit of possible detect {fault['id']}")
            for pattern, chain, place in points[fault["id"]]:
                if chain is None:
                    output_words[pattern] = output_words.get(pattern, 0) | 1 << place
                    continue
                if chain >= len(chains) or (place is not None and place >= chains[chain]["length"]):
                    raise BenchError(f"{args.points}: fault {fault['id']} names chain {chain} bit {place}, "
                                     f"which does not exist")
                bits = (1 << chains[chain]["length"]) - 1 if place is None else 1 << place
                word = pattern * len(chains) + chain
                chain_words[word] = chain_words.get(word, 0) | bits
        for name, words in (("open_unload", chain_words), ("open_outputs", output_words)):
            path = os.path.abspath(os.path.join(folder, f"{name}.mem"))
            lines = [f"// Generated by tests/gate/atpg_bench.py: bits that faults "
                     f"{' '.join(f['id'] for f in possible)} may leave unknown"]
            lines += [f"@{address:x} {value:x}" for address, value in sorted(words.items())]
            write_file(path, lines)
            settings.append(f"+{name}={path}")
    write_file(os.path.join(folder, "plusargs"), [" ".join(settings)])


def plant_together(args, faults, directions, top_text, partition_text):
    """Plant every given fault in one copy of the netlists, each partition copy with its faults as a module of its
    own, in the folder named by --together"""
    folder = os.path.join(args.output, args.together)
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        if name.endswith(".v"):
            os.remove(os.path.join(folder, name))
    top = top_text
    edited_partitions = {}
    notes = []
    for fault in faults:
        instance, name = fault["instance"].rpartition("/")[0], fault["instance"].rpartition("/")[2]
        if instance:
            if not re.fullmatch(r"u_port[0-%d]" % (PARTITIONS - 1), instance):
                raise BenchError(f"fault {fault['id']}: {instance} is no partition copy")
            text, how = plant(edited_partitions.get(instance, partition_text), args.partition_netlist, name,
                              fault["pin"], fault["value"], directions)
            edited_partitions[instance] = text
        else:
            top, how = plant(top, args.top_netlist, name, fault["pin"], fault["value"], directions)
        notes.append(f"{fault['id']} {fault['instance']} {fault['pin']} stuck-at {fault['value']}")
        print(f"atpg_bench: group {args.together}, fault {fault['id']} ({fault['expect']}): {fault['instance']} {how}")
    for instance, text in sorted(edited_partitions.items()):
        module = f"port_partition_fault_{instance}"
        text, count = re.subn(r"^module port_partition\b", f"module {module}", text, flags=re.M)
        top, used = re.subn(r"^(\s*)port_partition(\s+" + instance + r"\s*\()", r"\1" + module + r"\2", top,
                            flags=re.M)
        if count != 1 or used != 1:
            raise BenchError(f"group {args.together}: cannot rename the partition for {instance} alone")
        write_file(os.path.join(folder, f"{module}.v"),
                   [f"// Generated by tests/gate/atpg_bench.py: {args.partition_netlist} with faults of group "
                    f"{args.together} in {instance}", text.rstrip("\n")])
    write_file(os.path.join(folder, "belukha_fce.v"),
               [f"// Generated by tests/gate/atpg_bench.py: {args.top_netlist} with the faults of group "
                f"{args.together}: " + "; ".join(notes), top.rstrip("\n")])
    write_run_settings(folder, faults, args, True)


def plant_faults(args):
    faults = read_sample(args.sample)
    if args.fault:
        chosen = [fault for fault in faults if fault["id"] in args.fault]
        if len(chosen) != len(set(args.fault)):
            raise BenchError(f"{args.sample} lacks a fault of {', '.join(args.fault)}")
        faults = chosen
    directions = read_directions(args.cells + [args.partition_netlist])
    top_text = read_text(args.top_netlist, "netlist")
    partition_text = read_text(args.partition_netlist, "netlist")
    if args.together:
        if not args.fault:
            raise BenchError("--together needs the faults named by --fault")
        plant_together(args, faults, directions, top_text, partition_text)
        return
    for fault in faults:
        folder = os.path.join(args.output, fault["id"])
        os.makedirs(folder, exist_ok=True)
        for name in os.listdir(folder):
            if name.endswith(".v"):
                os.remove(os.path.join(folder, name))
        instance, name = fault["instance"].rpartition("/")[0], fault["instance"].rpartition("/")[2]
        if instance:
            if not re.fullmatch(r"u_port[0-%d]" % (PARTITIONS - 1), instance):
                raise BenchError(f"fault {fault['id']}: {instance} is no partition copy")
            edited, how = plant(partition_text, args.partition_netlist, name, fault["pin"], fault["value"],
                                directions)
            edited, count = re.subn(r"^module port_partition\b", "module port_partition_fault", edited, flags=re.M)
            top, used = re.subn(r"^(\s*)port_partition(\s+" + instance + r"\s*\()", r"\1port_partition_fault\2",
                                top_text, flags=re.M)
            if count != 1 or used != 1:
                raise BenchError(f"fault {fault['id']}: cannot rename the partition for {instance} alone")
            write_file(os.path.join(folder, "port_partition_fault.v"),
                       [f"// Generated by tests/gate/atpg_bench.py: {args.partition_netlist} with "
                        f"{fault['instance']} {fault['pin']} stuck-at {fault['value']}", edited.rstrip("\n")])
            write_file(os.path.join(folder, "belukha_fce.v"),
                       [f"// Generated by tests/gate/atpg_bench.py: {args.top_netlist} with port_partition_fault "
                        f"in {instance}", top.rstrip("\n")])
        else:
            edited, how = plant(top_text, args.top_netlist, name, fault["pin"], fault["value"], directions)
            write_file(os.path.join(folder, "belukha_fce.v"),
                       [f"// Generated by tests/gate/atpg_bench.py: {args.top_netlist} with {fault['instance']} "
                        f"{fault['pin']} stuck-at {fault['value']}", edited.rstrip("\n")])
        write_run_settings(folder, [fault], args, False)
        print(f"atpg_bench: fault {fault['id']} ({fault['expect']}): {fault['instance']} {how}")


# ----------------------------------------------------------------------------------------------------------------
# groups of undetected faults

# The cells that a fault can reach within one capture, from the flat model of the pattern generator: its own cell,
# the logic behind it up to the flops, and through an SRAM, whose contents keep a fault's effect from one pattern to
# the next, everything behind the SRAM's outputs. A clock gate takes in the flops that it clocks.
def fault_cones(model_path, faults):
    loads = {}
    cells = {}
    for line in read_text(model_path, "pattern generator model").splitlines():
        fields = line.split()
        if not fields or fields[0] not in ("comb", "flop", "icg", "sram"):
            continue
        kind, name = fields[0], fields[1]
        if kind == "sram":
            count = int(fields[4])
            outputs = [int(net) for net in fields[5:5 + count]]
            index = fields.index("in")
            inputs = [int(pair.rsplit("=", 1)[1]) for pair in fields[index + 2:]]
        else:
            nets = [int(net) for net in fields[3:] if net != "spare"]
            outputs, inputs = nets[:1], nets[1:]
        cells[name] = [net for net in outputs if net >= 0]
        for net in inputs:
            if net >= 0:
                loads.setdefault(net, []).append(name)

    def cone(name):
        if name not in cells:
            raise BenchError(f"{name} is not in {model_path}")
        reached = {name}
        stack = list(cells[name])
        seen = set(stack)
        while stack:
            net = stack.pop()
            for load in loads.get(net, []):
                if load in reached:
                    continue
                reached.add(load)
                if load in flops:
                    continue
                for out in cells[load]:
                    if out not in seen:
                        seen.add(out)
                        stack.append(out)
        return reached

    # scan flops end a cone, since the next load replaces them; the phase ring's flops keep their state and do not
    text = read_text(model_path, "pattern generator model")
    flops = set()
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] == "chain":
            flops.update(fields[6:])
    if not flops:
        raise BenchError(f"{model_path} describes no chain")
    return {fault["id"]: cone(fault["instance"]) for fault in faults}


def groups(args):
    faults = [fault for fault in read_sample(args.sample) if fault["expect"] != "detected"]
    if not faults:
        raise BenchError(f"{args.sample} has no undetected fault")
    cones = fault_cones(args.model, faults)

    # Keep each group within one level. A run whose faults lie in several partition copies simulates that many
    # partition modules, which ran about five times slower.
    def level(fault):
        return fault["instance"].split("/")[0] if "/" in fault["instance"] else "top"

    chosen = []
    for fault in faults:
        for group in chosen:
            if level(fault) == level(group[0]) and all(not (cones[fault["id"]] & cones[other["id"]])
                                                       for other in group):
                group.append(fault)
                break
        else:
            chosen.append([fault])
    chosen = [[fault["id"] for fault in group] for group in chosen]
    lines = ["# Undetected faults and possible detects of the sample in groups whose cones share no cell, "
             "written by tests/gate/atpg_bench.py"]
    for index, group in enumerate(chosen):
        lines.append(f"group g{index} " + " ".join(group))
    write_file(args.output, lines)
    sizes = ", ".join(str(len(group)) for group in chosen)
    print(f"atpg_bench: {len(faults)} undetected faults in {len(chosen)} groups of {sizes} faults")


def read_runs(path):
    """The groups file in order: 'group NAME ID...' runs the chain test and the patterns, 'chain NAME ID' the chain
    test of one fault alone, and 'split NAME' marks a failed group that smaller runs have taken over"""
    entries = []
    split = set()
    for number, line in enumerate(read_text(path, "fault groups").splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "split" and len(fields) == 2:
            split.add(fields[1])
        elif fields[0] in ("group", "chain") and len(fields) >= 3 and (fields[0] == "group" or len(fields) == 3):
            if any(name == fields[1] for _, name, _ in entries):
                raise BenchError(f"{path}:{number}: run {fields[1]} given twice")
            entries.append((fields[0], fields[1], fields[2:]))
        else:
            raise BenchError(f"{path}:{number}: 'group NAME ID...', 'chain NAME ID' or 'split NAME' expected")
    return entries, split


def read_groups(path):
    return {name: members for kind, name, members in read_runs(path)[0] if kind == "group"}


# ----------------------------------------------------------------------------------------------------------------
# fault run report

MISMATCH = re.compile(r"^(?:\s*[\d.]+\s+)?MISMATCH pattern (\d+) (?:chain (\d+) bit (\d+) flop (\S+)|output (\S+)): "
                      r"expected (\S), seen (\S)")
OPEN = re.compile(r"^(?:\s*[\d.]+\s+)?OPEN pattern \d+ ")


def judge_run(folder, name):
    """Outcome of one run of a fault: (verdict, first mismatch, first mismatch of 0 or 1, mismatches at bits left
    open), the verdict pass, fail or a reason it has none"""
    try:
        lines = open(os.path.join(folder, f"{name}.log")).read().splitlines()
    except OSError:
        return "no log", None, None, 0
    verdicts = [line for line in lines if re.match(r"^ATPG (PASS|FAIL)", line)]
    found = [MISMATCH.match(line) for line in lines if MISMATCH.match(line)]
    first = found[0] if found else None
    known = next((match for match in found if match.group(7) in "01"), None)
    opens = sum(1 for line in lines if OPEN.match(line))
    try:
        status = int(open(os.path.join(folder, f"{name}.status")).read())
    except (OSError, ValueError):
        status = None
    if not verdicts or status is None:
        return "no verdict", first, known, opens
    if verdicts[-1].startswith("ATPG PASS"):
        return ("pass" if status == 0 else f"pass, but the run ended with status {status}"), first, known, opens
    if not first:
        return "fail on no bit: " + verdicts[-1][len("ATPG FAIL: "):], first, known, opens
    return "fail", first, known, opens


def describe(first, expected=False):
    if first is None:
        return "-"
    seen = f", expected {first.group(6)}, seen {first.group(7)}" if expected else f", seen {first.group(7)}"
    if first.group(2) is not None:
        return f"pattern {first.group(1)} chain {first.group(2)} bit {first.group(3)} flop {first.group(4)}{seen}"
    return f"pattern {first.group(1)} output {first.group(5)}{seen}"


def stage_outcomes(folder):
    """The outcomes of a run's chain tests and patterns, as judge_run gives them. After a failed chain test the
    patterns are not run, and count as passed."""
    outcomes = [judge_run(folder, "serial")]
    try:
        skipped = open(os.path.join(folder, "parallel.status")).read().strip() == "skipped"
    except OSError:
        skipped = False
    outcomes.append(("pass", None, None, 0) if skipped and outcomes[0][0] == "fail" else judge_run(folder, "parallel"))
    return list(zip(("chain tests", "patterns"), outcomes))


def judge(fault, folder, alone=False):
    """A detected fault must make the chain tests at the pins or the parallel run of every pattern fail with a
    0 or 1 at a named bit. An undetected fault and a possible detect must pass both; a possible detect may
    differ only at the bits that the generator leaves unknown for it, which the runs take as open. After a failed
    chain test the patterns are not run. A detected fault run alone whose run fails on unknown values only, as one
    that stops a clock does, is judged by its runs with every flop and latch started at 0 and at 1."""
    outcomes = stage_outcomes(folder)
    if any(outcome[0] not in ("pass", "fail") for _, outcome in outcomes):
        return False, next(outcome[0] for _, outcome in outcomes if outcome[0] not in ("pass", "fail")), "-"
    opens = sum(outcome[3] for _, outcome in outcomes)
    noted = f", {opens} at open bits" if opens else ""
    failed = [(name, outcome) for name, outcome in outcomes if outcome[0] == "fail"]
    if failed:
        name, (_, first, known, _) = failed[0]
        if fault["expect"] == "detected" and known is None:
            unknown = f"fail ({name}) on unknown values only{noted}"
            if alone:
                return judge_initial(folder, unknown, describe(first))
            return False, unknown, describe(first)
        return fault["expect"] == "detected", f"fail ({name}){noted}", describe(known or first)
    return fault["expect"] != "detected", f"pass{noted}", "-"


# ----------------------------------------------------------------------------------------------------------------
# runs with every flop and latch started at 0 and at 1

# A detected fault whose run fails on unknown values only runs again in folders init0 and init1 below its own, and
# the fault-free netlists run in the same way in INITIAL_CONTROL below the runs' folder
INITIAL_VALUES = ("0", "1")
INITIAL_CONTROL = "initial_control"
INITIAL_SHOWN = "atpg: every flop and latch started at {value}, as the probe flop and latch show"


def initial_run(folder, value):
    return os.path.join(folder, f"init{value}")


def shows_start(folder, name, value):
    """Whether a log shows its flops and latches started at the value, by the testbench's probes"""
    try:
        return INITIAL_SHOWN.format(value=value) in open(os.path.join(folder, f"{name}.log")).read()
    except OSError:
        return False


def unknown_only(fault, folder):
    """Whether a detected fault run alone failed on unknown values only, and so needs the runs at 0 and at 1"""
    if fault["expect"] != "detected" or not os.path.exists(os.path.join(folder, "serial.status")):
        return False
    outcomes = stage_outcomes(folder)
    failed = [outcome for _, outcome in outcomes if outcome[0] == "fail"]
    return bool(failed) and failed[0][2] is None and all(outcome[0] in ("pass", "fail") for _, outcome in outcomes)


def judge_initial(folder, unknown, where):
    """A fault whose run fails on unknown values only counts as detected only where its run with every flop and latch
    started at 0 and its run with them at 1 both fail with a 0 or 1 at a named bit, each run showing by the
    testbench's probes that it started so, and the fault-free netlists pass the same runs at 0 and at 1."""
    found = []
    for value in INITIAL_VALUES:
        run = initial_run(folder, value)
        if not os.path.exists(os.path.join(run, "serial.status")):
            return False, f"{unknown}; not run at {value}", where
        outcomes = stage_outcomes(run)
        failed = [(name, outcome) for name, outcome in outcomes if outcome[0] == "fail"]
        if not failed and outcomes[0][1][0] == "pass" and run_verdicts(run)[1] == "skipped":
            return False, f"{unknown}; at {value}: no failing bit (chain tests pass, patterns not run)", where
        for name, outcome in outcomes:
            if outcome[0] not in ("pass", "fail"):
                return False, f"{unknown}; at {value}: {name} {outcome[0]}", where
        if not failed:
            return False, f"{unknown}; at {value}: pass, no failing bit", where
        name, (_, first, known, _) = failed[0]
        if known is None:
            return False, f"{unknown}; at {value}: fail ({name}) on unknown values only", describe(first, True)
        if not shows_start(run, "serial" if name == "chain tests" else "parallel", value):
            return False, f"{unknown}; at {value}: the {name}' log does not show the flops started at {value}", where
        found.append((value, name, known))
    control = os.path.join(os.path.dirname(os.path.normpath(folder)), INITIAL_CONTROL)
    for value, name, _ in found:
        run = initial_run(control, value)
        stages = ["chain tests"] + (["patterns"] if name == "patterns" else [])
        verdicts = dict(stage_outcomes(run)) if os.path.exists(os.path.join(run, "serial.status")) else {}
        for stage in stages:
            verdict = verdicts[stage][0] if stage in verdicts else "not run"
            if verdict != "pass" or not shows_start(run, "serial" if stage == "chain tests" else "parallel", value):
                return False, f"{unknown}; the fault-free netlists at {value}: {stage} {verdict}", where
    stages = sorted({name for _, name, _ in found})
    return True, (f"{unknown}; at 0 and at 1: fail ({' and '.join(stages)}), fault-free at 0 and at 1: pass"), \
        "; ".join(f"at {value}: {describe(known, True)}" for value, _, known in found)


def initial(args):
    """Print the detected faults run alone whose run failed on unknown values only, or with --control-patterns
    whether one of their runs at 0 or at 1 reached the patterns, which the fault-free runs must then take too"""
    faults = [fault for fault in read_sample(args.sample)
              if unknown_only(fault, os.path.join(args.runs, fault["id"]))]
    if any(fault["id"] == INITIAL_CONTROL for fault in read_sample(args.sample)):
        raise BenchError(f"{args.sample}: fault ID {INITIAL_CONTROL} names the fault-free runs' folder")
    if args.control_patterns:
        reached = False
        for fault in faults:
            for value in INITIAL_VALUES:
                try:
                    status = open(os.path.join(initial_run(os.path.join(args.runs, fault["id"]), value),
                                               "parallel.status")).read().strip()
                except OSError:
                    continue
                reached = reached or status != "skipped"
        print("yes" if reached else "no")
        return
    chosen = [fault["id"] for fault in faults]
    if chosen:
        print("\n".join(chosen[:1] if args.first else chosen))


def report(args):
    faults = read_sample(args.sample)
    entries, split = read_runs(args.groups) if args.groups else ([], set())
    rows = []
    for fault in faults:
        # A fault run alone counts, then a failed chain test of its own; otherwise the last group run that holds
        # it, which passes only if no member fails
        folder = os.path.join(args.runs, fault["id"])
        alone = os.path.exists(os.path.join(folder, "serial.status"))
        own_chain = [name for kind, name, members in entries if kind == "chain" and members == [fault["id"]]]
        groups_of = [name for kind, name, members in entries if kind == "group" and fault["id"] in members]
        if alone or not (own_chain or groups_of):
            good, outcome, where = judge(fault, folder, alone)
        elif own_chain and judge_run(os.path.join(args.runs, own_chain[-1]), "serial")[0] != "pass":
            verdict, first, known, _ = judge_run(os.path.join(args.runs, own_chain[-1]), "serial")
            good = verdict == "fail" and fault["expect"] == "detected" and known is not None
            outcome, where = f"{verdict} (chain tests alone, {own_chain[-1]})", describe(known or first)
        else:
            good, outcome, where = judge(fault, os.path.join(args.runs, groups_of[-1]))
            outcome = f"{outcome} (group {groups_of[-1]})"
        rows.append((fault, good, outcome, where))
    width = max(len(fault["id"]) for fault in faults + [{"id": "fault"}])
    outcome_width = max(len(outcome) for _, _, outcome, _ in rows + [(None, None, "outcome", None)])
    print(f"{'fault':<{width}}  {'expect':<10}  {'outcome':<{outcome_width}}  first failing bit")
    for fault, good, outcome, where in rows:
        mark = "" if good else "   <- not as expected"
        print(f"{fault['id']:<{width}}  {fault['expect']:<10}  {outcome:<{outcome_width}}  {where}{mark}")
    wrong = [fault["id"] for fault, good, _, _ in rows if not good]

    # A group that failed must leave a member that fails in a smaller run
    failing = {fault["id"] for fault, _, outcome, _ in rows if outcome.startswith("fail")}
    unexplained = [name for kind, name, members in entries if kind == "group" and name in split
                   and not failing & set(members)]
    for name in unexplained:
        print(f"atpg_bench: group {name} failed, but none of its members fails in a smaller run")

    expected = {name: sum(1 for fault in faults if fault["expect"] == name) for name in EXPECTATIONS}
    summary = (f"{len(faults)} faults, {expected['detected']} expected detected, {expected['possible']} possibly "
               f"detected and {expected['undetected']} undetected, {len(faults) - len(wrong)} as expected")
    twice = [fault["id"] for fault, _, outcome, _ in rows if "on unknown values only;" in outcome]
    if twice:
        summary += (f"; {len(twice)} detected {'fault' if len(twice) == 1 else 'faults'} failing on unknown values "
                    f"only judged by the runs with every flop and latch at 0 and at 1: {' '.join(twice)}")
    if wrong or unexplained:
        extra = f", groups failing with no failing member: {' '.join(unexplained)}" if unexplained else ""
        print(f"sim-atpg-faults: FAIL: {summary}, not as expected: {' '.join(wrong) or 'none'}{extra}")
        sys.exit(1)
    print(f"sim-atpg-faults: PASS: {summary}")


def run_verdicts(folder):
    """Verdicts of a run's chain tests and patterns: pass, fail, skipped or a reason that there is none"""
    serial = judge_run(folder, "serial")[0]
    try:
        skipped = open(os.path.join(folder, "parallel.status")).read().strip() == "skipped"
    except OSError:
        skipped = False
    return serial, "skipped" if skipped else judge_run(folder, "parallel")[0]


def refine(args):
    """Narrow down the groups whose run failed. After a failed chain test each member runs the chain test alone,
    and the members that pass it run the patterns again as a group. After failed patterns the group runs again in
    two halves. The new runs are appended to the groups file and printed."""
    entries, split = read_runs(args.groups)
    names = {name for _, name, _ in entries}
    chains = {name: members for kind, name, members in entries if kind == "chain"}
    new = []
    for kind, name, members in entries:
        if kind != "group" or name in split or len(members) < 2:
            continue
        serial, parallel = run_verdicts(os.path.join(args.runs, name))
        if serial == "fail":
            singles = {member: f"{name}-{member}" for member in members}
            missing = [member for member, single in singles.items() if single not in chains]
            if missing:
                new += [("chain", singles[member], [member]) for member in missing]
                continue
            verdicts = {member: judge_run(os.path.join(args.runs, single), "serial")[0]
                        for member, single in singles.items()}
            if any(verdict not in ("pass", "fail") for verdict in verdicts.values()):
                continue
            passing = [member for member in members if verdicts[member] == "pass"]
            if len(passing) == len(members):
                continue
            split.add(name)
            new.append(("split", name, []))
            if passing:
                new.append(("group", f"{name}p", passing))
        elif serial == "pass" and parallel == "fail":
            half = (len(members) + 1) // 2
            split.add(name)
            new += [("split", name, []), ("group", f"{name}a", members[:half]), ("group", f"{name}b", members[half:])]
    for kind, name, _ in new:
        if kind != "split" and name in names:
            raise BenchError(f"{args.groups}: run {name} exists already")
    if new:
        with open(args.groups, "a") as handle:
            for kind, name, members in new:
                handle.write(" ".join([kind, name] + members) + "\n")
    for kind, name, members in new:
        if kind != "split":
            print(" ".join([kind, name] + members))


def main():
    parser = argparse.ArgumentParser(description="Write the stuck-at pattern testbench's files")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("bench", help="includes and pattern memories from a pattern file")
    writer.add_argument("--patterns", required=True)
    writer.add_argument("--description", required=True, help="scan chain description of the whole chip")
    writer.add_argument("--top-netlist", required=True)
    writer.add_argument("--partition-netlist", required=True)
    writer.add_argument("--serial-only", action="store_true", help="leave out the forces of the parallel load")
    writer.add_argument("--report", help="fault report whose count of unknown bits the X bits must match")
    writer.add_argument("-o", "--output", required=True, help="folder for the includes and memories")
    planter = commands.add_parser("plant", help="netlist copies with one planted fault each")
    planter.add_argument("--sample", required=True)
    planter.add_argument("--top-netlist", required=True)
    planter.add_argument("--partition-netlist", required=True)
    planter.add_argument("--cells", nargs="+", default=[], help="cell and SRAM models, for pin directions")
    planter.add_argument("--fault", action="append", help="plant only this fault (repeatable)")
    planter.add_argument("--together", help="plant the named faults in one copy, in a folder of this name")
    planter.add_argument("--points", help="bits that the sample's possible detects leave unknown")
    planter.add_argument("--description", help="scan chain description, for the chain lengths")
    planter.add_argument("-o", "--output", required=True, help="folder for one folder a fault")
    grouper = commands.add_parser("groups", help="group the undetected faults whose cones share no cell")
    grouper.add_argument("--sample", required=True)
    grouper.add_argument("--model", required=True, help="flat model of the pattern generator")
    grouper.add_argument("-o", "--output", required=True)
    splitter = commands.add_parser("refine", help="append and print the runs that narrow down the failed groups")
    splitter.add_argument("--groups", required=True)
    splitter.add_argument("--runs", required=True)
    lister = commands.add_parser("list", help="print the ids of a sample's faults")
    lister.add_argument("--sample", required=True)
    lister.add_argument("--expect", choices=EXPECTATIONS, help="only the faults expected so")
    lister.add_argument("--first", action="store_true", help="only the first of them")
    starter = commands.add_parser("initial", help="print the detected faults whose run failed on unknown values "
                                  "only, which run again with every flop and latch at 0 and at 1")
    starter.add_argument("--sample", required=True)
    starter.add_argument("--runs", required=True, help="folder with one folder a fault")
    starter.add_argument("--first", action="store_true", help="only the first of them")
    starter.add_argument("--control-patterns", action="store_true",
                         help="print yes if a run at 0 or at 1 reached the patterns, no otherwise")
    reporter = commands.add_parser("report", help="compare the fault runs' verdicts with the sample")
    reporter.add_argument("--sample", required=True)
    reporter.add_argument("--runs", required=True, help="folder with one folder a fault")
    reporter.add_argument("--groups", help="groups of undetected faults run together")
    args = parser.parse_args()

    try:
        if args.command == "bench":
            bench(args)
        elif args.command == "report":
            report(args)
        elif args.command == "groups":
            groups(args)
        elif args.command == "refine":
            refine(args)
        elif args.command == "initial":
            initial(args)
        elif args.command == "list":
            chosen = [fault["id"] for fault in read_sample(args.sample) if args.expect in (None, fault["expect"])]
            if not chosen:
                raise BenchError(f"{args.sample} has no {args.expect or ''} fault".replace("  ", " "))
            print("\n".join(chosen[:1] if args.first else chosen))
        else:
            plant_faults(args)
    except BenchError as error:
        if args.command == "bench":
            print(f"ATPG FAIL: {error}")
            sys.exit(1)
        sys.exit(f"atpg_bench: {error}")


if __name__ == "__main__":
    main()
