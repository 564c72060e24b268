#!/usr/bin/env python3
"""Congestion map of a global route around one memory's corners, from the route guides: for each
gcell of a window at each corner, the nets that cross it on each layer, against the tracks that the
layer has there (its tracks across the gcell, less those that the memory or the power straps cover,
less the layer's reserve).

Usage: flow/congestion_map.py ROUTE.guide PLACED.def INSTANCE [--layers M3 M4 M5] [--window 4]"""
import argparse
import collections
import math
import re
import sys

# the global route's reserve by layer (flow/global_route.tcl)
RESERVE = {"M2": 0.20, "M3": 0.20, "M4": 0.20, "M5": 0.20, "M6": 0.0, "M7": 0.0}
# pitch and direction by layer, as the platform's tracks give them
PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
VERTICAL = {"M2": False, "M3": True, "M4": False, "M5": True, "M6": False, "M7": True}
MEMORY_SIZES = {"fakeram7_256x256": (33.25, 84.0), "fakeram_256x128": (16.72, 84.0),
                "fakeram7_256x32": (8.36, 42.0), "fakeram7_128x64": (16.72, 21.6)}


def fail(message):
    print(f"congestion map: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guide")
    parser.add_argument("definition")
    parser.add_argument("instance")
    parser.add_argument("--layers", nargs="+", default=["M3", "M4", "M5"])
    parser.add_argument("--window", type=int, default=4)
    args = parser.parse_args()

    try:
        text = open(args.definition).read()
        guides = open(args.guide).read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    found = re.search(r"^\s*- " + re.escape(args.instance) + r" (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                      text, re.M)
    if not units or not found:
        fail(f"no UNITS or no instance {args.instance} in {args.definition}")
    micron = float(units.group(1))
    master = found.group(1)
    if master not in MEMORY_SIZES:
        fail(f"{args.instance} is a {master}, whose size is not known here")
    width, height = MEMORY_SIZES[master]
    x0, y0 = int(found.group(2)) / micron, int(found.group(3)) / micron
    box = (x0, y0, x0 + width, y0 + height)

    # nets by gcell and layer
    usage = collections.Counter()
    gcell = None
    for net in re.finditer(r"^(\S+)\n\(\n(.*?)^\)", guides, re.M | re.S):
        cells = set()
        for line in net.group(2).splitlines():
            words = line.split()
            if len(words) != 5 or words[4] not in RESERVE:
                continue
            left, bottom, right, top = (int(value) for value in words[:4])
            if gcell is None:
                gcell = min(right - left, top - bottom)
            for column in range(left // gcell, math.ceil(right / gcell)):
                for row in range(bottom // gcell, math.ceil(top / gcell)):
                    cells.add((column, row, words[4]))
        for cell in cells:
            usage[cell] += 1
    if gcell is None:
        fail(f"no guide in {args.guide}")
    size = gcell / micron

    def capacity(column, row, layer):
        left, bottom = column * size, row * size
        right, top = left + size, bottom + size
        # the span across the tracks that the memory covers in this gcell
        if VERTICAL[layer]:
            covered = max(0.0, min(right, box[2]) - max(left, box[0])) if box[1] < top and box[3] > bottom else 0.0
        else:
            covered = max(0.0, min(top, box[3]) - max(bottom, box[1])) if box[0] < right and box[2] > left else 0.0
        # the memory blocks M1 to M4 alone
        if layer not in ("M2", "M3", "M4"):
            covered = 0.0
        tracks = (size - covered) / PITCH[layer]
        return tracks * (1.0 - RESERVE[layer])

    print(f"congestion map of {args.guide} at {args.instance} ({master}, {box[0]:.3f} {box[1]:.3f} "
          f"{box[2]:.3f} {box[3]:.3f} um), gcells of {size:.3f} um; nets / tracks after the reserve")
    worst = {}
    for name, (corner_x, corner_y) in (("south-east", (box[2], box[1])), ("north-east", (box[2], box[3]))):
        centre_column, centre_row = int(corner_x // size), int(corner_y // size)
        for layer in args.layers:
            print(f"{name} corner, {layer}, columns {centre_column - args.window} to {centre_column + args.window} "
                  f"(x {(centre_column - args.window) * size:.2f} um on), rows from the top")
            for row in range(centre_row + args.window, centre_row - args.window - 1, -1):
                cells = []
                for column in range(centre_column - args.window, centre_column + args.window + 1):
                    used = usage[(column, row, layer)]
                    room = capacity(column, row, layer)
                    cells.append(f"{used:3d}/{room:4.1f}")
                    if room < 1.0:
                        continue
                    ratio = used / room
                    if ratio > worst.get((name, layer), (0.0,))[0]:
                        worst[(name, layer)] = (ratio, column * size, row * size, used, room)
                print(f"  y {row * size:7.2f}  " + " ".join(cells))
    for (name, layer), (ratio, x, y, used, room) in sorted(worst.items()):
        print(f"worst {name} {layer}: {used} nets on {room:.1f} tracks ({100 * ratio:.0f}%) in the gcell at "
              f"x {x:.2f}, y {y:.2f} um")


main()
