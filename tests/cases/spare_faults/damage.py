#!/usr/bin/env python3
# usage: damage.py DEF OUT_DIR
# Writes one bad copy of a DEF with spares for each fault that the spare check must find, and a small
# fix on island r09 that the check passes with the map tests/cases/spare_faults/eco_map.tsv.
import re
import sys
from pathlib import Path

ISLAND = "r00"
FIX_SPARE = "spare_r09_and2_1"
FIX_LOAD = "u_regport._209_"
FIX_NET = "eco_test_net"


def fail(message):
    sys.exit(f"damage: {message}")


def bounds(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    if not match:
        fail(f"no {name} section")
    return match


def recount(text, name):
    match = bounds(text, name)
    count = len(re.findall(r"^\s*- ", match.group(2), re.M))
    return text[:match.start(1)] + str(count) + text[match.end(1):]


def drop_components(text, pattern):
    match = bounds(text, "COMPONENTS")
    body, dropped = re.subn(rf"^\s*- (?:{pattern})\s[^;]*;\n", "", match.group(2), flags=re.M)
    if not dropped:
        fail(f"no component matches {pattern}")
    return recount(text[:match.start(2)] + body + text[match.end(2):], "COMPONENTS")


def drop_nets(text, pattern):
    match = bounds(text, "NETS")
    body = re.sub(rf"^\s*- (?:{pattern})\s[^;]*;\n", "", match.group(2), flags=re.M)
    return recount(text[:match.start(2)] + body + text[match.end(2):], "NETS")


def drop_connections(text, pattern):
    match = bounds(text, "NETS")
    body, dropped = re.subn(rf"\( (?:{pattern}) \S+ \) ?", "", match.group(2))
    if not dropped:
        fail(f"no connection matches {pattern}")
    return text[:match.start(2)] + body + text[match.end(2):]


def move_connection(text, instance, pin, net):
    text, moved = re.subn(rf"\( {re.escape(instance)} {pin} \)\s?", "", text, count=1)
    if not moved:
        fail(f"{instance} {pin} is on no net")
    return add_connection(text, instance, pin, net)


def add_connection(text, instance, pin, net):
    start = bounds(text, "NETS").start(2)
    head = re.compile(rf"^\s*- {re.escape(net)} ", re.M).search(text, start)
    if not head:
        fail(f"no net {net}")
    return text[:head.end()] + f"( {instance} {pin} ) " + text[head.end():]


def add_net(text, net, connections):
    match = bounds(text, "NETS")
    pins = " ".join(f"( {instance} {pin} )" for instance, pin in connections)
    text = text[:match.start(2)] + f"    - {net} {pins} + USE SIGNAL ;\n" + text[match.start(2):]
    return recount(text, "NETS")


def port_net(text, port):
    match = re.search(rf"^\s*- (\S+) (?:\( [^)]*\) )*\( PIN {re.escape(port)} \)", text, re.M)
    if not match:
        fail(f"no net on port {port}")
    return match.group(1)


def pin_net(text, instance, pin):
    start = bounds(text, "NETS").start(2)
    connection = text.find(f"( {instance} {pin} )", start)
    if connection < 0:
        fail(f"{instance} {pin} is on no net")
    return re.findall(r"^\s*- (\S+) ", text[start:connection], re.M)[-1]


def main():
    source, out = Path(sys.argv[1]), Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    text = source.read_text()
    if f"- spare_{ISLAND}_" not in text:
        fail(f"no island {ISLAND} in {source}")
    signal = port_net(text, "in_valid")

    # a spare input on a signal net
    (out / "input_on_signal.def").write_text(move_connection(text, f"spare_{ISLAND}_nand2_0", "A", signal))

    # a spare output driving a signal net
    (out / "output_connected.def").write_text(add_connection(text, f"spare_{ISLAND}_inv_0", "Y", signal))

    # the first spare flop left out of its chain: its successor takes the flop's own scan input
    flop = f"spare_{ISLAND}_flop_0"
    scan_output = pin_net(text, flop, "QN")
    following = re.search(rf"^\s*- {re.escape(scan_output)} (.*?)(?: \+|;)", text, re.M)
    successor = re.search(r"\( (\S+) SI \)", following.group(1)) if following else None
    if not successor:
        fail(f"no scan input on {scan_output}")
    off_chain = move_connection(text, successor.group(1), "SI", pin_net(text, flop, "SI"))
    (out / "off_chain.def").write_text(off_chain)

    # one island a cell short
    missing = f"spare_{ISLAND}_nand2_1"
    (out / "missing_cell.def").write_text(drop_connections(drop_components(text, missing), missing))

    # an SLVT master
    slvt, swapped = re.subn(rf"^(\s*- spare_{ISLAND}_inv_0 INVx1_ASAP7_75t_)R ", r"\1SL ", text, count=1, flags=re.M)
    if not swapped:
        fail(f"no spare_{ISLAND}_inv_0 INVx1_ASAP7_75t_R")
    (out / "slvt.def").write_text(slvt)

    # every spare taken out, as in the release before them
    bare = drop_connections(drop_nets(drop_components(text, r"spare_\S+"), r"spare_\S+"), r"spare_\S+")
    (out / "no_spares.def").write_text(bare)

    # The fix: the spare AND2 takes input A from its load's net and drives that load on a new net.
    fix_input = pin_net(text, FIX_LOAD, "A")
    fix = move_connection(text, FIX_SPARE, "A", fix_input)
    fix = re.sub(rf"\( {re.escape(FIX_LOAD)} A \)\s?", "", fix, count=1)
    fix = add_net(fix, FIX_NET, [(FIX_SPARE, "Y"), (FIX_LOAD, "A")])
    (out / "eco.def").write_text(fix)

    # the fix with one more spare in use that its map leaves out
    (out / "unlisted_spare.def").write_text(add_connection(fix, f"spare_{ISLAND}_inv_0", "Y", signal))
    print(f"damage: seven faulty copies of {source} in {out}, signal net {signal}, chain bypass around {flop}, "
          f"fix on {FIX_SPARE} from {fix_input} to {FIX_NET}")


if __name__ == "__main__":
    main()
