#!/usr/bin/env python3
# usage: readback_compare.py READBACK_DIR SIGNOFF_TIMING_DIR CORNER..
# Port slack of the Liberty views at the top against the sign-off's flat timing, func mode.
import re
import sys
from pathlib import Path


def fail(message):
    print(f"readback compare: FAIL {message}")
    sys.exit(1)


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def model_slacks(path):
    if not path.is_file():
        fail(f"no model slacks in {path}")
    rows = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "setup", "hold"]:
        fail(f"{path} has no header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"cannot parse '{line}' in {path}")
        port, direction, setup, hold = fields
        try:
            rows[port] = (direction, float(setup), float(hold))
        except ValueError:
            fail(f"no slack for {port} in {path}")
    return rows


# Outputs are ends of their own. An input is seen only where it starts the worst path to some
# end, so its figure is the worst of those and can be later than its true worst.
def signoff_slacks(path, directions):
    if not path.is_file():
        fail(f"no sign-off record {path}")
    found = {}
    with path.open() as handle:
        for line in handle:
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 7:
                fail(f"cannot parse '{line.strip()}' in {path}")
            side, role, at_port, slack, end, start = fields[1:7]
            check = "setup" if side == "max" else "hold"
            slack_ps = float(slack) * 1000.0
            if at_port == "1":
                port = base(end)
            elif base(start) in directions and directions[base(start)] == "input":
                port = base(start)
            else:
                continue
            if role.startswith(("recovery", "removal")):
                continue
            key = (port, check)
            found[key] = min(found.get(key, slack_ps), slack_ps)
    if not found:
        fail(f"no slack lines in {path}")
    return found


def figure(value):
    return "--" if value is None else f"{value:+.1f}"


def main():
    if len(sys.argv) < 4:
        fail("usage: readback_compare.py READBACK_DIR SIGNOFF_TIMING_DIR CORNER..")
    readback = Path(sys.argv[1])
    timing = Path(sys.argv[2])
    corners = sys.argv[3:]

    lines = ["port slack in ps, views at the top against the sign-off (func mode)", ""]
    header = f"{'corner':6} {'port':13} {'dir':6} {'setup view':>11} {'sign-off':>9} {'diff':>7}" \
             f" {'hold view':>10} {'sign-off':>9} {'diff':>7}"
    lines.append(header)
    missed = []
    unseen = []
    outputs_unseen = []
    for corner in corners:
        model = model_slacks(readback / f"lib_{corner}.tsv")
        directions = {port: row[0] for port, row in model.items()}
        reference = signoff_slacks(timing / "func" / corner / "sta.tsv", directions)
        for port in sorted(model, key=lambda name: (directions[name], name)):
            direction, setup, hold = model[port]
            cells = [corner.ljust(6), port.ljust(13), direction.ljust(6)]
            for check, value in (("setup", setup), ("hold", hold)):
                signed = reference.get((port, check))
                if value < 0:
                    missed.append(f"{corner} {port} {check} {value:+.1f} ps")
                if signed is None:
                    unseen.append(f"{corner} {port} {check}")
                    if direction == "output":
                        outputs_unseen.append(f"{corner} {port} {check}")
                    difference = None
                else:
                    difference = value - signed
                width = 11 if check == "setup" else 10
                cells += [figure(value).rjust(width), figure(signed).rjust(9), figure(difference).rjust(7)]
            lines.append(" ".join(cells))
        lines.append("")

    if unseen:
        lines.append("no sign-off path in the record: " + ", ".join(unseen))
    for entry in missed:
        lines.append(f"FAIL budget missed at the top: {entry}")
    if outputs_unseen:
        lines.append("FAIL outputs without a sign-off end: " + ", ".join(outputs_unseen))
    status = "FAIL" if missed or outputs_unseen else "PASS"
    lines.append(f"readback compare: {status} {len(corners)} corners")
    report = "\n".join(lines)
    (readback / "lib_compare.txt").write_text(report + "\n")
    print(report)
    sys.exit(1 if status == "FAIL" else 0)


if __name__ == "__main__":
    main()
