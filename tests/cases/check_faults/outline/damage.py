#!/usr/bin/env python3
# usage: damage.py DEF OUTPUT.def (--widen SITES | --groups CHANGE)
# Writes a copy of a floorplan or placed DEF on another die. The rows are cut back or extended to
# the new core, which keeps the DEF's margin, so that the core follows the die. --groups gives the
# 4:3 die of that many eight-row groups more or fewer, its width rounded up to whole sites.
import argparse
import re
import sys

ROWS_PER_GROUP = 8
ROW = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$")
DIE = re.compile(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$")


def fail(message):
    sys.exit(f"damage: {message}")


def main():
    parser = argparse.ArgumentParser(description="copy of a DEF on another die")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("output")
    change = parser.add_mutually_exclusive_group(required=True)
    change.add_argument("--widen", type=int, metavar="SITES", help="the die and core this many sites wider")
    change.add_argument("--groups", type=int, metavar="CHANGE", help="eight-row groups more (or fewer if negative)")
    arguments = parser.parse_args()

    with open(arguments.def_file) as handle:
        lines = handle.read().split("\n")
    die_index = next((index for index, line in enumerate(lines) if DIE.match(line)), None)
    rows = [(index, ROW.match(line)) for index, line in enumerate(lines) if line.startswith("ROW ")]
    if die_index is None or not rows or not all(match for _, match in rows):
        fail(f"no rectangular DIEAREA, or a ROW that cannot be read, in {arguments.def_file}")
    die = [int(value) for value in DIE.match(lines[die_index]).groups()]
    units = next((int(line.split()[3]) for line in lines if line.startswith("UNITS DISTANCE MICRONS ")), None)
    if not units:
        fail(f"no UNITS in {arguments.def_file}")

    # core, site and row height from the rows
    starts = sorted({int(match.group(4)) for _, match in rows})
    row_height = min(high - low for low, high in zip(starts, starts[1:]))
    site_width = int(rows[0][1].group(7))
    left = min(int(match.group(3)) for _, match in rows)
    right = max(int(match.group(3)) + int(match.group(6)) * site_width for _, match in rows)
    bottom, top = starts[0], starts[-1] + row_height
    margin_x, margin_y = left - die[0], bottom - die[1]

    if arguments.widen is not None:
        new_right, new_top = right + arguments.widen * site_width, top
    else:
        groups = (top - bottom) // (ROWS_PER_GROUP * row_height) + arguments.groups
        new_top = bottom + groups * ROWS_PER_GROUP * row_height
        die_height = new_top - bottom + 2 * margin_y
        sites = -(-(4 * die_height - 6 * margin_x) // (3 * site_width))
        new_right = left + sites * site_width
    lines[die_index] = f"DIEAREA ( {die[0]} {die[1]} ) ( {new_right + margin_x} {new_top + margin_y} ) ;"

    # rows cut back to the new core, or those at the old core's east end carried on to the new one
    kept = {}
    for index, match in rows:
        name, site, x, y, orient, count = match.group(1), match.group(2), int(match.group(3)), int(match.group(4)), \
            match.group(5), int(match.group(6))
        end = x + count * site_width
        if y + row_height > new_top or x >= new_right:
            kept[index] = None
            continue
        if end == right or end > new_right:
            count = (new_right - x) // site_width
        kept[index] = f"ROW {name} {site} {x} {y} {orient} DO {count} BY 1 STEP {site_width} 0 ;"

    # whole rows above the old core, alternating as the rows below do
    last = rows[-1][0]
    orient_of = {int(match.group(4)): match.group(5) for _, match in rows}
    added = []
    for number, y in enumerate(range(top, new_top, row_height)):
        orient_of[y] = orient_of[y - 2 * row_height]
        added.append(f"ROW ROW_outline_{number} {rows[0][1].group(2)} {left} {y} {orient_of[y]} "
                     f"DO {(new_right - left) // site_width} BY 1 STEP {site_width} 0 ;")

    output = []
    for index, line in enumerate(lines):
        if index in kept:
            if kept[index] is not None:
                output.append(kept[index])
        else:
            output.append(line)
        if index == last:
            output.extend(added)
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"damage: wrote {arguments.output}, die {(new_right + 2 * margin_x - left) / units:.3f} x "
          f"{(new_top + 2 * margin_y - bottom) / units:.3f} um, core {(new_right - left) / units:.3f} x "
          f"{(new_top - bottom) / units:.3f} um, {sum(line is not None for line in kept.values()) + len(added)} rows")


if __name__ == "__main__":
    main()
