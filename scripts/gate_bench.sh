#!/usr/bin/env bash
# One testbench run on a routed netlist of helenium_dpd in the four-state simulator
# Usage: scripts/gate_bench.sh WORK NETLIST PLUSARGS... -- SIMULATOR...
# The simulator command reads WORK/files.f, which this script writes, with helenium_dpd_tb as
# its top, and the plusargs are added after it. The bench files come from design.json, or from
# the design description that GATE_BENCH_DESIGN names.
set -euo pipefail

fail() {
    echo "GATE BENCH FAIL $*" >&2
    exit 1
}

usage="usage: $0 WORK NETLIST PLUSARGS... -- SIMULATOR..."
[ $# -ge 4 ] || fail "$usage"
work=$1
netlist=$2
shift 2
plusargs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    plusargs+=("$1")
    shift
done
[ $# -ge 2 ] || fail "$usage"
shift
command -v "$1" > /dev/null || fail "simulator $1 is not on PATH"
command -v python3 > /dev/null || fail "python3 is not on PATH"
[ -f "$netlist" ] || fail "$netlist is missing"

root=$(cd "$(dirname "$0")/.." && pwd)
design=${GATE_BENCH_DESIGN:-$root/design.json}
[ -f "$design" ] || fail "$design is missing"
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_models=$kit/sg13g2_stdcell/verilog
sram_models=$kit/sg13g2_sram/verilog
mkdir -p "$work"
list=$work/files.f

# Sources
# FUNCTIONAL selects the function of the SRAM models, so a first source file defines it.
echo '`define FUNCTIONAL' > "$work/defines.v"
{
    echo "$work/defines.v"
    for model in "$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v"; do
        [ -f "$model" ] || fail "$model is missing"
        echo "$model"
    done
    macros=$(grep -o 'RM_IHPSG13_1P_[0-9]*x[0-9]*_c[0-9]_bm_bist' "$netlist" | sort -u)
    for macro in $macros; do
        [ -f "$sram_models/$macro.v" ] || fail "no model for $macro"
        echo "$sram_models/$macro.v"
    done
    if [ -n "$macros" ]; then
        [ -f "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" ] || fail "the SRAMs' core model is missing"
        echo "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    fi
} > "$list.new"
if ! grep -q '^[[:space:]]*module[[:space:]]\+sg13g2_slgcp_1\b' "$netlist" $(cat "$list.new"); then
    echo "$root/tb/models/sg13g2_slgcp_1.sv" >> "$list.new"
fi

# Bench files, with their include folders, macros and time scale
python3 - "$design" "$root" >> "$list.new" <<'EOF' || fail "the bench files of $design are missing"
import json, os, sys
design, root = sys.argv[1], sys.argv[2]
bench = json.load(open(design))["bench"]
for name in bench["files"]:
    path = os.path.join(root, name)
    if not os.path.isfile(path):
        sys.exit(f"{path} is missing")
    print(path)
for folder in bench.get("inc", []):
    print("+incdir+" + os.path.join(root, folder))
for macro in bench.get("defines", []):
    print("+define+" + macro)
if bench.get("timescale"):
    print("--timescale " + bench["timescale"])
EOF
echo "$netlist" >> "$list.new"
mv "$list.new" "$list"

# Run
# A run passes when the last line that is not the simulator's own report ("- ") is BENCH PASS
# and no BENCH FAIL was printed.
log=$work/sim.log
echo "simulating $netlist with ${plusargs[*]:-no plusargs} in $work"
status=0
timeout "${GATE_BENCH_TIMEOUT:-14400}" "$@" "${plusargs[@]}" > "$log" 2>&1 || status=$?
[ $status -ne 124 ] || fail "the simulation timed out (see $log)"
grep -m 10 "BENCH FAIL" "$log" || true
[ $status -eq 0 ] || { tail -20 "$log"; fail "the simulator exited with $status (see $log)"; }
last=$(grep -v '^- ' "$log" | tail -n 1)
grep -q "BENCH FAIL" "$log" && fail "the bench failed (see $log)"
[ "$last" = "BENCH PASS" ] || fail "the run ended with '$last' (see $log)"
echo "GATE BENCH PASS ${plusargs[*]:-}"
