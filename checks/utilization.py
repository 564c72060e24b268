#!/usr/bin/env python3
import argparse
import re
import sys

TARGET_PCT = 56.0
TOLERANCE_PCT = 1.0
ASPECT = 4.0 / 3.0
ASPECT_TOLERANCE = 0.01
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
    site_heights = {}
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
            size = re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+([\d.]+)", body, re.M)
            if size:
                site_heights[name] = float(size.group(1))
    return sizes, kinds, site_heights


def main():
    parser = argparse.ArgumentParser(description="starting utilization and outline of a floorplan DEF")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("lefs", metavar="LEF", nargs="+")
    parser.add_argument("--frozen-area", type=float, required=True,
                        help="cell and memory area of the synthesis at RTL freeze, in um2, which sized the die")
    arguments = parser.parse_args()

    sizes, kinds, site_heights = read_lefs(arguments.lefs)
    text = read(arguments.def_file)

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"no UNITS or rectangular DIEAREA in {arguments.def_file}")
    micron = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / micron for value in die.groups())
    width, height = x1 - x0, y1 - y0

    # core: the bounding box of the rows
    row_pattern = r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
    rows = re.findall(row_pattern, text, re.M)
    if not rows:
        fail(f"no rows in {arguments.def_file}")
    left = bottom = float("inf")
    right = top = float("-inf")
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in site_heights:
            fail(f"site {site} is in no LEF")
        x, y = int(x) / micron, int(y) / micron
        left, bottom = min(left, x), min(bottom, y)
        right = max(right, x + int(across) * int(step_x) / micron)
        top = max(top, y + (int(up) - 1) * int(step_y) / micron + site_heights[site])
    core_area = (right - left) * (top - bottom)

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
    print(f"core {right - left:.3f} x {top - bottom:.3f} um, {core_area:.1f} um2")
    print(f"{cells} cells {cell_area:.1f} um2, {macros} macros {macro_area:.1f} um2, "
          f"{physical} physical cells left out")
    # The outline is fixed at RTL freeze, so the target binds the synthesis of that day. A later
    # release keeps the outline, and its own netlist's figure is printed but not judged.
    frozen = 100.0 * arguments.frozen_area / core_area
    print(f"utilization {placed:.2f}% with {scan_flops} scan flops")
    print(f"starting utilization at RTL freeze {frozen:.2f}% ({arguments.frozen_area:.1f} um2, "
          f"target {TARGET_PCT:.0f}% within {TOLERANCE_PCT:.0f}%)")
    print(f"starting utilization of this netlist {utilization:.2f}% with unscanned flops, not judged")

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
    if abs(aspect / ASPECT - 1.0) > ASPECT_TOLERANCE:
        failures.append(f"aspect {aspect:.4f} is not 4:3 within {100 * ASPECT_TOLERANCE:.0f}%")
    if abs(frozen - TARGET_PCT) > TOLERANCE_PCT:
        failures.append(f"starting utilization at RTL freeze {frozen:.2f}% is not {TARGET_PCT:.0f}% "
                        f"within {TOLERANCE_PCT:.0f}%")
    if failures:
        fail(", ".join(failures))
    print(f"utilization: PASS starting {frozen:.2f}% at RTL freeze and {utilization:.2f}% for this netlist, "
          f"with scan {placed:.2f}%, {spare_cells} spare cells included, die {width:.3f} x {height:.3f} um, "
          f"aspect {aspect:.4f}")


if __name__ == "__main__":
    main()
