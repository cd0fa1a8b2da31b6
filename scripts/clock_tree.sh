#!/usr/bin/env bash
# usage: scripts/clock_tree.sh DATABASE SIGNOFF_RUN_FOLDER OUTPUT_FOLDER
set -u

if [ $# -ne 3 ]; then
    echo "usage: $0 DATABASE SIGNOFF_RUN_FOLDER OUTPUT_FOLDER"
    echo "clock tree: FAIL wrong arguments"
    exit 1
fi
database=$1
signoff=$2
out=$3
script=$(cd "$(dirname "$0")" && pwd)/clock_tree.tcl
record=$out/clock_tree.txt
mkdir -p "$out"
: > "$record"
failed=""

# one session for each corner, one after another, with the power taken at the typical corner
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    activity=""
    if [ "$corner" = typ_1p20V_25C ]; then
        activity=$signoff/activity/activity.tcl
    fi
    rm -f "$out/$corner.txt"
    CLOCK_TREE_DATABASE=$database CLOCK_TREE_SPEF=$signoff/parasitics/$corner.spef \
        CLOCK_TREE_CORNER=$corner CLOCK_TREE_OUTPUT=$out/$corner.txt CLOCK_TREE_ACTIVITY=$activity \
        timeout 1800 openroad -exit -no_splash -no_init -threads 1 "$script" > "$out/$corner.log" 2>&1
    status=$?
    if [ $status -eq 0 ] && [ "$(tail -n 1 "$out/$corner.txt" 2> /dev/null)" = "clock tree: done" ]; then
        sed '$d' "$out/$corner.txt" >> "$record"
    else
        if [ -f "$out/$corner.txt" ]; then
            cat "$out/$corner.txt" >> "$record"
            grep "^clock tree: FAIL" "$out/$corner.txt"
        fi
        echo "clock tree: FAIL $corner, exit status $status, log $out/$corner.log" | tee -a "$record"
        failed="$failed $corner"
    fi
done

if [ -n "$failed" ]; then
    echo "clock tree: FAIL at$failed" | tee -a "$record"
    exit 1
fi
echo "clock tree: done" | tee -a "$record"
