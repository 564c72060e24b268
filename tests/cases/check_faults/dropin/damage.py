#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="copy of a DEF with one drop-in fault")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("output")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--move", metavar="MACRO", help="move the component 1 um to the right")
    fault.add_argument("--layer", nargs=2, metavar=("PIN", "LAYER"), help="put the pin's first shape on LAYER")
    fault.add_argument("--drop", metavar="SECTION", help="leave out a section, for example PINS")
    arguments = parser.parse_args()

    section = None
    pin = None
    changed = 0
    with open(arguments.def_file) as source, open(arguments.output, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] in (["PINS"], ["COMPONENTS"]) or words[:2] in (["END", "PINS"], ["END", "COMPONENTS"]):
                section = None if words[0] == "END" else words[0]
                if arguments.drop in words[:2]:
                    changed += 1
                    continue
            if arguments.drop and section == arguments.drop:
                continue
            if section == "PINS" and words[:1] == ["-"]:
                pin = words[1]
            if arguments.move and section == "COMPONENTS" and words[:2] == ["-", arguments.move]:
                line, count = re.subn(r"(\+ (?:PLACED|FIXED) \( )(-?\d+)",
                                      lambda match: f"{match.group(1)}{int(match.group(2)) + 1000}", line, count=1)
                changed += count
            if arguments.layer and pin == arguments.layer[0] and "LAYER" in words:
                line = re.sub(r"\+ LAYER \S+", f"+ LAYER {arguments.layer[1]}", line, count=1)
                changed += 1
                pin = None
            target.write(line)
    if not changed:
        print(f"damage: nothing to change in {arguments.def_file}")
        sys.exit(1)
    print(f"damage: wrote {arguments.output}")


if __name__ == "__main__":
    main()
