#!/usr/bin/env python3
# Metal fill rules of a level

import argparse
import json
import re
import sys


def fail(text):
    sys.exit(f"fill_rules: {text}")


def read_json(path, what):
    try:
        with open(path) as source:
            return json.load(source)
    except (OSError, ValueError) as error:
        fail(f"cannot read {what} {path} ({error})")


def deck_value(deck, layer, check):
    """A filler limit of the kit's DRC deck, such as Metal2_filler.ext_width(1.0.um)."""
    found = re.findall(rf"^\s*{layer}_filler\.{check}\(([\d.]+)\.um\)", deck, re.M)
    if len(set(found)) != 1:
        fail(f"the kit's deck gives {len(set(found))} values of {layer}_filler.{check}, not one")
    return float(found[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="the platform's fill rules")
    parser.add_argument("--drop", nargs="*", default=[], help="layers that the level leaves unfilled")
    parser.add_argument("--gap-layers", nargs="*", default=[], help="layers whose gaps take smaller tiles")
    parser.add_argument("--near-devices", nargs="*", default=[],
                        help="gap layers that keep the platform's spacing to other metal")
    parser.add_argument("--kit-values", help="the kit's DRC rule values (JSON)")
    parser.add_argument("--kit-deck", help="the kit's DRC deck that checks filler width and space")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    # read the platform's rules
    rules = read_json(args.source, "the platform's fill rules")
    layers = rules.get("layers")
    if not isinstance(layers, dict):
        fail(f"{args.source} has no layers")

    # drop the layers that belong to another level
    for layer in args.drop:
        if layer not in layers:
            fail(f"{args.source} has no layer {layer}")
        del layers[layer]
    if not layers:
        fail("no layer is left to fill")

    # The platform's tiles (2 x 5 um, 1 um from other metal) leave the routed rows under the kit's 35% minimum on
    # Metal1 to Metal5. On those layers the gaps also take square tiles from the kit's largest filler width down
    # to its smallest, at the kit's filler spacings. Metal1 keeps the platform's 1 um from other metal, which the
    # cells' transistors need (M1Fil.d).
    if args.gap_layers:
        if not (args.kit_values and args.kit_deck):
            fail("--gap-layers needs --kit-values and --kit-deck")
        values = read_json(args.kit_values, "the kit's rule values").get("drc_rules", {})
        try:
            with open(args.kit_deck) as deck_file:
                deck = deck_file.read()
        except OSError as error:
            fail(f"cannot read the kit's deck {args.kit_deck} ({error})")
        for key in ("MFil_a2", "MFil_c"):
            if not isinstance(values.get(key), (int, float)):
                fail(f"the kit's rule values hold no {key}")
        largest, to_metal = float(values["MFil_a2"]), float(values["MFil_c"])
        for layer in args.gap_layers:
            if layer not in layers:
                fail(f"{args.source} has no layer {layer}")
            smallest = deck_value(deck, layer, "ext_width")
            spacing = deck_value(deck, layer, "ext_space")
            sizes = [largest] + [size for size in (3.0, 2.0) if smallest < size < largest] + [smallest]
            shape = layers[layer]["non-opc"]
            away = shape["space_to_non_fill"] if layer in args.near_devices else to_metal
            shape.update({"width": sizes, "height": sizes, "space_to_fill": spacing, "space_to_non_fill": away})
            print(f"fill_rules: {layer} tiles of {', '.join(f'{size:g}' for size in sizes)} um, "
                  f"{spacing:g} um apart and {away:g} um from other metal")

    # write only on a change, so that the fill stage runs again only then
    text = json.dumps(rules, indent=2, sort_keys=True) + "\n"
    try:
        with open(args.out) as old:
            if old.read() == text:
                return
    except OSError:
        pass
    with open(args.out, "w") as out:
        out.write(text)
    print(f"fill_rules: {args.out} fills {' '.join(layers)}")


if __name__ == "__main__":
    main()
