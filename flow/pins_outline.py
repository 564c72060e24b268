#!/usr/bin/env python3
"""Place the signal pins of release 1.1's table on another outline: every pin keeps its edge, its
layer and its order along that edge, and its place beside the memory rows that the floorplan puts
along the core's north and south edges (flow/floorplan.tcl).

- West and east edges: the core's height falls into the FFT row (from the core's bottom, as high as
  the FFT memory), the band between the rows, and the north row (down from the core's top, as high
  as the tallest memory). A pin keeps its offset within the FFT row and within the north row, and
  its offset within the band scales with the band's height.
- North edge: the north row ends at the core's east end, so a pin keeps its distance from there.
- South edge: the FFT row starts at the core's west end, so a pin keeps its distance from there.

Each pin then goes to the nearest track of its layer, no closer to the pin before it than the
table's closest pair on that edge, so that the order holds.

Usage: flow/pins_outline.py PINS.tcl DIE.mk OUTPUT.tcl NORTH_MEMORY.lef FFT_MEMORY.lef
PINS.tcl is the table of the base outline (flow/pins.tcl); its die is OUTLINE_DIE in
flow/outline_base.mk. DIE.mk is the target outline's die, as flow/die.tcl writes it. The LEFs give
the heights of the north row's tallest memory and of the FFT row's memory."""
import os
import re
import sys

# pin tracks: both pin layers run on a 0.048 um grid that starts 0.012 um from the die's origin
TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
# the core starts eight rows in on every side (flow/die.tcl)
MARGIN = 2.16


def fail(message):
    print(f"pins_outline: FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def on_track(value):
    return TRACK_OFFSET + round((value - TRACK_OFFSET) / TRACK_PITCH) * TRACK_PITCH


def height_of(lef):
    match = re.search(r"^\s*SIZE\s+[0-9.]+\s+BY\s+([0-9.]+)\s*;", read(lef), re.M)
    if not match:
        fail(f"no SIZE in {lef}")
    return float(match.group(1))


def mapped(position, landmarks_from, landmarks_to):
    """position on an edge, moved piecewise-linearly from one set of landmarks to the other"""
    for index in range(len(landmarks_from) - 1):
        low, high = landmarks_from[index], landmarks_from[index + 1]
        if position <= high or index == len(landmarks_from) - 2:
            new_low, new_high = landmarks_to[index], landmarks_to[index + 1]
            return new_low + (position - low) * (new_high - new_low) / (high - low)
    raise AssertionError


def main():
    if len(sys.argv) != 6:
        fail("usage: flow/pins_outline.py PINS.tcl DIE.mk OUTPUT.tcl NORTH_MEMORY.lef FFT_MEMORY.lef")
    table, die_mk, output, north_lef, fft_lef = sys.argv[1:]
    north_height, fft_height = height_of(north_lef), height_of(fft_lef)
    base_mk = os.path.join(os.path.dirname(os.path.abspath(__file__)), "outline_base.mk")
    match = re.search(r"^OUTLINE_DIE = ([0-9.]+) ([0-9.]+)\s*$", read(base_mk), re.M)
    if not match:
        fail(f"no OUTLINE_DIE in {base_mk}")
    base_die = (float(match.group(1)), float(match.group(2)))
    match = re.search(r"^export DIE_AREA = 0 0 ([0-9.]+) ([0-9.]+)\s*$", read(die_mk), re.M)
    if not match:
        fail(f"no DIE_AREA in {die_mk}")
    die = (float(match.group(1)), float(match.group(2)))

    pattern = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (M\d) -location \{([0-9.]+) ([0-9.]+)\} "
                         r"-pin_size \{([0-9.]+) ([0-9.]+)\}$")
    edges = {"west": [], "east": [], "south": [], "north": []}
    for line in read(table).splitlines():
        if not line.startswith("place_pin"):
            continue
        found = pattern.match(line)
        if not found:
            fail(f"cannot read the line: {line}")
        name, layer = found.group(1), found.group(2)
        x, y, width, height = (float(found.group(i)) for i in range(3, 7))
        if x < 1.0:
            edges["west"].append((y, name, layer, width, height))
        elif x > base_die[0] - 1.0:
            edges["east"].append((y, name, layer, width, height))
        elif y < 1.0:
            edges["south"].append((x, name, layer, width, height))
        elif y > base_die[1] - 1.0:
            edges["north"].append((x, name, layer, width, height))
        else:
            fail(f"pin {name} at ({x}, {y}) is on no edge of the base die")
    if not any(edges.values()):
        fail(f"no pin in {table}")

    commands = []
    for edge, pins in edges.items():
        if not pins:
            continue
        pins.sort()
        along = 0 if edge in ("west", "east") else 1
        def landmarks(size):
            width, height = size
            if edge in ("west", "east"):
                return [MARGIN, MARGIN + fft_height, height - MARGIN - north_height, height - MARGIN]
            # a shift: the same distance from the core's east end (north) or west end (south)
            shift = die[0] - base_die[0] if edge == "north" else 0.0
            return [MARGIN, width - MARGIN] if size is base_die else \
                [MARGIN + shift, width - MARGIN + (base_die[0] - die[0]) + shift]
        source, target_marks = landmarks(base_die), landmarks(die)
        closest = min((b[0] - a[0] for a, b in zip(pins, pins[1:])), default=TRACK_PITCH)
        closest = max(TRACK_PITCH, round(closest / TRACK_PITCH) * TRACK_PITCH)
        last = None
        placed = []
        for position, name, layer, width, height in pins:
            target = on_track(mapped(position, source, target_marks))
            if last is not None and target < last + closest - 1e-6:
                target = on_track(last + closest)
            placed.append((target, name, layer, width, height))
            last = target
        end = die[1 - along] - MARGIN
        if placed[0][0] < MARGIN or placed[-1][0] > end:
            fail(f"the {edge} edge's pins run past the core ({placed[0][0]:.3f} to {placed[-1][0]:.3f} um, "
                 f"core {MARGIN:.3f} to {end:.3f} um)")
        for target, name, layer, width, height in placed:
            if edge == "west":
                x, y = width / 2.0, target
            elif edge == "east":
                x, y = die[0] - width / 2.0, target
            elif edge == "south":
                x, y = target, height / 2.0
            else:
                x, y = target, die[1] - height / 2.0
            commands.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                            f"-pin_size {{{width:.3f} {height:.3f}}}")
        print(f"pins_outline: {edge} edge, {len(placed)} pins, landmarks {[round(v, 3) for v in source]} to "
              f"{[round(v, 3) for v in target_marks]} um, "
              f"at least {closest:.3f} um apart, {placed[0][0]:.3f} to {placed[-1][0]:.3f} um")

    with open(output, "w") as channel:
        channel.write(f"# generated by flow/pins_outline.py from {table} for the die of {die_mk}; "
                      f"the build writes it again\n")
        channel.write("\n".join(sorted(commands)) + "\n")
    print(f"pins_outline: {len(commands)} signal pins written to {output}")


main()
