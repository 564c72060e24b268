#!/usr/bin/env bash
# usage: tools/eqcheck.sh NETLIST.v WORK_FOLDER THREADS STAGES_FOLDER RTL_FILES..
set -euo pipefail

netlist=$(realpath "$1")
work=$2
threads=$3
stages=$(realpath "$4")
shift 4
sources=("$@")

kit=$(realpath build/kit/asap7/lib/NLDM)
libraries=()
for vt in LVT SLVT RVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libraries+=("$(ls "$kit"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
  done
done
for memory in fakeram7_256x32 fakeram7_128x64 fakeram7_256x256 fakeram_256x128; do
  libraries+=("$kit/$memory.lib")
done

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work/st"
mkdir -p "$work/ref" "$work/net"
cp -r "$stages" "$work/st"

# reference
# The scan outputs come off both sides, since the stitch rewires them.
library_words=()
for library in "${libraries[@]}"; do
  library_words+=(--lib "$library")
done
gatesyn ref --top demod "${library_words[@]}" --remove-port scan_out \
  --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1

# netlist without the scan outputs: the port becomes a wire
python3 - "$netlist" "$work/net/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("module demod")
end = text.index(");", start)
ports = [p.strip() for p in text[text.index("(", start) + 1:end].split(",")]
header = "module demod (" + ",\n    ".join(p for p in ports if p != "scan_out") + ");"
text = text[:start] + header + text[end + 2:]
text = re.sub(r"^(\s*)output (\[\d+:\d+\] )?scan_out;", r"\1wire \2scan_out;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
PYTHON

# x in the reference may take any value only where the findings show it
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/ref/findings.txt"; then
  golden_x=dont_care
fi

quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: 'demod'
verilog_design2_top: 'demod'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk_core', 'clk_sample', 'clk_reg']
constants: {scan_en: 0}
control_rule: off
hints: ['st']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
set +e
eqcheck --config job.yaml
status=$?
set -e
tail -5 eqcheck.log
if [ $status -ne 0 ]; then
  echo "eqcheck: not proved (exit $status), see $work/eqcheck.log"
  exit 1
fi
echo "eqcheck: $(basename "$netlist") equals the RTL"
