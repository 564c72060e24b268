#!/usr/bin/env python3
"""Hold buffers by class, from the slow- and fast-corner reports of flow/hold_buffers.tcl.

usage: hold_summary.py SS.rpt FF.rpt
"""
import collections
import statistics
import sys

CLASSES = ("scan", "memory_outputs", "fft_delay_registers", "symbol_buffer", "memory_inputs", "ports", "other")


def read_report(path):
    counts = {}
    spares = {}
    spare_holds = None
    endpoints = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("class"):
        sys.exit(f"hold_summary: {path} has no class table")
    section = "counts"
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            section = "masters" if section == "counts" else "endpoints"
            continue
        if section == "counts":
            if fields[0] == "total":
                counts["total"] = int(fields[1])
            elif line.startswith("spare hold cells"):
                spare_holds = line
            elif line.startswith(" "):
                label = " ".join(fields[:-3])
                spares[list(counts)[-1]] = (label, int(fields[-3]), float(fields[-2]), int(fields[-1]))
            else:
                counts[fields[0]] = (int(fields[1]), float(fields[2]), int(fields[3]))
        elif section == "endpoints" and fields[0] != "class":
            if len(fields) < 5:
                sys.exit(f"hold_summary: short line in {path}: {line}")
            entry = {"class": fields[0], "start": fields[2], "slack": float(fields[3]), "added": float(fields[4])}
            if len(fields) >= 9:
                entry["skew"] = float(fields[7])
                entry["same_source"] = fields[8] == "1"
            endpoints[fields[1]] = entry
    if "total" not in counts:
        sys.exit(f"hold_summary: {path} has no total")
    if spare_holds is None:
        sys.exit(f"hold_summary: {path} does not count the spare hold cells")
    return counts, spares, spare_holds, endpoints


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    slow_counts, slow_spares, slow_holds, slow = read_report(sys.argv[1])
    fast_counts, fast_spares, fast_holds, fast = read_report(sys.argv[2])
    if slow_counts["total"] != fast_counts["total"] or slow_holds != fast_holds:
        sys.exit("hold_summary: the two reports count different buffers")

    print(f"{'class':20} {'buffers':>8} {'area_um2':>9} {'endpoints':>9}")
    for name, value in slow_counts.items():
        if name != "total":
            print(f"{name:20} {value[0]:8d} {value[1]:9.2f} {value[2]:9d}")
        if name in slow_spares:
            label, buffers, area, ends = slow_spares[name]
            print(f"  of which {label}: buffers {buffers}, area {area:.2f} um2, endpoints {ends}")
    print(f"{'total':20} {slow_counts['total']:8d}")
    print(slow_holds)
    print()

    # The corner that binds an endpoint is the one where it has least slack without its buffers.
    groups = collections.defaultdict(list)
    for endpoint in sorted(set(slow) | set(fast)):
        entries = [(corner, entry) for corner, entry in (("SS", slow.get(endpoint)), ("FF", fast.get(endpoint))) if entry]
        corner, entry = min(entries, key=lambda item: item[1]["slack"] - item[1]["added"])
        if "u_macro/" in entry["start"]:
            source = "memory output"
        elif "same_source" not in entry:
            source = "port"
        else:
            source = "same clock source" if entry["same_source"] else "other clock source"
        groups[(entry["class"], source, corner)].append(entry)

    print(f"{'class':20} {'launched from':18} {'corner':6} {'ends':>5} {'bare_slack':>10} {'added':>7} {'skew':>7}")
    for (name, source, corner), entries in sorted(groups.items()):
        bare = statistics.median(entry["slack"] - entry["added"] for entry in entries)
        added = statistics.median(entry["added"] for entry in entries)
        skews = [entry["skew"] for entry in entries if "skew" in entry and source != "memory output"]
        skew = f"{statistics.median(skews):7.1f}" if skews else f"{'-':>7}"
        print(f"{name:20} {source:18} {corner:6} {len(entries):5d} {bare:10.1f} {added:7.1f} {skew}")
    print()
    print("bare_slack: median hold slack less the delay of the path's hold buffers, in ps, at the binding corner")
    print("added: median delay of the hold buffers on the shortest path; skew: capture less launch clock arrival")
    print("spares: cells named spare_*; a buffer that is a spare, or whose shortest path starts or ends at one, stays")
    print("in its class and is counted again beneath it, which in the scan class gives the spare flops' scan links")


if __name__ == "__main__":
    main()
