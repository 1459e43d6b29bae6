#!/usr/bin/env bash
# Proof of revision 3's units against revision 2, one unit at a time
#
# eqcheck refuses a word-level reference as the candidate, so each unit of revision 3 is
# synthesized alone and its netlist stands between the revisions. The netlist is proved
# against revision 3's reference, and against revision 2's with every clock gate taken as
# the enable of its bank and test_enable held at 0. Registers are paired one to one in
# both, and may hold their complement, because the flow's cells have no preset flop.
set -euo pipefail
shopt -s inherit_errexit

usage() {
    echo "usage: $0 [--fault late-sample-gate] WORK_DIR UNIT..." >&2
    exit 2
}

fault=""
if [ "${1:-}" = "--fault" ]; then
    fault=${2:-}
    shift 2 || usage
    [ "$fault" = "late-sample-gate" ] || usage
fi
[ $# -ge 2 ] || usage
if [ -n "$fault" ] && [ "$*" != "$1 dpd_nco_mixer" ]; then
    echo "$0: the planted fault is in dpd_nco_mixer, the only unit to prove with it" >&2
    exit 2
fi

work=$1
shift
units=("$@")

for name in STDCELL_LIB SRAM_LIBS TECH_LEF EQUIV_GOLDEN_FILES EQUIV_GOLDEN_DEFINES \
    EQUIV_REVISED_FILES EQUIV_REVISED_DEFINES EQUIV_PERIOD_NS; do
    if [ -z "${!name:-}" ]; then
        echo "$0: $name is not set" >&2
        exit 2
    fi
done
threads=${THREADS:-4}
wall=${EQUIV_WALL:-900}
test_ports=${EQUIV_TEST_PORTS:-test_enable}
unpaired=${EQUIV_UNPAIRED_UNITS:-}
reset_gated=${EQUIV_RESET_GATED_UNITS:-}
from_reset=${EQUIV_FROM_RESET_UNITS:-}
old_decode=${EQUIV_OLD_DECODE_UNITS:-}
dont_use=${SYNTH_DONT_USE:-}
period_ns=$EQUIV_PERIOD_NS

repo=$(pwd)
mkdir -p "$work"
work=$(realpath "$work")
summary=$work/summary.txt
: > "$summary"

library_options=(--lib "$STDCELL_LIB")
for lib in $SRAM_LIBS; do
    library_options+=(--lib "$lib")
done
liberty_list="'$(realpath "$STDCELL_LIB")'"
for lib in $SRAM_LIBS; do
    liberty_list="$liberty_list, '$(realpath "$lib")'"
done

# What a list of "unit:VALUE" entries gives one unit
unit_entries() {
    local entry
    for entry in $1; do
        if [ "${entry%%:*}" = "$2" ]; then
            echo "${entry#*:}"
        fi
    done
}

# A file list with absolute paths, and one file swapped for another
copy_file_list() {
    local list=$1 output=$2 from=${3:-} to=${4:-}
    local line path swapped=0
    : > "$output"
    while IFS= read -r line || [ -n "$line" ]; do
        path=$(sed -e 's|//.*||' -e 's/^[[:space:]]*//' -e 's/[[:space:]]*$//' <<< "$line")
        [ -n "$path" ] || continue
        case $path in
            +*|-*) echo "$path" >> "$output"; continue ;;
        esac
        if [ -n "$from" ] && [ "$path" = "$from" ]; then
            path=$to
            swapped=1
        fi
        case $path in
            /*) realpath "$path" >> "$output" ;;
            *) realpath "$repo/$path" >> "$output" ;;
        esac
    done < "$list"
    if [ -n "$from" ] && [ $swapped -ne 1 ]; then
        echo "$0: $from is not in $list" >&2
        return 1
    fi
}

# The table rebuild with its level decode as in revision 2 (a product count of 2 or 3), for units
# that hold it, so that they pair with revision 2 register by register. The tidied decode itself
# is proved from the reset in the rebuild's own proof.
old_decode_rebuild() {
    local original copy
    original=$(dirname "$EQUIV_REVISED_FILES")/dpd_table_rebuild.sv
    copy=$work/old_decode/dpd_table_rebuild.sv
    mkdir -p "$work/old_decode"
    sed 's/assign start_tap = product_valid \&\& (product_count == 2'"'"'d2);/assign start_tap = product_valid \&\& product_count[1];/' \
        "$original" > "$copy"
    if cmp -s "$original" "$copy"; then
        echo "$0: the level decode of $original was not found" >&2
        return 1
    fi
    echo "$copy"
}

# Planted fault: the NCO mixer's sample gate opens on multiply_i, in_valid one cycle late
plant_fault() {
    local original faulty
    original=$(dirname "$EQUIV_REVISED_FILES")/dpd_nco_mixer.sv
    faulty=$work/planted/dpd_nco_mixer.sv
    mkdir -p "$work/planted"
    awk '/dpd_clock_gate u_sample_gate/ { inside = 1 }
        inside && /\.enable[[:space:]]*\(in_valid\)/ { sub(/\(in_valid\)/, "(multiply_i)"); count++; inside = 0 }
        { print }
        END { if (count != 1) exit 1 }' "$original" > "$faulty"
    if cmp -s "$original" "$faulty"; then
        echo "$0: the fault was not planted in $faulty" >&2
        return 1
    fi
    echo "$faulty"
}

# Ports as "direction width name" lines of a reference or netlist
list_ports() {
    python3 - "$1" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",") if name.strip()]
widths = {}
for direction, msb, lsb, declared in re.findall(
        r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;", text, re.M):
    widths[declared] = (direction, abs(int(msb or 0) - int(lsb or 0)) + 1)
for name in names:
    direction, width = widths[name]
    print(direction, width, name)
EOF
}

# Adds unused inputs to a reference, so that its ports match the candidate's
add_inputs() {
    python3 - "$@" <<'EOF'
import re
import sys

path = sys.argv[1]
text = open(path).read()
header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
added = []
declarations = []
for entry in sys.argv[2:]:
    name, width = entry.split(":")
    added.append(name)
    bus = "" if width == "1" else "[%d:0] " % (int(width) - 1)
    declarations.append("  input %s%s;\n  wire %s%s;\n" % (bus, name, bus, name))
ports = header.group(1).rstrip() + ", " + ", ".join(added)
end = header.end()
text = text[:header.start(1)] + ports + ");\n" + "".join(declarations) + text[end:].lstrip("\n")
open(path, "w").write(text)
EOF
}

# One eqcheck job in the unit's folder; prints the exit code
run_job() {
    local folder=$1 name=$2 golden=$3 boxes=$4 claim=$5 extra=$6
    local registers
    if [ "$claim" = paired ]; then
        registers="registers: paired
polarity: either
controls: plain"
    else
        registers="mode: $claim"
    fi
    cat > "$folder/$name.yaml" <<EOF
input_paths:
  - ['in/$golden', 'in/$boxes']
  - ['in/netlist.v', 'in/$boxes']
verilog_design1_top: '$unit'
verilog_design2_top: '$unit'
liberty_files: [$liberty_list]
$registers
clock: ['clk']
coarse_cells: true
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall
report_json: $name.json
log_file: $name.log
$extra
EOF
    local status=0
    (cd "$folder" && eqcheck --config "$name.yaml") > "$folder/$name.out" 2>&1 || status=$?
    echo $status
}

result_word() {
    case $1 in
        0) echo equal ;;
        1) echo differs ;;
        2) echo undecided ;;
        3|4) echo refused ;;
        *) echo failed ;;
    esac
}

failed=0
for unit in "${units[@]}"; do
    folder=$work/$unit
    rm -rf "$folder"
    mkdir -p "$folder/in"
    parameters=()
    for parameter in $(unit_entries "${EQUIV_UNIT_PARAMETERS:-}" "$unit"); do
        parameters+=(-G "$parameter")
    done
    golden_defines=()
    for define in $EQUIV_GOLDEN_DEFINES; do
        golden_defines+=(-D "$define")
    done
    revised_defines=()
    for define in $EQUIV_REVISED_DEFINES; do
        revised_defines+=(-D "$define")
    done

    # Revision 3's sources, with the faulty copy swapped in where asked
    if [ -n "$fault" ]; then
        faulty=$(plant_fault)
        copy_file_list "$EQUIV_REVISED_FILES" "$folder/revised.f" \
            "$(dirname "$EQUIV_REVISED_FILES")/dpd_nco_mixer.sv" "$faulty"
    elif [[ " $old_decode " == *" $unit "* ]]; then
        copy=$(old_decode_rebuild)
        copy_file_list "$EQUIV_REVISED_FILES" "$folder/revised.f" \
            "$(dirname "$EQUIV_REVISED_FILES")/dpd_table_rebuild.sv" "$copy"
    else
        copy_file_list "$EQUIV_REVISED_FILES" "$folder/revised.f"
    fi
    copy_file_list "$EQUIV_GOLDEN_FILES" "$folder/golden.f"

    # References and the netlist
    start=$(date +%s.%N)
    gatesyn ref --top "$unit" --threads "$threads" "${library_options[@]}" "${golden_defines[@]}" \
        "${parameters[@]}" --findings "$folder/golden.findings" -f "$folder/golden.f" \
        -o "$folder/in/golden.v" > "$folder/golden_ref.log" 2>&1 \
        || { tail -20 "$folder/golden_ref.log"; exit 1; }
    gatesyn ref --top "$unit" --threads "$threads" "${library_options[@]}" "${revised_defines[@]}" \
        "${parameters[@]}" --findings "$folder/revised.findings" -f "$folder/revised.f" \
        -o "$folder/in/revised.v" > "$folder/revised_ref.log" 2>&1 \
        || { tail -20 "$folder/revised_ref.log"; exit 1; }
    {
        echo "set_thread_count $threads"
        echo "read_liberty $STDCELL_LIB"
        for lib in $SRAM_LIBS; do
            echo "read_liberty $lib"
        done
        echo "read_lef -tech $TECH_LEF"
        if [ -n "$dont_use" ]; then
            echo "set_dont_use {$dont_use}"
        fi
        echo "read_rtl -top $unit ${revised_defines[*]/#-D/-define} ${parameters[*]/#-G/-parameter} $(tr '\n' ' ' < "$folder/revised.f")"
        echo "set_design_rules -same_polarity -keep_cells"
        echo "set_register_policy keep"
        echo "set_keep_registers"
        echo "synthesize -provable -period $period_ns -stages $folder/in/stages"
        echo "write_netlist $folder/in/netlist.v"
    } > "$folder/synth.tcl"
    gatesyn "$folder/synth.tcl" > "$folder/synth.log" 2>&1 || { tail -20 "$folder/synth.log"; exit 1; }
    build_seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')

    # Ports that revision 3 adds must be test inputs, which revision 2's reference gains unused
    list_ports "$folder/in/golden.v" > "$folder/golden.ports"
    list_ports "$folder/in/revised.v" > "$folder/revised.ports"
    added=()
    constants=()
    while read -r direction width name; do
        if [ "$direction" = input ] && [[ " $test_ports " == *" $name "* ]]; then
            constants+=("$name: 0")
        fi
        if grep -qx "$direction $width $name" "$folder/golden.ports"; then
            continue
        fi
        if [ "$direction" = input ] && [[ " $test_ports " == *" $name "* ]] \
            && ! awk -v name="$name" '$3 == name { found = 1 } END { exit !found }' "$folder/golden.ports"; then
            added+=("$name:$width")
        else
            echo "$unit: port $name ($direction, $width bits) of revision 3 differs from revision 2" >&2
            exit 1
        fi
    done < "$folder/revised.ports"
    while read -r direction width name; do
        if ! grep -qx "$direction $width $name" "$folder/revised.ports"; then
            echo "$unit: port $name of revision 2 is missing in revision 3" >&2
            exit 1
        fi
    done < "$folder/golden.ports"
    if [ ${#added[@]} -gt 0 ]; then
        add_inputs "$folder/in/golden.v" "${added[@]}"
    fi
    held=""
    if [ ${#constants[@]} -gt 0 ]; then
        held="constants: {$(printf '%s, ' "${constants[@]}" | sed 's/, $//')}"
    fi

    # Revision 3's netlist against its own RTL, unless a fault is planted
    if [ -z "$fault" ]; then
        start=$(date +%s.%N)
        status=$(run_job "$folder" revised revised.v revised.v.boxes paired "")
        seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
        echo "$unit revision-3 $(result_word "$status") $status $seconds paired" >> "$summary"
        [ "$status" -eq 0 ] || failed=1
    fi

    # The same netlist against revision 2, each gate as its bank's enable
    # Where revision 2 already gates a bank that revision 3 splits, the gates' latches have no
    # partner, so that unit is proved from every power-up with free registers instead.
    # A unit whose revision 3 differs from revision 2 only in states that no run from the reset
    # reaches is proved from the reset, registers free.
    claim=paired
    if [[ " $unpaired " == *" $unit "* ]]; then
        claim=replace
    fi
    reset_keys=""
    if [[ " $from_reset " == *" $unit "* ]]; then
        claim=reset
        reset_keys="reset: {rst_n: 0}
reset_cycles: 2"
    fi
    # The engine's bank gates also open while the reset is asserted. The reset comes from a
    # synchronizer and ends just after a clock edge, so the edge at which it ends does not count.
    race=""
    if [[ " $reset_gated " == *" $unit "* ]]; then
        race="race: hold"
    fi
    start=$(date +%s.%N)
    status=$(run_job "$folder" golden golden.v golden.v.boxes "$claim" "clock_gates: as_enables
$held
$race
$reset_keys")
    seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }')
    echo "$unit revision-2 $(result_word "$status") $status $seconds $claim" >> "$summary"
    [ "$status" -eq 0 ] || failed=1

    echo "$unit built in $build_seconds s"
done

column -t "$summary"
exit $failed
