#!/usr/bin/env python3
# usage: damage.py NETLIST CHAINS OUTPUT.v
#
# Three faults for the scan shift check, made by moving SI connections of the stitched netlist:
# chain 3 is cut at its 100th flop, chain 5 has two neighbours swapped (positions 10 and 11) and
# chain 7 skips its 500th flop, so it is one flop short.
import re
import sys

netlist_path, chains_path, output_path = sys.argv[1:4]
text = open(netlist_path).read()
chains = {}
for line in open(chains_path):
    words = line.split()
    chains[int(words[1])] = [re.sub(r"\\(.)", r"\1", name) for name in words[3:]]


def si_span(name):
    start = re.search(rf"\s\\?{re.escape(name)}\s*\(", text).end()
    pin = re.compile(r"\.SI\(\s*([^()]*?)\s*\)").search(text, start)
    return pin.start(1), pin.end(1)


def net(name):
    start, end = si_span(name)
    return text[start:end]


def connect(changes):
    global text
    spans = sorted(((si_span(name), value) for name, value in changes.items()), reverse=True)
    for (start, end), value in spans:
        text = text[:start] + value + text[end:]


cut = chains[3][99]
a, b, c = chains[5][10:13]
skipped, after = chains[7][499:501]
connect({
    cut: "1'b0",
    a: net(c), b: net(a), c: net(b),
    after: net(skipped),
})
open(output_path, "w").write(text)
