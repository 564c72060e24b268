#!/usr/bin/env python3
"""Write the frozen table of the branch-mask sign-off from the cells that the ECO removed and the
flops that it added, or with --check compare it with the committed table."""
import argparse
import pathlib
import sys

HEADER = """\
# Written by eco/frozen_table.py from the ECO's lists of removed and added cells
# (make eco-frozen-table); make signoff-branch-mask fails if the ECO no longer gives these names.

# The layout of release 1.0 is the start. Ports, pin shapes and order, outline, placement and
# clock tree stay, but for the exceptions below.
[frozen]
start = "build/flow/orfs/results/asap7/demod/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "The ECO removes the gates of the replaced fan-in cones that then drive nothing, with the release's repair buffers on those nets, and adds the new scan flops of the branch mask as sinks of the core clock tree."
"""


def names(path, flops_only):
    rows = []
    for line in pathlib.Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"FAIL unparsed line in {path}: {line!r}")
        name, master = fields
        if flops_only and not master.startswith("SDFH"):
            continue
        rows.append(name.replace("\\", ""))
    if not rows:
        sys.exit(f"FAIL no cells listed in {path}")
    return rows


def table(removed, added):
    lines = [HEADER, "except = ["]
    lines.append(f"  # removed cells ({len(removed)})")
    lines += [f'  "{name}",' for name in removed]
    lines.append(f"  # added flops on the clock tree ({len(added)})")
    lines += [f'  "{name}",' for name in added]
    lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("removed", help="the ECO's list of removed cells: name and master")
    parser.add_argument("added", help="the ECO's list of added cells: name and master")
    parser.add_argument("table", help="the frozen table, a TOML file included by the configuration")
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()

    text = table(names(arguments.removed, False), names(arguments.added, True))
    target = pathlib.Path(arguments.table)
    if arguments.check:
        if not target.is_file() or target.read_text() != text:
            sys.exit(f"frozen table: FAIL {target} differs from the ECO's lists; run make eco-frozen-table")
        print(f"frozen table: PASS {target} lists the ECO's removed cells and added flops")
        return
    target.write_text(text)
    print(f"{target}: written")


if __name__ == "__main__":
    main()
