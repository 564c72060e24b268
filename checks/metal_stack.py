#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

REMOVED = ("V7", "M8", "V8", "M9")
KEPT = tuple(f"M{level}" for level in range(1, 8))


def fail(message):
    print(f"metal stack: FAIL {message}")
    sys.exit(1)


def layer_numbers(technology):
    try:
        with open(technology) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {technology}: {error.strerror}")
    numbers = {}
    for name, layer, datatype in re.findall(r"'(\w+)\s*:\s*(\d+)/(\d+)'", text):
        if datatype == "0":
            numbers.setdefault(name, int(layer))
    missing = [name for name in REMOVED + KEPT if name not in numbers]
    if missing:
        fail(f"no layer number for {', '.join(missing)} in {technology}")
    return numbers


def main():
    parser = argparse.ArgumentParser(description="shapes of a GDS above M7")
    parser.add_argument("gds")
    parser.add_argument("technology", help="the kit's KLayout technology file (.lyt) with the full stack")
    parser.add_argument("--top", default="demod")
    arguments = parser.parse_args()

    numbers = layer_numbers(arguments.technology)
    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        fail(f"cannot read {arguments.gds}: {error}")
    top = layout.cell(arguments.top)
    if top is None:
        fail(f"no cell {arguments.top} in {arguments.gds}")

    # every datatype of a layer counts: pins and labels sit on datatypes of their own
    def count(name):
        total = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == numbers[name]:
                shapes = top.begin_shapes_rec(index)
                while not shapes.at_end():
                    total += 1
                    shapes.next()
        return total

    kept = {name: count(name) for name in KEPT}
    if not any(kept.values()):
        fail(f"{arguments.gds} has no shape on M1 to M7")
    print(f"top cell {top.name}: " + ", ".join(f"{name} {kept[name]}" for name in KEPT))

    removed = {name: count(name) for name in REMOVED}
    figures = ", ".join(f"{name} ({numbers[name]}) {removed[name]}" for name in REMOVED)
    if any(removed.values()):
        fail(f"shapes above M7: {figures}")
    print(f"metal stack: PASS no shape above M7: {figures}")


if __name__ == "__main__":
    main()
