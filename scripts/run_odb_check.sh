#!/bin/bash
# ============================================================================
# run_odb_check.sh           One OpenROAD check with a time limit
# ============================================================================

# usage: run_odb_check.sh [--expect-fail] NAME SCRIPT LOG
# The database and the check's own settings come from the environment. The
# check passes only when OpenROAD exits with 0 and prints its PASS line, so
# a crash, a time-out or a missing line is a failure. With --expect-fail the
# script must print its own FAIL line instead (a self-test).

expect_fail=0
if [ "$1" = "--expect-fail" ]; then
    expect_fail=1
    shift
fi
if [ $# -ne 3 ]; then
    echo "usage: run_odb_check.sh [--expect-fail] NAME SCRIPT LOG" >&2
    exit 2
fi
name=$1
script=$2
log=$3

mkdir -p "$(dirname "$log")"
pin=()
if [ -n "$OWN_CPUS" ]; then
    pin=(taskset -c "$OWN_CPUS")
fi
timeout "${OWN_TIMEOUT:-900}" "${pin[@]}" openroad -threads 1 -exit -no_init "$script" > "$log" 2>&1
status=$?

verdict=$(grep -E "^(PASS|FAIL) $name: " "$log" | tail -1)
if [ $expect_fail -eq 1 ]; then
    if [ $status -eq 1 ] && [ "${verdict%% *}" = "FAIL" ]; then
        echo "PASS $name self-test: the broken case failed (${verdict#FAIL $name: })"
        exit 0
    fi
    echo "FAIL $name self-test: the broken case gave status $status and '${verdict:-no verdict}', see $log"
    exit 1
fi

if [ $status -eq 0 ] && [ "${verdict%% *}" = "PASS" ]; then
    echo "$verdict"
    exit 0
fi
if [ "${verdict%% *}" = "FAIL" ]; then
    echo "$verdict"
elif [ $status -eq 124 ]; then
    echo "FAIL $name: openroad timed out after ${OWN_TIMEOUT:-900} s, see $log"
else
    echo "FAIL $name: openroad exited with $status and no verdict, see $log"
fi
exit 1
