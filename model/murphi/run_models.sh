#!/usr/bin/env bash
# Protocol model runs

set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${1:-$here/../../build/model}
threads=${2:-2}
time_limit=300
passed=0
failed=0
mkdir -p "$build"

# Run one model with constants replaced, and expect either no error or the named one
check() {
    local model=$1 name=$2 expect=$3
    shift 3
    local source=$build/$name.m

    # Set the constants of this run
    cp "$here/$model.m" "$source"
    local setting
    for setting in "$@"; do
        local key=${setting%%=*} value=${setting#*=}
        if ! grep -q "^  $key: " "$source"; then
            echo "$name: FAIL (no constant $key in $model.m)"
            failed=$((failed + 1))
            return
        fi
        sed -i "s/^  $key: .*;/  $key: $value;/" "$source"
    done

    # Generate and compile the checker
    if ! rumur --quiet --threads "$threads" --output "$build/$name.c" "$source" > "$build/$name.log" 2>&1 ||
       ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread >> "$build/$name.log" 2>&1; then
        echo "$name: FAIL (checker did not build, see $build/$name.log)"
        failed=$((failed + 1))
        return
    fi

    # Run it within the time limit
    local status=0
    timeout "$time_limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
    local summary
    summary=$(grep -E "states, .* rules fired" "$build/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
    if [ "$status" -eq 124 ]; then
        echo "$name: FAIL (over $time_limit s)"
        failed=$((failed + 1))
    elif [ -z "$expect" ] && [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log"; then
        echo "$name: PASS ($summary)"
        passed=$((passed + 1))
    elif [ -n "$expect" ] && [ "$status" -ne 0 ] && grep -A 2 "error trace for" "$build/$name.log" | grep -qF "$expect"; then
        echo "$name: PASS, found \"$expect\" ($summary)"
        passed=$((passed + 1))
    else
        echo "$name: FAIL (exit $status, see $build/$name.log)"
        grep -A 2 "error trace for" "$build/$name.log" | sed -n 3p
        failed=$((failed + 1))
    fi
}

echo "$(rumur --version 2>&1 | head -n 1), $threads threads, logs in $build"

# Return path as planned, then each hazard that the plan avoids
check axi_return axi_return ""
check axi_return axi_return_short_counters "late beat written" SEQUENCE_MODULUS=16
check axi_return axi_return_slow_fabric "beat without an outstanding read" LATENCY=3
check axi_return axi_return_flush_before_read "schedule and fetch agree" FLUSH_AFTER_READ=false

# Histogram loop as planned, then each hazard that the plan avoids
check histogram_loop histogram_loop ""
check histogram_loop histogram_loop_forward_by_bin "every written word holds" FORWARD_BY_WORD=false
check histogram_loop histogram_loop_forward_one "every written word holds" FORWARD_DEPTH=1
check histogram_loop histogram_loop_record_first "every written word holds" FORWARD_BEFORE_RECORD=false
check histogram_loop histogram_loop_keep_in_flight "every written word holds" FRAME_START_CANCELS=false
check histogram_loop histogram_loop_early_generator "generator read a stale word" GENERATOR_GAP=3

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
