#!/usr/bin/env python3
"""Group the clk_core endpoints that flow/timing_study.tcl wrote (the failing ones, or those under
its SLACK_MAX), by unit and path class.

usage: timing_study.py STUDY.tsv [--paths N]

Each line of STUDY.tsv is one endpoint's worst setup path: slack, endpoint, startpoint, cell
count and the instances on the path. The unit is the endpoint's instance path to its second level
(u_fft.u_twiddle3); the path class is decided from the names, in this order:

  port            the path starts or ends at a port of the block
  memory read     the path starts at a memory macro's output
  SDF feedback    start and end lie in the same FFT stage or its delay line (u_stageN, u_delayN):
                  the delay-line read, butterfly and write-back of one stage
  control select  the start is a control register (a name with control, count, state, phase,
                  select, index, valid, bank or step) in another module than the end: control that
                  feeds an operand select
  multiplier cone every other path that ends in an arithmetic unit (rotators, twiddles, W8
                  rotations, derotation, error, detector, quotient, reciprocal, power,
                  accumulation, interpolation)
  other           the rest

The script fails on a line it cannot read, and prints the number of lines it read.
"""
import collections
import re
import sys

CONTROL = re.compile(r"(control|count|state|phase|select|index|valid|bank|step)", re.I)
ARITHMETIC = re.compile(r"(rotator|twiddle|rotation|derotate|error|detector|quotient|reciprocal|power|"
                        r"accumulate|interp|divider)")
STAGE = re.compile(r"u_fft\.u_(?:stage|delay)(\d+)\.")


def clean(name):
    return name.replace("\\", "")


def unit_of(pin):
    parts = clean(pin).split(".")
    if len(parts) < 2:
        return "(port)"
    second = parts[1] if parts[1].startswith("u_") else ""
    return parts[0] + ("." + second if second else "")


def module_of(pin):
    name = clean(pin)
    return name.rsplit(".", 1)[0] if "." in name else ""


def classify(end, start):
    end_c, start_c = clean(end), clean(start)
    if "." not in start_c.split("/")[0] or "." not in end_c.split("/")[0]:
        return "port"
    if ".u_macro/" in start_c or start_c.endswith(".u_macro"):
        return "memory read"
    stage_end, stage_start = STAGE.search(end_c), STAGE.search(start_c)
    if stage_end and stage_start and stage_end.group(1) == stage_start.group(1):
        return "SDF feedback"
    start_register = start_c.rsplit(".", 1)[-1]
    if CONTROL.search(start_register) and module_of(start_c) != module_of(end_c):
        return "control select"
    if ARITHMETIC.search(unit_of(end_c)):
        return "multiplier cone"
    return "other"


def main():
    args = sys.argv[1:]
    show = 0
    if "--paths" in args:
        at = args.index("--paths")
        show = int(args[at + 1])
        del args[at:at + 2]
    if len(args) != 1:
        sys.exit(__doc__)
    rows = []
    header = None
    for number, line in enumerate(open(args[0]), 1):
        line = line.rstrip("\n")
        if line.startswith("#"):
            header = line
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            sys.exit(f"timing_study: line {number} has {len(fields)} fields, not 5")
        try:
            slack = float(fields[0])
        except ValueError:
            sys.exit(f"timing_study: line {number}: slack '{fields[0]}' is not a number")
        rows.append((slack, fields[1], fields[2], int(fields[3])))
    if header is None:
        sys.exit("timing_study: no header line; the study did not finish")
    print(header)
    print(f"{len(rows)} endpoints read")
    if rows:
        print(f"worst slack {min(r[0] for r in rows):.1f} ps, total {sum(r[0] for r in rows):.1f} ps")
    for title, key in (("unit", lambda r: unit_of(r[1])), ("path class", lambda r: classify(r[1], r[2])),
                       ("top unit", lambda r: unit_of(r[1]).split(".")[0])):
        groups = collections.defaultdict(list)
        for row in rows:
            groups[key(row)].append(row)
        print(f"\nby {title}")
        print(f"{'group':32s} {'endpoints':>9s} {'worst ps':>9s}  worst path (start -> end)")
        for name, members in sorted(groups.items(), key=lambda item: (-len(item[1]), item[0])):
            worst = min(members)
            print(f"{name:32s} {len(members):9d} {worst[0]:9.1f}  {clean(worst[2])} -> {clean(worst[1])}")
    if show:
        print(f"\n{show} worst endpoints")
        for row in sorted(rows)[:show]:
            print(f"{row[0]:8.1f} {row[3]:3d} cells  {clean(row[2])} -> {clean(row[1])}  [{classify(row[1], row[2])}]")


if __name__ == "__main__":
    main()
