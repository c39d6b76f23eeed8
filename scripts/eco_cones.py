#!/usr/bin/env python3
"""Functional ECO cones"""

import argparse
import random
import re
import sys
from collections import defaultdict

# Compare the released and the patched synthesis register by register, then copy the fan-in cones of what changed
# from the patched netlist into the routed database, cut at registers, ports and macro pins. Writes a Tcl script of
# database edits and a report.

VECTOR_BITS = 256
ROUNDS = 16

# A net is matched only if each value occurs this many times among the random vectors, so that a rare function
# (an enable that is high one cycle in a hundred, say) is never taken for another that differs in a few cases
MATCH_LEAST = 64

# Limits of the decision diagrams that prove a match against a routed netlist. A match whose cones exceed them is
# refused and its logic copied, which costs cells but never function.
PROOF_NODES = 200000
PROOF_INPUTS = 512


class ProofBudget(Exception):
    pass


class Diagrams:
    """Reduced ordered decision diagrams over cut inputs, ordered as first met"""

    def __init__(self, budget):
        self.budget = budget
        self.level = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.computed = {}
        self.variables = {}
        self.true = Function(self, 1)

    def variable(self, cut):
        if cut not in self.variables:
            if len(self.variables) >= PROOF_INPUTS:
                raise ProofBudget()
            self.variables[cut] = Function(self, self.node(len(self.variables), 0, 1))
        return self.variables[cut]

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        index = self.unique.get(key)
        if index is None:
            if len(self.level) >= self.budget:
                raise ProofBudget()
            index = len(self.level)
            self.level.append(level)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = index
        return index

    def apply(self, operator, first, second):
        # terminal cases
        if operator == "and":
            if first == 0 or second == 0:
                return 0
            if first == 1 or first == second:
                return second
            if second == 1:
                return first
        elif operator == "or":
            if first == 1 or second == 1:
                return 1
            if first == 0 or first == second:
                return second
            if second == 0:
                return first
        else:
            if first == second:
                return 0
            if first == 0:
                return second
            if second == 0:
                return first
        if first > second:
            first, second = second, first
        key = (operator, first, second)
        result = self.computed.get(key)
        if result is not None:
            return result

        # split on the top variable
        level = min(self.level[first], self.level[second])
        first_low, first_high = (self.low[first], self.high[first]) if self.level[first] == level else (first, first)
        second_low, second_high = ((self.low[second], self.high[second]) if self.level[second] == level
                                   else (second, second))
        result = self.node(level, self.apply(operator, first_low, second_low),
                           self.apply(operator, first_high, second_high))
        self.computed[key] = result
        return result


class Function:
    """A node of Diagrams with the operators of the compiled Liberty functions"""

    __slots__ = ("diagrams", "index")

    def __init__(self, diagrams, index):
        self.diagrams = diagrams
        self.index = index

    def _other(self, other):
        if isinstance(other, Function):
            return other.index
        return 1 if other else 0

    def __and__(self, other):
        return Function(self.diagrams, self.diagrams.apply("and", self.index, self._other(other)))

    def __or__(self, other):
        return Function(self.diagrams, self.diagrams.apply("or", self.index, self._other(other)))

    def __xor__(self, other):
        return Function(self.diagrams, self.diagrams.apply("xor", self.index, self._other(other)))

    def __invert__(self):
        return Function(self.diagrams, self.diagrams.apply("xor", self.index, 1))

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__


def read_liberty(path):
    """Cell pins, their directions and the functions of combinational outputs"""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = None
    for raw in open(path):
        line = raw.strip()
        match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            cell = {"inputs": [], "outputs": {}, "sequential": False, "name": match.group(1)}
            cells[match.group(1)] = cell
            cell_depth = depth
        elif cell is not None:
            match = re.match(r'(pin|bus)\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                pin = match.group(2)
            if re.match(r'(ff|latch|statetable)\s*\(', line) or "clock_gating_integrated_cell" in line:
                cell["sequential"] = True
            match = re.match(r'direction\s*:\s*"?(\w+)"?', line)
            if match and pin:
                if match.group(1) == "input":
                    cell["inputs"].append(pin)
                elif match.group(1) == "output":
                    cell["outputs"].setdefault(pin, None)
            match = re.match(r'function\s*:\s*"([^"]*)"', line)
            if match and pin:
                cell["outputs"][pin] = match.group(1)
        depth += raw.count("{") - raw.count("}")
        if cell is not None and cell_depth is not None and depth <= cell_depth and "}" in raw:
            cell = None
            pin = None
    return cells


def db_name(name):
    """A netlist name as the database keeps it: an escaped name loses its backslash and escapes its brackets"""
    if name.startswith("\\"):
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name


def base_pin(pin):
    return pin.split("[")[0]


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "ONES", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return compile(expression.strip(), text, "eval")


def read_netlist(path):
    """Instances with their pin connections, and the ports, of a flat netlist"""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    name_pattern = r"(\\\S+|[\w$]+)"
    for match in re.finditer(r"^\s*(\w+)\s+" + name_pattern + r"\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip() for bit in re.findall(r"\\\S+\s|[^,\s{}]+", net[1:-1])]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = net
        instances[name.strip()] = {"cell": cell, "pins": pins}
    return header.group(1), ports, instances


class Design:
    def __init__(self, path, library):
        self.top, self.ports, self.instances = read_netlist(path)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, inst in self.instances.items():
            cell = library.get(inst["cell"])
            if cell is None:
                continue
            for pin, net in inst["pins"].items():
                if base_pin(pin) in cell["outputs"]:
                    self.driver[net] = (name, pin)
                elif base_pin(pin) in cell["inputs"]:
                    self.loads[net].append((name, pin))

    def combinational(self, name):
        cell = self.library.get(self.instances[name]["cell"])
        return (cell is not None and not cell["sequential"] and cell["outputs"]
                and all(function is not None for function in cell["outputs"].values()))

    def registers(self):
        return {name for name, inst in self.instances.items()
                if self.library.get(inst["cell"], {}).get("sequential") and "CLK" in inst["pins"]
                and "GATE" not in inst["pins"]}

    def cut_name(self, net):
        """The name by which a cone input is known in both netlists"""
        if net in self.ports and self.ports[net] == "input":
            return f"port:{net}"
        if net in self.driver:
            name, pin = self.driver[net]
            if not self.combinational(name):
                return f"pin:{name}/{pin}"
            return None
        return f"undriven:{net}"

    def cone(self, net, cells, matched, accept=None):
        """Add the combinational cells behind a net to cells, and return the cut inputs that it reaches. A net that
        matches one of the database stops the walk too, if accept (when given) takes the match."""
        inputs = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in matched and (accept is None or accept(net)):
                cut = f"match:{matched[net]}"
            else:
                cut = self.cut_name(net)
            if cut is not None:
                inputs.add(cut)
                continue
            name, _ = self.driver[net]
            cells.add(name)
            cell = self.library[self.instances[name]["cell"]]
            for pin in cell["inputs"]:
                if pin in self.instances[name]["pins"]:
                    stack.append(self.instances[name]["pins"][pin])
        return inputs

    def evaluate(self, net, values, cache, ones=(1 << VECTOR_BITS) - 1):
        """Value of a net over the random cut values, as a bit vector, or as a decision diagram with ones its 1"""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            cut = self.cut_name(current)
            if cut is not None:
                cache[current] = values(cut)
                stack.pop()
                continue
            name, pin = self.driver[current]
            inst = self.instances[name]
            cell = self.library[inst["cell"]]
            missing = [inst["pins"][p] for p in cell["inputs"] if p in inst["pins"] and inst["pins"][p] not in cache]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: cache[inst["pins"][p]] if p in inst["pins"] else 0 for p in cell["inputs"]}
            scope["ONES"] = ones
            cache[current] = eval(cell["compiled"][pin], {}, scope) & scope["ONES"]
            stack.pop()
        return cache[net]


def support_sets(design, nets, cut_ids):
    """Cut inputs of each net's cone, as bit sets over the cut names in cut_ids, for the given nets and their cones"""
    memo = {}
    for root in nets:
        stack = [root]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            cut = design.cut_name(net)
            if cut is not None:
                memo[net] = 1 << cut_ids.setdefault(cut, len(cut_ids))
                stack.pop()
                continue
            name, _ = design.driver[net]
            inst = design.instances[name]
            cell = design.library[inst["cell"]]
            inputs = [inst["pins"][pin] for pin in cell["inputs"] if pin in inst["pins"]]
            missing = [n for n in inputs if n not in memo]
            if missing:
                stack.extend(missing)
                continue
            value = 0
            for n in inputs:
                value |= memo[n]
            memo[net] = value
            stack.pop()
    return memo


def prove_equal(released, released_net, patched, patched_net):
    """Whether two nets have the same function of their cut inputs, by decision diagrams; False if the proof exceeds
    its limits"""
    diagrams = Diagrams(PROOF_NODES)

    def released_variable(cut):
        return diagrams.variable(("released", cut) if cut.startswith("undriven:") else cut)

    try:
        new = patched.evaluate(patched_net, diagrams.variable, {}, diagrams.true)
        old = released.evaluate(released_net, released_variable, {}, diagrams.true)
    except (ProofBudget, RecursionError):
        return False
    return new.index == old.index


def endpoints(design):
    """Every pin that a cone ends on: register and macro inputs, clock gate enables and output ports"""
    found = {}
    for name, inst in design.instances.items():
        cell = design.library.get(inst["cell"])
        if cell is None or design.combinational(name) or not cell["outputs"] and not cell["inputs"]:
            continue
        for pin, net in inst["pins"].items():
            if base_pin(pin) in cell["inputs"] and pin != "CLK" and not (pin == "GATE" and "CLK" not in cell["inputs"]):
                found[f"{name}/{pin}"] = net
    for port, direction in design.ports.items():
        if direction == "output":
            found[f"port:{port}"] = port
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesis of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--base", required=True, help="netlist of the routed database")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--tcl", required=True, help="database edits to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--max-fanout", type=int, default=8, help="the kit's fanout limit")
    parser.add_argument("--released-layout", action="store_true",
                        help="the released netlist is a routed one: leave out its spare cells and scan inputs")
    parser.add_argument("--tap-macro-pins", action="store_true",
                        help="where a cone input drives a macro pin through buffers and hold delays only, connect the "
                             "new logic to the net at that pin, so that it observes the whole path")
    args = parser.parse_args()

    print("eco_cones: reading Liberty")
    library = {}
    for path in args.liberty:
        library.update(read_liberty(path))
    for cell in library.values():
        cell["compiled"] = {pin: compile_function(function) for pin, function in cell["outputs"].items() if function}
    print("eco_cones: reading the netlists")
    released = Design(args.released, library)
    if args.released_layout:
        # spare cells and their ties drive nothing, and a routed netlist's scan inputs have no synthesized twin
        spares = [name for name in released.instances if name.startswith("spare_")]
        for name in spares:
            for pin, net in released.instances[name]["pins"].items():
                if released.driver.get(net, (None,))[0] == name:
                    del released.driver[net]
            del released.instances[name]
        print(f"eco_cones: {len(spares)} spare and tie cells of the released layout left out")
    patched = Design(args.patched, library)
    base = Design(args.base, library)
    unknown = {inst["cell"] for d in (released, patched, base) for inst in d.instances.values()
               if inst["cell"] not in library and inst["pins"]}
    if unknown:
        sys.exit(f"eco_cones: cells without Liberty: {sorted(unknown)}")

    # Compare every endpoint's function over random values of the cut inputs, which have the same names in both
    print("eco_cones: comparing the endpoints of both syntheses")
    released_ends = endpoints(released)
    if args.released_layout:
        released_ends = {point: net for point, net in released_ends.items()
                         if not point.endswith(("/SCD", "/SCE")) and not point.startswith("port:scan_out")}
    patched_ends = endpoints(patched)
    if args.released_layout:
        patched_ends = {point: net for point, net in patched_ends.items() if not point.startswith("port:scan_out")}
    generator = random.Random(1)
    draws = {}

    def draw(round_index):
        word = generator.getrandbits(VECTOR_BITS)
        if not args.released_layout or round_index < ROUNDS // 2:
            return word
        # Later rounds lean towards 0 or 1, so that wide conditions and rare enables take both values; the last four
        # lean so far (one value in 128) that a reduction of 64 inputs, such as a comparison with a repeated bit,
        # takes both values too
        for _ in range(7 if round_index >= ROUNDS - 4 else 2):
            other = generator.getrandbits(VECTOR_BITS)
            word = word & other if round_index % 2 else word | other
        return word

    def values(cut):
        if cut not in draws:
            draws[cut] = [draw(round_index) for round_index in range(ROUNDS)]
        return draws[cut][current_round[0]]

    current_round = [0]
    changed = []
    added = sorted(set(patched_ends) - set(released_ends))
    removed = sorted(set(released_ends) - set(patched_ends))
    for point in sorted(set(patched_ends) & set(released_ends)):
        for round_index in range(ROUNDS):
            current_round[0] = round_index
            old = released.evaluate(released_ends[point], values, {})
            new = patched.evaluate(patched_ends[point], values, {})
            if old != new:
                changed.append(point)
                break
    if args.released_layout:
        # Random values give a reduction of many inputs one value nearly always, so a comparison that now reads other
        # data in test modes can look unchanged. An endpoint whose cone now reaches other cut inputs is therefore
        # proved on decision diagrams, and taken as changed unless the proof shows it equal.
        cut_ids = {}
        released_support = support_sets(released, [released_ends[point] for point in released_ends], cut_ids)
        patched_support = support_sets(patched, [patched_ends[point] for point in patched_ends], cut_ids)
        proved_equal = 0
        for point in sorted(set(patched_ends) & set(released_ends)):
            if point in changed:
                continue
            if released_support[released_ends[point]] == patched_support[patched_ends[point]]:
                continue
            if not prove_equal(released, released_ends[point], patched, patched_ends[point]):
                changed.append(point)
            else:
                proved_equal += 1
        changed.sort()
        print(f"eco_cones: endpoints with other cut inputs: {proved_equal} proved equal, "
              f"{len(changed)} changed in all")
    new_registers = sorted(patched.registers() - released.registers())
    gone_registers = sorted(released.registers() - patched.registers())
    print(f"eco_cones: {len(changed)} endpoints changed, {len(added)} added, {len(removed)} removed; "
          f"{len(new_registers)} new registers, {len(gone_registers)} removed")
    if args.released_layout and removed:
        print(f"eco_cones: endpoints of the released layout that the patched synthesis lacks: {removed[:10]}")
    if gone_registers:
        sys.exit(f"eco_cones: registers removed by the patch are not handled: {gone_registers}")
    missing = [name for name in patched.registers() & released.registers() if name not in base.instances]
    if missing:
        sys.exit(f"eco_cones: registers not in the database: {missing[:10]}")

    # Find the patched nets whose function a net of the database already has, by their values over the same random
    # cut values, and take those nets instead of copying their cones. A rare or constant value is never matched,
    # and the equivalence check of the final netlist proves every match.
    print("eco_cones: matching the patched logic to the released logic")
    base_nets = set(base.driver) | set(base.loads)
    signature_of_released = {}
    candidates_of = defaultdict(list)
    released_values = [dict() for _ in range(ROUNDS)]
    patched_values = [dict() for _ in range(ROUNDS)]
    for round_index in range(ROUNDS):
        current_round[0] = round_index
        for net in released.driver:
            released.evaluate(net, values, released_values[round_index])
        for net in patched.driver:
            patched.evaluate(net, values, patched_values[round_index])
    ones = (1 << VECTOR_BITS) - 1

    def signature(values_by_round, net):
        signature = tuple(values[net] for values in values_by_round)
        high = sum(bin(value).count("1") for value in signature)
        if min(high, VECTOR_BITS * ROUNDS - high) < MATCH_LEAST:
            return None
        return signature

    for net, (driver, _) in released.driver.items():
        if released.combinational(driver) and net in base_nets and base.driver.get(net, (None,))[0] is not None:
            key = signature(released_values, net)
            if key is not None:
                signature_of_released.setdefault(key, net)
                candidates_of[key].append(net)
    matched = {}
    candidates = {}
    for net, (driver, _) in patched.driver.items():
        if patched.combinational(driver):
            key = signature(patched_values, net)
            if key in signature_of_released:
                matched[net] = signature_of_released[key]
                candidates[net] = candidates_of[key]
    print(f"eco_cones: {len(matched)} patched nets have a match in the database")

    # Against a released layout, try first the candidates nearest their logic: a net behind the layout's buffers and
    # hold delays carries the same function but arrives later
    if args.released_layout:
        depth = {}

        def buffer_depth(net):
            steps = 0
            while net in released.driver and steps < 1000:
                driver, _ = released.driver[net]
                cell = released.instances[driver]["cell"]
                if not cell.startswith(("sg13g2_buf", "sg13g2_dlygate")):
                    break
                net = released.instances[driver]["pins"].get("A")
                steps += 1
            return steps

        for net in candidates:
            for candidate in candidates[net]:
                if candidate not in depth:
                    depth[candidate] = buffer_depth(candidate)
            candidates[net] = sorted(candidates[net], key=lambda candidate: depth[candidate])
            matched[net] = candidates[net][0]

    # Random values cannot separate two enables that differ only where several conditions meet (a table write while
    # no lookup is pending, say). Against a released layout each match that a cone takes is therefore proved on
    # decision diagrams of both cones back to the shared cut inputs, trying every released net of the same values in
    # turn, and a match that is not proved within the limits is refused. The default mode keeps the random match
    # alone, so that the edits of release 1.1 are rebuilt as they were.
    proofs = {}

    def prove(net):
        if net not in proofs:
            proofs[net] = None
            diagrams = Diagrams(PROOF_NODES)

            # an undriven net of one netlist is not an input of the other
            def released_variable(cut):
                return diagrams.variable(("released", cut) if cut.startswith("undriven:") else cut)

            released_functions = {}
            try:
                function = patched.evaluate(net, diagrams.variable, {}, diagrams.true)
                for candidate in candidates[net]:
                    if released.evaluate(candidate, released_variable, released_functions, diagrams.true).index == \
                            function.index:
                        proofs[net] = candidate
                        break
            except ProofBudget:
                pass
        if proofs[net] is None:
            del matched[net]
            return False
        matched[net] = proofs[net]
        return True

    accept = prove if args.released_layout else None

    # Collect the cones of changed endpoints and of the new registers' inputs
    targets = [point for point in changed]
    targets += [point for point in added if point.split("/")[0] in new_registers or point.startswith("port:")]
    cone_cells = set()
    cone_inputs = set()
    for point in targets:
        net = patched_ends[point]
        if net in matched and (accept is None or accept(net)):
            # the endpoint's new function exists already: take that net as it stands
            cone_inputs.add(f"match:{matched[net]}")
            continue
        cone_inputs |= patched.cone(net, cone_cells, matched, accept)
    if args.released_layout:
        moved = sum(1 for net, match in proofs.items() if match is not None and match != candidates[net][0])
        matched = {net: match for net, match in proofs.items() if match is not None}
        refused = len(proofs) - len(matched)
        print(f"eco_cones: {len(matched)} matches that the cones take proved, {moved} of them on a released net other "
              f"than the first of equal values; {refused} refused")

    # Map the cone inputs to nets of the database
    def base_net(cut):
        kind, _, rest = cut.partition(":")
        if kind == "match":
            return db_name(rest)
        if kind == "port":
            net = rest
            loads = base.loads.get(net, [])
            if len(loads) == 1 and base.instances[loads[0][0]]["cell"].startswith("sg13g2_buf"):
                return db_name(base.instances[loads[0][0]]["pins"]["X"])
            return db_name(net)
        if kind == "pin":
            name, pin = rest.rsplit("/", 1)
            if name in new_registers:
                return f"{db_name(name)}_{pin}"
            inst = base.instances.get(name)
            if inst is None or pin not in inst["pins"]:
                sys.exit(f"eco_cones: cone input {cut} has no net in the database")
            return db_name(inst["pins"][pin])
        sys.exit(f"eco_cones: cone input {cut} is not driven")

    # Give the new registers the clock, reset and scan nets of a neighbour in the same module. Each goes into its
    # neighbour's chain just ahead of it, one new register a chain while chains are left, to keep them balanced.
    chain_of = scan_chains(base)
    released_registers = released.registers()
    neighbours = {}
    insertions = defaultdict(int)
    for name in new_registers:
        clock = patched.instances[name]["pins"].get("CLK")
        candidates = [other for other in released_registers
                      if patched.instances.get(other, {}).get("pins", {}).get("CLK") == clock and other in chain_of]
        if args.released_layout:
            # the neighbour lends its reset net too, so it must have the same reset
            reset = patched.instances[name]["pins"].get("RESET_B")
            candidates = [other for other in candidates
                          if patched.instances.get(other, {}).get("pins", {}).get("RESET_B") == reset]
        if not candidates:
            sys.exit(f"eco_cones: no scan register shares the clock of {name}")
        candidates.sort(key=lambda other: (insertions[chain_of[other]], -len(_common_prefix(name, other)), other))
        neighbours[name] = candidates[0]
        insertions[chain_of[candidates[0]]] += 1

    # Write the edits
    net_names = {}
    counter = [0]

    def new_net(net):
        if net not in net_names:
            counter[0] += 1
            net_names[net] = f"{args.prefix}net_{counter[0]}"
        return net_names[net]

    def target_net(net):
        """Database net for a net of the patched cone"""
        cut = f"match:{matched[net]}" if net in matched else patched.cut_name(net)
        if cut is not None:
            return base_net(cut)
        return new_net(net)

    # With --tap-macro-pins, a cone input that drives a pin of a macro takes the database net at that pin in place of
    # the net at its source, where only buffers and hold delays lie between them, so that the new logic observes the
    # buffer tree as well. Of several such pins, the one of the macro whose name shares the longest prefix with the
    # registers that the new cell feeds is taken.
    macro_loads = defaultdict(list)
    if args.tap_macro_pins:
        for net, loads in patched.loads.items():
            for name, pin in loads:
                if patched.instances[name]["cell"].startswith("RM_"):
                    macro_loads[net].append((name, pin))
    homes = {}

    def home_registers(name):
        """Registers that a cone cell's output reaches through other cone cells"""
        if name not in homes:
            found = set()
            stack = [name]
            seen = {name}
            while stack:
                current = stack.pop()
                cell = library[patched.instances[current]["cell"]]
                for pin, net in patched.instances[current]["pins"].items():
                    if base_pin(pin) not in cell["outputs"]:
                        continue
                    for load, _ in patched.loads.get(net, []):
                        if load in cone_cells and load not in seen:
                            seen.add(load)
                            stack.append(load)
                        elif load not in cone_cells and not patched.combinational(load):
                            found.add(load)
            homes[name] = found
        return homes[name]

    pin_taps = {}

    def consumer_net(net, consumer):
        """Database net for an input of a new cell or register"""
        default = target_net(net)
        if not macro_loads.get(net):
            return default
        registers = {consumer} if consumer in new_registers else home_registers(consumer)
        if not registers:
            return default
        choices = sorted(macro_loads[net], key=lambda load: (-max(len(_common_prefix(load[0], r)) for r in registers),
                                                              load[0], load[1]))
        macro, pin = choices[0]
        pin_net = base.instances.get(macro, {}).get("pins", {}).get(pin)
        if pin_net is None:
            return default
        current = pin_net
        for _ in range(1000):
            if db_name(current) == default:
                pin_taps[(net, macro, pin)] = db_name(pin_net)
                return db_name(pin_net)
            driver = base.driver.get(current)
            if driver is None or not base.instances[driver[0]]["cell"].startswith(("sg13g2_buf", "sg13g2_dlygate")):
                return default
            current = base.instances[driver[0]]["pins"]["A"]
        return default

    lines = ["# Generated by scripts/eco_cones.py: database edits of the functional ECO", ""]
    lines.append("set block [ord::get_db_block]")
    lines.append("proc eco_net {name} {")
    lines.append("  set net [$::block findNet $name]")
    lines.append("  if {$net ne \"NULL\"} { return $net }")
    lines.append("  if {![dict exists $::eco_new_nets $name]} { error \"eco: net $name is not in the database\" }")
    lines.append("  return [odb::dbNet_create $::block $name]")
    lines.append("}")
    lines.append("proc eco_connect {inst pin net} {")
    lines.append("  set term [$inst findITerm $pin]")
    lines.append("  if {$term eq \"NULL\"} { error \"eco: [$inst getName] has no pin $pin\" }")
    lines.append("  $term disconnect")
    lines.append("  $term connect [eco_net $net]")
    lines.append("}")
    lines.append("proc eco_master {name} {")
    lines.append("  set master [[ord::get_db] findMaster $name]")
    lines.append("  if {$master eq \"NULL\"} { error \"eco: no master $name\" }")
    lines.append("  return $master")
    lines.append("}")
    lines.append("set eco_cells {}")
    lines.append("set eco_old_nets {}")
    lines.append("set eco_registers {}")
    lines.append("")

    # Registers first, named as in the RTL, as scan flops beside their neighbour in its chain
    lines.append("# new registers")
    for name in new_registers:
        inst = patched.instances[name]
        neighbour = base.instances[neighbours[name]]
        scan_cell = neighbour["cell"] if neighbour["cell"].startswith("sg13g2_sdf") else inst["cell"]
        tcl_name = db_name(name)
        lines.append(f"set inst [odb::dbInst_create $block [eco_master {scan_cell}] {{{tcl_name}}}]")
        lines.append("lappend eco_cells $inst")
        lines.append("lappend eco_registers $inst")
        for pin, net in inst["pins"].items():
            if pin == "CLK" or pin == "RESET_B":
                lines.append(f"eco_connect $inst {pin} {{{db_name(neighbour['pins'][pin])}}}")
            elif pin in ("Q", "Q_N"):
                lines.append(f"eco_connect $inst {pin} {{{db_name(name)}_{pin}}}")
            else:
                lines.append(f"eco_connect $inst {pin} {{{consumer_net(net, name)}}}")
        if scan_cell != inst["cell"]:
            # take the neighbour's place in its chain: the neighbour's scan input now comes from this register
            neighbour_name = db_name(neighbours[name])
            lines.append(f"set neighbour [$block findInst {{{neighbour_name}}}]")
            lines.append(f"eco_connect $inst SCE [[[$neighbour findITerm SCE] getNet] getName]")
            lines.append(f"eco_connect $inst SCD [[[$neighbour findITerm SCD] getNet] getName]")
            lines.append(f"eco_connect $neighbour SCD {{{db_name(name)}_Q}}")
    lines.append("")

    # Cone cells
    lines.append("# cone cells")
    for index, name in enumerate(sorted(cone_cells)):
        inst = patched.instances[name]
        cell_name = f"{args.prefix}cell_{index + 1}"
        lines.append(f"set inst [odb::dbInst_create $block [eco_master {inst['cell']}] {cell_name}]")
        lines.append("lappend eco_cells $inst")
        for pin, net in inst["pins"].items():
            lines.append(f"eco_connect $inst {pin} {{{consumer_net(net, name)}}}")
    lines.append("")

    # Endpoints that now take the new cones
    lines.append("# changed endpoints")
    for point in changed:
        net = target_net(patched_ends[point])
        if point.startswith("port:"):
            sys.exit(f"eco_cones: changed output port {point} is not handled")
        name, pin = point.rsplit("/", 1)
        old_net = db_name(base.instances[name]["pins"][pin])
        tcl_name = db_name(name)
        lines.append(f"lappend eco_old_nets {{{old_net}}}")
        lines.append(f"eco_connect [$block findInst {{{tcl_name}}}] {pin} {{{net}}}")
    lines.append("")
    created = sorted(set(net_names.values()) | {f"{db_name(name)}_Q" for name in new_registers})
    lines.insert(2, "set eco_new_nets [dict create " + " ".join(f"{{{name}}} 1" for name in created) + "]")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    # Count the released cells that drive only the replaced inputs, which the ECO then removes
    replaced = {(name, pin) for name, pin in (point.rsplit("/", 1) for point in changed)}
    exclusive = set()
    kept = {rest for cut in cone_inputs for kind, _, rest in [cut.partition(":")] if kind == "match"}
    pending = [base.instances[name]["pins"][pin] for name, pin in replaced]
    while pending:
        net = pending.pop()
        if net not in base.driver or net in base.ports or net in kept:
            continue
        driver, _ = base.driver[net]
        if driver in exclusive or not base.combinational(driver):
            continue
        outputs = [n for p, n in base.instances[driver]["pins"].items()
                   if base_pin(p) in library[base.instances[driver]["cell"]]["outputs"]]
        if all(all(load in replaced or load[0] in exclusive for load in base.loads.get(n, [])) for n in outputs):
            exclusive.add(driver)
            cell = library[base.instances[driver]["cell"]]
            pending += [base.instances[driver]["pins"][p] for p in cell["inputs"] if p in base.instances[driver]["pins"]]

    # Count the database nets that the new loads take over the kit's fanout limit, each of which needs a buffer
    new_loads = defaultdict(int)
    for name in cone_cells:
        inst = patched.instances[name]
        for pin in library[inst["cell"]]["inputs"]:
            if pin in inst["pins"]:
                new_loads[consumer_net(inst["pins"][pin], name)] += 1
    for name in new_registers:
        inst = patched.instances[name]
        for pin, net in inst["pins"].items():
            if pin in ("D",):
                new_loads[consumer_net(net, name)] += 1
    base_loads = {db_name(net): len(loads) for net, loads in base.loads.items()}
    total_loads = {net: base_loads.get(net, 0) + loads for net, loads in new_loads.items()}
    over_fanout = sorted(net for net, loads in total_loads.items() if loads > args.max_fanout)
    fanout_buffers = sum(-(-total_loads[net] // args.max_fanout) for net in over_fanout)

    # Report
    count = defaultdict(int)
    for name in cone_cells:
        count[patched.instances[name]["cell"]] += 1
    with open(args.report, "w") as report:
        report.write(f"changed endpoints {len(changed)}\n")
        for point in changed:
            report.write(f"  {point}\n")
        report.write(f"new registers {len(new_registers)}\n")
        for name in new_registers:
            report.write(f"  {name} beside {neighbours[name]}\n")
        report.write(f"cone cells {len(cone_cells)}\n")
        for cell, number in sorted(count.items()):
            report.write(f"  {cell} {number}\n")
        report.write(f"cone inputs {len(cone_inputs)}, of them nets of the released logic "
                     f"{sum(1 for cut in cone_inputs if cut.startswith('match:'))}\n")
        if args.released_layout:
            report.write(f"matches proved {len(matched)}, refused {refused}\n")
        report.write(f"released cells that drive only replaced inputs {len(exclusive)}\n")
        report.write(f"nets over the fanout limit of {args.max_fanout} with the new loads {len(over_fanout)}, "
                     f"buffers to split them {fanout_buffers}\n")
        report.write(f"new nets {len(net_names) + len(new_registers)}\n")
        if args.tap_macro_pins:
            report.write(f"cone inputs tapped at macro pins {len(set(pin_taps.values()))}\n")
    print(f"eco_cones: {len(cone_cells)} cone cells, {len(new_registers)} registers, {len(cone_inputs)} cone inputs; "
          f"edits in {args.tcl}")


def scan_chains(design):
    """Chain of each scan flop, found by following scan inputs back through buffers to a scan_in port"""
    previous = {}
    for name, inst in design.instances.items():
        # spare flops hold their scan input tied and belong to no chain
        if "SCD" not in inst["pins"] or name.startswith("spare_"):
            continue
        net = inst["pins"]["SCD"]
        while net in design.driver:
            driver, pin = design.driver[net]
            cell = design.instances[driver]["cell"]
            if cell.startswith(("sg13g2_buf", "sg13g2_dlygate", "sg13g2_inv")):
                net = design.instances[driver]["pins"]["A"]
                continue
            break
        previous[name] = design.driver[net][0] if net in design.driver else f"port:{net}"
    chain_of = {}
    for name in previous:
        path = []
        current = name
        while current in previous and current not in chain_of:
            path.append(current)
            current = previous[current]
        root = chain_of.get(current, current)
        for flop in path:
            chain_of[flop] = root
    roots = sorted(set(chain_of.values()))
    if not all(root.startswith("port:scan_in") for root in roots):
        sys.exit(f"eco_cones: scan chains that do not start at scan_in: {[r for r in roots if not r.startswith('port:scan_in')][:5]}")
    print(f"eco_cones: {len(roots)} scan chains in the database")
    return chain_of


def _common_prefix(first, second):
    length = 0
    for a, b in zip(first, second):
        if a != b:
            break
        length += 1
    return first[:length]


if __name__ == "__main__":
    main()
