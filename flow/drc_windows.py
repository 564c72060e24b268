#!/usr/bin/env python3
"""Which of the sign-off DRC's windows cover a box of the layout.

usage: drc_windows.py DRC_FOLDER X1 Y1 X2 Y2 (um)
       drc_windows.py DRC_FOLDER MASK_REPORT
"""
import re
import sys
from pathlib import Path

import klayout.db as db

folder = Path(sys.argv[1])
if len(sys.argv) == 3:
    # the union of the boxes of every layer that the mask comparison found changed
    boxes = []
    try:
        for line in open(sys.argv[2]):
            fields = line.rstrip("\n").split("\t")
            if len(fields) == 8 and fields[6] not in ("-", "box um"):
                boxes.append([float(value) for value in fields[6].split()])
    except (OSError, ValueError) as error:
        sys.exit(f"drc windows: FAIL cannot read the mask report {sys.argv[2]}: {error}")
    if not boxes:
        sys.exit(f"drc windows: FAIL no changed layer in {sys.argv[2]}")
    box = [min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)]
else:
    try:
        box = [float(value) for value in sys.argv[2:6]]
    except ValueError:
        sys.exit("drc windows: FAIL the box must be four numbers in um")
    if len(box) != 4:
        sys.exit("drc windows: FAIL the box must be four numbers in um, or a mask report")
windows = sorted(folder.glob("window*.gds"), key=lambda path: int(re.findall(r"\d+", path.name)[0]))
if not windows:
    sys.exit(f"drc windows: FAIL no window*.gds in {folder}")

# The rails on M1 and M2 run the full width of a window's clip, so its extent is the smallest box
# that M3, V1, V2 or M4 gives.
covering = []
for path in windows:
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    extent = None
    for layer, datatype in ((30, 0), (21, 0), (25, 0), (40, 0)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = top.dbbox_per_layer(index)
        if not shapes.empty() and (extent is None or shapes.area() < extent.area()):
            extent = shapes
    if extent is None:
        sys.exit(f"drc windows: FAIL no routing in {path}")
    if extent.right >= box[0] and extent.left <= box[2] and extent.top >= box[1] and extent.bottom <= box[3]:
        covering.append((path.stem, extent))

for name, extent in covering:
    print(f"drc windows: {name} covers {extent.left:.2f} {extent.bottom:.2f} {extent.right:.2f} {extent.top:.2f} um")
print(f"drc windows: {len(covering)} of the {len(windows)} checked windows touch the box "
      f"{box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} um")
