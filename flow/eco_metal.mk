# Release 1.2: a metal-only change on release 1.1's final database. The base is built by make
# gds as release 1.1 built it; everything here reads it and writes under build/eco.
ECO := build/eco
ECO_RESULTS := $(ECO)/results
ECO_REVISION := 0x11
ECO_JUMPERS := u_core.u_chan0.u_alloc.u_map0.u_macro/A_DIN[13] u_core.u_rx.fifo_wr_data\[3\]$$_DFF_PN0_/D
BASE_DIGEST := signoff/release_1_1.digest
ECO_MASKS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4

.PHONY: base-digest eco-synth eco-metal eco-gds eco-masks eco-views eco-slews

# the rebuilt base against release 1.1's GDS, layer by layer
base-digest:
	$(MAKE) --no-print-directory digest-check DIGEST_FILE=$(BASE_DIGEST) DIGEST_GDS=$(FLOW_RESULTS)/6_final.gds \
	  DIGEST_MAY_DIFFER= DIGEST_REPORT=$(ECO)/base_digest.txt

# the patched RTL, synthesised by the flow's own synthesis step as the equivalence reference
eco-synth:
	test -d $(ECO)/src/rtl
	$(ORFS) synth FLOW_VARIANT=eco VERILOG_FILES="$(sort $(wildcard $(abspath $(ECO)/src/rtl)/*.sv))"
	mkdir -p $(ECO)/synth
	cp $(FLOW_WORK)/results/ihp-sg13g2/fdbaq_chip/eco/1_2_yosys.v $(ECO)/synth/1_2_yosys.v

# The change itself: die revision bit 0 and the two antenna jumpers, written as a new final
# database. The base's other results are linked in, so that the project's checks read the
# placed and routed stages that the change stands on.
eco-metal:
	test -f $(FLOW_RESULTS)/6_final.odb
	rm -rf $(ECO_RESULTS)
	mkdir -p $(ECO_RESULTS)
	for file in $(FLOW_RESULTS)/*; do \
	  case $$(basename $$file) in 6_final.*|timing_*) ;; *) ln -s ../../flow/results/ihp-sg13g2/fdbaq_chip/base/$$(basename $$file) $(ECO_RESULTS)/ ;; esac; \
	done
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	openroad -exit -no_splash -python flow/eco_metal.py $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb \
	  --revision $(ECO_REVISION) $(foreach gate,$(ECO_JUMPERS),--jumper '$(gate)') \
	  --delta $(ECO_RESULTS)/metal_change.json --report $(ECO_RESULTS)/metal_change.txt > $(ECO_RESULTS)/metal_change.log 2>&1 || \
	  { tail -20 $(ECO_RESULTS)/metal_change.log; exit 1; }
	grep -q "^metal change: done" $(ECO_RESULTS)/metal_change.txt
	cat $(ECO_RESULTS)/metal_change.txt

# release 1.2's GDS is release 1.1's with the change's wires and the fill round them
eco-gds:
	$(PYTHON_EXE) flow/eco_gds.py $(FLOW_RESULTS)/6_final.gds $(ECO_RESULTS)/metal_change.json $(ECO_RESULTS)/6_final.gds \
	  --report $(ECO_RESULTS)/metal_change_gds.txt

# the masks that differ from release 1.1's: only metal and via layers up to Metal4 may
eco-masks:
	$(MAKE) --no-print-directory digest-check DIGEST_FILE=$(BASE_DIGEST) DIGEST_GDS=$(ECO_RESULTS)/6_final.gds \
	  DIGEST_MAY_DIFFER="$(ECO_MASKS)" DIGEST_REPORT=$(ECO)/masks.txt

eco-views:
	$(MAKE) --no-print-directory views FLOW_RESULTS=$(ECO_RESULTS) VIEWS=$(ECO)/views NUM_CORES=$(NUM_CORES)

# slews at the bridged gates, on the ECO sign-off's slow parasitics; the flow's make expands a
# dollar sign in a name once more
eco-slews:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/jumper_slews.tcl) CORNERS=slow RESULTS_DIR=$(abspath $(ECO_RESULTS)) \
	  JUMPER_SPEF=$(abspath $(ECO)/signoff/full/parasitics/slow_1p08V_125C.spef) JUMPER_PINS='$(subst $$,$$$$,$(ECO_JUMPERS))' \
	  RUN_LOG_NAME_STEM=eco_slews > /dev/null
	grep -q "^jumper slews: done" $(FLOW_WORK)/logs/ihp-sg13g2/fdbaq_chip/base/eco_slews.log
	grep "/A_DIN\|/D " $(FLOW_WORK)/logs/ihp-sg13g2/fdbaq_chip/base/eco_slews.log
