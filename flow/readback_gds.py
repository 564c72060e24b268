#!/usr/bin/env python3
# usage: readback_gds.py GDS LAYERS.lyt DEF REPORT
# LAYERS.lyt is the kit's technology file with the full stack, so that V7 to V9, M8 and M9 have names.
import re
import sys

import klayout.db as db

TOP = "demod"
ABOVE_M7 = ("V7", "M8", "V8", "M9", "V9")


def fail(message):
    print(f"readback gds: FAIL {message}")
    sys.exit(1)


def layer_names(technology):
    try:
        text = open(technology).read()
    except OSError as error:
        fail(f"cannot read {technology}: {error.strerror}")
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    missing = [name for name in ABOVE_M7 + ("M7",) if name not in names.values()]
    if missing:
        fail(f"no layer number for {', '.join(missing)} in {technology}")
    return names


def routed_die(path):
    try:
        with open(path) as handle:
            units = None
            for line in handle:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                found = re.match(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if found and units:
                    return [int(value) / units for value in found.groups()]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    fail(f"no DIEAREA or UNITS in {path}")


def main():
    if len(sys.argv) != 5:
        fail("usage: readback_gds.py GDS LAYERS.lyt DEF REPORT")
    gds, technology, def_path, report_path = sys.argv[1:5]
    names = layer_names(technology)
    die = routed_die(def_path)

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"cannot read {gds}: {error}")
    faults = []
    lines = [f"{gds}: database unit {layout.dbu} um, {layout.cells()} cells"]

    tops = [cell.name for cell in layout.top_cells()]
    lines.append(f"top cells: {', '.join(tops)}")
    if tops != [TOP]:
        faults.append(f"top cells are {tops}, not [{TOP}]")
    top = layout.cell(TOP)
    if top is None:
        fail(f"no cell {TOP} in {gds}")

    box = top.dbbox()
    lines.append(f"bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
                 f"routed die ({die[0]:.3f}, {die[1]:.3f}) to ({die[2]:.3f}, {die[3]:.3f})")
    if any(abs(a - b) > layout.dbu / 2 for a, b in zip((box.left, box.bottom, box.right, box.top), die)):
        faults.append("bounding box differs from the routed die")

    # shapes by layer over the whole hierarchy
    lines.append("")
    lines.append(f"{'layer':12} {'number':>8} {'shapes':>10}")
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(index)
        count = 0
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        if not count:
            continue
        key = (info.layer, info.datatype)
        name = names.get(key, "")
        lines.append(f"{name:12} {info.layer:>4}/{info.datatype:<3} {count:>10}")
        stem = names.get((info.layer, 0), "")
        if stem in ABOVE_M7:
            faults.append(f"{count} shapes on {name or stem} ({info.layer}/{info.datatype}), above M7")

    # cells with no shape and no child: the memories' placeholders among them
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.child_cells() == 0)
    lines.append("")
    lines.append(f"empty cells: {len(empty)}")
    for name in empty:
        placed = sum(1 for _ in layout.cell(name).each_parent_inst())
        lines.append(f"  {name} ({placed} placed)")

    for fault in faults:
        lines.append(f"FAIL {fault}")
    lines.append(f"readback gds: {'FAIL ' + str(len(faults)) + ' faults' if faults else 'PASS'}")
    report = "\n".join(lines)
    with open(report_path, "w") as handle:
        handle.write(report + "\n")
    print(report)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
