#!/usr/bin/env python3
# usage: DEF=FILE IMAGE=FILE KIT=DIR CORE_AREA="X0 Y0 X1 Y1" layout_picture.py, from the project root
# ECO layouts: ADDED_CELLS=LIST, and REMOVED_CELLS=LIST with RELEASE_DEF=FILE, each list "name master" a line

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_input", "#4e79a7"),
    ("u_fft", "#f28e2b"),
    ("u_tracker", "#d62728"),
    ("u_pilot", "#76b7b2"),
    ("u_loops", "#59a14f"),
    ("u_interp", "#edc948"),
    ("u_symbuf", "#b07aa1"),
    ("u_combiner", "#ff9da7"),
    ("u_regport", "#9c755f"),
    ("u_regfile", "#17becf"),
    ("u_errors", "#7f7f00"),
]

MEMORIES = {
    "u_fft.u_delay1.u_ram_a0": "FFT stage 1 delay",
    "u_fft.u_delay1.u_ram_a1": "FFT stage 1 delay",
    "u_fft.u_delay1.u_ram_b0": "FFT stage 1 delay",
    "u_fft.u_delay1.u_ram_b1": "FFT stage 1 delay",
    "u_fft.u_delay2.u_ram_a": "FFT stage 2 delay",
    "u_fft.u_delay2.u_ram_b": "FFT stage 2 delay",
    "u_fft.u_delay3.u_ram": "FFT stage 3 delay",
    "u_pilot.u_history": "pilot history",
    "u_interp.u_grid_a": "channel grid A",
    "u_interp.u_grid_b": "channel grid B",
    "u_symbuf.u_bank_a": "symbol buffer A",
    "u_symbuf.u_bank_b": "symbol buffer B",
}

FILL_MASTER = re.compile(r"^(FILLER|DECAP)")

# Gaps narrower than twice this between cells of one unit are closed, so that each unit reads
# as an area rather than as single cells.
CLOSING = 0.5

# Cells of an ECO are drawn grown by this on every side, so that a single cell still shows at the
# picture's size.
ECO_MARK = 0.9
ADDED_COLOUR = "#000000"
REMOVED_COLOUR = "#e6007e"

# Spare cells are drawn as their islands, each cell grown like an ECO's.
SPARE_PREFIX = "spare_"
SPARE_COLOUR = "#000000"

IMAGE_WIDTH = 1800
CHARACTER_WIDTH = 0.88


def fail(message):
    sys.exit(f"layout_picture: {message}")


def environment(name):
    value = os.environ.get(name)
    if not value:
        fail(f"{name} is not set")
    return value


def read_lefs(folder):
    masters = {}
    sites = {}
    files = sorted(glob.glob(os.path.join(folder, "lef", "*.lef")))
    if not files:
        fail(f"no LEF files in {folder}/lef")
    for path in files:
        kind = name = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if kind is None and words[0] in ("MACRO", "SITE") and len(words) == 2:
                kind, name, size, block = words[0], words[1], None, False
            elif kind and words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif kind == "MACRO" and words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif kind and words == ["END", name]:
                if size is None:
                    fail(f"{name} in {path} has no size")
                if kind == "MACRO":
                    masters[name] = (*size, block)
                else:
                    sites[name] = size
                kind = None
    return masters, sites


def read_cell_list(path):
    cells = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2:
            fail(f"{path}:{number} is not a cell name and its master")
        cells[words[0]] = words[1]
    if not cells:
        fail(f"{path} lists no cells")
    return cells


def placed_cells(cells, components, path):
    placed = {name: (master, box) for name, master, box, block in components}
    region = db.Region()
    for name, master in sorted(cells.items()):
        if name not in placed:
            fail(f"{name} of the list is not in {path}")
        if placed[name][0] != master:
            fail(f"{name} is {placed[name][0]} in {path}, not {master} as listed")
        region.insert(placed[name][1])
    return region


def check_gone(cells, components, path):
    for name, master, box, block in components:
        if name in cells:
            fail(f"{name} is listed as removed but is still in {path}")


def def_statements(path):
    section = None
    statement = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("DIEAREA", "UNITS", "ROW"):
                    yield "HEAD", line
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    return
                section = None
                continue
            statement += line
            if line.rstrip().endswith(";"):
                yield section, statement
                statement = ""
    fail(f"{path} ends before the end of its pins")


def read_def(path, masters, sites):
    micron = None
    die = None
    rows = db.Region()
    components = []
    pins = []
    for section, text in def_statements(path):
        if section == "HEAD":
            words = text.split()
            if words[0] == "UNITS":
                micron = int(words[3])
            elif words[0] == "ROW":
                site, x, y, columns, lines, step_x, step_y = (words[2], int(words[3]), int(words[4]),
                                                             int(words[7]), int(words[9]), int(words[11]),
                                                             int(words[12]))
                if site not in sites or micron is None:
                    fail(f"row of unknown site {site}")
                width, height = (round(size * micron) for size in sites[site])
                rows.insert(db.Box(x, y, x + (columns - 1) * step_x + width, y + (lines - 1) * step_y + height))
            else:
                numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                die = db.Box(*numbers[:4])
        elif section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             text, re.S)
            if not match:
                fail(f"component without a placement: {text.strip()}")
            name, master, x, y, orientation = match.groups()
            if master not in masters:
                fail(f"no LEF for {master} ({name})")
            width, height, block = masters[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.Box(int(x), int(y), int(x) + round(width * micron), int(y) + round(height * micron))
            components.append((name, master, box, block))
        elif section == "PINS":
            name = re.match(r"\s*-\s+(\S+)", text).group(1)
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
                continue
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
            places = re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
            if not direction or not places:
                fail(f"pin {name} has no direction or location")
            for x, y in places:
                pins.append((name, direction.group(1), int(x), int(y)))
    if micron is None or die is None:
        fail(f"{path} has no UNITS or DIEAREA")
    if rows.is_empty():
        fail(f"{path} has no rows")
    return micron, die, rows.merged(), components, pins


def text_width(words, size):
    return len(words) * size * CHARACTER_WIDTH


def splits(words):
    # a single letter stays with the word before it
    parts = []
    for word in words.split():
        if parts and len(word) == 1:
            parts[-1] += " " + word
        else:
            parts.append(word)
    found = [[" ".join(parts)]]
    for first in range(1, len(parts)):
        found.append([" ".join(parts[:first]), " ".join(parts[first:])])
        for second in range(first + 1, len(parts)):
            found.append([" ".join(parts[:first]), " ".join(parts[first:second]), " ".join(parts[second:])])
    return found


class Picture:
    def __init__(self, micron):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / micron
        self.top = self.layout.create_cell("demod")
        self.micron = micron
        self.colours = []

    def layer(self, colour):
        self.colours.append(colour)
        return self.layout.layer(len(self.colours), 0)

    def units(self, value):
        return round(value * self.micron)

    def add(self, layer, shapes):
        self.top.shapes(layer).insert(shapes)

    def box(self, layer, left, bottom, right, top):
        self.add(layer, db.Box(self.units(left), self.units(bottom), self.units(right), self.units(top)))

    def outline(self, layer, box, width):
        inner = db.Region(box)
        self.add(layer, inner.sized(self.units(width)) - inner)

    def text(self, layer, words, x, y, size, rotate=False, anchor="left", bold=False):
        place = db.Trans(db.Trans.R90 if rotate else db.Trans.R0, db.Vector(self.units(x), self.units(y)))
        label = db.Text(words, place)
        label.size = self.units(size)
        label.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                        "right": db.HAlign.HAlignRight}[anchor]
        label.valign = db.VAlign.VAlignCenter
        self.add(layer, label)
        if bold:
            shift = self.units(size * 0.04)
            self.add(layer, label.moved(shift, 0))
            self.add(layer, label.moved(0, shift))

    def label(self, layer, note_layer, words, note, box):
        width, height = box.width() / self.micron, box.height() / self.micron
        best = None
        for rotate in (False, True):
            along, across = (height, width) if rotate else (width, height)
            for lines in splits(words):
                size = min(5.0, (along - 3) / max(text_width(line, 1.0) for line in lines),
                           (across - 2) / (1.4 * len(lines) + 1.0))
                if best is None or size > best[0] * 1.1:
                    best = (size, lines, rotate, along)
        size, lines, rotate, along = best
        note_size = min(0.7 * size, (along - 2) / text_width(note, 1.0))
        height = 1.4 * size * len(lines) + 1.4 * note_size
        centre = box.center()
        for row, line in enumerate(lines + [note]):
            offset = height / 2 - 1.4 * size * (row + 0.5) if row < len(lines) else -height / 2 + 0.7 * note_size
            x, y = centre.x / self.micron, centre.y / self.micron
            if rotate:
                x -= offset
            else:
                y += offset
            if row < len(lines):
                self.text(layer, line, x, y, size, rotate=rotate, anchor="centre", bold=True)
            else:
                self.text(note_layer, line, x, y, note_size, rotate=rotate, anchor="centre")

    def save(self, path, left, bottom, right, top):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        # KLayout's sans-serif stroke font, which scales with the text size
        view.set_config("text-font", "2")
        view.set_config("cell-box-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, colour in enumerate(self.colours, 1):
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.dither_pattern = 0
            # Frames are left at width 0 because the view otherwise marks each text's origin with a dot.
            node.width = 0
            node.fill_color = int(colour.lstrip("#"), 16)
            node.frame_color = node.fill_color
            view.insert_layer(view.end_layers(), node)
        box = db.DBox(left, bottom, right, top)
        height = round(IMAGE_WIDTH * box.height() / box.width())
        view.save_image_with_options(path, IMAGE_WIDTH, height, 0, 2, 0, box, False)


def edge_of(x, y, die, margin):
    if x <= die.left + margin:
        return "west"
    if x >= die.right - margin:
        return "east"
    if y <= die.bottom + margin:
        return "south"
    if y >= die.top - margin:
        return "north"
    return None


def pin_groups(pins, die, margin):
    groups = {}
    for name, direction, x, y in pins:
        edge = edge_of(x, y, die, margin)
        if edge is None:
            fail(f"pin {name} is not on a block edge")
        base, bit = re.match(r"([^\[]+)(?:\[(\d+)\])?$", name).groups()
        group = groups.setdefault((edge, base), {"direction": direction, "bits": [], "along": []})
        if bit is not None:
            group["bits"].append(int(bit))
        group["along"].append(y if edge in ("west", "east") else x)
    return groups


def main():
    def_path = environment("DEF")
    image = environment("IMAGE")
    masters, sites = read_lefs(environment("KIT"))
    core_numbers = environment("CORE_AREA").split()
    if len(core_numbers) != 4:
        fail(f"CORE_AREA is not four numbers: {core_numbers}")
    micron, die, rows, components, pins = read_def(def_path, masters, sites)
    core = db.Box(*[round(float(n) * micron) for n in core_numbers])

    # cells of an ECO, if given
    added_path = os.environ.get("ADDED_CELLS")
    removed_path = os.environ.get("REMOVED_CELLS")
    release_path = os.environ.get("RELEASE_DEF")
    if bool(removed_path) != bool(release_path):
        fail("REMOVED_CELLS and RELEASE_DEF go together")
    added = removed = None
    if added_path:
        added_cells = read_cell_list(added_path)
        added = (placed_cells(added_cells, components, def_path), len(added_cells))
    if removed_path:
        removed_cells = read_cell_list(removed_path)
        release_micron, _, _, release_components, _ = read_def(release_path, masters, sites)
        if release_micron != micron:
            fail(f"{release_path} has {release_micron} units to the micron, {def_path} has {micron}")
        check_gone(removed_cells, components, def_path)
        removed = (placed_cells(removed_cells, release_components, release_path), len(removed_cells))

    picture = Picture(micron)
    row_layer = picture.layer("#f1f1e6")
    other_layer = picture.layer("#b4b4b4")
    unit_layers = {unit: picture.layer(colour) for unit, colour in UNITS}
    memory_layer = picture.layer("#e2e2e2")
    line_layer = picture.layer("#202020")
    core_line_layer = picture.layer("#7a7a7a")
    input_layer = picture.layer("#1f5fbf")
    output_layer = picture.layer("#c0392b")
    text_layer = picture.layer("#000000")
    note_layer = picture.layer("#505050")
    removed_layer = picture.layer(REMOVED_COLOUR) if removed else None
    added_layer = picture.layer(ADDED_COLOUR) if added else None
    spare_layer = picture.layer(SPARE_COLOUR)

    # cells by unit
    regions = {unit: db.Region() for unit in unit_layers}
    other = db.Region()
    counts = {unit: 0 for unit in unit_layers}
    other_count = 0
    spares = db.Region()
    spare_count = 0
    islands = set()
    memories = {}
    for name, master, box, block in components:
        if block:
            owner = name[: -len(".u_macro")] if name.endswith(".u_macro") else name
            if owner not in MEMORIES:
                fail(f"memory {name} has no function in the picture's table")
            memories[owner] = box
            continue
        if FILL_MASTER.match(master):
            continue
        if name.startswith(SPARE_PREFIX):
            spares.insert(box)
            spare_count += 1
            islands.add(name.split("_")[1])
            continue
        unit = name.split(".")[0]
        if unit in regions:
            regions[unit].insert(box)
            counts[unit] += 1
        else:
            other.insert(box)
            other_count += 1
    missing = sorted(set(MEMORIES) - set(memories))
    if missing:
        fail(f"memories not in the DEF: {', '.join(missing)}")
    if not any(counts.values()):
        fail("no cell belongs to a unit")

    closing = picture.units(CLOSING)
    picture.add(row_layer, rows)
    picture.add(other_layer, other.merged())
    for unit, region in regions.items():
        picture.add(unit_layers[unit], region.merged().sized(closing).sized(-closing))
    mark = picture.units(ECO_MARK)
    for layer, eco in ((removed_layer, removed), (added_layer, added)):
        if eco:
            picture.add(layer, eco[0].sized(mark).merged())
    if spare_count:
        picture.add(spare_layer, spares.sized(mark).merged())
    picture.outline(core_line_layer, core, 0.4)
    picture.outline(line_layer, die, 0.8)

    # memories, named by function
    for owner, box in sorted(memories.items()):
        picture.add(memory_layer, box)
        picture.outline(line_layer, box, 0.5)
        picture.label(text_layer, note_layer, MEMORIES[owner], owner, box)

    # pins as ticks outside the die, named along each edge
    margin = die.width() // 100
    tick = 3.0
    half = 0.25
    left, bottom, right, top = (die.left / micron, die.bottom / micron, die.right / micron, die.top / micron)
    for name, direction, x, y in pins:
        layer = output_layer if direction == "OUTPUT" else input_layer
        edge = edge_of(x, y, die, margin)
        x /= micron
        y /= micron
        if edge == "west":
            picture.box(layer, left - tick, y - half, left, y + half)
        elif edge == "east":
            picture.box(layer, right, y - half, right + tick, y + half)
        elif edge == "south":
            picture.box(layer, x - half, bottom - tick, x + half, bottom)
        else:
            picture.box(layer, x - half, top, x + half, top + tick)

    # inputs on the line nearer the edge, outputs beyond them
    caption = 2.8
    gap = 2.0 * caption
    spacing = 1.5 * caption
    groups = pin_groups(pins, die, margin)
    deepest = 0
    for edge in ("west", "east", "south", "north"):
        low, high = (bottom, top) if edge in ("west", "east") else (left, right)
        lines = []
        for direction in ("INPUT", "OUTPUT"):
            entries = sorted((sorted(group["along"])[len(group["along"]) // 2] / micron, base, group)
                             for (side, base), group in groups.items()
                             if side == edge and (group["direction"] == "OUTPUT") == (direction == "OUTPUT"))
            layer = output_layer if direction == "OUTPUT" else input_layer
            line = []
            for along, base, group in entries:
                bits = group["bits"]
                words = f"{base}[{max(bits)}:{min(bits)}]" if bits else base
                length = sum(text_width(w, caption) + gap for w, _ in line) + text_width(words, caption)
                if line and length > high - low - 4:
                    lines.append((line, layer))
                    line = []
                line.append((words, along))
            if line:
                lines.append((line, layer))
        for row, (line, layer) in enumerate(lines):
            total = sum(text_width(w, caption) for w, _ in line) + gap * (len(line) - 1)
            middle = sum(along for _, along in line) / len(line)
            start = min(max(middle - total / 2, low + 2), high - 2 - total)
            offset = tick + 1.0 * caption + row * spacing
            deepest = max(deepest, offset)
            for words, _ in line:
                if edge == "west":
                    picture.text(layer, words, left - offset, start, caption, rotate=True)
                elif edge == "east":
                    picture.text(layer, words, right + offset, start, caption, rotate=True)
                elif edge == "south":
                    picture.text(layer, words, start, bottom - offset, caption)
                else:
                    picture.text(layer, words, start, top + offset, caption)
                start += text_width(words, caption) + gap

    # legend east of the block
    legend = right + 24
    size = 3.4
    row = 6.2
    swatch = 4.0
    count_right = legend + swatch + 2 + text_width("clock tree, repair, tap, other", size) + 12
    y = top - 3
    picture.text(text_layer, "demod", legend, y, 5.0, bold=True)
    y -= row
    picture.text(note_layer, f"die {die.width() / micron:.3f} x {die.height() / micron:.3f} um", legend, y, 2.8)
    y -= 1.6 * row
    picture.text(note_layer, "cells", count_right, y, 2.8, anchor="right")
    y -= row
    entries = [(unit_layers[unit], unit, counts[unit]) for unit, _ in UNITS]
    entries.append((other_layer, "clock tree, repair, tap, other", other_count))
    if spare_count:
        entries.append((spare_layer, f"spare cells, {len(islands)} islands", spare_count))
    if added or removed:
        entries.append(None)
    if removed:
        entries.append((removed_layer, "removed, former place", removed[1]))
    if added:
        entries.append((added_layer, "added by the ECO", added[1]))
    for entry in entries:
        if entry is None:
            y -= 0.5 * row
            continue
        layer, words, count = entry
        picture.box(layer, legend, y - swatch / 2, legend + swatch, y + swatch / 2)
        picture.text(text_layer, words, legend + swatch + 2, y, size)
        picture.text(text_layer, f"{count:,}", count_right, y, size, anchor="right")
        y -= row
    y -= 0.5 * row
    for fill, line, width, words in ((memory_layer, line_layer, 0.4, "memory"),
                                     (None, line_layer, 0.6, "die outline"),
                                     (None, core_line_layer, 0.4, "core outline"),
                                     (row_layer, None, 0, "rows, filler and decap")):
        swatch_box = db.Box(picture.units(legend), picture.units(y - swatch / 2), picture.units(legend + swatch),
                            picture.units(y + swatch / 2))
        if fill is not None:
            picture.add(fill, swatch_box)
        if line is not None:
            picture.outline(line, swatch_box.enlarged(-picture.units(width), -picture.units(width)), width)
        picture.text(text_layer, words, legend + swatch + 2, y, size)
        y -= row
    for layer, words in ((input_layer, "input pin"), (output_layer, "output pin")):
        picture.box(layer, legend, y - half * 2, legend + swatch, y + half * 2)
        picture.text(layer, words, legend + swatch + 2, y, size)
        y -= row

    border = deepest + 2 * caption
    picture.save(image, left - border, bottom - border, count_right + 6, top + border)


if __name__ == "__main__":
    main()
