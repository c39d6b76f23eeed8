#!/usr/bin/env python3
# Floorplan and scan check
import argparse
import glob
import os
import re
import sys
import tomllib

PLATFORM = os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/ihp-sg13g2"
SRAM_DIR = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref/sg13g2_sram"
SCAN_TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
              "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
EXCHANGE = "RM_IHPSG13_1P_256x64_c2_bm_bist"
BITMAP = "RM_IHPSG13_1P_256x32_c2_bm_bist"


class CannotRun(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")


def read_settings(level, script="setup"):
    """The `set NAME VALUE` lines of one of the level's flow scripts."""
    settings = {}
    for line in read(f"flow/{level}/{script}.tcl").splitlines():
        match = re.match(r"set\s+(\w+)\s+(.+)$", line.strip())
        if match:
            value = match.group(2).strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            else:
                try:
                    value = float(value)
                except ValueError:
                    pass
            settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Size and signal pin rectangles of each macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in read(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}, "directions": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["directions"][pin] = words[1]
            elif name and pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                macros[name]["directions"].pop(pin, None)
                pin = None
            elif name and pin and words[0] == "RECT":
                macros[name]["pins"].setdefault(pin, []).append(tuple(float(value) for value in words[1:5]))
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_def(path):
    """Die, components, pins, blockages and nets of a DEF."""
    text = read(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design = {"units": units, "die": die, "components": {}, "pins": {}, "blockages": [], "nets": {}}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
        elif re.search(r"-\s+(\S+)\s+(\S+)", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            design["components"][name.replace("\\", "")] = (master, None, None, None)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        if match and place:
            design["pins"][match.group(1).replace("\\", "")] = (
                int(place.group(1)) / units, int(place.group(2)) / units,
                layer.group(1) if layer else None, use.group(1) if use else "SIGNAL")
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" in entry:
            match = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if match:
                design["blockages"].append(tuple(int(value) / units for value in match.groups()))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    for entry in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            connections = re.sub(r"^\s*-\s+\S+", "", entry).split("+")[0]
            design["nets"][match.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    return design


def placed_box(lef_size, x, y, orient):
    width, height = lef_size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(macro, orient):
    """The side of the placed macro on which most of its signal pins lie."""
    width, height = macro["size"]
    sides = {"south": 0, "north": 0, "west": 0, "east": 0}
    for pin, rects in macro["pins"].items():
        if pin not in macro["directions"]:
            continue
        for left, bottom, right, top in rects:
            gaps = {"south": bottom, "north": height - top, "west": left, "east": width - right}
            sides[min(gaps, key=gaps.get)] += 1
    side = max(sides, key=sides.get)
    turns = {"N": {}, "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
             "W": {"south": "east", "east": "north", "north": "west", "west": "south"},
             "E": {"south": "west", "west": "north", "north": "east", "east": "south"},
             "FN": {"west": "east", "east": "west"}, "FS": {"south": "north", "north": "south"}}
    return turns.get(orient, {}).get(side, side)


def union_area(boxes):
    xs = sorted({value for box in boxes for value in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered, end = 0.0, None
        for bottom, top in spans:
            if end is None or bottom > end:
                covered += top - bottom
                end = top
            elif top > end:
                covered += top - end
                end = top
        area += covered * (right - left)
    return area


def edge_of(pin, die):
    x, y = pin[0], pin[1]
    gaps = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
    return min(gaps, key=gaps.get)


def matches(name, patterns):
    return any(re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) for pattern in patterns)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
            print(f"  FAIL {message}")


def check_macros(check, level, design, lefs, settings):
    die = design["die"]
    halo_pin = settings["halo_pin_side"]
    halo_other = settings["halo_other_side"]
    srams = {name: entry for name, entry in design["components"].items() if entry[0].startswith("RM_IHPSG13")}
    boxes = {}
    for name, (master, x, y, orient) in srams.items():
        boxes[name] = placed_box(lefs[master]["size"], x, y, orient)
    keepouts = []
    expected_sides = {}
    if level == "port_partition":
        exchange = sorted(name for name in srams if srams[name][0] == EXCHANGE)
        bitmap = sorted(name for name in srams if srams[name][0] == BITMAP)
        check.expect(len(exchange) == 2 and len(bitmap) == 1,
                     f"partition holds {len(exchange)} exchange and {len(bitmap)} bitmap SRAMs, not 2 and 1")
        if len(exchange) == 2 and len(bitmap) == 1:
            west, east = sorted(exchange, key=lambda name: boxes[name][0])
            top_edge = max(box[3] for box in boxes.values())
            for name in exchange:
                box = boxes[name]
                check.expect(box[3] - box[1] > box[2] - box[0], f"{name} does not stand upright")
                check.expect(abs(box[3] - top_edge) < 0.01 and die[3] - box[3] < 20,
                             f"{name} is not at the north end")
            check.expect(boxes[west][0] - die[0] < 20, f"{west} is not at the west edge")
            check.expect(die[2] - boxes[east][2] < 20, f"{east} is not at the east edge")
            expected_sides = {west: "east", east: "west", bitmap[0]: "south"}
            flat = boxes[bitmap[0]]
            check.expect(flat[2] - flat[0] > flat[3] - flat[1], f"{bitmap[0]} does not lie flat")
            check.expect(abs(flat[0] - boxes[west][0]) < 1 and flat[3] <= boxes[west][1],
                         f"{bitmap[0]} is not under {west}")
    else:
        for name in srams:
            expected_sides[name] = "south"
            check.expect(design["die"][3] - boxes[name][3] < 20, f"{name} is not along the north edge")
        partitions = sorted((entry[1], name) for name, entry in design["components"].items()
                            if entry[0] == "port_partition")
        names = [name for _, name in partitions]
        check.expect(names == sorted(settings["partitions"]), f"partitions from west to east are {names}")
        for (x_left, left), (x_right, right) in zip(partitions, partitions[1:]):
            width = lefs["port_partition"]["size"][0]
            channel = x_right - x_left - width
            check.expect(0 <= channel <= 40.0, f"channel between {left} and {right} is {channel:.2f} um")
        rows = {round(design["components"][name][2], 3) for name in names}
        check.expect(len(rows) == 1, "partitions do not stand in one row")
        width, height = die[2] - die[0], die[3] - die[1]
        check.expect(abs(width / height - 2.0) < 0.01, f"die is {width:.2f} x {height:.2f} um, not 2:1")
    for name, side in expected_sides.items():
        master, _, _, orient = srams[name]
        found = pin_side(lefs[master], orient)
        check.expect(found == side, f"{name} ({orient}) has its pins on the {found}, not the {side}")
        box = boxes[name]
        halo = {edge: halo_other for edge in ("west", "east", "south", "north")}
        halo[side] = halo_pin
        keepouts.append((box[0] - halo["west"], box[1] - halo["south"], box[2] + halo["east"], box[3] + halo["north"]))
    return keepouts


def check_cells(check, design, lefs, keepouts, core):
    intruders = []
    for name, (master, x, y, orient) in design["components"].items():
        if master.startswith("RM_IHPSG13") or master == "port_partition" or master not in lefs or x is None:
            continue
        box = placed_box(lefs[master]["size"], x, y, orient)
        for left, bottom, right, top in keepouts:
            if box[0] < right - 0.001 and left + 0.001 < box[2] and box[1] < top - 0.001 and bottom + 0.001 < box[3]:
                intruders.append(name)
                break
    check.expect(not intruders, f"{len(intruders)} cells lie in SRAM keep-outs, such as {intruders[:3]}")


def check_utilization(check, design, lefs, keepouts, settings, core):
    area = 0.0
    for master, _, _, _ in design["components"].values():
        if master.startswith("RM_IHPSG13") or master not in lefs:
            continue
        width, height = lefs[SCAN_TWINS.get(master, master)]["size"]
        area += width * height
    clipped = [(max(box[0], core[0]), max(box[1], core[1]), min(box[2], core[2]), min(box[3], core[3])) for box in keepouts]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(clipped)
    utilization = area / free
    target = settings["target_utilization"]
    tolerance = settings["utilization_tolerance"]
    print(f"  starting utilization {100 * utilization:.1f}% (target {100 * target:.0f}% within {100 * tolerance:.0f} points)")
    check.expect(abs(utilization - target) <= tolerance,
                 f"starting utilization {100 * utilization:.1f}% is not {100 * target:.0f}% within {100 * tolerance:.0f} points")


def expected_top_order():
    south = []
    for lane in range(4):
        for port in range(4):
            south += [f"rx{port}_data[{bit}]" for bit in range(8 * lane, 8 * lane + 8)] + [f"rx{port}_ctrl[{lane}]"]
    south += [f"rx{port}_valid" for port in range(4)]
    for queue in range(8):
        south += [f"queue{queue}_data[{bit}]" for bit in range(36)] + [f"queue{queue}_valid", f"queue{queue}_ready"]
    south += [f"config_data[{bit}]" for bit in range(32)] + ["config_valid", "config_ready"]
    return south


def check_pins(check, level, design, settings):
    die = design["die"]
    pins = {name: pin for name, pin in design["pins"].items() if pin[3] not in ("POWER", "GROUND")}
    if level == "port_partition":
        edges = {"south": settings["south_pins"], "north": settings["north_pins"]}
        misplaced = []
        for name, pin in pins.items():
            want = [edge for edge, patterns in edges.items() if matches(name, patterns)]
            if edge_of(pin, die) not in want:
                misplaced.append(f"{name} on the {edge_of(pin, die)}")
        check.expect(not misplaced, f"{len(misplaced)} pins on the wrong edge, such as {misplaced[:3]}")
    else:
        south = sorted((pin[0], name) for name, pin in pins.items() if edge_of(pin, die) == "south")
        check.expect([name for _, name in south] == expected_top_order(),
                     "south pins are not in lane order, then queue order, then the configuration stream")
        north = [name for _, name in sorted((pin[0], name) for name, pin in pins.items() if edge_of(pin, die) == "north")]
        expected = []
        for pattern in settings["north_order"]:
            expected += sorted((name for name in pins if matches(name, [pattern])), key=natural)
        check.expect(north == expected, "north pins are not in the order of north_order")
    layers = {pin[2] for pin in pins.values()}
    check.expect(layers <= {settings["pin_layer_vertical"]}, f"signal pins on layers {sorted(layers)}")


def read_straps(path, layer):
    """Rectangles of each supply net's stripes on one layer."""
    text = read(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    straps = {}
    for entry in (section.group(1).split(";") if section else []):
        net = re.match(r"\s*-\s+(\S+)", entry)
        if not net:
            continue
        pattern = r"%s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)" % layer
        for width, x1, y1, x2, y2 in re.findall(pattern, entry):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            half = int(width) / 2 / units
            left, right = sorted((int(x1) / units, int(x2) / units))
            bottom, top = sorted((int(y1) / units, int(y2) / units))
            straps.setdefault(net.group(1), []).append((left - half, bottom - half, right + half, top + half))
    return straps


def read_supply_pins(text, units):
    """Boxes of each supply port's pins."""
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    pins = {}
    for entry in (section.group(1).split(";") if section else []):
        port = re.match(r"\s*-\s+(\S+) .*USE (POWER|GROUND)", entry, re.S)
        if not port:
            continue
        pattern = r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N"
        for layer, x1, y1, x2, y2, x, y in re.findall(pattern, entry):
            left, bottom, right, top = ((int(x) + int(x1)) / units, (int(y) + int(y1)) / units,
                                        (int(x) + int(x2)) / units, (int(y) + int(y2)) / units)
            pins.setdefault(port.group(1), []).append((layer, left, bottom, right, top))
    return pins


def tap_edges(x, y, die, reach):
    """The die edges within reach of a point."""
    edges = []
    if x <= die[0] + reach:
        edges.append("west")
    if x >= die[2] - reach:
        edges.append("east")
    if y <= die[1] + reach:
        edges.append("south")
    if y >= die[3] - reach:
        edges.append("north")
    return edges


def check_taps(check, path, settings, power_config):
    config = tomllib.loads(read(power_config))
    sources = config.get("power", {}).get("sources", {})
    layer_name = settings["top_supply_layer"]
    straps = read_straps(path, layer_name)
    text = read(path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pins = read_supply_pins(text, units)
    reach = settings["strap_tm2_width"]

    # six taps a rail, two each on the west, east and north edges, none on the south edge
    for net in ("VDD", "VSS"):
        taps = sources.get(net, [])
        check.expect(len(taps) == 6, f"{net} has {len(taps)} taps, not 6")
        count = {"west": 0, "east": 0, "north": 0, "south": 0}
        for layer, x, y in taps:
            edges = tap_edges(x, y, die, reach)
            check.expect(len(edges) == 1, f"{net} tap ({x}, {y}) is not on exactly one die edge (within {reach} um): {edges}")
            for edge in edges:
                count[edge] += 1
            check.expect(layer == layer_name, f"{net} tap ({x}, {y}) is on {layer}, not {layer_name}")

            # the tap lies on metal of its net that runs out to that edge, inside a supply pin of the net
            on = [box for box in straps.get(net, []) if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            reaches = any((edge == "west" and box[0] <= die[0]) or (edge == "east" and box[2] >= die[2]) or
                          (edge == "north" and box[3] >= die[3]) or (edge == "south" and box[1] <= die[1])
                          for box in on for edge in edges)
            check.expect(on and reaches, f"{net} tap ({x}, {y}) is on no {layer_name} shape of {net} that reaches its edge")
            pinned = any(pin[0] == layer_name and pin[1] <= x <= pin[3] and pin[2] <= y <= pin[4] for pin in pins.get(net, []))
            check.expect(pinned, f"{net} tap ({x}, {y}) is in no supply pin of {net}")
        for edge, want in (("west", 2), ("east", 2), ("north", 2), ("south", 0)):
            check.expect(count[edge] == want, f"{net} has {count[edge]} taps on the {edge} edge, not {want}")
        check.expect(len(pins.get(net, [])) == len(taps), f"{net} has {len(pins.get(net, []))} supply pins for {len(taps)} taps")


def check_layers(check, level, design, settings):
    limits = tomllib.loads(read(f"signoff/{level}.limits.toml"))
    check.expect(settings["top_signal_layer"] == limits["routing"]["top_layer"],
                 f"flow routes signals up to {settings['top_signal_layer']}, the limit is {limits['routing']['top_layer']}")
    check.expect(settings["signal_layers"].split("-")[-1] == limits["routing"]["top_layer"],
                 f"signal layers {settings['signal_layers']} do not end at {limits['routing']['top_layer']}")
    check.expect(settings["top_supply_layer"] == limits["routing"]["top_supply_layer"],
                 f"supply layer {settings['top_supply_layer']} is not {limits['routing']['top_supply_layer']}")
    if level == "port_partition":
        supply = {pin[2] for pin in design["pins"].values() if pin[3] in ("POWER", "GROUND")}
        check.expect(supply == {settings["top_supply_layer"]}, f"supply pins on {sorted(supply)}")


def shift_root(design, lefs, inst):
    """Port and phase gate that clock a flop in shift, as the flow's stitching traces them."""
    drivers = {}
    ports = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                ports[net] = pin
                continue
            master = design["components"].get(owner, (None,))[0]
            if master in lefs and lefs[master]["directions"].get(pin) == "OUTPUT":
                drivers[net] = owner
    net_of = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
    return drivers, ports, net_of


def trace(inst, drivers, ports, net_of, design):
    net = net_of.get((inst, "CLK"))
    gate, behind_mux = "", False
    while net is not None:
        if net in ports:
            return (ports[net], gate)
        cell = drivers.get(net)
        if cell is None:
            return ("undriven", gate)
        master = design["components"][cell][0]
        if master.startswith("sg13g2_mux2"):
            behind_mux, net = True, net_of.get((cell, "A1"))
        elif "lgcp" in master:
            gate = cell if behind_mux else gate
            net = net_of.get((cell, "CLK"))
        elif master.startswith(("sg13g2_buf", "sg13g2_inv")):
            net = net_of.get((cell, "A"))
        else:
            return (cell, gate)
    return ("undriven", gate)


def check_chains(check, design, lefs, settings, path):
    chains = []
    for line in read(path).splitlines():
        if line.startswith("chain "):
            words = line.split()
            chains.append({"in": words[2], "out": words[3], "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
    count = int(settings["scan_chains"])
    check.expect(len(chains) == count, f"{len(chains)} scan chains, not {count}")
    lengths = [len(chain["flops"]) for chain in chains]
    if lengths:
        print(f"  chain lengths {min(lengths)} to {max(lengths)}")
        check.expect(max(lengths) - min(lengths) <= 1, f"chain lengths differ by {max(lengths) - min(lengths)}")
    for index, chain in enumerate(chains):
        flops = chain["flops"]
        for position, flop in enumerate(flops):
            if flop.endswith("u_stage1"):
                follower = flops[position + 1] if position + 1 < len(flops) else chain["out"]
                check.expect(follower == flop[:-1] + "2", f"chain {index} goes from synchronizer stage {flop} to {follower}")
        masters = {design["components"].get(flop, ("missing",))[0] for flop in flops}
        check.expect(masters <= set(SCAN_TWINS.values()), f"chain {index} holds cells {sorted(masters - set(SCAN_TWINS.values()))}")
    if design["nets"]:
        drivers, ports, net_of = shift_root(design, lefs, None)
        for index, chain in enumerate(chains):
            roots = {trace(flop, drivers, ports, net_of, design) for flop in chain["flops"]}
            check.expect(len(roots) == 1, f"chain {index} spans the shift clocks {sorted(roots)}")


def spare_regions(level, design, lefs, settings):
    """Region of each spare cluster, as the ECO script spreads them: (x0, y0, x1, y1) by cluster name."""
    regions = {}
    components = design["components"]
    if level == "port_partition":
        def box(name):
            master, x, y, orient = components[name]
            return placed_box(lefs[master]["size"], x, y, orient)
        west = box("u_exchange.u_way0.u_macro")[2] + settings["halo_pin_side"]
        east = box("u_exchange.u_way1.u_macro")[0] - settings["halo_pin_side"]
        die = design["die"]
        south, north = die[1] + settings["core_margin_y"], die[3] - settings["core_margin_y"]
        columns, rows = int(settings["spare_columns"]), int(settings["spare_rows"])
        for row in range(rows):
            for column in range(columns):
                regions[f"r{row}c{column}"] = (west + column * (east - west) / columns, south + row * (north - south) / rows,
                                               west + (column + 1) * (east - west) / columns,
                                               south + (row + 1) * (north - south) / rows)
    else:
        srams = [placed_box(lefs[master]["size"], x, y, orient) for master, x, y, orient in components.values()
                 if master in (EXCHANGE, BITMAP)]
        band_top = min(box[1] for box in srams)
        south = design["die"][1] + settings["core_margin_y"]
        for name in settings["partitions"]:
            master, x, y, orient = components[name]
            box = placed_box(lefs[master]["size"], x, y, orient)
            regions[f"south_{name}"] = (box[0], south, box[2], box[1])
            regions[f"north_{name}"] = (box[0], box[3], box[2], band_top)
    return regions


def check_spares(check, level, design, lefs, settings):
    """Every spare cluster is whole, inside its region, with each input tied low by its own tie cell."""
    masters = settings["spare_masters"]
    tie = settings["spare_tie"]
    regions = spare_regions(level, design, lefs, settings)
    found = {}
    for name, (master, x, y, orient) in design["components"].items():
        match = re.match(r"spare_(.+)_(\d+)(_tie)?$", name)
        if match:
            found.setdefault(match.group(1), []).append((name, master, x, y, match.group(3) is not None))
    print(f"  {len(found)} spare clusters, {len(regions)} regions")
    check.expect(set(found) <= set(regions), f"spare clusters outside the plan: {sorted(set(found) - set(regions))}")
    ties = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            ties.setdefault(net, set()).add(inst)
    for cluster, region in sorted(regions.items()):
        cells = found.get(cluster, [])
        spares = sorted(master for name, master, x, y, is_tie in cells if not is_tie)
        check.expect(spares == sorted(masters), f"spare cluster {cluster} holds {spares}, not {sorted(masters)}")
        check.expect(sum(1 for cell in cells if cell[4] and cell[1] == tie) == len(masters),
                     f"spare cluster {cluster} lacks tie cells")
        outside = [name for name, master, x, y, is_tie in cells
                   if x is None or not (region[0] <= x <= region[2] and region[1] <= y <= region[3])]
        check.expect(not outside, f"spare cluster {cluster} has cells outside its region: {outside[:3]}")
        for name, master, x, y, is_tie in cells:
            if is_tie:
                continue
            nets = [net for net, connections in design["nets"].items() if any(inst == name for inst, pin in connections)]
            tied = all(ties[net] <= {name, name + "_tie"} for net in nets)
            check.expect(nets and tied, f"spare {name} has inputs that are not tied by its own tie cell")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check")
    parser.add_argument("level", choices=["port_partition", "belukha_fce"])
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage (default: floorplan.def beside the placed DEF)")
    parser.add_argument("--chains", help="scan chain description (default: scan_chains.txt beside the placed DEF)")
    parser.add_argument("--power-config", default="signoff/belukha_fce.common.toml", help="sign-off configuration with the supply taps")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check finds a fault")
    parser.add_argument("--spares", action="store_true", help="count the ECO's spare clusters by region")
    parser.add_argument("--partition-lef", default="build/port_partition/port_partition.lef",
                        help="the partition's abstract, for the top")
    args = parser.parse_args()
    folder = os.path.dirname(args.def_file)
    floorplan = args.floorplan or os.path.join(folder, "floorplan.def")
    chains = args.chains or os.path.join(folder, "scan_chains.txt")
    print(f"check_floorplan: {args.level} on {args.def_file}")
    try:
        settings = read_settings(args.level)
        lef_files = [f"{PLATFORM}/lef/sg13g2_stdcell.lef", f"{PLATFORM}/lef/{EXCHANGE}.lef", f"{SRAM_DIR}/lef/{BITMAP}.lef"]
        if args.level == "belukha_fce":
            lef_files.append(args.partition_lef)
        lefs = read_lef(lef_files)
        design = read_def(args.def_file)
        start = read_def(floorplan) if os.path.exists(floorplan) else design
        check = Check()
        core_margin = (settings["core_margin_x"], settings["core_margin_y"])
        die = design["die"]
        core = (die[0] + core_margin[0], die[1] + core_margin[1], die[2] - core_margin[0], die[3] - core_margin[1])
        print("macros")
        keepouts = check_macros(check, args.level, design, lefs, settings)
        print("keep-outs")
        check_cells(check, design, lefs, keepouts, core)
        if args.level == "port_partition":
            print("utilization")
            check_utilization(check, start, lefs, keepouts, settings, core)
        print("pins")
        check_pins(check, args.level, design, settings)
        print("layers")
        check_layers(check, args.level, design, settings)
        if args.level == "belukha_fce":
            print("supply taps")
            check_taps(check, args.def_file, settings, args.power_config)
        print("scan chains")
        check_chains(check, design, lefs, settings, chains)
        if args.spares:
            print("spare cells")
            check_spares(check, args.level, design, lefs, {**settings, **read_settings(args.level, "eco")})
    except CannotRun as error:
        print(f"check_floorplan: ERROR {error}")
        return 2
    except (KeyError, ValueError, AttributeError) as error:
        print(f"check_floorplan: ERROR the inputs lack {error}")
        return 2
    print(f"check_floorplan: {check.passes} passed, {len(check.failures)} failed")
    if args.expect_fail:
        if check.failures:
            print("check_floorplan: the faulty case was refused, as expected")
            return 0
        print("check_floorplan: FAIL the faulty case passed")
        return 1
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
