"""Activ and GatPoly fill"""

import argparse
import bisect
import fnmatch
import json
import os
import re
import struct
import sys
import time
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

RULE_FILES = ("libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json",
              "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
DECK_FILE = "libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"
LAYER_FILE = "libs.tech/klayout/tech/sg13g2.lyp"

# The rule file holds AFil.b at 1.0 um, which the kit's SG13G2 Layout Rules (5.6) changed to 0.42 um in revision
# 0.4, and its GFil_j is not the end cap. Width, space and end cap of the fillers are therefore taken from the extra
# rules deck, which checks them, and every other spacing from the rule file.
DECK_RULES = ("AFil.a", "AFil.a1", "AFil.b", "GFil.a", "GFil.b", "GFil.c", "GFil.j")
FILE_RULES = ("grid", "AFil.c", "AFil.c1", "AFil.d", "AFil.e", "AFil.i", "AFil.g", "AFil_size_y",
              "GFil.d", "GFil.e", "GFil.f", "GFil.g", "GFil_size_y")

# Spacing rule of each filler to the layers that a placed cell or the top cell can hold
SPACINGS = {
    "Activ.filler": {
        "Activ.drawing": "AFil.c1",
        "GatPoly.drawing": "AFil.c",
        "Cont.drawing": "AFil.c",
        "NWell.drawing": "AFil.d",
        "nBuLay.drawing": "AFil.d",
        "TRANS.drawing": "AFil.e",
        "PWell.block": "AFil.i",
        "Activ.filler": "AFil.b",
        "Activ.nofill": None,
    },
    "GatPoly.filler": {
        "Activ.drawing": "GFil.d",
        "GatPoly.drawing": "GFil.d",
        "Cont.drawing": "GFil.d",
        "pSD.drawing": "GFil.d",
        "nSD.block": "GFil.d",
        "SalBlock.drawing": "GFil.d",
        "NWell.drawing": "GFil.e",
        "nBuLay.drawing": "GFil.e",
        "TRANS.drawing": "GFil.f",
        "GatPoly.filler": "GFil.c",
        "GatPoly.nofill": None,
    },
}
FILLER_SPACE = {"Activ.filler": "AFil.b", "GatPoly.filler": "GFil.c"}
DENSITY_LAYERS = {"Activ": ("Activ.drawing", "Activ.filler", "Activ.mask"),
                  "GatPoly": ("GatPoly.drawing", "GatPoly.filler")}
DENSITY_RULES = {"Activ": "AFil.g", "GatPoly": "GFil.g"}
BOUNDARY_LAYERS = ("prBoundary.drawing", "prBoundary.boundary")
PASSES = 4


class FillError(Exception):
    pass


def say(text):
    print(f"base_fill: {text}", flush=True)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="input GDS")
    parser.add_argument("--top", required=True, help="cell that receives the fill")
    parser.add_argument("--out", required=True, help="filled GDS")
    parser.add_argument("--keep-out", nargs="+", action="extend", default=[], metavar="CELLNAME_GLOB",
                        help="also keep fill off the instances of these cells; instances of cells that hold a "
                             "base layer or a prBoundary are kept out always")
    parser.add_argument("--report", required=True, help="text report")
    parser.add_argument("--kit", help="kit folder (default: $PDK_ROOT/ihp-sg13g2)")
    parser.add_argument("--rules", help="rule file (default: the kit's)")
    parser.add_argument("--deck", help="DRC deck with the filler width and space checks (default: the kit's)")
    return parser.parse_args()


def kit_folder(option):
    if option:
        folder = Path(option)
    elif os.environ.get("PDK_ROOT"):
        folder = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    else:
        raise FillError("no kit folder: set PDK_ROOT or give --kit")
    if not folder.is_dir():
        raise FillError(f"kit folder {folder} not found")
    return folder


def read_rule_file(kit, option):
    # Take the rule file that the kit's DRC runner takes, the technology's own ahead of the deck's default
    if option:
        path = Path(option)
        if not path.is_file():
            raise FillError(f"rule file {path} not found")
    else:
        for name in RULE_FILES:
            path = kit / name
            if path.is_file():
                break
        else:
            raise FillError(f"no rule file in {kit}: {', '.join(RULE_FILES)}")
    try:
        rules = json.loads(path.read_text())["drc_rules"]
    except (ValueError, KeyError) as error:
        raise FillError(f"cannot read the rules of {path}: {error}") from None
    return path, rules


def file_value(rules, name):
    key = name.replace(".", "_")
    if key not in rules:
        raise FillError(f"rule {key} is missing from the kit's rule file")
    value = rules[key]
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise FillError(f"rule {key} cannot be read from the kit's rule file (value {value!r})")
    return float(value)


def read_deck(kit, option):
    """Values of the filler checks, such as Activ_filler.ext_space(0.42.um) ahead of output("AFil.b")"""
    path = Path(option) if option else kit / DECK_FILE
    if not path.is_file():
        raise FillError(f"DRC deck {path} not found")
    checks = {}
    for block in re.split(r"->\s*(?:\(;\w+\)\s*)?do\b", path.read_text()):
        found = re.search(r"end\.\(\)\.output\(\"([^\"]+)\"", block)
        if found:
            checks.setdefault(found.group(1), []).append(block[:found.start()])
    values = {}
    for name in DECK_RULES:
        layer = "Activ_filler" if name.startswith("AFil") else "GatPoly_filler"
        bodies = checks.get(name, [])
        if len(bodies) != 1 or layer not in bodies[0]:
            raise FillError(f"rule {name} is missing from the kit's deck {path.name} "
                            f"({len(bodies)} checks of that name on {layer})")
        numbers = {float(number) for number in re.findall(r"(\d+(?:\.\d+)?)\.um\b", bodies[0])}
        if len(numbers) != 1:
            raise FillError(f"rule {name} cannot be read from the kit's deck {path.name} "
                            f"({len(numbers)} values in its check)")
        values[name] = numbers.pop()
    return path, values


def read_rules(args, kit):
    rule_path, rules = read_rule_file(kit, args.rules)
    deck_path, checks = read_deck(kit, args.deck)
    value = {name: file_value(rules, name) for name in FILE_RULES}
    value.update(checks)
    disagree = []
    for name in DECK_RULES:
        key = name.replace(".", "_")
        if isinstance(rules.get(key), (int, float)) and float(rules[key]) != value[name] and name != "GFil.j":
            disagree.append(f"{name} {value[name]:g} um in the deck, {float(rules[key]):g} um in the rule file")
    for name, number in value.items():
        if name != "grid" and abs(number / value["grid"] - round(number / value["grid"])) > 1e-6:
            raise FillError(f"rule {name} = {number} um is off the kit's grid of {value['grid']} um")
    return rule_path, deck_path, value, disagree


def read_layer_table(kit):
    path = kit / LAYER_FILE
    if not path.is_file():
        raise FillError(f"layer table {path} not found")
    table = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        table[name] = (int(layer), int(datatype))
    return table


def layer_of(table, name):
    if name not in table:
        raise FillError(f"unknown layer {name} (not in the kit's layer table)")
    return table[name]


def to_dbu(value, dbu, name):
    units = round(value / dbu)
    if abs(units * dbu - value) > dbu * 1e-6:
        raise FillError(f"{name} = {value} um is off the database grid of {dbu} um")
    return units


def check_values(value):
    problems = []
    if not value["AFil.a1"] < value["AFil.a"]:
        problems.append("AFil.a1 is not below AFil.a")
    if not value["GFil.b"] <= value["GFil_size_y"] <= value["GFil.a"]:
        problems.append("the GatPoly bar is outside GFil.b to GFil.a")
    if value["GFil_size_y"] >= value["AFil_size_y"]:
        problems.append("the GatPoly bar is as wide as the kit's Activ tile")
    if value["GFil.j"] >= value["AFil.b"]:
        problems.append("a GatPoly end cap would reach the next Activ tile")
    if problems:
        raise FillError("the kit's fill values give no usable pattern: " + "; ".join(problems))


def cell_layers(layout, cell, table):
    """Names of the kit layers that a cell holds anywhere in its hierarchy"""
    names = set()
    for name, (layer, datatype) in table.items():
        index = layout.find_layer(layer, datatype)
        if index is not None and not cell.bbox_per_layer(index).empty():
            names.add(name)
    return names


def die_box(layout, top, table):
    for name in BOUNDARY_LAYERS:
        index = layout.find_layer(*layer_of(table, name))
        if index is not None and not top.shapes(index).is_empty():
            return name, db.Region(top.shapes(index)).bbox()
    return "layout extent", top.bbox()


def density(layout, top, table, area_box):
    """Merged coverage of each level over the box, from a hierarchical copy that leaves the layout alone"""
    store = db.DeepShapeStore()
    result = {}
    for level, names in DENSITY_LAYERS.items():
        region = db.Region()
        for name in names:
            index = layout.find_layer(*layer_of(table, name))
            if index is not None:
                region += db.Region(top.begin_shapes_rec(index), store)
        result[level] = 100.0 * region.merged().area() / area_box.area()
    return result


def keep_out(layout, top, table, value, globs):
    """Blocked region of each filler: grown instance outlines and the top cell's own shapes"""
    device = {name for names in SPACINGS.values() for name in names if not name.endswith(".filler")}
    device.update(BOUNDARY_LAYERS)
    blocked = {filler: db.Region() for filler in SPACINGS}
    counts = {"kept out": 0, "filled under": 0}
    exempt = set()
    margins = {}

    # Grow each cell, macro and partition by the largest spacing between the filler and what it holds. Via cells
    # and the metal fill cell hold no base layer, and the metal fill cell spans the whole core, so they are filled
    # under unless named.
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in margins:
            held = cell_layers(layout, cell, table) & device
            named = any(fnmatch.fnmatchcase(cell.name, glob) for glob in globs)
            if held or named:
                margins[cell.cell_index()] = {
                    filler: max([value[FILLER_SPACE[filler]] / 2]
                                + [value[key] for name, key in spacing.items() if key and name in held])
                    for filler, spacing in SPACINGS.items()}
            else:
                margins[cell.cell_index()] = None
        margin = margins[cell.cell_index()]
        if margin is None:
            counts["filled under"] += 1
            exempt.add(cell.name)
            continue
        counts["kept out"] += 1
        box = instance.bbox()
        for filler in SPACINGS:
            blocked[filler].insert(box.enlarged(round(margin[filler] / layout.dbu)))

    # Keep clear of the top cell's own base-layer shapes, existing fill included
    for filler, spacing in SPACINGS.items():
        for name, key in spacing.items():
            index = layout.find_layer(*layer_of(table, name))
            if index is None or top.shapes(index).is_empty():
                continue
            grow = round(value[key] / layout.dbu) if key else 0
            blocked[filler].insert(db.Region(top.shapes(index)).sized(grow))
    for region in blocked.values():
        region.merge()
    used = {filler: max([0.0] + [margin[filler] for margin in margins.values() if margin]) for filler in SPACINGS}
    return blocked, counts, sorted(exempt), used


def shared_sides(boxes):
    """For each box, whether another box of the same decomposition touches its bottom, top, left and right side"""
    def index(pairs):
        table = {}
        for key, start, stop in pairs:
            table.setdefault(key, []).append((start, stop))
        for spans in table.values():
            spans.sort()
        return table

    # Sides at one height never overlap, so only the last span that starts before the side's end can touch it
    def touches(table, key, start, stop):
        spans = table.get(key, [])
        position = bisect.bisect_left(spans, (stop, stop))
        return position > 0 and spans[position - 1][1] > start

    bottoms = index((box.bottom, box.left, box.right) for box in boxes)
    tops = index((box.top, box.left, box.right) for box in boxes)
    lefts = index((box.left, box.bottom, box.top) for box in boxes)
    rights = index((box.right, box.bottom, box.top) for box in boxes)
    return [(touches(tops, box.bottom, box.left, box.right), touches(bottoms, box.top, box.left, box.right),
             touches(rights, box.left, box.bottom, box.top), touches(lefts, box.right, box.bottom, box.top))
            for box in boxes]


def spread(start, stop, size, largest, space, grid):
    """Tile positions and width along one side: as few tiles as the largest size allows, the stretch used up"""
    start = -(-start // grid) * grid
    stop = stop // grid * grid
    length = stop - start
    if length < size:
        return [], 0
    count = -(-(length + space) // (largest + space))
    width = (length - (count - 1) * space) // count // grid * grid
    slack = (length - count * width - (count - 1) * space) // 2 // grid * grid
    return [start + slack + number * (width + space) for number in range(count)], width


def tiles_in(polygon, mode, size):
    """Tiles of one free polygon, cut into rectangles across the given direction"""
    pieces = [piece.bbox() for piece in polygon.decompose_trapezoids(mode) if piece.is_box()]
    half = -(-size["AFil.b"] // 2 // size["grid"]) * size["grid"]
    tiles = []
    for box, (bottom, top, left, right) in zip(pieces, shared_sides(pieces)):
        xs, width = spread(box.left + half * left, box.right - half * right, size["AFil.a1"], size["AFil.a"],
                           size["AFil.b"], size["grid"])
        ys, height = spread(box.bottom + half * bottom, box.top - half * top, size["AFil.a1"], size["AFil.a"],
                            size["AFil.b"], size["grid"])
        tiles += [(db.Box(x, y, x + width, y + height), column + row)
                  for column, x in enumerate(xs) for row, y in enumerate(ys)]
    return tiles


def bar_over(tile, size):
    """A GatPoly bar across a tile at least as tall as the kit's own, with the end cap on both sides"""
    if tile.height() < size["AFil_size_y"]:
        return None
    rise = (tile.height() - size["GFil_size_y"]) // 2 // size["grid"] * size["grid"]
    return db.Box(tile.left - size["GFil.j"], tile.bottom + rise, tile.right + size["GFil.j"],
                  tile.bottom + rise + size["GFil_size_y"])


def apart(boxes, space):
    """Keep the boxes, in order, that lie at least the space from every box kept before"""
    bucket = 20000
    kept, grid = [], {}
    for box in boxes:
        near = box.enlarged(space, space)
        cells = [(i, j) for i in range(near.left // bucket, near.right // bucket + 1)
                 for j in range(near.bottom // bucket, near.top // bucket + 1)]
        clash = False
        for cell in cells:
            for other in grid.get(cell, []):
                dx = max(0, other.left - box.right, box.left - other.right)
                dy = max(0, other.bottom - box.top, box.bottom - other.top)
                if dx * dx + dy * dy < space * space:
                    clash = True
                    break
            if clash:
                break
        if not clash:
            kept.append(box)
            for cell in cells:
                grid.setdefault(cell, []).append(box)
    return kept


def place(die, blocked, size):
    """Activ tiles in each free area, as large and as close as the rules allow, and GatPoly bars across them"""
    free = {}
    for filler, region in blocked.items():
        inset = -(-size[FILLER_SPACE[filler]] // 2 // size["grid"]) * size["grid"]
        free[filler] = db.Region(die.enlarged(-inset, -inset)) - region
    open_activ, open_gatpoly = free["Activ.filler"].dup(), free["GatPoly.filler"].dup()
    tiles, bars = db.Region(), db.Region()
    tiles.merged_semantics = False
    bars.merged_semantics = False
    passes = []

    # Cut each free polygon into rectangles along the direction that takes more tiles, then fill what is left
    for number in range(1, PASSES + 1):
        new_tiles, candidates, across = [], [], 0
        for polygon in open_activ.each():
            options = [tiles_in(polygon, mode, size) for mode in (db.Polygon.TD_htrapezoids,
                                                                  db.Polygon.TD_vtrapezoids)]
            areas = [sum(tile.area() for tile, _ in option) for option in options]
            best = options[0] if areas[0] >= areas[1] else options[1]
            across += areas[1] > areas[0]
            new_tiles += [tile for tile, _ in best]
            candidates += [bar for bar in (bar_over(tile, size) for tile, parity in best if parity % 2 == 0) if bar]
        if not new_tiles:
            break

        # Keep the bars that lie in what is left of their free region and clear of each other
        added = db.Region(new_tiles)
        added.merged_semantics = False
        if added.inside(open_activ).count() != len(new_tiles):
            raise FillError("an Activ tile left its free region")
        inside = db.Region(candidates)
        inside.merged_semantics = False
        inside = inside.inside(open_gatpoly)
        kept = apart(sorted(polygon.bbox() for polygon in inside.each()), size["GFil.c"])
        kept_region = db.Region(kept)
        kept_region.merged_semantics = False
        tiles += added
        bars += kept_region
        open_activ -= added.sized(size["AFil.b"])
        open_gatpoly -= kept_region.sized(size["GFil.c"])
        area = sum(tile.area() for tile in new_tiles) * 1e-6
        passes.append((number, len(new_tiles), across, area, len(kept)))
        say(f"pass {number}: {len(new_tiles)} Activ tiles, {area:.1f} um2 ({across} areas cut across), "
            f"{len(kept)} of {len(candidates)} GatPoly bars")

    # Drop a bar that reaches any tile but its own
    crossing = bars.overlapping(tiles, 1, 1)
    if crossing.count() != bars.count():
        say(f"{bars.count() - crossing.count()} GatPoly bars dropped that reach a second Activ tile")
    placed = {"Activ.filler": sorted((box.left, box.bottom, box.right, box.top)
                                     for box in (polygon.bbox() for polygon in tiles.each())),
              "GatPoly.filler": sorted((box.left, box.bottom, box.right, box.top)
                                       for box in (polygon.bbox() for polygon in crossing.each()))}
    return placed, free, passes


def check_placed(placed, free, size):
    """The fillers' own width, space and end cap rules, checked on the placed shapes as the kit's decks do"""
    tiles = db.Region([db.Box(*box) for box in placed["Activ.filler"]])
    bars = db.Region([db.Box(*box) for box in placed["GatPoly.filler"]])
    problems = []
    largest = max([0] + [min(box[2] - box[0], box[3] - box[1]) for box in placed["Activ.filler"]])
    if largest > size["AFil.a"]:
        problems.append(f"AFil.a: a tile of {largest} nm width")
    if not tiles.sized(-size["AFil.a"] // 2).is_empty():
        problems.append("AFil.a: tiles merge wider than the largest width")
    checks = [("AFil.a1", tiles.width_check(size["AFil.a1"])), ("AFil.b", tiles.space_check(size["AFil.b"])),
              ("GFil.b", bars.width_check(size["GFil.b"])), ("GFil.c", bars.space_check(size["GFil.c"])),
              ("GFil.j", tiles.enclosed_check(bars, size["GFil.j"]))]
    problems += [f"{name}: {pairs.count()} violations" for name, pairs in checks if pairs.count()]
    if tiles.not_inside(free["Activ.filler"]).count():
        problems.append("Activ tiles outside the free region")
    if bars.not_inside(free["GatPoly.filler"]).count():
        problems.append("GatPoly bars outside the free region")
    if problems:
        raise FillError("the placed fill breaks the rules: " + "; ".join(problems))


def gds_records(data):
    position = 0
    while position < len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4:
            raise FillError(f"GDS record of length {length} at byte {position}")
        yield position, data[position + 2], data[position + 4:position + length]
        position += length


def gds_real(raw):
    sign = -1.0 if raw[0] & 0x80 else 1.0
    exponent = (raw[0] & 0x7F) - 64
    mantissa = int.from_bytes(raw[1:8], "big") / float(1 << 56)
    return sign * mantissa * 16.0 ** exponent


def splice(data, top_name, dbu, payload):
    """Insert the records ahead of the top cell's ENDSTR and keep every other byte"""
    insert_at, current, units = None, None, None
    for position, kind, body in gds_records(data):
        if kind == 0x03:
            units = gds_real(body[8:16]) * 1e6
        elif kind == 0x05:
            current = None
        elif kind == 0x06 and current is None:
            current = body.rstrip(b"\0").decode("ascii", "replace")
        elif kind == 0x07 and current == top_name:
            if insert_at is not None:
                raise FillError(f"cell {top_name} is defined twice in the GDS")
            insert_at = position
        elif kind == 0x04:
            break
    if units is None or abs(units - dbu) > dbu * 1e-9:
        raise FillError(f"GDS units {units} um differ from the layout's {dbu} um")
    if insert_at is None:
        raise FillError(f"no ENDSTR of cell {top_name} in the GDS")
    return data[:insert_at] + payload + data[insert_at:], insert_at


def boundary(layer, datatype, box):
    left, bottom, right, top = box
    return (b"\x00\x04\x08\x00" + struct.pack(">HBBh", 6, 0x0D, 0x02, layer)
            + struct.pack(">HBBh", 6, 0x0E, 0x02, datatype)
            + struct.pack(">HBB10i", 44, 0x10, 0x03, left, bottom, right, bottom, right, top, left, top, left, bottom)
            + b"\x00\x04\x11\x00")


def run(args):
    start = time.time()
    kit = kit_folder(args.kit)
    rule_file, deck_file, value, disagree = read_rules(args, kit)
    check_values(value)
    table = read_layer_table(kit)
    for spacing in SPACINGS.values():
        for name in spacing:
            layer_of(table, name)
    for names in DENSITY_LAYERS.values():
        for name in names:
            layer_of(table, name)
    say(f"rules from {rule_file}, filler width, space and end cap from {deck_file}")
    for text in disagree:
        say(f"rule values differ: {text}; the deck's value is used")

    # Read the layout
    source = Path(args.gds)
    if not source.is_file():
        raise FillError(f"input {source} not found")
    data = source.read_bytes()
    if data[2:4] != b"\x00\x02":
        raise FillError(f"{source} is not a GDS stream")
    layout = db.Layout()
    layout.read(str(source))
    top = layout.cell(args.top)
    if top is None:
        raise FillError(f"top cell {args.top} not found in {source}")
    dbu = layout.dbu
    size = {name: to_dbu(number, dbu, name) for name, number in value.items()
            if name not in ("AFil.g", "GFil.g")}
    say(f"read {source} in {time.time() - start:.1f} s: {layout.cells()} cells, top {top.name}, "
        f"{top.child_instances()} instances")

    # Measure before the fill
    die_source, die = die_box(layout, top, table)
    area_box = top.bbox()
    before = density(layout, top, table, area_box)
    say(f"density before: Activ {before['Activ']:.2f}%, GatPoly {before['GatPoly']:.2f}%")

    # Find the free area and fill it
    blocked, counts, exempt, margins = keep_out(layout, top, table, value, args.keep_out)
    say(f"die from {die_source}: {die.to_dtype(dbu)}; {counts['kept out']} instances kept out, "
        f"{counts['filled under']} filled under (instances of {len(exempt)} cells without a base layer)")
    placed, free, passes = place(die, blocked, size)
    check_placed(placed, free, size)
    say("placed fill checked: AFil.a, AFil.a1, AFil.b, GFil.b, GFil.c, GFil.j, all within the free regions")

    # Write the tiles into the top cell and keep every other byte of the input
    fill_layers = {filler: layer_of(table, filler) for filler in SPACINGS}
    payload = b"".join(boundary(*fill_layers[filler], box) for filler in SPACINGS for box in placed[filler])
    output, insert_at = splice(data, top.name, dbu, payload)
    target = Path(args.out)
    partial = target.with_name(target.name + ".part")
    partial.write_bytes(output)

    # Read the result back and measure it before it takes the output's name
    check = db.Layout()
    check.read(str(partial))
    filled = check.cell(top.name)
    if filled is None or check.cells() != layout.cells():
        raise FillError(f"{args.out} does not read back with the input's cells")
    for filler, (layer, datatype) in fill_layers.items():
        index_in, index_out = layout.find_layer(layer, datatype), check.find_layer(layer, datatype)
        count_in = top.shapes(index_in).size() if index_in is not None else 0
        count_out = filled.shapes(index_out).size() if index_out is not None else 0
        if count_out - count_in != len(placed[filler]):
            raise FillError(f"{args.out}: {filler} holds {count_out - count_in} new shapes, "
                            f"{len(placed[filler])} expected")
    if filled.bbox() != area_box:
        raise FillError(f"{args.out}: the fill changed the cell's bounding box")
    after = density(check, filled, table, area_box)
    if before["GatPoly"] >= 100.0 * value["GFil.g"] > after["GatPoly"]:
        raise FillError(f"the fill took GatPoly under GFil.g ({after['GatPoly']:.2f}%)")
    partial.replace(target)

    # Report
    area_scale = dbu * dbu
    die_area = area_box.area() * area_scale
    tile_area = {filler: sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) * area_scale
                 for filler, boxes in placed.items()}
    sizes = {}
    for box in placed["Activ.filler"]:
        side = min(box[2] - box[0], box[3] - box[1]) * dbu
        label = "5 um" if side >= value["AFil.a"] else f"{int(side)} to {int(side) + 1} um"
        sizes[label] = sizes.get(label, 0) + 1
    lines = [
        "Base-layer fill report, generated by scripts/base_fill.py",
        "",
        f"input          {source}",
        f"output         {args.out}",
        f"top cell       {top.name}",
        f"rules          {rule_file}",
        f"filler checks  {deck_file}",
        f"die            {die.to_dtype(dbu)} ({die_source})",
        f"density area   {area_box.to_dtype(dbu)}, {die_area:.2f} um2",
        f"keep-out       {counts['kept out']} instances; filled under {counts['filled under']} instances of "
        f"{len(exempt)} cells without a base layer",
        "",
        f"{'rule':16}{'um':>8}  source",
    ]
    for name in DECK_RULES + ("AFil.c", "AFil.c1", "AFil.d", "AFil.e", "AFil.i", "GFil.d", "GFil.e", "GFil.f"):
        lines.append(f"{name:16}{value[name]:8.2f}  {'deck' if name in DECK_RULES else 'rule file'}")
    lines += [f"differs         {text}" for text in disagree]
    lines += [
        "",
        "pattern        Activ tiles of {a1:g} to {a:g} um, {b:g} um apart, as large as each free rectangle allows; "
        "GatPoly bars {bar:g} um wide across every other tile of at least {tile:g} um, end caps {cap:g} um".format(
            a1=value["AFil.a1"], a=value["AFil.a"], b=value["AFil.b"], bar=value["GFil_size_y"],
            tile=value["AFil_size_y"], cap=value["GFil.j"]),
        "",
        f"{'pass':16}{'Activ':>8}{'across':>9}{'Activ um2':>12}{'GatPoly':>9}",
    ]
    for number, count, across, area, kept in passes:
        lines.append(f"{number:<16d}{count:8d}{across:9d}{area:12.1f}{kept:9d}")
    lines += ["", f"{'tile side':16}{'tiles':>8}"]
    for label in sorted(sizes, key=lambda text: float(text.split()[0])):
        lines.append(f"{label:16}{sizes[label]:8d}")
    lines += [
        "",
        f"{'layer':16}{'tiles':>8}{'tile um2':>12}{'free um2':>12}{'of free %':>11}{'margin um':>11}",
    ]
    for filler in SPACINGS:
        free_area = free[filler].area() * area_scale
        lines.append(f"{filler:16}{len(placed[filler]):8d}{tile_area[filler]:12.1f}{free_area:12.1f}"
                     f"{100.0 * tile_area[filler] / free_area if free_area else 0.0:11.2f}{margins[filler]:11.2f}")
    lines += ["", f"{'density %':16}{'before':>8}{'after':>8}{'minimum':>9}{'rule':>8}{'over it um2':>13}"]
    for level in DENSITY_LAYERS:
        rule = DENSITY_RULES[level]
        over = (after[level] - 100.0 * value[rule]) / 100.0 * die_area
        lines.append(f"{level:16}{before[level]:8.2f}{after[level]:8.2f}{100.0 * value[rule]:9.2f}{rule:>8}"
                     f"{over:13.1f}")
    lines += ["", f"run time {time.time() - start:.1f} s"]
    Path(args.report).write_text("\n".join(lines) + "\n")
    say(f"wrote {target}: {len(payload)} bytes of fill inserted at byte {insert_at}")
    say(f"{len(placed['Activ.filler'])} Activ tiles ({tile_area['Activ.filler']:.1f} um2), "
        f"{len(placed['GatPoly.filler'])} GatPoly bars ({tile_area['GatPoly.filler']:.1f} um2)")
    say(f"density after: Activ {after['Activ']:.2f}% (AFil.g {100.0 * value['AFil.g']:.2f}%), "
        f"GatPoly {after['GatPoly']:.2f}% (GFil.g {100.0 * value['GFil.g']:.2f}%)")
    say(f"report {args.report}; done in {time.time() - start:.1f} s")


def main():
    args = parse_args()
    try:
        run(args)
    except (FillError, OSError, RuntimeError) as error:
        print(f"base_fill: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
