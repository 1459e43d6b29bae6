#!/usr/bin/env bash
# Capture testbench: one Verilator build, then each run there and in the four-state simulator
#
#   run.sh WORK_DIR PERIOD_NS [RUN ...]
#
# VERILATOR_FILES is the file list of the Verilator build and VERILATOR_OPTIONS its options.
# SIMULATE_COMMAND is the four-state command up to its plusargs, with its own file list. A run
# is one quoted string of plusargs. Each run is held to RUN_SECONDS in each simulator.
set -u -o pipefail

if [ $# -lt 2 ]; then
    echo "usage: $0 WORK_DIR PERIOD_NS [RUN ...]" >&2
    exit 2
fi
work=$1
period=$2
shift 2
top=helenium_dpd_capture_tb
limit=${RUN_SECONDS:-600}

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
    runs=("+test=stopped_capture" "+test=feedback_absent"
          "+test=stop_count +count=0" "+test=stop_count +count=1"
          "+test=stop_count +count=31" "+test=stop_count +count=32" "+test=stop_count +count=33"
          "+test=stop_count +count=95" "+test=stop_count +count=96" "+test=stop_count +count=100"
          "+test=stop_count +count=511" "+test=stop_count +count=512" "+test=stop_count +count=1023"
          "+test=completed_then_stopped" "+test=core_reset" "+test=update_after_stop" "+test=stopped_twice"
          "+test=pairing")
fi

# A missing setting or file fails the check instead of skipping a simulator
for name in VERILATOR_FILES VERILATOR_OPTIONS SIMULATE_COMMAND; do
    if [ -z "${!name:-}" ]; then
        echo "FAIL capture bench: $name is not set" >&2
        exit 1
    fi
done
if [ ! -f "$VERILATOR_FILES" ]; then
    echo "FAIL capture bench: no file list $VERILATOR_FILES" >&2
    exit 1
fi
mkdir -p "$work"

seconds_since() {
    awk -v start="$1" -v now="$EPOCHREALTIME" 'BEGIN { printf "%.1f", now - start }'
}

# Verilator build
start=$EPOCHREALTIME
if ! eval "verilator --binary --timing $VERILATOR_OPTIONS -j ${THREADS:-4} --top-module $top \
        -Mdir '$work/verilator' -o bench -f '$VERILATOR_FILES'" > "$work/verilator.log" 2>&1; then
    tail -30 "$work/verilator.log"
    echo "FAIL capture bench: Verilator build ($work/verilator.log)"
    exit 1
fi
echo "Verilator build in $(seconds_since "$start") s"

# A run passes when it exits with 0 within its time, its last line is BENCH PASS and it printed
# no BENCH FAIL. Lines that begin with "- " are the simulators' own closing reports.
verdict() {
    local name=$1 status=$2 log=$3 plusargs=$4 seconds=$5
    if [ "$status" -eq 124 ]; then
        echo "FAIL $name $plusargs (over $limit s, $log)"
        failed=1
    elif [ "$status" -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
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
    start=$EPOCHREALTIME
    timeout "$limit" "$work/verilator/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1
    status=$?
    verdict verilator $status "$log" "$plusargs" "$(seconds_since "$start")"

    log=$work/run$number.four_state.log
    start=$EPOCHREALTIME
    eval "timeout $limit $SIMULATE_COMMAND $plusargs +period_ns=$period" > "$log" 2>&1
    status=$?
    verdict simulator $status "$log" "$plusargs" "$(seconds_since "$start")"
done
exit $failed
