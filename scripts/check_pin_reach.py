"""Block pins in a merged GDS"""

import argparse
import re
import sys

import klayout.db as db


def connected_pins(def_file, instances):
    """The block pins that a net of the DEF joins, as {instance: {pin}}."""
    text = open(def_file).read()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not nets:
        raise SystemExit(f"pins: no NETS section in {def_file}")
    found = {name: set() for name in instances}
    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", nets.group(1)):
        if instance in found:
            found[instance].add(pin.replace("\\", ""))
    return found


def reaches(layout, top, block, layer, area):
    """Whether a shape of the top on this layer, outside the block's own instances, touches the area."""
    for shape in top.shapes(layer).each_touching(area):
        if shape.bbox().touches(area):
            return True
    for inst in top.each_touching_inst(area):
        if inst.cell_index == block.cell_index():
            continue
        shapes = db.Region(layout.cell(inst.cell_index).begin_shapes_rec(layer)).transformed(inst.cplx_trans)
        if not (shapes & db.Region(area.enlarged(1, 1))).is_empty():
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block", required=True, help="cell name of the block")
    parser.add_argument("--pins", nargs="+", default=["10/2:10/0:10/25"],
                        help="pin layer, wire layer and label layer, as PIN:WIRE:LABEL")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    block = layout.cell(args.block)
    if block is None:
        print(f"pins: no cell {args.block} in {args.gds}", file=sys.stderr)
        return 2
    placed = [inst for inst in top.each_inst() if inst.cell_index == block.cell_index()]
    if not placed:
        print(f"pins: {top.name} places no {args.block}", file=sys.stderr)
        return 2
    names = [inst.property(1) or inst.property("name") or f"#{index}" for index, inst in enumerate(placed)]
    wanted = connected_pins(args.def_file, names)

    missing = []
    checked = 0
    for spec in args.pins:
        pin_layer, wire_layer, label_layer = (layout.layer(*map(int, part.split("/"))) for part in spec.split(":"))

        # Name each pin shape of the block by the label inside it
        labels = [(shape.text.string, shape.text.trans.disp) for shape in block.shapes(label_layer).each()
                  if shape.is_text()]
        pins = []
        for shape in block.shapes(pin_layer).each():
            box = shape.bbox()
            name = next((text for text, point in labels if box.contains(db.Point(point.x, point.y))), None)
            if name:
                pins.append((name, box))

        # Look over each placed pin for a wire of the top on the pin's layer, in the top cell or in a via of it
        for inst, name in zip(placed, names):
            for pin, box in pins:
                if pin not in wanted.get(name, ()):
                    continue
                checked += 1
                area = box.transformed(inst.trans)
                if not reaches(layout, top, block, wire_layer, area):
                    missing.append(f"{name}/{pin}")
    print(f"pins: {checked} connected pins of {len(placed)} {args.block} instances checked, {len(missing)} not reached")
    for pin in missing[:20]:
        print(f"pins: not reached {pin}")
    if checked == 0:
        print("pins: no pin was checked", file=sys.stderr)
        return 2
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
