"""Activ and GatPoly fill"""

import argparse
import fnmatch
import json
import os
import struct
import sys
import time
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

RULE_FILES = ("libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json",
              "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json")
LAYER_FILE = "libs.tech/klayout/tech/sg13g2.lyp"

# Spacing rule of each filler to the layers that a placed cell or the top cell can hold
SPACINGS = {
    "Activ.filler": {
        "Activ.drawing": "AFil_c1",
        "GatPoly.drawing": "AFil_c",
        "Cont.drawing": "AFil_c",
        "NWell.drawing": "AFil_d",
        "nBuLay.drawing": "AFil_d",
        "TRANS.drawing": "AFil_e",
        "PWell.block": "AFil_i",
        "Activ.filler": "AFil_b",
        "Activ.nofill": None,
    },
    "GatPoly.filler": {
        "Activ.drawing": "GFil_d",
        "GatPoly.drawing": "GFil_d",
        "Cont.drawing": "GFil_d",
        "pSD.drawing": "GFil_d",
        "nSD.block": "GFil_d",
        "SalBlock.drawing": "GFil_d",
        "NWell.drawing": "GFil_e",
        "nBuLay.drawing": "GFil_e",
        "TRANS.drawing": "GFil_f",
        "GatPoly.filler": "GFil_c",
        "GatPoly.nofill": None,
    },
}
FILLER_SPACE = {"Activ.filler": "AFil_b", "GatPoly.filler": "GFil_c"}
DENSITY_LAYERS = {"Activ": ("Activ.drawing", "Activ.filler", "Activ.mask"),
                  "GatPoly": ("GatPoly.drawing", "GatPoly.filler")}
BOUNDARY_LAYERS = ("prBoundary.drawing", "prBoundary.boundary")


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
                        help="keep fill off the instances of these cells only (default: every instance); "
                             "instances of cells that hold a base layer or a prBoundary are kept out always")
    parser.add_argument("--report", required=True, help="text report")
    parser.add_argument("--kit", help="kit folder (default: $PDK_ROOT/ihp-sg13g2)")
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


def read_rules(kit):
    # Take the rule file that the kit's DRC runner takes, the technology's own ahead of the deck's default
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


def rule(rules, name):
    if name not in rules:
        raise FillError(f"rule {name} is missing from the kit's rule file")
    value = rules[name]
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise FillError(f"rule {name} cannot be read from the kit's rule file (value {value!r})")
    return float(value)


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


def pattern(rules, dbu):
    """Tile sizes and steps in database units, checked against the kit's own fill rules"""
    value = {name: rule(rules, name) for name in (
        "grid", "AFil_a", "AFil_a1", "AFil_b", "AFil_size_x", "AFil_size_y", "AFil_space", "AFil_offset",
        "GFil_a", "GFil_b", "GFil_c", "GFil_size_x", "GFil_size_y", "GFil_space", "GFil_offset",
        "GFil_space_GFil")}
    for name, number in value.items():
        if name != "grid" and abs(number / value["grid"] - round(number / value["grid"])) > 1e-6:
            raise FillError(f"rule {name} = {number} um is off the kit's grid of {value['grid']} um")
    size = {name: to_dbu(number, dbu, name) for name, number in value.items()}

    # Check the tiles against width and space, and that a GatPoly bar crosses its Activ tile
    problems = []
    for axis in ("x", "y"):
        if not value["AFil_a1"] <= value[f"AFil_size_{axis}"] <= value["AFil_a"]:
            problems.append(f"AFil_size_{axis} outside AFil.a1 to AFil.a")
    if not value["GFil_b"] <= min(value["GFil_size_x"], value["GFil_size_y"]) <= value["GFil_a"]:
        problems.append("GatPoly bar outside GFil.b to GFil.a")
    if value["AFil_space"] < value["AFil_b"]:
        problems.append("AFil_space below AFil.b")
    if min(value["GFil_space"], value["GFil_space_GFil"] - value["GFil_size_x"]) < value["GFil_c"]:
        problems.append("GatPoly bar spacing below GFil.c")
    activ_step_y = size["AFil_size_y"] + size["AFil_space"]
    activ_step_x = size["AFil_size_x"] + size["AFil_space"]
    overhang = (size["GFil_size_x"] - size["AFil_size_x"]) // 2
    if size["GFil_size_y"] + size["GFil_space"] != activ_step_y:
        problems.append("GatPoly row step differs from the Activ row step")
    if size["GFil_space_GFil"] % activ_step_x or size["GFil_offset"] != size["AFil_offset"]:
        problems.append("GatPoly column step or offset does not land on the Activ tiles")
    if overhang <= 0 or size["GFil_size_y"] >= size["AFil_size_y"] or (size["GFil_size_x"] - size["AFil_size_x"]) % 2:
        problems.append("GatPoly bar does not cross an Activ tile")
    if overhang >= size["AFil_space"]:
        problems.append("GatPoly bar reaches the next Activ tile")
    if problems:
        raise FillError("the kit's fill values give no usable pattern: " + "; ".join(problems))
    return value, size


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


def keep_out(layout, top, table, rules, globs):
    """Blocked region of each filler: grown instance outlines and the top cell's own shapes"""
    device = {name for names in SPACINGS.values() for name in names if not name.endswith(".filler")}
    device.update(BOUNDARY_LAYERS)
    blocked = {filler: db.Region() for filler in SPACINGS}
    counts = {"kept out": 0, "filled under": 0}
    exempt = set()
    margins = {}

    # Grow each instance by the largest spacing between the filler and what its cell holds
    for instance in top.each_inst():
        cell = instance.cell
        if cell.cell_index() not in margins:
            held = cell_layers(layout, cell, table) & device
            wanted = not globs or any(fnmatch.fnmatchcase(cell.name, glob) for glob in globs)
            if held or wanted:
                margins[cell.cell_index()] = {
                    filler: max([rule(rules, FILLER_SPACE[filler]) / 2]
                                + [rule(rules, key) for name, key in spacing.items() if key and name in held])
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
            grow = round(rule(rules, key) / layout.dbu) if key else 0
            blocked[filler].insert(db.Region(top.shapes(index)).sized(grow))
    for region in blocked.values():
        region.merge()
    used = {filler: max([0.0] + [margin[filler] for margin in margins.values() if margin]) for filler in SPACINGS}
    return blocked, counts, sorted(exempt), used


def free_spans(free, die, size, grid, phase):
    """Stretches of each tile row that a whole Activ tile height can use, by row"""
    step_y = size["AFil_size_y"] + size["AFil_space"]
    height = size["AFil_size_y"]
    rows = range(-(-(die.bottom - phase) // step_y), (die.top - height - phase) // step_y + 1)
    bands = db.Region([db.Box(die.left, row * step_y + phase, die.right, row * step_y + phase + height)
                       for row in rows])
    taken = {row: [] for row in rows}
    for polygon in (bands - free).each():
        box = polygon.bbox()
        taken[(box.bottom - phase) // step_y].append((box.left, box.right))
    spans = {}
    for row in rows:
        left, found = die.left, []
        for start, stop in sorted(taken[row]) + [(die.right, die.right)]:
            if start > left:
                found.append((-(-left // grid) * grid, start // grid * grid))
            left = max(left, stop)
        spans[row] = [(start, stop) for start, stop in found if stop - start >= size["AFil_size_x"]]
    return spans


def place(die, blocked, size):
    """Activ tiles row by row in the free stretches, and a GatPoly bar across every other tile"""
    free = {}
    for filler, region in blocked.items():
        inset = round(size[FILLER_SPACE[filler]] / 2)
        free[filler] = db.Region(die.enlarged(-inset, -inset)) - region
    grid = size["grid"]
    step_x = size["AFil_size_x"] + size["AFil_space"]
    step_y = size["AFil_size_y"] + size["AFil_space"]
    bar_every = size["GFil_space_GFil"] // step_x
    overhang = (size["GFil_size_x"] - size["AFil_size_x"]) // 2
    rise = (size["AFil_size_y"] - size["GFil_size_y"]) // 2
    offset = size["AFil_offset"]
    phases = [0, offset, offset // 2 // grid * grid, (offset + offset // 2) // grid * grid]
    tiles, bars = db.Region(), db.Region()
    tiles.merged_semantics = False
    bars.merged_semantics = False
    open_activ, open_gatpoly = free["Activ.filler"].dup(), free["GatPoly.filler"].dup()
    passes = []

    # Fill the rows at the grid's own height first, then at shifted heights in what is left
    for phase in sorted(set(phases), key=phases.index):
        new_tiles, new_bars, on_grid = [], [], 0
        for row, spans in free_spans(open_activ, die, size, grid, phase).items():
            shift = offset if row % 2 else 0
            y = row * step_y + phase
            for start, stop in spans:
                count = (stop - start + size["AFil_space"]) // step_x
                first = -(-(start - shift) // step_x)
                last = (stop - size["AFil_size_x"] - shift) // step_x

                # Take the kit's staggered grid where it holds as many tiles as the stretch, else centre them
                if last - first + 1 == count:
                    columns = [(column, column * step_x + shift) for column in range(first, last + 1)]
                    on_grid += count
                else:
                    slack = stop - start - (count * step_x - size["AFil_space"])
                    left = start + slack // 2 // grid * grid
                    columns = [(index + row, left + index * step_x) for index in range(count)]
                for column, x in columns:
                    new_tiles.append(db.Box(x, y, x + size["AFil_size_x"], y + size["AFil_size_y"]))
                    if column % bar_every == 0:
                        new_bars.append(db.Box(x - overhang, y + rise, x + size["AFil_size_x"] + overhang,
                                               y + rise + size["GFil_size_y"]))

        # Keep the bars that lie wholly in what is left of their free region
        added = db.Region(new_tiles)
        added.merged_semantics = False
        if added.inside(open_activ).count() != len(new_tiles):
            raise FillError("an Activ tile left its free region")
        candidates = db.Region(new_bars)
        candidates.merged_semantics = False
        kept = candidates.inside(open_gatpoly)
        tiles += added
        bars += kept
        open_activ -= added.sized(size["AFil_space"])
        open_gatpoly -= kept.sized(size["GFil_c"])
        passes.append((phase, len(new_tiles), on_grid, kept.count()))
        say(f"rows at {phase * 1e-3:.3f} um: {len(new_tiles)} Activ tiles ({on_grid} on the kit's grid), "
            f"{kept.count()} of {len(new_bars)} GatPoly bars")

    # Drop a bar that reaches any tile but its own
    crossing = bars.overlapping(tiles, 1, 1)
    if crossing.count() != bars.count():
        say(f"{bars.count() - crossing.count()} GatPoly bars dropped that reach a second Activ tile")
    placed = {"Activ.filler": sorted((box.left, box.bottom, box.right, box.top)
                                     for box in (polygon.bbox() for polygon in tiles.each())),
              "GatPoly.filler": sorted((box.left, box.bottom, box.right, box.top)
                                       for box in (polygon.bbox() for polygon in crossing.each()))}
    return placed, free, passes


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
    rule_file, rules = read_rules(kit)
    table = read_layer_table(kit)
    for spacing in SPACINGS.values():
        for name, key in spacing.items():
            layer_of(table, name)
            if key:
                rule(rules, key)
    for names in DENSITY_LAYERS.values():
        for name in names:
            layer_of(table, name)
    say(f"rules from {rule_file}")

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
    value, size = pattern(rules, dbu)
    say(f"read {source} in {time.time() - start:.1f} s: {layout.cells()} cells, top {top.name}, "
        f"{top.child_instances()} instances")

    # Measure before the fill
    die_source, die = die_box(layout, top, table)
    area_box = top.bbox()
    before = density(layout, top, table, area_box)
    say(f"density before: Activ {before['Activ']:.2f}%, GatPoly {before['GatPoly']:.2f}%")

    # Find the free area
    blocked, counts, exempt, margins = keep_out(layout, top, table, rules, args.keep_out)
    say(f"die from {die_source}: {die.to_dtype(dbu)}; {counts['kept out']} instances kept out, "
        f"{counts['filled under']} filled under")
    placed, free, passes = place(die, blocked, size)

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
    partial.replace(target)
    say(f"wrote {target}: {len(payload)} bytes of fill inserted at byte {insert_at}")
    say(f"density after: Activ {after['Activ']:.2f}%, GatPoly {after['GatPoly']:.2f}%")

    # Report
    area_scale = dbu * dbu
    tile_area = {filler: sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes) * area_scale
                 for filler, boxes in placed.items()}
    lines = [
        "Base-layer fill report, generated by scripts/base_fill.py",
        "",
        f"input          {source}",
        f"output         {args.out}",
        f"top cell       {top.name}",
        f"rules          {rule_file}",
        f"die            {die.to_dtype(dbu)} ({die_source})",
        f"density area   {area_box.to_dtype(dbu)}, {area_box.area() * area_scale:.2f} um2",
        f"keep-out       {counts['kept out']} instances"
        + (f"; filled under {counts['filled under']} instances of {', '.join(exempt)}" if exempt else ""),
        "",
        "pattern (um)   Activ tile {AFil_size_x} x {AFil_size_y}, space {AFil_space}, row offset {AFil_offset}; "
        "GatPoly bar {GFil_size_x} x {GFil_size_y}, row space {GFil_space}, column step {GFil_space_GFil}, "
        "row offset {GFil_offset}".format(**value),
        "",
        f"{'rows at um':16}{'Activ':>8}{'on grid':>9}{'GatPoly':>9}",
    ]
    for phase, tiles, on_grid, bars in passes:
        lines.append(f"{phase * dbu:<16.3f}{tiles:8d}{on_grid:9d}{bars:9d}")
    lines += [
        "",
        f"{'layer':16}{'tiles':>8}{'tile um2':>12}{'free um2':>12}{'of free %':>11}{'margin um':>11}",
    ]
    for filler in SPACINGS:
        free_area = free[filler].area() * area_scale
        lines.append(f"{filler:16}{len(placed[filler]):8d}{tile_area[filler]:12.1f}{free_area:12.1f}"
                     f"{100.0 * tile_area[filler] / free_area if free_area else 0.0:11.2f}{margins[filler]:11.2f}")
    lines += ["", f"{'density %':16}{'before':>8}{'after':>8}"]
    for level in DENSITY_LAYERS:
        lines.append(f"{level:16}{before[level]:8.2f}{after[level]:8.2f}")
    lines += ["", f"run time {time.time() - start:.1f} s"]
    Path(args.report).write_text("\n".join(lines) + "\n")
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
