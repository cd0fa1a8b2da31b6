#!/usr/bin/env bash
# make signoff: release 2.0 from the committed sources to its sealed and filled GDS, the sign-off
# command on it in every mode and corner, and the project's own checks on the same database and
# GDS. Keeps going after a failed check and ends with the count; a missing database or GDS stops it.
set -u
jobs=${NUM_CORES:-8}
results=build/flow/results/ihp-sg13g2/fdbaq_chip/base
source "$(dirname "$0")/steps.sh"

# The layout is built at eight threads whatever the checks get, since the detailed router's
# result depends on the thread count and the committed digest on the layout
step gds make gds NUM_CORES=8
if [ ! -f "$results/6_final.gds" ] || [ ! -f "$results/6_final.odb" ]; then
    echo "no final database or GDS: nothing to sign off"
    echo "$passed passed, $((failed + 1)) failed"
    exit 1
fi

# the ECO stage leaves a marker when it failed and the routed database went on unrepaired
step eco-stage test ! -e "$results/5_4_eco.failed"
step eco-clock-stage test ! -e "$results/5_5_eco_clock.failed"

# The per-layer digest of this GDS is the base of the next metal-only revision. Once it is
# committed, a rebuild must give the same layers
step write-digest make write-digest
if [ -f signoff/release_2_0.digest ]; then
    step base-digest make base-digest
fi
step eco-dry-run make eco-dry-run

# the hand-off views, which sign-off's rebuilt check compares with the committed ones
step views make views NUM_CORES="$jobs"

# SIGNOFF OPEN (every miss on the pending list) exits 0 and SIGNOFF FAIL exits 1. This run
# follows a change of the layout, so it writes its figures to runs/signoff.csv (--record), which
# is committed with the records of the run
step signoff signoff run signoff/fdbaq_chip.toml --out build/signoff/full -j "$jobs" --record

box=$(openroad -exit -no_splash -python flow/gds_box.py "$results/6_final.odb" 2> /dev/null | tail -1)
step picture "${PYTHON_EXE:-python3}" scripts/layout_picture.py "$results/6_final.gds" build/layout.png 1600 "${box#* }"
step overflow python3 scripts/check_overflow.py build/flow/logs/ihp-sg13g2/fdbaq_chip/base/5_1_grt.log
step placement-picture openroad -exit -no_splash -python scripts/placement_picture.py "$results/3_place.odb" build/placement.png
step floorplan-placed openroad -exit -no_splash -python scripts/check_floorplan.py "$results/3_place.odb" flow/config.mk
step floorplan-final openroad -exit -no_splash -python scripts/check_floorplan.py "$results/6_final.odb" flow/config.mk
step decap make decap-check
step scan-sim bash tests/scan/run.sh "$results/6_final.odb" build/scan/final
step fourstate make fourstate
step current-density make current-density
step current-density-channels make current-density-channels
step peak-power make peak-power
step power-report make power-report
step power-breakdown make power-breakdown
step clock-report make clock-report
step clock-targets make clock-targets
step fill-timing make fill-timing NUM_CORES="$jobs"
step antenna-layers make antenna-layers NUM_CORES="$jobs"
step timing make timing TIMING_DATABASE=6_final.odb NUM_CORES="$jobs"

steps_done
