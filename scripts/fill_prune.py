#!/usr/bin/env python3
# Fill to take off around the clock wires and the critical nets of a filled DEF

import argparse
import collections
import re
import sys

BIN = 20000


def fail(text):
    sys.exit(f"fill_prune: {text}")


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--level", required=True, help="the level whose nets the list names")
    parser.add_argument("--critical", required=True, help="nets of the critical paths, a level and a net a line")
    parser.add_argument("--clock-layers", nargs="*", help="layers on which fill keeps away from clock wires (all)")
    parser.add_argument("--layers", nargs="+", required=True, help="routing layers from the lowest up")
    parser.add_argument("--space", type=float, required=True, help="um from a kept wire to fill on its layer")
    parser.add_argument("--cover", type=float, required=True, help="um around it on the layers next to it, none if negative")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    # read the DEF and the list
    try:
        with open(args.def_file) as source:
            text = source.read()
        with open(args.critical) as source:
            listed = [line.split() for line in source if line.strip()]
    except OSError as error:
        fail(f"cannot read an input ({error})")
    if any(len(row) != 2 for row in listed):
        fail(f"unparsed line in {args.critical}")
    critical = {net for level, net in listed if level == args.level}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    nets = re.search(r"^NETS \d+ ;$(.*?)^END NETS$", text, re.M | re.S)
    fills = re.search(r"^FILLS \d+ ;$(.*?)^END FILLS$", text, re.M | re.S)
    if not units or not nets or not fills:
        fail(f"{args.def_file} lacks its units, nets or fill")
    scale = int(units[1])

    # collect the wire segments of the clock nets and of the listed nets
    segments = []
    clocks = found = 0
    for entry in re.split(r" ;\s*$", nets[1], flags=re.M):
        head = re.match(r"\s*- (\S+)", entry)
        if not head:
            continue
        is_clock, is_listed = "+ USE CLOCK" in entry, plain(head[1]) in critical
        if not (is_clock or is_listed):
            continue
        clocks += is_clock
        found += is_listed
        for layer, points in re.findall(r"(?:ROUTED|NEW) (\S+)(?: \d+)? ((?:\( [^)]* \) ?)+)", entry):
            if layer not in args.layers:
                continue
            if not is_listed and args.clock_layers is not None and layer not in args.clock_layers:
                continue
            last = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", points):
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                if last is not None and point != last:
                    segments.append((layer, min(last[0], point[0]), min(last[1], point[1]),
                                     max(last[0], point[0]), max(last[1], point[1]), is_listed))
                last = point
    if not clocks:
        fail(f"{args.def_file} has no clock net")
    if found != len(critical):
        fail(f"{len(critical) - found} of the {len(critical)} listed nets of {args.level} are not in {args.def_file}")

    # index the keep-out boxes by layer and bin
    space, cover = round(args.space * scale), round(args.cover * scale)
    index = collections.defaultdict(list)
    for layer, x0, y0, x1, y1, is_listed in segments:
        at = args.layers.index(layer)
        for near, grow in ((at, space),) + (((at - 1, cover), (at + 1, cover)) if cover >= 0 else ()):
            held = is_listed or args.clock_layers is None or args.layers[near % len(args.layers)] in args.clock_layers
            if 0 <= near < len(args.layers) and held:
                box = (x0 - grow, y0 - grow, x1 + grow, y1 + grow)
                for i in range(box[0] // BIN, box[2] // BIN + 1):
                    for j in range(box[1] // BIN, box[3] // BIN + 1):
                        index[args.layers[near], i, j].append(box)

    # list every fill shape that touches a keep-out box
    pruned, total = [], 0
    for layer, x0, y0, x1, y1 in re.findall(r"- LAYER (\S+)(?: \S+)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", fills[1]):
        total += 1
        x0, y0, x1, y1 = map(int, (x0, y0, x1, y1))
        near = {box for i in range(x0 // BIN, x1 // BIN + 1) for j in range(y0 // BIN, y1 // BIN + 1)
                for box in index.get((layer, i, j), [])}
        if any(x0 < bx1 and x1 > bx0 and y0 < by1 and y1 > by0 for bx0, by0, bx1, by1 in near):
            pruned.append(f"{layer} {x0} {y0} {x1} {y1}")
    if not total:
        fail(f"{args.def_file} holds no fill")
    with open(args.out, "w") as out:
        out.write("\n".join(pruned) + "\n")
    print(f"fill_prune: {clocks} clock nets and {found} critical nets, {len(segments)} wire segments; "
          f"{len(pruned)} of {total} fill shapes to take off")


if __name__ == "__main__":
    main()
