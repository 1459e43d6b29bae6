#!/usr/bin/env bash
# Engine testbench: one Verilator build, then each run there and in the four-state simulator
#
#   run.sh WORK_DIR FILE_LIST PERIOD_NS [RUN ...]
#
# VERILATOR_OPTIONS holds the test target's Verilator options and SIMULATE_COMMAND the four-state
# command up to its plusargs, both as make passes them. A run is one quoted string of plusargs.
set -u -o pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 WORK_DIR FILE_LIST PERIOD_NS [RUN ...]" >&2
    exit 2
fi
work=$1
files=$2
period=$3
shift 3
top=helenium_dpd_engine_tb

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=("+test=stop_fit +stop=early" "+test=stop_fit +stop=middle" "+test=stop_fit +stop=late"
          "+test=continuous" "+test=small_signal" "+test=fifth_order"
          "+test=stop_rebuild" "+test=stop_sweep" "+test=term_flags" "+test=reset_first_edge")
fi

# A missing command fails the check instead of skipping a simulator
if [ -z "${VERILATOR_OPTIONS:-}" ] || [ -z "${SIMULATE_COMMAND:-}" ]; then
    echo "FAIL engine bench: VERILATOR_OPTIONS and SIMULATE_COMMAND must both be set" >&2
    exit 1
fi
if [ ! -f "$files" ]; then
    echo "FAIL engine bench: no file list $files" >&2
    exit 1
fi
mkdir -p "$work"

# Verilator build
if ! eval "verilator --binary --timing $VERILATOR_OPTIONS -j ${THREADS:-4} --top-module $top \
        -Mdir '$work/verilator' -o bench -f '$files'" > "$work/verilator.log" 2>&1; then
    tail -30 "$work/verilator.log"
    echo "FAIL engine bench: Verilator build ($work/verilator.log)"
    exit 1
fi

# A run passes when it exits with 0, its last line is BENCH PASS and it printed no BENCH FAIL.
# Lines that begin with "- " are the simulators' own closing reports.
verdict() {
    local name=$1 status=$2 log=$3 plusargs=$4 seconds=$5
    if [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        echo "PASS $name $plusargs (${seconds} s)"
    else
        echo "FAIL $name $plusargs ($log)"
        failed=1
    fi
}

failed=0
number=0
for plusargs in "${runs[@]}"; do
    number=$((number + 1))

    log=$work/run$number.verilator.log
    start=$SECONDS
    "$work/verilator/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1
    status=$?
    verdict verilator $status "$log" "$plusargs" $((SECONDS - start))

    log=$work/run$number.four_state.log
    start=$SECONDS
    eval "$SIMULATE_COMMAND $plusargs +period_ns=$period" > "$log" 2>&1
    status=$?
    verdict simulator $status "$log" "$plusargs" $((SECONDS - start))
done
exit $failed
