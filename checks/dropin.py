#!/usr/bin/env python3
import argparse
import json
import sys
from collections import Counter
from pathlib import Path

from dropin_table import EDGES, LayoutError, figures, macro_masters

SHOWN = 3
GROUPS = ("die", "signal pins", "pin order", "supply pins", "macros")


def fail(message):
    print(f"dropin: FAIL {message}")
    sys.exit(1)


def size(table):
    xs = [x for x, _ in table["die"]]
    ys = [y for _, y in table["die"]]
    return f"{(max(xs) - min(xs)) / table['units']:.3f} x {(max(ys) - min(ys)) / table['units']:.3f} um"


def compare_die(layout, table):
    if layout["units"] != table["units"]:
        return [f"{layout['units']} units a micron, table {table['units']}"]
    if layout["die"] != table["die"]:
        return [f"{layout['die']} ({size(layout)}), table {table['die']} ({size(table)})"]
    return []


def place(record, status=True):
    if record["point"] is None:
        return "unplaced"
    x, y = record["point"]
    where = f"({x} {y}) {record['orient']}"
    return f"{record['status']} {where}" if status else where


# A pin's status is left out: the floorplan fixes the pins that a drop-in keeps, where the first
# release had them placed.
def located(port):
    return {key: value for key, value in port.items() if key != "status"}


def shapes(port):
    return " ".join(f"{layer} ({x0} {y0}) ({x1} {y1})" for layer, x0, y0, x1, y1 in port["shapes"])


def compare_records(found, expected, fields, what):
    differences = []
    found = {record["name"]: record for record in found}
    expected = {record["name"]: record for record in expected}
    for name in sorted(expected):
        if name not in found:
            differences.append(f"{what} {name} missing")
            continue
        for field in fields:
            if found[name][field] != expected[name][field]:
                differences.append(f"{name} {field} {found[name][field]}, table {expected[name][field]}")
        if "point" in expected[name] and place(found[name]) != place(expected[name]):
            differences.append(f"{name} {place(found[name])}, table {place(expected[name])}")
        if "ports" in expected[name]:
            ports, wanted = found[name]["ports"], expected[name]["ports"]
            if len(ports) != len(wanted):
                differences.append(f"{name} has {len(ports)} ports, table {len(wanted)}")
            for port, want in zip(ports, wanted):
                layers = [shape[0] for shape in port["shapes"]]
                wanted_layers = [shape[0] for shape in want["shapes"]]
                if layers != wanted_layers:
                    differences.append(f"{name} layer {' '.join(layers)}, table {' '.join(wanted_layers)}")
                elif port["shapes"] != want["shapes"]:
                    differences.append(f"{name} shape {shapes(port)}, table {shapes(want)}")
                elif located(port) != located(want):
                    differences.append(f"{name} {place(port, False)}, table {place(want, False)}")
    differences += [f"{what} {name} not in the table" for name in sorted(set(found) - set(expected))]
    return differences


def compare_order(layout, table):
    differences = []
    for edge in EDGES:
        found, expected = layout[edge], table.get(edge, [])
        for position, (name, wanted) in enumerate(zip(found, expected)):
            if name != wanted:
                differences.append(f"{edge} position {position + 1} {name}, table {wanted}")
                break
        else:
            if len(found) != len(expected):
                differences.append(f"{edge} {len(found)} pins, table {len(expected)}")
    return differences


def compare_supply(layout, table):
    def key(shape):
        return (shape["name"], shape["direction"], shape["use"], shape["layer"], *shape["rect"], shape["status"])

    def show(shape):
        x0, y0, x1, y1 = shape["rect"]
        return f"{shape['name']} {shape['layer']} ({x0} {y0}) ({x1} {y1}) {shape['status']}"

    found, expected = Counter(map(key, layout)), Counter(map(key, table))
    by_key = {key(shape): shape for shape in layout + table}
    differences = [f"{show(by_key[item])} missing" for item in sorted(expected - found)]
    differences += [f"{show(by_key[item])} not in the table" for item in sorted(found - expected)]
    return differences


def main():
    parser = argparse.ArgumentParser(description="drop-in figures of a final DEF against a former release's table")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("table", nargs="?", default=str(Path(__file__).resolve().parent / "dropin_1_1.json"))
    parser.add_argument("--design", default="design.json", help="file whose 'macros' names the macro masters")
    arguments = parser.parse_args()

    try:
        table = json.loads(Path(arguments.table).read_text())
        release = table["release"]
        missing = [key for key in ("units", "die", "signal_pins", "pin_order", "supply_pins", "macros", "macro_masters")
                   if key not in table]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the table {arguments.table}: {error}")
    if missing:
        fail(f"the table {arguments.table} has no {', '.join(missing)}")
    if not table["signal_pins"] or not table["supply_pins"] or not table["macros"]:
        fail(f"the table {arguments.table} has no signal pins, supply pins or macros")

    try:
        masters = macro_masters(arguments.design) | set(table["macro_masters"])
        layout = figures(arguments.def_file, masters)
    except LayoutError as error:
        fail(str(error))

    results = {
        "die": compare_die(layout, table),
        "signal pins": compare_records(layout["signal_pins"], table["signal_pins"], ("direction", "use"), "pin"),
        "pin order": compare_order(layout["pin_order"], table["pin_order"]),
        "supply pins": compare_supply(layout["supply_pins"], table["supply_pins"]),
        "macros": compare_records(layout["macros"], table["macros"], ("master",), "macro"),
    }
    names = sorted({shape["name"] for shape in layout["supply_pins"]})
    counts = {
        "die": size(layout),
        "signal pins": f"{len(layout['signal_pins'])} pins",
        "pin order": ", ".join(f"{edge} {len(layout['pin_order'][edge])}" for edge in EDGES),
        "supply pins": f"{len(layout['supply_pins'])} shapes of {' '.join(names)}",
        "macros": f"{len(layout['macros'])} macros",
    }
    for group in GROUPS:
        differences = results[group]
        if differences:
            more = f" and {len(differences) - SHOWN} more" if len(differences) > SHOWN else ""
            print(f"{group}: FAIL {'; '.join(differences[:SHOWN])}{more}")
        else:
            print(f"{group}: PASS {counts[group]}")

    failed = [group for group in GROUPS if results[group]]
    if failed:
        fail(f"{len(failed)} of {len(GROUPS)} groups differ from release {release}: {', '.join(failed)}")
    print(f"dropin: PASS die, pins, supply pins and macros equal those of release {release}")


if __name__ == "__main__":
    main()
