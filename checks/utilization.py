#!/usr/bin/env python3
import argparse
import re
import sys

TOLERANCE_PCT = 1.0
ASPECT = 4.0 / 3.0
ASPECT_TOLERANCE = 0.005
ROWS_PER_GROUP = 8
SPARE_PREFIX = "spare_"


def fail(message):
    print(f"utilization: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lefs(paths):
    sizes = {}
    kinds = {}
    sites = {}
    for path in paths:
        text = read(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+(?:\s+\w+)?)", body, re.M)
            if not size or not kind:
                fail(f"no SIZE or CLASS for {name} in {path}")
            sizes[name] = float(size.group(1)) * float(size.group(2))
            kinds[name] = kind.group(1).upper()
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
    return sizes, kinds, sites


def area_goal_failures(area_goal, die_box, core_box, rows, sites, micron):
    failures = []
    site_width, site_height = (round(value * micron) for value in sites[rows[0][0]])
    group = ROWS_PER_GROUP * site_height
    left, bottom, right, top = core_box
    groups, rest = divmod(top - bottom, group)
    die_area = (die_box[2] - die_box[0]) * (die_box[3] - die_box[1]) / micron ** 2
    print(f"core of {groups} eight-row groups of {group / micron:.3f} um"
          + (f" and {rest / micron:.3f} um" if rest else "") + f", die {die_area:.1f} um2")
    if rest:
        failures.append(f"core {(top - bottom) / micron:.3f} um high is not whole eight-row groups")
    if die_area > area_goal:
        failures.append(f"die area {die_area:.1f} um2 is over the goal of {area_goal:.0f} um2")

    # one group more, with the 4:3 width rounded up to whole sites, in database units
    margin_x, margin_y = left - die_box[0], bottom - die_box[1]
    next_height = (groups + 1) * group + 2 * margin_y
    next_sites = -(-(4 * next_height - 6 * margin_x) // (3 * site_width))
    next_width = next_sites * site_width + 2 * margin_x
    next_area = next_width * next_height / micron ** 2
    print(f"one group more: {groups + 1} groups give a die of {next_width / micron:.3f} x {next_height / micron:.3f} um, "
          f"{next_area:.1f} um2")
    if next_area <= area_goal:
        failures.append(f"group count not rounded down: {groups + 1} groups give a die of "
                        f"{next_width / micron:.3f} x {next_height / micron:.3f} um, {next_area:.1f} um2, "
                        f"within the goal of {area_goal:.0f} um2")
    return failures


def main():
    parser = argparse.ArgumentParser(description="starting utilization and outline of a floorplan DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lefs", metavar="LEF", nargs="+")
    parser.add_argument("--frozen-area", type=float, required=True,
                        help="cell and memory area of the synthesis at RTL freeze, in um2, which sized the die")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), required=True,
                        help="the outline's die in um")
    goals = parser.add_mutually_exclusive_group(required=True)
    goals.add_argument("--utilization", type=float,
                      help="starting utilization of the frozen area that sized the die, as a fraction")
    goals.add_argument("--area-goal", type=float,
                      help="die area in um2 that the tallest core of whole eight-row groups keeps within")
    arguments = parser.parse_args()

    sizes, kinds, sites = read_lefs(arguments.lefs)
    text = read(arguments.def_file)

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"no UNITS or rectangular DIEAREA in {arguments.def_file}")
    micron = float(units.group(1))
    die_box = [int(value) for value in die.groups()]
    x0, y0, x1, y1 = (value / micron for value in die_box)
    width, height = x1 - x0, y1 - y0

    # core: the bounding box of the rows
    row_pattern = r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
    rows = re.findall(row_pattern, text, re.M)
    if not rows:
        fail(f"no rows in {arguments.def_file}")
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            fail(f"site {site} is in no LEF")
        x, y = int(x), int(y)
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + int(across) * int(step_x))
        top = max(top, y + (int(up) - 1) * int(step_y) + round(sites[site][1] * micron))
    core_width, core_height = (right - left) / micron, (top - bottom) / micron
    core_area = core_width * core_height

    # cells and macros, taps and other physical cells left out
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS in {arguments.def_file}")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M)
    if len(components) != int(section.group(1)):
        fail(f"{len(components)} components read, {section.group(1)} declared")

    # The scan flops are swapped in after the die is sized, so each also counts at the size of
    # its unscanned twin, which gives the starting utilization.
    cell_area = unscanned_area = macro_area = 0.0
    cells = macros = physical = scan_flops = 0
    spare_cells = spare_flops = 0
    spare_area = spare_unscanned_area = 0.0
    for name, master in components:
        if master not in sizes:
            fail(f"{master} ({name}) is in no LEF")
        kind = kinds[master]
        if kind.startswith("BLOCK"):
            macros += 1
            macro_area += sizes[master]
        elif kind in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            cells += 1
            cell_area += sizes[master]
            twin = re.sub(r"^SDFH(x\d+)", r"DFFHQN\1", master)
            if twin != master:
                if twin not in sizes:
                    fail(f"{master} has no unscanned twin {twin} in the LEFs")
                scan_flops += 1
            unscanned_area += sizes[twin]
            if name.startswith(SPARE_PREFIX):
                spare_cells += 1
                spare_flops += twin != master
                spare_area += sizes[master]
                spare_unscanned_area += sizes[twin]
        else:
            physical += 1
    placed = 100.0 * (cell_area + macro_area) / core_area
    utilization = 100.0 * (unscanned_area + macro_area) / core_area
    aspect = width / height

    print(f"die {width:.3f} x {height:.3f} um, aspect {aspect:.4f} (4:3 is {ASPECT:.4f})")
    print(f"core {core_width:.3f} x {core_height:.3f} um, {core_area:.1f} um2")
    print(f"{cells} cells {cell_area:.1f} um2, {macros} macros {macro_area:.1f} um2, "
          f"{physical} physical cells left out")
    # An outline is sized from the synthesis at RTL freeze, so its goal binds the netlist of that
    # day. A later netlist's own figure is printed but not judged.
    frozen = 100.0 * arguments.frozen_area / core_area
    print(f"utilization {placed:.2f}% with {scan_flops} scan flops")
    if arguments.utilization is not None:
        print(f"starting utilization at RTL freeze {frozen:.2f}% ({arguments.frozen_area:.1f} um2, "
              f"goal {100 * arguments.utilization:.0f}% within {TOLERANCE_PCT:.0f}%)")
    else:
        print(f"starting utilization at RTL freeze {frozen:.2f}% ({arguments.frozen_area:.1f} um2), "
              f"set by the area goal of {arguments.area_goal:.0f} um2")
    print(f"starting utilization of this netlist {utilization:.2f}% with unscanned flops, not judged")
    if arguments.area_goal is not None:
        goal_failures = area_goal_failures(arguments.area_goal, die_box, (left, bottom, right, top), rows, sites, micron)

    # Spares are found by name and stay in the cell count and in both figures of this layout.
    # The judged figure comes from the frozen area alone.
    if spare_cells:
        bare = 100.0 * (cell_area - spare_area + macro_area) / core_area
        bare_unscanned = 100.0 * (unscanned_area - spare_unscanned_area + macro_area) / core_area
        print(f"{spare_cells} spare cells ({SPARE_PREFIX}*) {spare_area:.1f} um2, {spare_flops} of them flops, "
              f"in the cell count and both figures of this layout ({bare:.2f}% and {bare_unscanned:.2f}% without them)")
    else:
        print(f"no spare cells ({SPARE_PREFIX}*) in {arguments.def_file}")
    print("the judged figure at RTL freeze holds no spares, since the frozen area is that of the synthesis")

    failures = []
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        failures.append(f"aspect {aspect:.4f} is not 4:3 within {ASPECT_TOLERANCE}")
    outline_die = [round(value * micron) for value in arguments.die]
    if [die_box[2] - die_box[0], die_box[3] - die_box[1]] != outline_die:
        failures.append(f"die {width:.3f} x {height:.3f} um is not the outline's "
                        f"{arguments.die[0]:.3f} x {arguments.die[1]:.3f} um")
    if arguments.utilization is not None:
        if abs(frozen - 100 * arguments.utilization) > TOLERANCE_PCT:
            failures.append(f"starting utilization at RTL freeze {frozen:.2f}% is not "
                            f"{100 * arguments.utilization:.0f}% within {TOLERANCE_PCT:.0f}%")
    else:
        failures += goal_failures
    if failures:
        fail("; ".join(failures))
    if arguments.utilization is not None:
        goal = f"starting {frozen:.2f}% at RTL freeze"
    else:
        goal = f"die {width * height:.1f} um2 within {arguments.area_goal:.0f} um2, starting {frozen:.2f}% at RTL freeze"
    print(f"utilization: PASS {goal} and {utilization:.2f}% for this netlist, "
          f"with scan {placed:.2f}%, {spare_cells} spare cells included, die {width:.3f} x {height:.3f} um, "
          f"aspect {aspect:.4f}")


if __name__ == "__main__":
    main()
