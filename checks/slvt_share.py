#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 25.0

# taps, fill and decap hold no logic and stay out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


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
    physical = 0
    for master in re.findall(r"^\s*(\w+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(", text, re.M):
        if PHYSICAL.match(master):
            physical += 1
            continue
        flavours[master.rsplit("_", 1)[1]] += 1
    unknown = set(flavours) - {"R", "L", "SL"}
    if unknown:
        fail(f"cells of unknown flavour {sorted(unknown)}")
    cells = sum(flavours.values())
    if cells == 0:
        fail(f"no standard cell in {arguments.netlist}")

    share = 100.0 * flavours["SL"] / cells
    print(f"{cells} cells: L {flavours['L']}, R {flavours['R']}, SL {flavours['SL']}, "
          f"with {physical} taps, fill and decap left out")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"slvt share: {verdict} {share:.1f}% SLVT ({flavours['SL']} of {cells}), at most {LIMIT_PCT:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
