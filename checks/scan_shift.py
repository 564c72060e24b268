#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

from sim_models import ModelError, write_cell_models, write_memory_models

PROJECT = Path(__file__).resolve().parent.parent
PERIOD_NS = 10
MARGIN = 128
PEEKS = 4
SPARE_PREFIX = "spare_"


def fail(message):
    print(f"scan shift: FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] != "chain" or len(words) < 3 or not words[1].isdigit() or words[2] != str(len(words) - 3):
            fail(f"unreadable line in {path}: {line[:80]}")
        # the stitch report writes names as Tcl words
        chains[int(words[1])] = [re.sub(r"\\(.)", r"\1", name) for name in words[3:]]
    if not chains:
        fail(f"no chain in {path}")
    return chains


# A random pattern rather than a walking one, so that no other length or polarity matches it.
def pattern(chain, length):
    generator = random.Random(1000 + chain)
    return [generator.randint(0, 1) for _ in range(length)]


def write_bench(path, chains, cycles, patterns):
    count = max(chains) + 1
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    lines += ["  logic clock = 0;", f"  logic [{count - 1}:0] scan_in = 0;", f"  wire [{count - 1}:0] scan_out;"]
    for chain in sorted(chains):
        bits = "".join(str(bit) for bit in reversed(patterns[chain]))
        lines.append(f"  localparam bit [{cycles - 1}:0] PATTERN_{chain} = {cycles}'b{bits};")
    lines.append("")

    # chain state, scan_in side first
    for chain, names in sorted(chains.items()):
        refs = ", ".join(f"dut.\\{name} .QN" for name in names)
        lines.append(f"  wire [0:{len(names) - 1}] state_{chain} = {{{refs}}};")
    lines.append("")

    lines += [
        "  demod dut (",
        "    .clk_core(clock), .clk_sample(clock), .clk_reg(clock),",
        "    .rst_core_n(1'b1), .rst_sample_n(1'b1), .rst_reg_n(1'b1),",
        "    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),",
        "    .in_data(128'd0), .in_valid(1'b0), .in_sym_start(1'b0), .out_ready(1'b0),",
        "    .reg_addr(8'd0), .reg_wdata(32'd0), .reg_we(1'b0), .reg_req(1'b0),",
        "    .err_phase(), .err_timing(), .out_i(), .out_q(), .out_weight(), .out_carrier(),",
        "    .out_valid(), .reg_rdata(), .reg_ack()",
        "  );",
        "",
        "  // scan_in changes with the falling edge, scan_out is sampled just before the rising one",
        "  initial begin",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
    ]
    for chain in sorted(chains):
        lines.append(f"      scan_in[{chain}] = PATTERN_{chain}[cycle];")
    lines += [
        f"      #{PERIOD_NS // 2 - 1};",
        '      $display("OUT %0d %b", cycle, scan_out);',
        f"      if (cycle >= {cycles - PEEKS}) begin",
    ]
    for chain in sorted(chains):
        lines.append(f'        $display("STATE %0d {chain} %b", cycle, state_{chain});')
    lines += [
        "      end",
        "      #1 clock = 1;",
        f"      #{PERIOD_NS // 2} clock = 0;",
        "    end",
        '    $display("SHIFT DONE");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="scan shift of a stitched netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="the stitch report: chain, length and flops from scan_in")
    parser.add_argument("--work", default="build/checks/scan")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    chains = read_chains(arguments.chains)
    netlist = Path(arguments.netlist).read_text()
    if not re.search(r"^\s*module demod\b", netlist, re.M):
        fail(f"no module demod in {arguments.netlist}")
    ports = re.search(r"^\s*output\s+\[(\d+):0\]\s+scan_out\s*;", netlist, re.M)
    if not ports or set(chains) != set(range(int(ports.group(1)) + 1)):
        fail(f"the stitch report's chains {sorted(chains)} do not match the netlist's scan_out")
    instances = set(re.findall(r"^\s*\w+\s+\\?(\S+)\s*\(", netlist, re.M))
    missing = [name for names in chains.values() for name in names if name not in instances]
    if missing:
        fail(f"{len(missing)} flops of the stitch report are not in the netlist, first {missing[0]}")

    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    flow_home = os.environ["FLOW_HOME"]
    try:
        models = write_cell_models(work / "cells", flow_home) + write_memory_models(work / "memories", flow_home)
    except (OSError, ModelError) as error:
        fail(f"cell or memory models: {error}")

    longest = max(len(names) for names in chains.values())
    cycles = longest + MARGIN
    patterns = {chain: pattern(chain, cycles) for chain in chains}
    bench = work / "scan_shift_tb.sv"
    write_bench(bench, chains, cycles, patterns)
    file_list = work / "files.f"
    file_list.write_text("\n".join(str(path) for path in models + [Path(arguments.netlist).resolve(), bench]) + "\n")

    # simulation
    status = subprocess.run([str(PROJECT / "tools/simulate.sh"), str(work), "scan_shift_tb", str(file_list)]).returncode
    log = work / "simulation.log"
    text = log.read_text() if log.exists() else ""
    if status != 0 or "SHIFT DONE" not in text:
        print("\n".join(text.splitlines()[-10:]))
        fail(f"the simulation did not finish (exit {status}), see {log}")

    outputs = {}
    states = {}
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["OUT"]:
            outputs[int(words[1])] = words[2]
        elif words[:1] == ["STATE"]:
            states[(int(words[1]), int(words[2]))] = words[3]
    if len(outputs) != cycles:
        fail(f"{len(outputs)} of {cycles} output samples in {log}")

    # Each flop passes its QN on, so the bit at position i (from 1) is inverted i times. The value
    # at scan_out after a chain of L flops is the input of L cycles before, inverted for odd L.
    # Spare flops are shifted and checked like the others and only counted apart.
    failures = 0
    for chain, names in sorted(chains.items()):
        length = len(names)
        spares = sum(name.startswith(SPARE_PREFIX) for name in names)
        sent = patterns[chain]
        received = [outputs[cycle][-1 - chain] for cycle in range(cycles)]
        wrong_bits = sum(received[cycle] != str(sent[cycle - length] ^ (length & 1)) for cycle in range(length, cycles))

        shown = "no chain"
        for delay in range(1, cycles - 16):
            for invert in (0, 1):
                if all(received[cycle] == str(sent[cycle - delay] ^ invert) for cycle in range(delay, cycles)):
                    shown = f"a chain of {delay}"
            if shown != "no chain":
                break

        misplaced = {}
        for cycle in range(cycles - PEEKS, cycles):
            state = states.get((cycle, chain), "")
            if len(state) != length:
                fail(f"chain {chain}: no state of {length} flops at cycle {cycle}")
            for position, value in enumerate(state):
                if value != str(sent[cycle - 1 - position] ^ ((position + 1) & 1)):
                    misplaced.setdefault(position, names[position])

        polarity = "inverting" if length & 1 else "not inverting"
        if wrong_bits or misplaced:
            failures += 1
            first = f" (first {misplaced[min(misplaced)]})" if misplaced else ""
            print(f"FAIL  chain {chain}: {length} flops stitched ({spares} spare), scan_out shows {shown}, "
                  f"{wrong_bits} of {cycles - length} bits wrong, {len(misplaced)} flops holding a wrong bit{first}")
        else:
            print(f"pass  chain {chain}: {length} flops ({spares} spare), {polarity}, {cycles - length} bits at "
                  "scan_out, every flop in order")

    total = sum(len(names) for names in chains.values())
    spare_total = sum(name.startswith(SPARE_PREFIX) for names in chains.values() for name in names)
    print(f"{spare_total} of the {total} flops are spares ({SPARE_PREFIX}*), shifted and checked like every other flop")
    if failures:
        fail(f"{failures} of {len(chains)} chains, {total} flops with {spare_total} spares, shift at {PERIOD_NS} ns")
    print(f"scan shift: PASS {len(chains)} chains, {total} flops with {spare_total} spares, "
          f"{cycles} shifts at {PERIOD_NS} ns")


if __name__ == "__main__":
    main()
