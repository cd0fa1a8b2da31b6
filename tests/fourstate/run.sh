#!/usr/bin/env bash
# usage: tests/fourstate/run.sh [rtl_dir] [out_dir]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

rtl_dir=${1:-rtl}
out=${2:-build/verif2/fourstate}
limit=${FOURSTATE_TIMEOUT:-600}
bench=FOURSTATE
. tb/sources.sh

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/*.vvp "$out"/*.log
design_sources "$rtl_dir"

# Icarus cannot run the concurrent assertions in the RTL, so -gsupported-assertions leaves them out
# instead of failing; the kit's timing checks give "sorry" lines that are not errors
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -s fourstate_tb \
    -o "$out/fourstate.vvp" \
    tests/fourstate/fourstate_tb.sv "${models[@]}" "${sources[@]}" > "$out/compile.log" 2>&1 \
    || { grep -v 'sorry: ifnone' "$out/compile.log" | tail -n 20; fail "compile, see $out/compile.log"; }

failed=0
for contents in known unknown; do
    log=$out/sram_$contents.log
    plusargs=()
    [ "$contents" = known ] && plusargs=(+sram_known)
    start=$(date +%s)
    timeout "$limit" vvp -n "$out/fourstate.vvp" "${plusargs[@]}" > "$log" 2>&1
    rc=$?
    seconds=$(( $(date +%s) - start ))
    grep -E '^(UNKNOWN|\[.*UNKNOWN|FOURSTATE ERROR)' "$log" | head -n 20
    if [ "$rc" -eq 124 ]; then
        echo "sram $contents: time-out after $limit s"
        failed=1
    elif [ "$rc" -ne 0 ]; then
        echo "sram $contents: vvp exited with $rc"
        failed=1
    elif ! grep -q '^FOURSTATE END' "$log"; then
        echo "sram $contents: the simulation did not reach its end"
        failed=1
    elif ! grep -q '^FOURSTATE PASS' "$log"; then
        grep -E '^(checks|unknown)' "$log"
        echo "sram $contents: unknown values seen"
        failed=1
    else
        echo "sram $contents: $(grep '^unknown' "$log"), $seconds s"
    fi
done

[ "$failed" -eq 0 ] || fail "see $out/sram_known.log and $out/sram_unknown.log"
echo "FOURSTATE PASS"
