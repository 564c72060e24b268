#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

VIA_PREFIX = "VIA_"
WIRING = re.compile(r"[MV]\d+")
SHOWN = 10


class InputError(Exception):
    pass


# layer map: a KLayout layer properties file (.lyp) names every datatype, a technology file (.lyt) only drawing
def read_layer_map(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    names = {}
    for name, layer, datatype in re.findall(r"<name>([^<]*)</name>\s*<source>\s*(\d+)/(\d+)", text):
        name = re.sub(r"^\d+\s*/\s*\d+\s+", "", name).strip()
        if name:
            names.setdefault((int(layer), int(datatype)), " ".join(name.split()))
    for name, layer, datatype in re.findall(r"'(\w+)\s*:\s*(\d+)/(\d+)'", text):
        names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise InputError(f"no layers in {path}")
    numbers = {}
    for (layer, datatype), name in sorted(names.items()):
        numbers.setdefault(name.split()[0], layer)
    return names, numbers


def allowed_layers(words, numbers):
    allowed = set()
    for word in words:
        if re.fullmatch(r"\d+/\d+", word):
            allowed.add(tuple(int(part) for part in word.split("/")))
        elif re.fullmatch(r"\d+", word):
            allowed.add((int(word), None))
        elif word in numbers:
            allowed.add((numbers[word], None))
        else:
            raise InputError(f"allowed layer {word} is not in the layer map")
    return allowed


def is_allowed(key, allowed):
    return key in allowed or (key[0], None) in allowed


def read_gds(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise InputError(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if not tops:
            raise InputError(f"no top cell in {path}")
        if len(tops) > 1:
            raise InputError(f"{len(tops)} top cells in {path} ({' '.join(cell.name for cell in tops)}), give --top")
        top = tops[0]
    return layout, top


# Via cells as the DEF reader writes them: leaf cells of wiring layers alone, without labels. Their instances
# in the top cell are taken as shapes of the top cell, because a metal fix adds and removes vias.
def via_cells(layout, names):
    vias = set()
    for cell in layout.each_cell():
        if not cell.name.startswith(VIA_PREFIX) or cell.child_cells():
            continue
        layers = [index for index in layout.layer_indexes() if not cell.shapes(index).is_empty()]
        wiring = all(WIRING.fullmatch(names.get((layout.get_info(index).layer, layout.get_info(index).datatype),
                                                "?").split()[0]) for index in layers)
        texts = any(True for index in layers for _ in cell.shapes(index).each(db.Shapes.STexts))
        if wiring and not texts:
            vias.add(cell.cell_index())
    return vias


def layer_keys(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}


def polygons(cell, index, flat=False):
    region = db.Region()
    if index is not None:
        region.insert(cell.begin_shapes_rec(index) if flat else cell.shapes(index))
    region.merged_semantics = False
    return region


def labels(cell, index):
    found = Counter()
    if index is not None:
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            text = shape.text
            found[(text.string, text.x, text.y, str(text.trans.rot))] += 1
    return found


# exact comparison of one layer: polygons as a set, labels and shape counts as multisets
def compare_layer(base, new):
    base_region, base_labels = base
    new_region, new_labels = new
    removed = base_region.not_in(new_region)
    added = new_region.not_in(base_region)
    removed_labels = base_labels - new_labels
    added_labels = new_labels - base_labels
    box = removed.bbox() + added.bbox()
    for string, x, y, _ in list(removed_labels) + list(added_labels):
        box += db.Box(x, y, x, y)
    counts = (base_region.count() + sum(base_labels.values()), new_region.count() + sum(new_labels.values()))
    return {
        "added": added.count() + sum(added_labels.values()),
        "removed": removed.count() + sum(removed_labels.values()),
        "counts": counts,
        "box": box,
        "differs": bool(not removed.is_empty() or not added.is_empty() or removed_labels or added_labels
                        or counts[0] != counts[1]),
    }


def instances(layout, cell, skipped):
    found = Counter()
    named = {}
    for instance in cell.each_inst():
        if instance.cell_index in skipped:
            continue
        array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else None
        key = (layout.cell(instance.cell_index).name, str(instance.cplx_trans), array)
        found[key] += 1
        if instance.prop_id:
            named.setdefault(key, (layout, instance.prop_id))
    return found, named


def describe(key, named):
    name, trans, array = key
    text = f"{name} {trans} dbu"
    if array:
        text += f" array {array[2]} x {array[3]}"
    if key in named:
        layout, identifier = named[key]
        text += " (" + " ".join(str(value) for _, value in layout.properties(identifier)) + ")"
    return text


def box_text(box, dbu):
    if box.empty():
        return "no box"
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) ({box.right * dbu:.3f} {box.top * dbu:.3f}) um"


def main():
    parser = argparse.ArgumentParser(description="masks that a layout changes against a base layout")
    parser.add_argument("base", metavar="BASE_GDS")
    parser.add_argument("new", metavar="GDS")
    parser.add_argument("--layers", required=True, help="the kit's layer map, a KLayout .lyp or .lyt")
    parser.add_argument("--allow", nargs="*", default=[], metavar="LAYER",
                        help="layers that may change: names of the layer map (every datatype), L or L/D")
    parser.add_argument("--top", help="top cell, when a GDS holds more than one")
    parser.add_argument("--report", help="table of every layer compared")
    arguments = parser.parse_args()

    try:
        names, numbers = read_layer_map(arguments.layers)
        allowed = allowed_layers(arguments.allow, numbers)
    except InputError as error:
        print(f"mask layers: FAIL {error}")
        sys.exit(1)
    allowed_text = " ".join(arguments.allow) or "none"
    failures = []

    # both layouts, the one pair held at a time
    try:
        base, base_top = read_gds(arguments.base, arguments.top)
        new, new_top = read_gds(arguments.new, arguments.top)
    except InputError as error:
        print(f"mask layers: FAIL {error}")
        sys.exit(1)
    if base_top.name != new_top.name:
        failures.append(f"top cell {new_top.name}, base {base_top.name}")
    if abs(base.dbu - new.dbu) > 1e-12:
        print(f"mask layers: FAIL database unit {new.dbu} um, base {base.dbu} um")
        sys.exit(1)
    dbu = base.dbu
    base_vias = via_cells(base, names)
    new_vias = via_cells(new, names)
    base_keys = layer_keys(base)
    new_keys = layer_keys(new)
    keys = sorted(set(base_keys) | set(new_keys))
    print(f"base {arguments.base}: top cell {base_top.name}, {base.cells()} cells ({len(base_vias)} via cells), "
          f"{len(base_keys)} layers")
    print(f"new  {arguments.new}: top cell {new_top.name}, {new.cells()} cells ({len(new_vias)} via cells), "
          f"{len(new_keys)} layers")
    print(f"allowed to change: {allowed_text}")

    # cells below the top
    base_cells = {cell.name: cell for cell in base.each_cell()
                  if cell.cell_index() != base_top.cell_index() and cell.cell_index() not in base_vias}
    new_cells = {cell.name: cell for cell in new.each_cell()
                 if cell.cell_index() != new_top.cell_index() and cell.cell_index() not in new_vias}
    cell_problems = []
    for name in sorted(set(base_cells) ^ set(new_cells)):
        cell_problems.append(f"cell {name} only in {'base' if name in base_cells else 'new'}")
    for name in sorted(set(base_cells) & set(new_cells)):
        base_cell, new_cell = base_cells[name], new_cells[name]
        for key in keys:
            base_index, new_index = base_keys.get(key), new_keys.get(key)
            result = compare_layer((polygons(base_cell, base_index), labels(base_cell, base_index)),
                                   (polygons(new_cell, new_index), labels(new_cell, new_index)))
            if result["differs"]:
                cell_problems.append(f"cell {name} differs on {key[0]}/{key[1]}: {result['added']} added, "
                                     f"{result['removed']} removed")
        if instances(base, base_cell, set())[0] != instances(new, new_cell, set())[0]:
            cell_problems.append(f"cell {name} differs in its instances")
    print(f"cells below the top: {len(base_cells)} in base, {len(new_cells)} in new, {len(cell_problems)} differences")
    for problem in cell_problems[:SHOWN]:
        print(f"  {problem}")
    if cell_problems:
        failures.append(f"{len(cell_problems)} differences in cells below the top")

    # instances of the top cell, vias aside
    base_instances, base_named = instances(base, base_top, base_vias)
    new_instances, new_named = instances(new, new_top, new_vias)
    removed = sorted((base_instances - new_instances).elements())
    added = sorted((new_instances - base_instances).elements())
    print(f"instances of the top cell, vias aside: {sum(base_instances.values())} in base, "
          f"{sum(new_instances.values())} in new, {len(removed)} removed, {len(added)} added")
    for word, items, named in (("removed", removed, base_named), ("added", added, new_named)):
        for key in items[:SHOWN]:
            print(f"  instance {word}: {describe(key, named)}")
    if removed or added:
        failures.append(f"instances of the top cell differ ({len(removed)} removed, {len(added)} added)")

    # shapes of the top cell with its vias, layer by layer
    # The other cells are deleted from the layouts in memory first, so that the shapes of the vias are
    # collected without a walk over every placed cell for each layer.
    for layout, top, vias in ((base, base_top, base_vias), (new, new_top, new_vias)):
        layout.delete_cells([index for index in top.each_child_cell() if index not in vias])
    rows = []
    changed = []
    for key in keys:
        base_index, new_index = base_keys.get(key), new_keys.get(key)
        result = compare_layer((polygons(base_top, base_index, flat=True), labels(base_top, base_index)),
                               (polygons(new_top, new_index, flat=True), labels(new_top, new_index)))
        name = names.get(key, "unnamed")
        layer = f"{key[0]}/{key[1]}"
        state = "same"
        if result["differs"]:
            state = "allowed" if is_allowed(key, allowed) else "not allowed"
            changed.append((layer, name, state))
            print(f"{name} {layer}: {result['added']} added, {result['removed']} removed "
                  f"({result['counts'][0]} to {result['counts'][1]} shapes), {box_text(result['box'], dbu)}, {state}")
        rows.append((layer, name, result, state))
    outside = [f"{name} {layer}" for layer, name, state in changed if state == "not allowed"]
    if outside:
        failures.append(f"{', '.join(outside)} changed, outside the allowed layers {allowed_text}")

    if arguments.report:
        lines = [f"base\t{arguments.base}", f"new\t{arguments.new}", f"allowed\t{allowed_text}",
                 "layer\tname\tbase shapes\tnew shapes\tadded\tremoved\tbox um\tstate"]
        for layer, name, result, state in rows:
            box = result["box"]
            box_field = "-" if box.empty() else \
                f"{box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f}"
            lines.append(f"{layer}\t{name}\t{result['counts'][0]}\t{result['counts'][1]}\t{result['added']}\t"
                         f"{result['removed']}\t{box_field}\t{state}")
        lines.append("changed\t" + (" ".join(f"{name.split()[0]}:{layer}" for layer, name, _ in changed) or "none"))
        lines.append("verdict\t" + ("FAIL" if failures else "PASS"))
        try:
            Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
            Path(arguments.report).write_text("\n".join(lines) + "\n")
        except OSError as error:
            print(f"mask layers: FAIL cannot write {arguments.report}: {error}")
            sys.exit(1)
        print(f"report: {arguments.report}")

    listed = ", ".join(f"{name} {layer}" for layer, name, _ in changed)
    if failures:
        print(f"mask layers: FAIL {'; '.join(failures)}")
        sys.exit(1)
    if changed:
        print(f"mask layers: PASS {listed} changed, all within {allowed_text}")
    else:
        print(f"mask layers: PASS no layer changed, {len(rows)} layers compared")


if __name__ == "__main__":
    main()
