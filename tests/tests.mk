.PHONY: fourstate ledger-long

TESTS_OUT ?= build/tests

fourstate:
	bash tests/fourstate/run.sh rtl $(TESTS_OUT)/fourstate

ledger-long:
	NUM_CORES=$(NUM_CORES) bash tests/ledger_long/run.sh rtl $(TESTS_OUT)/ledger_long

.PHONY: current-density peak-power power-report

# both read the outputs of make signoff
current-density:
	openroad -exit -no_splash -python scripts/current_density.py $(FLOW_RESULTS)/6_final.odb $(SIGNOFF_OUT)/full/ir

peak-power:
	python3 scripts/peak_power.py $(SIGNOFF_OUT)/full/report.json

# the power-integrity record of the same run
power-report:
	openroad -exit -no_splash -python scripts/power_report.py $(FLOW_RESULTS)/6_final.odb $(SIGNOFF_OUT)/full build/power

.PHONY: scan-sim

SCAN_ODB ?= $(FLOW_RESULTS)/3_place.odb

scan-sim:
	bash tests/scan/run.sh $(SCAN_ODB) build/scan/run
