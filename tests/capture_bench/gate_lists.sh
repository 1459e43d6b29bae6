#!/usr/bin/env bash
# File lists of the capture testbench on a netlist of helenium_dpd
#
#   gate_lists.sh WORK_DIR NETLIST BENCH_FILE...
#
# WORK_DIR/four_state.f reads the kit's cell models, for the four-state simulator without
# timing. WORK_DIR/verilator.f reads cell models written from the Liberty, because Verilator
# can't clock the kit's flop models, and the project's model of the clock-gate cell, whose
# function the Liberty doesn't give. Both read the kit's SRAM models in their functional form.
set -euo pipefail

fail() {
    echo "FAIL capture gate lists: $*" >&2
    exit 1
}

[ $# -ge 3 ] || fail "usage: $0 WORK_DIR NETLIST BENCH_FILE..."
work=$1
netlist=$2
shift 2
bench_files=("$@")

root=$(cd "$(dirname "$0")/../.." && pwd)
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cell_models=$kit/sg13g2_stdcell/verilog
sram_models=$kit/sg13g2_sram/verilog
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
gate_model=$root/tb/models/sg13g2_slgcp_1.sv

command -v yosys > /dev/null || fail "yosys is not on PATH"
[ -f "$netlist" ] || fail "$netlist is missing"
for file in "$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v" "$liberty" "$gate_model" "${bench_files[@]}"; do
    [ -f "$file" ] || fail "$file is missing"
done
mkdir -p "$work"

# SRAMs
macros=$(grep -o 'RM_IHPSG13_1P_[0-9]*x[0-9]*_c[0-9]_bm_bist' "$netlist" | sort -u)
srams=()
for macro in $macros; do
    [ -f "$sram_models/$macro.v" ] || fail "no model for $macro"
    srams+=("$sram_models/$macro.v")
done
if [ ${#srams[@]} -gt 0 ]; then
    srams+=("$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
fi

# Cells from the Liberty
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/liberty_cells.v" \
    > "$work/liberty_cells.log" 2>&1 || fail "yosys could not read $liberty (see $work/liberty_cells.log)"
modelled=$( { grep -oh '^module [A-Za-z0-9_]*' "$work/liberty_cells.v" "$gate_model"; echo "${macros}" | sed 's/^/module /'; } \
    | awk '{ print $2 }' | sort -u)
used=$(grep -o '^ *sg13g2_[a-z0-9_]* ' "$netlist" | tr -d ' ' | sort -u)
missing=$(comm -23 <(echo "$used") <(echo "$modelled"))
[ -z "$missing" ] || fail "no Verilator model for $(echo $missing)"

{
    echo "+define+FUNCTIONAL"
    echo "$cell_models/sg13g2_udp.v"
    echo "$cell_models/sg13g2_stdcell.v"
    printf '%s\n' "${srams[@]}" "${bench_files[@]}" "$netlist"
    echo "--timescale 1ns/1ps"
} > "$work/four_state.f"

{
    echo "+define+FUNCTIONAL"
    echo "$work/liberty_cells.v"
    echo "$gate_model"
    printf '%s\n' "${srams[@]}" "${bench_files[@]}" "$netlist"
} > "$work/verilator.f"

echo "$work/four_state.f and $work/verilator.f for $netlist"
