VIEWS := build/views
PAD_MAP_FILE ?= flow/pad_map.txt

.PHONY: views pad-map

VIEW_SESSION = $(ORFS) run WORK_HOME=$(VIEWS)/work LOG_DIR=$(VIEWS)/logs RESULTS_DIR=$(FLOW_RESULTS) VIEWS_DIR=$(VIEWS)

# one openroad session in the flow's environment: its log must end in "views: done", and its
# command goes to commands.txt with the views it wrote
define view
$(VIEW_SESSION) RUN_SCRIPT=$(abspath flow/views/$(1).tcl) RUN_LOG_NAME_STEM=$(2) $(3) > /dev/null
grep -q "^views: done" $(VIEWS)/logs/$(2).log
echo "$(4): $(VIEW_SESSION) RUN_SCRIPT=$(abspath flow/views/$(1).tcl) RUN_LOG_NAME_STEM=$(2) $(3)" >> $(VIEWS)/commands.txt
endef

PAD_MAP_COMMAND = openroad -exit -no_splash -python scripts/pad_map.py $(FLOW_RESULTS)/6_final.odb $(PAD_MAP_FILE) $(VIEWS)/fdbaq_chip_pads.txt

views:
	test -f $(FLOW_RESULTS)/6_final.odb
# the seal ring and fill replace ORFS's own 6_final.gds in a later step of make gds
	@test $(FLOW_RESULTS)/6_final.gds -nt $(FLOW_RESULTS)/6_4_metal_fill.gds || \
	  { echo "$(FLOW_RESULTS)/6_final.gds is not the sealed and filled GDS"; exit 1; }
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/work $(VIEWS)/logs

	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/fdbaq_chip.gds
	echo "fdbaq_chip.gds: cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/fdbaq_chip.gds" > $(VIEWS)/commands.txt
	$(call view,layout,layout,CORNERS=typ,fdbaq_chip.v fdbaq_chip_pg.v fdbaq_chip.lef)

	$(call view,sdc,sdc_func,CORNERS=typ VIEW_MODE=func,fdbaq_chip_func.sdc)
	$(call view,sdc,sdc_shift,CORNERS=typ VIEW_MODE=shift,fdbaq_chip_shift.sdc)
	$(call view,sdc,sdc_mbist,CORNERS=typ VIEW_MODE=mbist,fdbaq_chip_mbist.sdc)

	$(call view,timing,timing_slow,CORNERS=slow,fdbaq_chip_slow.lib fdbaq_chip_slow.spef)
	$(call view,timing,timing_typ,CORNERS=typ,fdbaq_chip_typ.lib fdbaq_chip_typ.spef)
	$(call view,timing,timing_fast,CORNERS=fast,fdbaq_chip_fast.lib fdbaq_chip_fast.spef)

	$(PAD_MAP_COMMAND) > $(VIEWS)/logs/pad_map.log || { cat $(VIEWS)/logs/pad_map.log; exit 1; }
	echo "fdbaq_chip_pads.txt: $(PAD_MAP_COMMAND)" >> $(VIEWS)/commands.txt

pad-map:
	mkdir -p $(VIEWS)
	$(PAD_MAP_COMMAND)
