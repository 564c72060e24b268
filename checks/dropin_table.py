#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

EDGES = ("bottom", "right", "top", "left", "inside")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
LAYER_OPTIONS = ("MASK", "SPACING", "DESIGNRULEWIDTH")


class LayoutError(Exception):
    pass


def macro_masters(design_path):
    try:
        masters = json.loads(Path(design_path).read_text())["macros"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise LayoutError(f"cannot read the macro list of {design_path}: {error}")
    if not masters:
        raise LayoutError(f"{design_path} lists no macros")
    return set(masters)


def point(words, index, what):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        raise LayoutError(f"{what}: no point at '{' '.join(words[index:index + 4])}'")
    try:
        return [int(words[index + 1]), int(words[index + 2])], index + 4
    except ValueError:
        raise LayoutError(f"{what}: bad point '{' '.join(words[index:index + 4])}'")


# orientation as in LEF and DEF, about the placed point
def transform(x, y, orient):
    turns = {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }
    if orient not in turns:
        raise LayoutError(f"unknown orientation {orient}")
    return turns[orient]


def absolute(shape, port):
    layer, x0, y0, x1, y1 = shape
    (ax, ay), (bx, by) = (transform(x, y, port["orient"]) for x, y in ((x0, y0), (x1, y1)))
    px, py = port["point"]
    return [layer, px + min(ax, bx), py + min(ay, by), px + max(ax, bx), py + max(ay, by)]


def parse_pin(words):
    if len(words) < 2 or words[0] != "-":
        raise LayoutError(f"unparsed pin statement '{' '.join(words[:6])}'")
    name = words[1]
    pin = {"name": name, "special": False, "direction": None, "use": None, "ports": []}
    port = None
    index = 2
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise LayoutError(f"pin {name}: unparsed at '{' '.join(words[index:index + 4])}'")
        key = words[index + 1]
        index += 2
        if key in ("LAYER", *PLACEMENTS) and port is None:
            port = {"shapes": [], "status": "UNPLACED", "point": None, "orient": None}
            pin["ports"].append(port)
        if key == "NET":
            index += 1
        elif key == "SPECIAL":
            pin["special"] = True
        elif key in ("DIRECTION", "USE"):
            pin[key.lower()] = words[index]
            index += 1
        elif key == "PORT":
            port = {"shapes": [], "status": "UNPLACED", "point": None, "orient": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            layer = words[index]
            index += 1
            while index < len(words) and words[index] in LAYER_OPTIONS:
                index += 2
            low, index = point(words, index, f"pin {name}")
            high, index = point(words, index, f"pin {name}")
            port["shapes"].append([layer, *low, *high])
        elif key in PLACEMENTS:
            port["status"] = key
            port["point"], index = point(words, index, f"pin {name}")
            if index >= len(words):
                raise LayoutError(f"pin {name}: no orientation")
            port["orient"] = words[index]
            index += 1
        else:
            raise LayoutError(f"pin {name}: unsupported '+ {key}'")
    if not pin["ports"]:
        raise LayoutError(f"pin {name} has no shape")
    return pin


def parse_component(words):
    if len(words) < 3 or words[0] != "-":
        raise LayoutError(f"unparsed component statement '{' '.join(words[:6])}'")
    macro = {"name": words[1], "master": words[2], "status": "UNPLACED", "point": None, "orient": None}
    for index in range(3, len(words) - 1):
        if words[index] == "+" and words[index + 1] in PLACEMENTS:
            macro["status"] = words[index + 1]
            macro["point"], after = point(words, index + 2, f"component {words[1]}")
            if after >= len(words):
                raise LayoutError(f"component {words[1]}: no orientation")
            macro["orient"] = words[after]
            break
    return macro


def read_def(path, masters):
    kept = {"PINS": [], "COMPONENTS": []}
    declared = {}
    counted = {"PINS": 0, "COMPONENTS": 0}
    units = die = None
    ended = False
    section = None
    statement = []
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section:
                    if words[0] == "END" and words[1:2] == [section]:
                        if statement:
                            raise LayoutError(f"unfinished statement at the end of {section}")
                        section = None
                        continue
                    for word in words:
                        if word != ";":
                            statement.append(word)
                            continue
                        counted[section] += 1
                        if section == "PINS":
                            kept["PINS"].append(parse_pin(statement))
                        elif len(statement) > 2 and statement[2] in masters:
                            kept["COMPONENTS"].append(parse_component(statement))
                        statement = []
                elif words[0] in kept:
                    if words[0] in declared:
                        raise LayoutError(f"two {words[0]} sections")
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise LayoutError(f"unparsed section start '{line.strip()}'")
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [[int(x), int(y)] for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
    except (OSError, UnicodeDecodeError, ValueError) as error:
        raise LayoutError(f"cannot read {path}: {error}")

    if section:
        raise LayoutError(f"{section} section of {path} never ends")
    for name in kept:
        if name not in declared:
            raise LayoutError(f"no {name} section in {path}")
        if counted[name] != declared[name]:
            raise LayoutError(f"{counted[name]} statements in {name} of {path}, {declared[name]} declared")
    if not units or not die or len(die) < 2:
        raise LayoutError(f"no UNITS or DIEAREA in {path}")
    if not ended:
        raise LayoutError(f"no END DESIGN in {path}, the file is cut short")
    if not kept["COMPONENTS"]:
        raise LayoutError(f"no macro ({', '.join(sorted(masters))}) in {path}")
    return units, die, kept["PINS"], kept["COMPONENTS"]


def edge_of(pin, die):
    left = min(x for x, _ in die)
    bottom = min(y for _, y in die)
    right = max(x for x, _ in die)
    top = max(y for _, y in die)
    port = pin["ports"][0]
    if port["point"] is None or not port["shapes"]:
        return "inside", 0
    shapes = [absolute(shape, port) for shape in port["shapes"]]
    x0 = min(shape[1] for shape in shapes)
    y0 = min(shape[2] for shape in shapes)
    x1 = max(shape[3] for shape in shapes)
    y1 = max(shape[4] for shape in shapes)
    if y0 == bottom:
        return "bottom", x0 + x1
    if x1 == right:
        return "right", y0 + y1
    if y1 == top:
        return "top", x0 + x1
    if x0 == left:
        return "left", y0 + y1
    return "inside", x0 + y0


def figures(path, masters):
    units, die, pins, macros = read_def(path, masters)
    signal = []
    supply = []
    order = {edge: [] for edge in EDGES}
    for pin in pins:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            for port in pin["ports"]:
                if port["point"] is None:
                    raise LayoutError(f"supply pin {pin['name']} has an unplaced port")
                for shape in port["shapes"]:
                    layer, *rectangle = absolute(shape, port)
                    supply.append({"name": pin["name"], "direction": pin["direction"], "use": pin["use"],
                                   "layer": layer, "rect": rectangle, "status": port["status"]})
            continue
        signal.append({key: pin[key] for key in ("name", "direction", "use", "ports")})
        edge, position = edge_of(pin, die)
        order[edge].append((position, pin["name"]))
    return {
        "units": units,
        "die": die,
        "signal_pins": sorted(signal, key=lambda pin: pin["name"]),
        "pin_order": {edge: [name for _, name in sorted(order[edge])] for edge in EDGES},
        "supply_pins": sorted(supply, key=lambda shape: (shape["name"], shape["layer"], shape["rect"])),
        "macros": sorted(macros, key=lambda macro: macro["name"]),
    }


# one pin, shape, macro or name a line, so that the table diffs well
def layout_json(table):
    def block(items, indent):
        if not items:
            return "[]"
        return "[\n" + ",\n".join(f"{indent}  {json.dumps(item)}" for item in items) + f"\n{indent}]"

    lines = []
    for key, value in table.items():
        if isinstance(value, dict):
            inner = ",\n".join(f"    {json.dumps(name)}: {block(items, '    ')}" for name, items in value.items())
            text = "{\n" + inner + "\n  }"
        elif isinstance(value, list) and value and isinstance(value[0], (dict, list)):
            text = block(value, "  ")
        else:
            text = json.dumps(value)
        lines.append(f"  {json.dumps(key)}: {text}")
    return "{\n" + ",\n".join(lines) + "\n}\n"


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="drop-in table of a final DEF: die, pins, supply pins, macros")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("table")
    parser.add_argument("--release", required=True)
    parser.add_argument("--layout", required=True, help="which layout of the release the DEF is")
    parser.add_argument("--design", default="design.json", help="file whose 'macros' names the macro masters")
    arguments = parser.parse_args()

    try:
        masters = macro_masters(arguments.design)
        table = figures(arguments.def_file, masters)
        source = Path(arguments.def_file).resolve()
        header = {
            "generated": f"by checks/dropin_table.py (make dropin-table) from the final DEF of release "
                         f"{arguments.release}, {arguments.layout}, do not edit",
            "release": arguments.release,
            "layout": arguments.layout,
            "def": "/".join(source.parts[-4:]),
            "sha256": digest(source),
            "macro_masters": sorted(masters),
        }
        Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.table).write_text(layout_json({**header, **table}))
    except (LayoutError, OSError) as error:
        print(f"dropin table: FAIL {error}")
        sys.exit(1)
    print(f"dropin table: wrote {arguments.table} from {arguments.def_file}: {len(table['signal_pins'])} signal pins, "
          f"{len(table['supply_pins'])} supply pin shapes, {len(table['macros'])} macros")


if __name__ == "__main__":
    main()
