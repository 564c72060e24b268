#!/usr/bin/env python3
# usage: gds_pins.py LAYOUT.lyt IN.gds OUT.gds
# The merge writes each block pin on its layer's pin datatype alone. The decks read the drawn
# datatype, so the top cell's pin shapes are copied there, or a pin that no wire covers in full
# would be metal missing from their view.

import re
import sys

import klayout.db as db


def layer_map(technology):
    text = open(technology).read()
    found = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        found.setdefault(name, (int(layer), int(datatype)))
    return found


def main():
    technology, source, target = sys.argv[1:4]
    layers = layer_map(technology)
    pairs = [(layers[name], layers[name[: -len(".PIN")]])
             for name in layers if name.endswith(".PIN") and name[: -len(".PIN")] in layers]
    if not pairs:
        sys.exit(f"gds_pins: no pin layers in {technology}")

    layout = db.Layout()
    layout.read(source)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_pins: {source} has {len(tops)} top cells")
    top = tops[0]

    copied = 0
    for (pin_layer, pin_datatype), (layer, datatype) in pairs:
        pin_index = layout.find_layer(pin_layer, pin_datatype)
        if pin_index is None:
            continue
        drawn_index = layout.layer(layer, datatype)
        shapes = top.shapes(pin_index)
        top.shapes(drawn_index).insert(shapes)
        copied += shapes.size()
    if not copied:
        sys.exit(f"gds_pins: no pin shapes in {source}")

    layout.write(target)
    print(f"gds_pins: {copied} pin shapes copied to drawn metal in {target}")


if __name__ == "__main__":
    main()
