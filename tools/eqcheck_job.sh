#!/usr/bin/env bash
# Prepares an eqcheck job: netlist against the RTL reference of gatesyn ref
set -euo pipefail

if [ $# -lt 5 ]; then
    echo "usage: $0 WORK_DIR REFERENCE NETLIST STAGES_DIR LIBERTY..." >&2
    exit 2
fi
work=$1
reference=$2
netlist=$3
stages=$4
shift 4

# eqcheck refuses paths through links and inputs in its own folder, so the
# inputs are copied one folder below the real working folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$reference" "$work/in/reference.v"
cp "$reference.boxes" "$work/in/reference.v.boxes"
cp -r "$stages" "$work/in/stages"

# The scan outputs become plain wires in the copy of the netlist, as they are
# removed from the reference.
python3 - "$netlist" "$work/in/netlist.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
ports = [name for name in ports if name != "scan_out"]
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, flags=re.M)
if count != 1:
    sys.exit("scan_out declaration not found in " + sys.argv[1])
open(sys.argv[2], "w").write(text)
EOF

libraries=""
for lib in "$@"; do
    libraries="$libraries${libraries:+, }'$(realpath "$lib")'"
done

cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '${DESIGN:-helenium_dpd}'
verilog_design2_top: '${DESIGN:-helenium_dpd}'
liberty_files: [$libraries]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fabric_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: ${THREADS:-4}
budget_wall_s: ${EQUIV_WALL:-1200}
report_json: report.json
log_file: eqcheck.log
EOF
echo "$work/job.yaml"
