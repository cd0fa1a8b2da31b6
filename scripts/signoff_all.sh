#!/usr/bin/env bash
# make signoff: release 1.1's base from the committed sources to its sealed and filled GDS, proved
# against release 1.1's per-layer digest, then release 1.2's metal change on it, the sign-off
# command on the 1.2 layout in every mode and corner, and the project's own checks on the same
# database and GDS. Keeps going after a failed check and ends with the count; a missing database
# or GDS stops it.
set -u
jobs=${NUM_CORES:-8}
results=build/flow/results/ihp-sg13g2/fdbaq_chip/base
eco=build/eco/results
source "$(dirname "$0")/steps.sh"

# The base is built at the thread count that built release 1.1 (run clean-1.1), since the
# detailed router's result depends on it
step gds make gds NUM_CORES=8
if [ ! -f "$results/6_final.gds" ] || [ ! -f "$results/6_final.odb" ]; then
    echo "no base database or GDS: nothing to change"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi
step eco-stage test ! -e "$results/5_4_eco.failed"
step base-digest make base-digest

# the metal change, its GDS and the masks it makes
step eco-copy make eco-copy
step eco-synth make eco-synth NUM_CORES="$jobs"
step eco-metal make eco-metal
step eco-gds make eco-gds
if [ ! -f "$eco/6_final.gds" ] || [ ! -f "$eco/6_final.odb" ]; then
    echo "no release 1.2 database or GDS: nothing to sign off"
    steps_done
    exit 1
fi
step masks make eco-masks
step views make eco-views NUM_CORES="$jobs"

# SIGNOFF OPEN (every miss on the pending list) exits 0 and SIGNOFF FAIL exits 1. This run
# follows a change of the layout, so it writes its figures to runs/signoff.csv (--record), which
# is committed with the records of the run
step signoff signoff run signoff/fdbaq_chip_eco.toml --out build/eco/signoff/full -j "$jobs" --record
step jumper-slews make eco-slews

# the project's checks on release 1.2's database and GDS; the placed and routed stages are the base's
on_eco=(FLOW_RESULTS="$eco" SIGNOFF_OUT=build/eco/signoff)
box=$(openroad -exit -no_splash -python flow/gds_box.py "$eco/6_final.odb" 2> /dev/null | tail -1)
step picture "${PYTHON_EXE:-python3}" scripts/layout_picture.py "$eco/6_final.gds" build/layout.png 1600 "${box#* }"
step overflow python3 scripts/check_overflow.py build/flow/logs/ihp-sg13g2/fdbaq_chip/base/5_1_grt.log
step placement-picture openroad -exit -no_splash -python scripts/placement_picture.py "$results/3_place.odb" build/placement.png
step floorplan-placed openroad -exit -no_splash -python scripts/check_floorplan.py "$results/3_place.odb" flow/config.mk
step floorplan-final openroad -exit -no_splash -python scripts/check_floorplan.py "$eco/6_final.odb" flow/config.mk --rtl build/eco/src/rtl
step decap make decap-check "${on_eco[@]}"
step scan-sim bash tests/scan/run.sh "$eco/6_final.odb" build/scan/final
step fourstate bash tests/fourstate/run.sh build/eco/src/rtl build/tests/fourstate
step current-density make current-density "${on_eco[@]}"
step current-density-channels make current-density-channels "${on_eco[@]}"
step peak-power make peak-power "${on_eco[@]}"
step power-report make power-report "${on_eco[@]}"
step clock-report make clock-report "${on_eco[@]}"
step fill-timing make fill-timing NUM_CORES="$jobs" "${on_eco[@]}"
step antenna-layers make antenna-layers NUM_CORES="$jobs" "${on_eco[@]}"
step timing make timing TIMING_DATABASE=6_final.odb NUM_CORES="$jobs" "${on_eco[@]}"

steps_done
