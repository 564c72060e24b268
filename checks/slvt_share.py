#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 25.0

# taps, fill and decap hold no logic and stay out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# Spare cells are found by name. They stay in the count, and the share without them is printed
# beside the judged one.
SPARE_PREFIX = "spare_"


def fail(message):
    print(f"slvt share: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="SLVT share of a netlist")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {arguments.netlist}: {error.strerror}")
    if len(re.findall(r"^\s*module\s+\w+", text, re.M)) != 1 or not re.search(r"^\s*endmodule", text, re.M):
        fail(f"{arguments.netlist} is not one flat module")

    flavours = Counter()
    spares = Counter()
    physical = 0
    for master, name in re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s+\\?(\S+)\s*\(", text, re.M):
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavour = master.rsplit("_", 1)[1]
        flavours[flavour] += 1
        if name.startswith(SPARE_PREFIX):
            spares[flavour] += 1
    unknown = set(flavours) - {"R", "L", "SL"}
    if unknown:
        fail(f"cells of unknown flavour {sorted(unknown)}")
    cells = sum(flavours.values())
    if cells == 0:
        fail(f"no standard cell in {arguments.netlist}")

    share = 100.0 * flavours["SL"] / cells
    print(f"{cells} cells: L {flavours['L']}, R {flavours['R']}, SL {flavours['SL']}, "
          f"with {physical} taps, fill and decap left out")

    spare_cells = sum(spares.values())
    others = cells - spare_cells
    other_slvt = flavours["SL"] - spares["SL"]
    without = f"{100.0 * other_slvt / others:.1f}%" if others else "no cells"
    print(f"{spare_cells} spare cells ({SPARE_PREFIX}*) in the count: L {spares['L']}, R {spares['R']}, "
          f"SL {spares['SL']}, and without them {without} SLVT ({other_slvt} of {others}), not judged")

    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"slvt share: {verdict} {share:.1f}% SLVT ({flavours['SL']} of {cells}, spares included), "
          f"at most {LIMIT_PCT:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
