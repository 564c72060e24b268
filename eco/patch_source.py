#!/usr/bin/env python3
"""Finish a patched copy of the sources: write the cases of the runs that the patches add,
and a design description whose paths point into the copy."""
import json
import pathlib
import re
import subprocess
import sys

source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
design = json.loads((source / "design.json").read_text())

# cases named by the patched bench that have no folder in the copy yet
bench = design["bench"]
names = []
for plusargs in bench["plusargs"]:
    match = re.search(r"\+test=(\S+)", plusargs)
    if not match:
        sys.exit(f"FAIL bench run without a test name: {plusargs}")
    for name in match.group(1).split(","):
        if name not in names and not (source / "tests" / "cases" / name).is_dir():
            names.append(name)
if names:
    subprocess.run([sys.executable, "model/gen_cases.py", *names], cwd=source, check=True)
for name in names:
    if not (source / "tests" / "cases" / name / "sizes.hex").is_file():
        sys.exit(f"FAIL no cases written for run {name}")


def inside(path):
    return str(source / path)


design["files"] = [inside(path) for path in design["files"]]
design["inc"] = [inside(path) for path in design.get("inc", [])]
design["model"] = inside(design["model"])
bench["files"] = [inside(path) for path in bench["files"]]
bench["inc"] = [inside(path) for path in bench.get("inc", [])]
bench["data"] = [inside(path) for path in bench["data"]]
bench["plusargs"] = [f"{plusargs} +cases={source}/tests/cases" for plusargs in bench["plusargs"]]

missing = [path for path in design["files"] + bench["files"] if not pathlib.Path(path).is_file()]
if missing:
    sys.exit(f"FAIL missing in the patched copy: {' '.join(missing)}")
target.write_text(json.dumps(design, indent=2) + "\n")
print(f"{target}: {len(design['files'])} design files, {len(bench['plusargs'])} bench runs, new cases: {' '.join(names) or 'none'}")
