"""Layer density map"""

import argparse
import fnmatch
import json
import math
import os
import re
import sys
import time
from pathlib import Path
from xml.etree import ElementTree

import klayout.db as db

DECK_FILE = "libs.tech/klayout/tech/drc/rule_decks/density.drc"
LAYER_DECK = "libs.tech/klayout/tech/drc/rule_decks/layers_def.drc"
LAYER_FILE = "libs.tech/klayout/tech/sg13g2.lyp"
OUTLINE_LAYER = "prBoundary.boundary"
RULE_FILES = ("libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json",
              "libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json")
FILLER_DECK = "libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"

# Density rules of the kit's deck, by the name as the deck writes it: the names it expands to, the layer of each,
# the limit's key in the rule file, min or max, and the window's key for the windowed rules. The deck is read to
# confirm each entry, and a density rule of the deck that is not listed here stops the map.
RULES = [
    ("AFil.g", [("AFil.g", "activ")], "AFil_g", "min", None),
    ("AFil.g1", [("AFil.g1", "activ")], "AFil_g1", "max", None),
    ("AFil.g2", [("AFil.g2", "activ")], "AFil_g2", "min", "AFil_g_w"),
    ("AFil.g3", [("AFil.g3", "activ")], "AFil_g3", "max", "AFil_g_w"),
    ("GFil.g", [("GFil.g", "poly")], "GFil_g", "min", None),
    ("M1.j", [("M1.j", "metal1")], "M1_j", "min", None),
    ("M1.k", [("M1.k", "metal1")], "M1_k", "max", None),
    ("M#{met_no}.j", [(f"M{n}.j", f"metal{n}") for n in range(2, 6)], "Mn_j", "min", None),
    ("M#{met_no}.k", [(f"M{n}.k", f"metal{n}") for n in range(2, 6)], "Mn_k", "max", None),
    ("M#{metalfiller_no}Fil.h", [(f"M{n}Fil.h", f"metal{n}") for n in range(1, 6)], "MFil_h", "min", "MFil_h_w"),
    ("M#{metalfiller_no}Fil.k", [(f"M{n}Fil.k", f"metal{n}") for n in range(1, 6)], "MFil_k", "max", "MFil_h_w"),
    ("TM1.c", [("TM1.c", "topmetal1")], "TM1_c", "min", None),
    ("TM1.d", [("TM1.d", "topmetal1")], "TM1_d", "max", None),
    ("TM2.c", [("TM2.c", "topmetal2")], "TM2_c", "min", None),
    ("TM2.d", [("TM2.d", "topmetal2")], "TM2_d", "max", None),
    ("LBE.i", [("LBE.i", "lbe_drw")], "LBE_i", "max", None),
]
LAYER_NAMES = {"activ": "Activ", "poly": "GatPoly", "metal1": "Metal1", "metal2": "Metal2", "metal3": "Metal3",
               "metal4": "Metal4", "metal5": "Metal5", "topmetal1": "TopMetal1", "topmetal2": "TopMetal2",
               "lbe_drw": "LBE"}

# Activ filler spacings of the main deck (5.6), with the layers each keeps away from
FILLER_SPACINGS = {"AFil_c1": ("activ_drw",), "AFil_c": ("gatpoly_drw", "cont_drw"), "AFil_e": ("trans_drw",)}
FILLER_RINGS = {"AFil_d": ("nwell_drw", "nbulay_drw"), "AFil_i": ("pwell_block",)}


class MapError(Exception):
    pass


def say(text):
    print(f"density_map: {text}", flush=True)


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="filled GDS")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--def", dest="def_file", help="the level's DEF, for the table by region")
    parser.add_argument("--out", required=True, help="text report")
    parser.add_argument("--kit", help="kit folder (default: $PDK_ROOT/ihp-sg13g2)")
    parser.add_argument("--deck", help="density deck (default: the kit's)")
    parser.add_argument("--sram", default="RM_IHPSG13_*", help="cell name pattern of the SRAMs")
    parser.add_argument("--filler", default="sg13g2_fill_*", help="cell name pattern of the filler cells")
    return parser.parse_args()


def kit_folder(option):
    folder = Path(option) if option else Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2"
    if not (option or os.environ.get("PDK_ROOT")):
        raise MapError("no kit folder: set PDK_ROOT or give --kit")
    if not folder.is_dir():
        raise MapError(f"kit folder {folder} not found")
    return folder


def read_rule_values(kit):
    # The deck takes the default values and lets the technology's own replace them
    values = {}
    for name in RULE_FILES:
        path = kit / name
        if not path.is_file():
            raise MapError(f"rule file {path} not found")
        try:
            values.update(json.loads(path.read_text())["drc_rules"])
        except (ValueError, KeyError) as error:
            raise MapError(f"cannot read the rules of {path}: {error}") from None
    return values


def number(values, key):
    value = values.get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise MapError(f"rule {key} is missing from the kit's rule files or not a number ({value!r})")
    return float(value)


def read_deck(kit, option):
    """Layers, windows and rules of the kit's density deck"""
    path = Path(option) if option else kit / DECK_FILE
    if not path.is_file():
        raise MapError(f"density deck {path} not found")
    text = path.read_text()

    # Read the input layers and what the rules measure
    inputs = {name: (int(layer), int(datatype))
              for name, layer, datatype in re.findall(r"^(\w+) = get_polygons\((\d+), (\d+)\)", text, re.M)}
    derived = {}
    for name, first, steps in re.findall(r"^(\w+) = (\w+)((?:\.(?:join|not)\(\w+\))+)$", text, re.M):
        derived[name] = [("join", first)] + re.findall(r"\.(join|not)\((\w+)\)", steps)
    for name, parts in derived.items():
        for _, part in parts:
            if part not in inputs:
                raise MapError(f"the density deck builds {name} from {part}, which it does not read")

    # Check every density rule of the deck against the list, and the limit key of each
    found = re.findall(r"output_(global_density_violation|local_density_violations)\(\s*report_channel,\s*logger,"
                       r"\s*(['\"])(.*?)\2", text)
    names = {name for _, _, name in found}
    listed = {template for template, *_ in RULES}
    if names != listed:
        raise MapError(f"the density deck's rules differ from the map's: deck only {sorted(names - listed)}, "
                       f"map only {sorted(listed - names)}")
    for template, expansions, key, mode, window in RULES:
        if f"drc_rules['{key}']" not in text:
            raise MapError(f"the density deck does not read {key} for {template}")
        for _, layer in expansions:
            if layer not in derived and layer not in inputs:
                raise MapError(f"the density deck has no layer {layer} for {template}")
        kinds = [kind for kind, _, name in found if name == template]
        if kinds != ["local_density_violations" if window else "global_density_violation"]:
            raise MapError(f"the density deck checks {template} as {kinds}, not as the map expects")

    # Read each window's size key and step, as size_var = key_var.um and step_var = factor * size_var
    windows = {}
    for key in sorted({rule[4] for rule in RULES if rule[4]}):
        variable = re.search(rf"^(\w+) = drc_rules\['{key}'\]\.to_f", text, re.M)
        size = variable and re.search(rf"^(\w+) = {variable.group(1)}\.um$", text, re.M)
        step = size and re.search(rf"^\w+ = ([\d.]+) \* {size.group(1)}$", text, re.M)
        if not step:
            raise MapError(f"cannot read the window size and step of {key} from the density deck")
        windows[key] = float(step.group(1))
    if "prboundary_drw" not in inputs or "edgeseal_bound" not in inputs:
        raise MapError("the density deck reads no prBoundary or EdgeSeal boundary")
    return path, inputs, derived, windows


def flat_region(layout, top, spec):
    index = layout.find_layer(*spec)
    region = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    return region


def measure_layer(layout, top, inputs, derived, name):
    if name in inputs:
        return flat_region(layout, top, inputs[name]).merged()
    region = db.Region()
    for operation, part in derived[name]:
        piece = flat_region(layout, top, inputs[part])
        region = region + piece if operation == "join" else region - piece
    return region.merged()


def chip_area(layout, top, inputs):
    # Chip outline as the deck takes it: prBoundary, else EdgeSeal's boundary, else the layout's extent
    for name, label in (("prboundary_drw", "prBoundary"), ("edgeseal_bound", "EdgeSeal boundary")):
        index = layout.find_layer(*inputs[name])
        if index is not None and not top.shapes(index).is_empty():
            region = db.Region(top.shapes(index))
            return region, label
    return db.Region(top.bbox()), "layout extent"


def deck_windows(box, size, step):
    """Windows as the deck's with_density_backup places them: each [origin, origin + size] on a grid of the step,
    with strips along the top and right edges where the grid falls short"""
    def grid(origin_x, origin_y, count_x, count_y):
        left = origin_x - (size - step) // 2
        bottom = origin_y - (size - step) // 2
        return [db.Box(left + i * step, bottom + j * step, left + i * step + size, bottom + j * step + size)
                for i in range(count_x) for j in range(count_y)]

    width, height = box.width(), box.height()
    origin_x = box.left + ((size - step) // 2 if width >= size else 0)
    origin_y = box.bottom + ((size - step) // 2 if height >= size else 0)
    count_x = max(1 + math.floor((width - size) / step), 1)
    count_y = max(1 + math.floor((height - size) / step), 1)
    windows = grid(origin_x, origin_y, count_x, count_y)
    top_row = height > size + (count_y - 1) * step
    right_column = width > size + (count_x - 1) * step
    top_y = origin_y + max(height - size, 0)
    right_x = origin_x + max(width - size, 0)
    if top_row:
        windows += grid(origin_x, top_y, max(2, count_x), 1)
    if right_column:
        windows += grid(right_x, origin_y, 1, max(2, count_y))
    if (top_row and width > size) or (right_column and height > size):
        windows += grid(right_x, top_y, 1, 2)
    return list(dict.fromkeys(windows))


def window_figures(layers, chip, chip_box, size, step):
    """Coverage of each window within the chip, and whether the deck can report it (window inside the chip)"""
    result = {}
    for window in deck_windows(chip_box, size, step):
        inside = chip & db.Region(window)
        area = inside.area()
        if area == 0:
            continue
        result[window] = (area, chip_box.contains(window.p1) and chip_box.contains(window.p2),
                          {name: (region & inside).area() / area for name, region in layers.items()})
    if not result:
        raise MapError("no density window overlaps the chip")
    return result


def rule_table(layout, top, inputs, derived, windows, values, dbu):
    chip, chip_source = chip_area(layout, top, inputs)
    chip_box = chip.bbox()
    total = chip.area()
    needed = sorted({layer for _, expansions, *_ in RULES for _, layer in expansions})
    layers = {}
    for name in needed:
        start = time.time()
        layers[name] = measure_layer(layout, top, inputs, derived, name)
        say(f"{LAYER_NAMES[name]}: {100.0 * layers[name].area() / total:.2f}% of the chip "
            f"({time.time() - start:.1f} s)")
    window_sets = {}
    for key, factor in windows.items():
        size = round(number(values, key) / dbu)
        start = time.time()
        measured = {layer for _, expansions, _, _, window_key in RULES if window_key == key
                    for _, layer in expansions}
        window_sets[key] = (size, window_figures({name: layers[name] for name in measured}, chip, chip_box, size,
                                                 round(factor * size)))
        checked = sum(1 for _, (_, deck, _) in window_sets[key][1].items() if deck)
        say(f"windows of {key} ({size * dbu:g} um, step {factor:g} of it): {len(window_sets[key][1])} on the chip, "
            f"{checked} inside it ({time.time() - start:.1f} s)")

    lines = [f"chip           {chip_box.to_dtype(dbu)} ({chip_source}), {total * dbu * dbu:.2f} um2", "",
             f"{'rule':12}{'layer':11}{'limit %':>9}  {'kind':11}{'figure %':>9}  {'':8}window"]
    for template, expansions, key, mode, window_key in RULES:
        limit = 100.0 * number(values, key)
        for rule, layer in expansions:
            if window_key is None:
                figure = 100.0 * layers[layer].area() / total
                where = "whole chip" + ("" if layers[layer].count() else ", no shapes on the layer")
                kind = "global"
            else:
                size, figures = window_sets[window_key]
                checked = {window: entry for window, entry in figures.items() if entry[1]}
                pool = checked or figures
                pick = min if mode == "min" else max
                window = pick(pool, key=lambda box: pool[box][2][layer])
                figure = 100.0 * pool[window][2][layer]
                where = f"{window.to_dtype(dbu)}" + ("" if checked else ", over the chip's edge: the deck reports "
                                                     "no window here")
                kind = f"worst {mode}"
            margin = figure - limit if mode == "min" else limit - figure
            state = "meets" if margin >= 0 else "misses"
            lines.append(f"{rule:12}{LAYER_NAMES[layer]:11}{limit:9.2f}  {kind:11}{figure:9.2f}  {state:8}{where}")
    lines.append("")
    for key, (size, figures) in window_sets.items():
        lines.append(f"windows of {key}: {len(figures)} of {size * dbu:g} um on the chip, "
                     f"{sum(1 for entry in figures.values() if entry[1])} of them inside it")
    return lines, layers, chip, total


def read_def(path):
    """Die and placed components of a DEF"""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and section):
        raise MapError(f"{path} has no UNITS, DIEAREA or COMPONENTS section")
    components = re.findall(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                            section.group(2), re.M)
    if len(components) != int(section.group(1)):
        raise MapError(f"{path}: {len(components)} placed components read of {section.group(1)}")
    return int(units.group(1)), db.Box(*map(int, die.groups())), components


def outlines(layout, top, boundary):
    """Placed outline of each instance whose cell holds a prBoundary, keyed by cell name and lower-left corner"""
    found = {}
    for instance in top.each_inst():
        cell = instance.cell
        index = layout.find_layer(*boundary)
        box = cell.bbox_per_layer(index) if index is not None else db.Box()
        if box.empty():
            continue
        placed = box.transformed(instance.cplx_trans)
        found[(cell.name, placed.left, placed.bottom)] = (placed, cell)
    return found


def region_table(args, layout, top, chip, whole_activ, kit_values, dbu):
    units, die, components = read_def(args.def_file)
    if units * dbu != 1:
        raise MapError(f"the DEF's {units} units per um differ from the GDS's {dbu} um")
    if die != chip.bbox():
        raise MapError(f"the DEF's die {die.to_dtype(dbu)} differs from the chip {chip.bbox().to_dtype(dbu)}")
    placed = outlines(layout, top, outline_layer(args))
    kinds = {}
    for name, macro, x, y, _ in components:
        key = (macro, int(x), int(y))
        if key not in placed:
            raise MapError(f"component {name} ({macro} at {x} {y}) has no instance with that outline in the GDS")
        box, cell = placed[key]
        if fnmatch.fnmatchcase(macro, args.filler):
            kind = f"filler cells {macro}"
        elif fnmatch.fnmatchcase(macro, args.sram):
            kind = "SRAMs"
        elif cell.child_instances():
            kind = f"partition {name}"
        else:
            kind = "logic cells"
        kinds.setdefault(kind, []).append(box)
    partitions = sorted((boxes[0] for kind, boxes in kinds.items() if kind.startswith("partition")),
                        key=lambda box: box.left)
    if not partitions:
        raise MapError("no partition among the DEF's components")

    # The channels are the gaps between neighbouring partitions along a row of them
    channels = db.Region()
    for left, right in zip(partitions, partitions[1:]):
        bottom, top_y = max(left.bottom, right.bottom), min(left.top, right.top)
        if right.left > left.right and top_y > bottom:
            channels.insert(db.Box(left.right, bottom, right.left, top_y))
    say(f"{len(components)} components, {len(partitions)} partitions, channels {channels.area() * dbu * dbu:.0f} um2")

    # Activ, Activ fill and the area where the main deck's spacings allow an Activ filler of the smallest width
    names = ["activ_drw", "activ_mask", "activ_filler", "activ_nofill"]
    names += [name for layers in list(FILLER_SPACINGS.values()) + list(FILLER_RINGS.values()) for name in layers]
    specs = kit_layers(args, names)
    smallest = round(float(read_filler_check(args, "AFil.a1")) / dbu)
    space = round(float(read_filler_check(args, "AFil.b")) / dbu)
    largest = round(float(read_filler_check(args, "AFil.a")) / dbu)
    densest = (largest / (largest + space)) ** 2
    reach = max(round(number(kit_values, key) / dbu) for key in list(FILLER_SPACINGS) + list(FILLER_RINGS))

    def measure(domain, box=None, skip=None, edges=()):
        shapes = {}
        for name, spec in specs.items():
            index = layout.find_layer(*spec)
            if index is None:
                shapes[name] = db.Region()
                continue
            iterator = (top.begin_shapes_rec_overlapping(index, box.enlarged(reach, reach)) if box
                        else top.begin_shapes_rec(index))
            if skip:
                iterator.unselect_cells(skip)
            shapes[name] = db.Region(iterator)
            for edge in edges:
                shapes[name] += db.Region(top.begin_shapes_rec_overlapping(index, edge))
            shapes[name].merge()
        activ = (shapes["activ_drw"] + shapes["activ_mask"] + shapes["activ_filler"]).merged()
        blocked = shapes["activ_nofill"] + shapes["activ_filler"].sized(space)
        for key, layers in FILLER_SPACINGS.items():
            for name in layers:
                blocked += shapes[name].sized(round(number(kit_values, key) / dbu))
        for key, layers in FILLER_RINGS.items():
            grow = round(number(kit_values, key) / dbu)
            for name in layers:
                blocked += shapes[name].sized(grow) - shapes[name].sized(-grow)
        fillable = (domain - blocked).sized(-(smallest // 2)).sized(smallest // 2)
        return activ & domain, shapes["activ_filler"] & domain, fillable

    # Split the die: partitions, SRAMs and cells by kind, and the area free of cells, inside and outside the channels
    cells = db.Region()
    order = sorted(kinds, key=lambda kind: (not kind.startswith("partition"), kind != "SRAMs", kind))
    table = []
    for kind in order:
        region = db.Region(kinds[kind])
        cells += region
        if kind.startswith("partition") or kind == "SRAMs":
            table.append((kind, region))
        else:
            table.append((kind, region - channels))
            table.append((f"{kind}, channels", region & channels))
    free = chip - cells
    table.append(("free of cells", free - channels))
    table.append(("free of cells, channels", free & channels))

    # Measure each partition from the shapes in and round its outline, and the rest of the die without the
    # partitions' cells but with their shapes along the outlines
    partition_cells = sorted({placed_cell.name for (name, *_), (box, placed_cell) in placed.items()
                              if any(box in kinds[kind] for kind in kinds if kind.startswith("partition"))})
    blocks = db.Region(partitions)
    measured = {}
    for kind in order:
        if kind.startswith("partition"):
            start = time.time()
            box = kinds[kind][0]
            measured[kind] = measure(db.Region(box) & chip, box=box)
            say(f"{kind} measured in {time.time() - start:.1f} s")
    start = time.time()
    edges = [strip for box in partitions for strip in (
        db.Box(box.left, box.bottom, box.left + reach, box.top),
        db.Box(box.right - reach, box.bottom, box.right, box.top),
        db.Box(box.left, box.bottom, box.right, box.bottom + reach),
        db.Box(box.left, box.top - reach, box.right, box.top))]
    rest = measure(chip - blocks, skip=" ".join(partition_cells), edges=edges)
    say(f"the die outside the partitions measured in {time.time() - start:.1f} s")

    scale = dbu * dbu
    goal = number(kit_values, "AFil_g")
    lines = [f"{'region':34}{'area um2':>12}{'die %':>7}{'Activ um2':>12}{'fill um2':>11}{'Activ %':>9}"
             f"{'vs AFil.g':>12}{'fillable':>11}{'densest':>10}"]
    sums = [0.0] * 6
    for kind, region in table:
        area = region.area() * scale
        if area == 0:
            continue
        activ, fill, fillable = measured.get(kind, rest)
        activ_area = (activ & region).area() * scale
        fill_area = (fill & region).area() * scale
        open_area = (fillable & region).area() * scale
        balance = activ_area - goal * area
        row = [area, activ_area, fill_area, balance, open_area, open_area * densest]
        sums = [total + value for total, value in zip(sums, row)]
        lines.append(f"{kind:34}{area:12.0f}{100.0 * area / (chip.area() * scale):7.2f}{activ_area:12.0f}"
                     f"{fill_area:11.0f}{100.0 * activ_area / area:9.2f}{balance:12.0f}{open_area:11.0f}"
                     f"{open_area * densest:10.0f}")
    die_area = chip.area() * scale
    lines.append(f"{'die':34}{sums[0]:12.0f}{100.0 * sums[0] / die_area:7.2f}{sums[1]:12.0f}{sums[2]:11.0f}"
                 f"{100.0 * sums[1] / sums[0]:9.2f}{sums[3]:12.0f}{sums[4]:11.0f}{sums[5]:10.0f}")

    # The rows must add up to the die and to the Activ measured over it
    whole = whole_activ.area() * scale
    if abs(sums[0] - die_area) > 1.0 or abs(sums[1] - whole) > 1.0:
        raise MapError(f"the regions add up to {sums[0]:.1f} um2 and {sums[1]:.1f} um2 of Activ, the die holds "
                       f"{die_area:.1f} um2 and {whole:.1f} um2")
    lack = goal * die_area - whole
    lines += ["", f"Activ over the die {whole:.0f} um2, {100.0 * whole / die_area:.2f}%; "
              + (f"{lack:.0f} um2 short of AFil.g ({100.0 * goal:.2f}%)" if lack > 0
                 else f"{-lack:.0f} um2 above AFil.g ({100.0 * goal:.2f}%)"),
              f"fillable: area where the main deck's Activ filler spacings (AFil.c, AFil.c1, AFil.d, AFil.e, AFil.i) "
              f"leave room for a tile of AFil.a1; densest: that area at {densest * 100.0:.1f}%, tiles of AFil.a "
              f"at AFil.b"]
    return lines


def kit_layers(args, names):
    """Layer and datatype of the main deck's layer names"""
    path = kit_folder(args.kit) / LAYER_DECK
    if not path.is_file():
        raise MapError(f"layer definitions {path} not found")
    known = {name: (int(layer), int(datatype)) for name, layer, datatype
             in re.findall(r"^(\w+) = get_polygons\((\d+), (\d+)\)", path.read_text(), re.M)}
    missing = [name for name in names if name not in known]
    if missing:
        raise MapError(f"{path.name} defines no {', '.join(missing)}")
    return {name: known[name] for name in names}


def outline_layer(args):
    path = kit_folder(args.kit) / LAYER_FILE
    if not path.is_file():
        raise MapError(f"layer table {path} not found")
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        if entry.findtext("name") == OUTLINE_LAYER:
            layer, datatype = entry.findtext("source").split("@")[0].split("/")
            return int(layer), int(datatype)
    raise MapError(f"{OUTLINE_LAYER} is not in the kit's layer table")


def read_filler_check(args, name):
    # Filler width and space are checked in the extra rules deck only, where the rule file's AFil_b is older
    kit = kit_folder(args.kit)
    text = (kit / FILLER_DECK).read_text()
    found = re.search(r"->\s*do\s*\n([^>]*?)end\.\(\)\.output\(\"" + re.escape(name) + "\"", text)
    values = set(re.findall(r"(\d+(?:\.\d+)?)\.um\b", found.group(1))) if found else set()
    if len(values) != 1:
        raise MapError(f"cannot read {name} from the kit's deck {FILLER_DECK}")
    return values.pop()


def run(args):
    start = time.time()
    kit = kit_folder(args.kit)
    values = read_rule_values(kit)
    deck, inputs, derived, windows = read_deck(kit, args.deck)
    say(f"rules of {deck}: {sum(len(rule[1]) for rule in RULES)} density rules, windows of "
        + ", ".join(f"{key} {number(values, key):g} um" for key in sorted(windows)))

    # Read the layout
    source = Path(args.gds)
    if not source.is_file():
        raise MapError(f"input {source} not found")
    layout = db.Layout()
    layout.read(str(source))
    top = layout.cell(args.top)
    if top is None:
        raise MapError(f"top cell {args.top} not found in {source}")
    say(f"read {source} in {time.time() - start:.1f} s")

    lines = ["Layer density measurement, generated by scripts/density_map.py",
             "",
             "This is a measurement of the layout for the run records. Sign-off runs the kit's decks.",
             "",
             f"input          {source}",
             f"top cell       {top.name}",
             f"density rules  {deck}"]
    table, layers, chip, _ = rule_table(layout, top, inputs, derived, windows, values, layout.dbu)
    lines += table
    if args.def_file:
        say(f"regions from {args.def_file}")
        lines += ["", f"Activ by region ({args.def_file})", ""]
        lines += region_table(args, layout, top, chip, layers["activ"], values, layout.dbu)
    lines += ["", f"run time {time.time() - start:.1f} s"]
    Path(args.out).write_text("\n".join(lines) + "\n")
    say(f"report {args.out}; done in {time.time() - start:.1f} s")


def main():
    args = parse_args()
    try:
        run(args)
    except (MapError, OSError, RuntimeError) as error:
        print(f"density_map: FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
