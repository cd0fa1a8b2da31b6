#!/usr/bin/env bash
# usage: tests/ledger_long/run.sh [rtl_dir] [out_dir] [plusargs...]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

rtl_dir=${1:-rtl}
out=${2:-build/verif2/ledger_long}
shift $(( $# > 2 ? 2 : $# ))
limit=${LEDGER_TIMEOUT:-600}
jobs=${NUM_CORES:-4}
bench=LEDGER
. tb/sources.sh

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out/sim" "$out"/*.log
design_sources "$rtl_dir"

start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-ASSIGNIN +define+FUNCTIONAL -j "$jobs" \
    --top-module ledger_tb -Mdir "$out/obj" -o ../sim \
    tests/ledger_long/ledger_tb.sv "${models[@]}" "${sources[@]}" > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; fail "build, see $out/build.log"; }
built=$(date +%s)
echo "build: $((built - start)) s"

timeout "$limit" "$out/sim" "$@" > "$out/run.log" 2>&1
rc=$?
finished=$(date +%s)
grep -v '^- ' "$out/run.log"
echo "run time: $((finished - built)) s simulation, $((finished - start)) s in all"

[ "$rc" -ne 124 ] || fail "time-out after $limit s"
[ "$rc" -eq 0 ] || fail "simulation exited with $rc"
grep -q '^LEDGER PASS$' "$out/run.log" || fail "see $out/run.log"
