#!/usr/bin/env bash
# usage: tests/scan/run.sh odb [out_dir]
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

odb=${1:-}
out=${2:-build/scan/run}
limit=${SCAN_TIMEOUT:-1800}
bench=SCAN
. tb/sources.sh

[ -n "$odb" ] || fail "no database given"
[ -f "$odb" ] || fail "no database at $odb"
for tool in openroad python3 iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

liberty=(
    "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    "$kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
    "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
)
for file in "${liberty[@]}" "${models[@]}"; do
    [ -f "$file" ] || fail "missing kit file $file"
done

mkdir -p "$out" || fail "cannot create $out"
rm -f "$out"/netlist.v "$out"/scan_* "$out"/chains.txt "$out"/chain_order.txt "$out"/*.log "$out"/*.vvp
start=$(date +%s)

# netlist from the database
SCAN_ODB=$odb SCAN_NETLIST=$out/netlist.v openroad -exit -no_splash -threads 4 tests/scan/write_netlist.tcl \
    > "$out/netlist.log" 2>&1 || { tail -n 20 "$out/netlist.log"; fail "openroad could not write the netlist"; }
[ -s "$out/netlist.v" ] || fail "openroad wrote no netlist"

# chains traced through the netlist, and the files of the simulation
python3 tests/scan/scan_chains.py --netlist "$out/netlist.v" --out "$out" \
    --liberty "${liberty[@]}" --models "${models[@]}" > "$out/trace.log" 2>&1
trace=$?
cat "$out/trace.log"
[ "$trace" -le 1 ] || fail "the netlist could not be traced"
for file in scan_netlist.v scan_chains.svh; do
    [ -s "$out/$file" ] || fail "the tracer wrote no $file"
done

# shift simulation, even when the trace failed, so that every fault is listed
# the kit's models give "sorry" lines for ifnone paths, which are not errors
iverilog -g2012 -DFUNCTIONAL -s scan_tb -I "$out" -o "$out/scan.vvp" \
    tests/scan/scan_tb.sv "$out/scan_netlist.v" "${models[@]}" > "$out/compile.log" 2>&1 \
    || { grep -v 'sorry: ifnone' "$out/compile.log" | tail -n 20
         fail "compile, see $out/compile.log"; }

(cd "$out" && timeout "$limit" vvp -n scan.vvp > sim.log 2>&1)
rc=$?
grep -E '^(chain |scan flops|clear |SCAN )' "$out/sim.log" | head -n 60
seconds=$(( $(date +%s) - start ))
[ "$rc" -ne 124 ] || fail "simulation time-out after $limit s"
[ "$rc" -eq 0 ] || fail "vvp exited with $rc"
grep -q '^SCAN END' "$out/sim.log" || fail "the simulation did not reach its end"
grep -q '^SCAN PASS' "$out/sim.log" || fail "shift simulation, see $out/sim.log"
[ "$trace" -eq 0 ] || fail "chain trace, see $out/chains.txt"
echo "SCAN PASS in $seconds s"
