FLOW_CONFIG := $(abspath flow/config.mk)
FLOW_WORK := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/fdbaq_chip/base
NUM_CORES ?= 4
ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: flow-synth flow-floorplan place floorplan-check cts route eco gds timing flow-clean fill-timing

flow-synth:
	$(ORFS) synth

flow-floorplan: flow-synth
	$(ORFS) floorplan

place: flow-floorplan
	$(ORFS) place

floorplan-check: place
	openroad -exit -no_splash -python scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.odb flow/config.mk

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# the ECO stage repairs the routed database from extracted parasitics (flow/eco.tcl); its result
# then stands in for the routed database, and its own file stays the newer, so that make runs
# it once for each route
ECO_ODB := $(FLOW_RESULTS)/5_4_eco.odb
# an ECO that has not ended in this many seconds counts as failed; with its antenna rounds, each a
# detailed route of about a quarter hour at eight threads, an hour was too short (run clean-2.0e),
# and a first round through a congested incremental route took 26 minutes (run eco-2.0h)
ECO_TIMEOUT ?= 10800
eco: route
	$(MAKE) --no-print-directory $(ECO_ODB)
	$(MAKE) --no-print-directory $(ECO_CLOCK_ODB)

# A failed or timed-out ECO leaves the routed database as it was and a marker, 5_4_eco.failed, so that the run
# still ends in a GDS; make signoff fails its eco step on the marker
$(ECO_ODB): $(FLOW_RESULTS)/5_route.odb
	rm -f $(FLOW_RESULTS)/5_4_eco.failed
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_3_route_before_eco.odb
	rm -f $(FLOW_WORK)/logs/ihp-sg13g2/fdbaq_chip/base/5_4_eco.log
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=5_4_eco_extract > /dev/null; \
	if grep -q "^eco extraction: done" $(FLOW_WORK)/logs/ihp-sg13g2/fdbaq_chip/base/5_4_eco_extract.log; then \
	  timeout $(ECO_TIMEOUT) $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco > /dev/null; \
	fi; \
	if grep -q "^eco: done" $(FLOW_WORK)/logs/ihp-sg13g2/fdbaq_chip/base/5_4_eco.log 2> /dev/null; then \
	  cp $@ $(FLOW_RESULTS)/5_route.odb; \
	else \
	  echo "ECO failed: the routed database goes on unrepaired"; \
	  echo "see $(FLOW_WORK)/logs/ihp-sg13g2/fdbaq_chip/base/5_4_eco.log" > $(FLOW_RESULTS)/5_4_eco.failed; \
	  cp $(FLOW_RESULTS)/5_route.odb $@; \
	fi
	touch $@

# The clock leaf stage (flow/eco_clock.tcl) feeds a leaf buffer that the ECO stage hung far out on
# a compact leaf net from the net above. Its result stands in for the routed database too; the
# ECO's file is touched after the copy and this stage's after that, so that make runs neither again
ECO_CLOCK_ODB := $(FLOW_RESULTS)/5_5_eco_clock.odb
$(ECO_CLOCK_ODB): $(ECO_ODB)
	rm -f $(FLOW_RESULTS)/5_5_eco_clock.failed
	rm -f $(FLOW_WORK)/logs/ihp-sg13g2/fdbaq_chip/base/5_5_eco_clock.log
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_clock.tcl) RUN_LOG_NAME_STEM=5_5_eco_clock > /dev/null; \
	if grep -q "^eco clock: done" $(FLOW_WORK)/logs/ihp-sg13g2/fdbaq_chip/base/5_5_eco_clock.log 2> /dev/null; then \
	  cp $@ $(FLOW_RESULTS)/5_route.odb; \
	else \
	  echo "clock leaf stage failed: the ECO's database goes on"; \
	  echo "see $(FLOW_WORK)/logs/ihp-sg13g2/fdbaq_chip/base/5_5_eco_clock.log" > $(FLOW_RESULTS)/5_5_eco_clock.failed; \
	  cp $(ECO_ODB) $@; \
	fi
	touch $(ECO_ODB)
	touch $@

# the seal ring and the kit's metal fill come from the kit's own scripts; the metal fill is kept
# out of the keep-out by markers, and 1 um beside and 0.5 um over and under the wires of the nets on
# the 200 worst paths of each check, which fill at 0.42 um cost up to 0.200 ns of setup in shift
# (run release-fill). The kit's squares need a clear 5 to 6 um pitch cell, which the
# routed rows rarely have, and left Metal2 to Metal5 under 25% in up to 22 of the 800 um windows
# (runs seventh-pass to ninth-pass), so a step of our own adds narrower rectangles in the windows
# under 30%. Activ is filled by a script of our own too
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
gds: eco
	$(ORFS) finish
	set -e; \
	box=$$(openroad -exit -no_splash -python flow/gds_box.py $(FLOW_RESULTS)/6_final.odb 2> /dev/null | tail -1); \
	die=$${box%% *}; keepout=$${box#* }; \
	python3 scripts/fill_timing.py --odb $(FLOW_RESULTS)/6_final.odb --out $(FLOW_WORK)/fill_critical \
	  --threads $(NUM_CORES) --critical $(FLOW_RESULTS)/6_critical_nets.txt; \
	openroad -exit -no_splash -python scripts/net_wires.py $(FLOW_RESULTS)/6_final.odb \
	  $(FLOW_RESULTS)/6_critical_wires.txt --nets $(FLOW_RESULTS)/6_critical_nets.txt; \
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$die -rd height=$$die \
	  -rd input=$(FLOW_RESULTS)/6_1_merged.gds -rd output=$(FLOW_RESULTS)/6_2_sealed.gds; \
	$(KLAYOUT_KIT) -r flow/gds_fill.py -rd step=markers -rd keepout=$$keepout \
	  -rd critical=$(FLOW_RESULTS)/6_critical_wires.txt -rd critical_space=1.0 -rd critical_cover=0.5 \
	  -rd input=$(FLOW_RESULTS)/6_2_sealed.gds -rd output=$(FLOW_RESULTS)/6_3_marked.gds; \
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(FLOW_RESULTS)/6_4_metal_fill.gds -rd no_activ \
	  $(FLOW_RESULTS)/6_3_marked.gds; \
	$(KLAYOUT_KIT) -r flow/gds_fill.py -rd step=metal -rd keepout=$$keepout \
	  -rd input=$(FLOW_RESULTS)/6_4_metal_fill.gds -rd output=$(FLOW_RESULTS)/6_5_metal_fill.gds; \
	$(KLAYOUT_KIT) -r flow/gds_fill.py -rd step=active -rd keepout=$$keepout \
	  -rd input=$(FLOW_RESULTS)/6_5_metal_fill.gds -rd output=$(FLOW_RESULTS)/6_final.gds

# worst paths, port-register skew and the output muxes' select lag of each mode at each corner,
# one session for each as sign-off reads them
TIMING_DATABASE ?= 4_cts.odb
timing:
	for mode in func shift mbist; do for corner in slow fast; do \
	  log=timing_$(basename $(TIMING_DATABASE))_$${mode}_$$corner; \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) CORNERS=$$corner TIMING_MODE=$$mode RESULTS_DIR=$(abspath $(FLOW_RESULTS)) \
	    TIMING_DATABASE=$(TIMING_DATABASE) RUN_LOG_NAME_STEM=$$log > /dev/null; \
	  grep -q "^timing: done" $(FLOW_WORK)/logs/ihp-sg13g2/fdbaq_chip/base/$$log.log || exit 1; \
	done; done

flow-clean:
	rm -rf $(FLOW_WORK)/logs $(FLOW_WORK)/objects $(FLOW_WORK)/reports $(FLOW_WORK)/results

# slow setup and fast hold with the final GDS's fill extracted, against the database without it
fill-timing:
	python3 scripts/fill_timing.py --odb $(FLOW_RESULTS)/6_final.odb --gds final=$(FLOW_RESULTS)/6_final.gds \
	  --out $(FLOW_WORK)/fill_timing --threads $(NUM_CORES)
