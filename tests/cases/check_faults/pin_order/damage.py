#!/usr/bin/env python3
# usage: damage.py DEF OUTPUT.def PIN PIN
# Writes a copy of a DEF with the places of two pins swapped. Two pins of one edge and layer keep
# their edge and layer, and only their order along the edge changes.
import re
import sys


def fail(message):
    sys.exit(f"damage: {message}")


def main():
    if len(sys.argv) != 5:
        fail("usage: damage.py DEF OUTPUT.def PIN PIN")
    source, output, first, second = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS$", text, re.M | re.S)
    if not section:
        fail(f"no PINS section in {source}")

    places = []
    for name in (first, second):
        pin = re.search(rf"^\s*- {re.escape(name)} .*?;", section.group(1), re.M | re.S)
        if not pin:
            fail(f"no pin {name} in {source}")
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( -?\d+ -?\d+ \)", pin.group(0))
        if not place:
            fail(f"pin {name} is not placed in {source}")
        offset = section.start(1) + pin.start()
        places.append((offset + place.start(), offset + place.end(), place.group(0)))

    (start_a, end_a, place_a), (start_b, end_b, place_b) = sorted(places)
    text = text[:start_a] + place_b + text[end_a:start_b] + place_a + text[end_b:]
    with open(output, "w") as handle:
        handle.write(text)
    print(f"damage: wrote {output}, {first} and {second} swapped")


if __name__ == "__main__":
    main()
