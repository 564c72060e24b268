#!/usr/bin/env python3
# usage: damage.py VIEWS_DIR STITCH_REPORT OUT_DIR
# Writes one bad input for each read-back from the real views, with klayout's Python for the GDS.
import sys
from pathlib import Path

import klayout.db as db


def replace_once(text, old, new, what):
    if old not in text:
        sys.exit(f"damage: {what} not found")
    return text.replace(old, new, 1)


def main():
    views, stitch, out = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    out.mkdir(parents=True, exist_ok=True)

    # clk_core's pin 7 um inside the north edge
    lef = (views / "demod.lef").read_text()
    lef = replace_once(lef, "RECT  126.336 187.836 126.36 187.92 ;", "RECT  126.336 180.836 126.36 180.92 ;",
                       "the clk_core pin")
    (out / "off_edge.lef").write_text(lef)

    # the slow Liberty cut in the middle of a group
    liberty = (views / "demod_SS.lib").read_text()
    (out / "demod_SS.lib").write_text(liberty[: len(liberty) // 2])

    # a die-sized top cell with one shape on M8 (80/0)
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("demod")
    top.shapes(layout.layer(100, 0)).insert(db.DBox(0, 0, 250.614, 187.92))
    top.shapes(layout.layer(80, 0)).insert(db.DBox(10, 10, 12, 12))
    layout.write(str(out / "above_m7.gds"))

    # the func SDC with a helper call and a sourced project file
    sdc = (views / "demod_func_1200.sdc").read_text()
    sdc += "source constraints/clocks.sdc\n"
    sdc += "set_input_delay {*}[at_mean_arrival clk_core] -max 420.0 [get_ports out_ready]\n"
    (out / "project.sdc").write_text(sdc)

    # the stitch report with the first two flops of chain 4 swapped
    lines = stitch.read_text().splitlines()
    for number, line in enumerate(lines):
        words = line.split(" ")
        if words[:2] == ["chain", "4"]:
            words[3], words[4] = words[4], words[3]
            lines[number] = " ".join(words)
            break
    else:
        sys.exit("damage: no chain 4 in the stitch report")
    (out / "scan_chains.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
