#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci

# Pick the function checks
function_checks=${CI_FUNCTION_CHECKS:-lock,design,bench,mutants,coverage}

# Start the function checks and the flow side by side
echo "ci: function checks ($function_checks) and flow to global placement, in parallel"
start=$(date +%s)
(
    t0=$(date +%s)
    signoff run signoff/earwig_vpf.toml --only "$function_checks" --out build/ci/function -j 6 > $log/function.log 2>&1
    echo $? > $log/function.rc
    echo $(( $(date +%s) - t0 )) > $log/function.seconds
) &
(
    t0=$(date +%s)
    make ci-flow NUM_CORES=8 WORK=build/ci/flow > $log/flow.log 2>&1
    echo $? > $log/flow.rc
    echo $(( $(date +%s) - t0 )) > $log/flow.seconds
) &
(
    t0=$(date +%s)
    python3 model/test_model.py > $log/model.log 2>&1
    echo $? > $log/model.rc
    echo $(( $(date +%s) - t0 )) > $log/model.seconds
) &
wait

# Report each job
passed=0
failed=0
for job in function flow model; do
    rc=$(cat $log/$job.rc 2>/dev/null || echo missing)
    seconds=$(cat $log/$job.seconds 2>/dev/null || echo ?)
    echo "---- $job: exit $rc after $seconds s (last lines of $log/$job.log)"
    tail -n 25 $log/$job.log
    if [ "$rc" = "0" ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

# Record the time split
total=$(( $(date +%s) - start ))
echo "ci: time split function $(cat $log/function.seconds 2>/dev/null) s, flow $(cat $log/flow.seconds 2>/dev/null) s, model $(cat $log/model.seconds 2>/dev/null) s, wall $total s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
