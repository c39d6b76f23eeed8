#!/usr/bin/env python3
"""Marks of an ECO for a layout picture.

Compares the components of the released DEF with those of the ECO's DEF and
writes the draw primitives, for ImageMagick's -draw, that mark, on a picture of the ECO's die
drawn at a known scale, the cells that the ECO added (red), its spare cells
(blue) and the released cells that it removed (yellow). Filler and decap cells
are left out. Prints the counts.

usage: eco_picture.py RELEASED.def ECO.def WIDTH_PX OUT.txt
The picture must show the whole die area, WIDTH_PX wide.
"""

import re
import sys

FILL = re.compile(r"_(fill|decap)_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    """Die area (in DEF units) and {name: (x, y)} of the placed components but filler and decap cells."""
    die = None
    units = None
    cells = {}
    in_components = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                xs, ys = numbers[0::2], numbers[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    match = COMPONENT.match(pending)
                    if match is None:
                        raise SystemExit(f"eco_picture: unparsed component in {path}: {pending.strip()[:120]}")
                    if not FILL.search(match.group(2)):
                        cells[match.group(1)] = (int(match.group(3)), int(match.group(4)))
                    pending = ""
    if die is None or units is None or not cells:
        raise SystemExit(f"eco_picture: {path} has no die area, units or components")
    return die, cells


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    released_path, eco_path, width, out_path = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
    _, released = read_def(released_path)
    die, eco = read_def(eco_path)
    scale = width / (die[2] - die[0])

    def pixel(point):
        return (point[0] - die[0]) * scale, (die[3] - point[1]) * scale

    added = sorted(set(eco) - set(released))
    removed = sorted(set(released) - set(eco))
    spares = [name for name in added if name.startswith("spare_")]
    new = [name for name in added if not name.startswith("spare_")]
    lines = ["stroke-width 1"]
    lines.append("fill yellow stroke black")
    for name in removed:
        x, y = pixel(released[name])
        lines.append(f"rectangle {x - 3:.1f},{y - 3:.1f} {x + 3:.1f},{y + 3:.1f}")
    lines.append("fill blue stroke white")
    for name in spares:
        x, y = pixel(eco[name])
        lines.append(f"rectangle {x - 2:.1f},{y - 2:.1f} {x + 2:.1f},{y + 2:.1f}")
    lines.append("fill red stroke black")
    for name in new:
        x, y = pixel(eco[name])
        lines.append(f"circle {x:.1f},{y:.1f} {x + 3:.1f},{y:.1f}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco_picture: {len(new)} cells added (red), {len(spares)} spare and tie cells (blue), "
          f"{len(removed)} released cells removed (yellow)")


if __name__ == "__main__":
    main()
