#!/usr/bin/env python3
"""Write the design file of the 1.2 GHz grade from design.json.

usage: grade_design.py DESIGN OUT [--check]

The 1.2 GHz grade differs from design.json only in clk_core's period and target, 0.833 ns, so
that the sign-off's bench runs the core clock at that grade. Every other key is copied. With
--check, OUT is compared with what would be written and the script fails on any difference.
"""
import json
import sys

GRADE_CORE_NS = 0.833


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    check = "--check" in sys.argv[1:]
    if len(args) != 2:
        sys.exit(__doc__)
    source, out = args
    design = json.load(open(source))
    clocks = [c for c in design["clocks"] if c["port"] == "clk_core"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {source} has {len(clocks)} clk_core entries, not 1")
    clocks[0]["period_ns"] = GRADE_CORE_NS
    clocks[0]["target_ns"] = GRADE_CORE_NS
    text = json.dumps(design, indent=2) + "\n"
    if check:
        try:
            old = open(out).read()
        except OSError as error:
            sys.exit(f"grade_design: cannot read {out}: {error}")
        if old != text:
            sys.exit(f"grade_design: {out} differs from the file written from {source}")
        print(f"grade_design: {out} equals the file written from {source}")
        return
    open(out, "w").write(text)
    print(f"grade_design: wrote {out} from {source} (clk_core {GRADE_CORE_NS} ns)")


if __name__ == "__main__":
    main()
