#!/usr/bin/env python3
import argparse
import re
import sys

from dropin_table import LayoutError, absolute, parse_pin

EDGES = ("bottom", "right", "top", "left")
SHOWN = 3
PLACE_PIN = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(-?[0-9.]+) (-?[0-9.]+)\} "
                       r"-pin_size \{([0-9.]+) ([0-9.]+)\}\s*$")


def fail(message):
    print(f"pin order: FAIL {message}")
    sys.exit(1)


def read_table(path):
    boxes = {}
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise LayoutError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = PLACE_PIN.match(line)
        if not match:
            raise LayoutError(f"{path} line {number} is not a place_pin line: {line.strip()[:80]}")
        name, layer = match.group(1), match.group(2)
        x, y, width, height = (round(float(value) * 1000) for value in match.groups()[2:])
        if name in boxes:
            raise LayoutError(f"{path} places {name} twice")
        boxes[name] = (layer, 2 * x - width, 2 * y - height, 2 * x + width, 2 * y + height)
    if not boxes:
        raise LayoutError(f"no place_pin line in {path}")

    # The table holds no die, so its extent is taken from the outermost pins. Boxes are in half
    # nanometres, so that a pin's edges are whole numbers whatever its size.
    die = (0, 0, max(box[3] for box in boxes.values()), max(box[4] for box in boxes.values()))
    return {name: (layer, *edge_of(box, die)) for name, (layer, *box) in boxes.items()}


def edge_of(box, die):
    x0, y0, x1, y1 = box
    if y0 == die[1]:
        return "bottom", x0 + x1
    if x1 == die[2]:
        return "right", y0 + y1
    if y1 == die[3]:
        return "top", x0 + x1
    if x0 == die[0]:
        return "left", y0 + y1
    return None, 0


def read_def(path):
    die = None
    declared = None
    pins = []
    statement = []
    section = False
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section:
                    if words[:2] == ["END", "PINS"]:
                        if statement:
                            raise LayoutError(f"unfinished pin statement at the end of PINS in {path}")
                        break
                    for word in words:
                        if word == ";":
                            pins.append(parse_pin(statement))
                            statement = []
                        else:
                            statement.append(word)
                elif words[0] == "DIEAREA":
                    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if len(corners) != 2:
                        raise LayoutError(f"DIEAREA of {path} is not a rectangle")
                    (x0, y0), (x1, y1) = ((int(x), int(y)) for x, y in corners)
                    die = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                elif words[0] == "PINS":
                    if len(words) != 3 or not words[1].isdigit():
                        raise LayoutError(f"unparsed section start '{line.strip()}' in {path}")
                    declared = int(words[1])
                    section = True
            else:
                if section:
                    raise LayoutError(f"PINS section of {path} never ends")
    except (OSError, UnicodeDecodeError) as error:
        raise LayoutError(f"cannot read {path}: {error}")
    if declared is None:
        raise LayoutError(f"no PINS section in {path}")
    if die is None:
        raise LayoutError(f"no DIEAREA in {path}")
    if len(pins) != declared:
        raise LayoutError(f"{len(pins)} pins in PINS of {path}, {declared} declared")

    found = {}
    for pin in pins:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        port = pin["ports"][0]
        if len(pin["ports"]) != 1 or port["point"] is None or not port["shapes"]:
            found[pin["name"]] = ("unplaced", None, 0)
            continue
        shapes = [absolute(shape, port) for shape in port["shapes"]]
        layers = " ".join(sorted({shape[0] for shape in shapes}))
        box = (min(shape[1] for shape in shapes), min(shape[2] for shape in shapes),
               max(shape[3] for shape in shapes), max(shape[4] for shape in shapes))
        found[pin["name"]] = (layers, *edge_of(box, die))
    return found


def compare(edge, found, table):
    differences = []
    for name in sorted(table):
        if table[name][1] != edge:
            continue
        if name not in found:
            differences.append(f"{name} missing")
        elif found[name][1] is None:
            differences.append(f"{name} off the die edge")
        elif found[name][1] != edge:
            differences.append(f"{name} on the {found[name][1]} edge")
        elif found[name][0] != table[name][0]:
            differences.append(f"{name} on {found[name][0]}, table {table[name][0]}")
    differences += [f"{name} not in the table" for name in sorted(found)
                    if found[name][1] == edge and name not in table]

    shared = [name for name in table if table[name][1] == edge and name in found and found[name][1] == edge]
    wanted = sorted(shared, key=lambda name: (table[name][2], name))
    placed = sorted(shared, key=lambda name: (found[name][2], name))
    moved = [index for index, (name, want) in enumerate(zip(placed, wanted)) if name != want]
    if moved:
        first = moved[0]
        differences.append(f"order differs at {len(moved)} of {len(shared)} places, first at position {first + 1}: "
                           f"{placed[first]}, table {wanted[first]}")
    return differences, len(shared)


def main():
    parser = argparse.ArgumentParser(description="signal pins of a DEF on the edges, layers and order of a pin table")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("table", metavar="PINS_TABLE", help="place_pin lines, one a signal pin")
    arguments = parser.parse_args()

    try:
        table = read_table(arguments.table)
        found = read_def(arguments.def_file)
    except LayoutError as error:
        fail(str(error))

    failed = []
    for edge in EDGES:
        differences, count = compare(edge, found, table)
        layers = " ".join(sorted({table[name][0] for name in table if table[name][1] == edge}))
        if differences:
            failed.append(edge)
            more = f" and {len(differences) - SHOWN} more" if len(differences) > SHOWN else ""
            print(f"{edge}: FAIL {'; '.join(differences[:SHOWN])}{more}")
        else:
            print(f"{edge}: PASS {count} pins on {layers or 'no layer'} in the table's order")
    strays = [name for name in sorted(found) if found[name][1] is None]
    if strays:
        more = f" and {len(strays) - SHOWN} more" if len(strays) > SHOWN else ""
        print(f"off the edges: FAIL {', '.join(strays[:SHOWN])}{more}")
    if failed or strays:
        off = f", {len(strays)} pins off the edges" if strays else ""
        fail(f"{len(failed)} of {len(EDGES)} edges of {arguments.def_file} differ from {arguments.table}"
             f"{' (' + ', '.join(failed) + ')' if failed else ''}{off}")
    print(f"pin order: PASS {len(table)} signal pins of {arguments.table} on their edges, layers and order "
          f"in {arguments.def_file}")


if __name__ == "__main__":
    main()
