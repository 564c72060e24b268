#!/usr/bin/env python3
# usage: make_faults.py GDS OUT_DIR
import sys
from pathlib import Path

import klayout.db as db

# ASAP7 layer numbers and manufacturing grid
M3 = (30, 0)
M5 = (50, 0)
GRID = 0.001
MOVED = "spare_r00_inv_0"


def fail(message):
    sys.exit(f"make_faults: {message}")


def main():
    if len(sys.argv) != 3:
        fail("usage: make_faults.py GDS OUT_DIR")
    source, out = sys.argv[1], Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    layout = db.Layout()
    try:
        layout.read(source)
    except RuntimeError as error:
        fail(f"cannot read {source}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {source}")
    top = tops[0]

    # a wire stub at the middle of the die, on M3 and then on M5
    middle = top.bbox().center()
    stub = db.Box(middle.x, middle.y, middle.x + int(round(1.0 / layout.dbu)), middle.y + int(round(0.072 / layout.dbu)))
    for name, (layer, datatype) in (("m3_shape", M3), ("m5_shape", M5)):
        shape = top.shapes(layout.layer(layer, datatype)).insert(stub)
        layout.write(str(out / f"{name}.gds"))
        top.shapes(layout.layer(layer, datatype)).erase(shape)

    # one spare cell moved right by one grid step, found by the instance name the DEF reader keeps
    moved = None
    for instance in top.each_inst():
        if instance.prop_id and any(value == MOVED for _, value in layout.properties(instance.prop_id)):
            moved = instance
            break
    if moved is None:
        fail(f"no instance named {MOVED} in {source}")
    moved.transform(db.DTrans(GRID, 0.0))
    layout.write(str(out / "moved_instance.gds"))

    # a file cut short, and a file without cells
    with open(source, "rb") as handle:
        (out / "truncated.gds").write_bytes(handle.read(4096))
    empty = db.Layout()
    empty.dbu = layout.dbu
    empty.write(str(out / "no_top.gds"))
    print(f"make_faults: m3_shape, m5_shape (stub at {middle.x * layout.dbu:.3f} {middle.y * layout.dbu:.3f} um), "
          f"moved_instance ({MOVED} by {GRID} um), truncated and no_top in {out}")


if __name__ == "__main__":
    main()
