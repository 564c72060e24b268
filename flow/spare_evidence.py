#!/usr/bin/env python3
"""Counts the combinational cells of the control units by function, from the synthesis report."""
import argparse
import collections
import re
import sys

# address, handshake, framing and error logic, where a functional fix is most likely
CONTROL = ["reg_port", "reg_file", "error_report", "framer", "frame_tracker",
           "delay_sram_pair", "delay_sram_quad", "delay_sram_row"]

parser = argparse.ArgumentParser()
parser.add_argument("report", help="per-module cell report of synthesis (build/flow/synth/cells.txt)")
parser.add_argument("--modules", nargs="*", default=CONTROL)
args = parser.parse_args()

counts = collections.Counter()
seen = set()
module = None
for line in open(args.report):
    header = re.match(r"=== (\S+) ===", line)
    if header:
        module = header.group(1)
        continue
    cell = re.match(r"\s+(\d+)\s+[\d.]+\s+(\S+)_ASAP7_75t_\w+$", line)
    if cell and module in args.modules:
        seen.add(module)
        function = re.sub(r"(x\d+(p\d+)?f?|xp\d+)(DC)?$", "", cell.group(2))
        if not re.match(r"(S?DFF|DHL|DLL|ICG|TIE)", function):
            counts[function] += int(cell.group(1))

missing = sorted(set(args.modules) - seen)
if missing:
    sys.exit(f"spare_evidence: no cells found for {', '.join(missing)}")
total = sum(counts.values())
print(f"combinational cells of {', '.join(args.modules)}: {total}")
for function, count in counts.most_common():
    print(f"{function:10s} {count:6d} {100.0 * count / total:6.1f}%")
