.PHONY: eco-copy eco-bench eco-model-test eco-cases-check

ECO_CONFIG := signoff/fdbaq_chip_eco.toml
ECO_SOURCE := build/eco/src

eco-copy:
	python3 scripts/eco_copy.py

eco-bench: eco-copy
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/eco_bench -j $(NUM_CORES)

eco-model-test: eco-copy
	python3 $(ECO_SOURCE)/tests/test_model.py

# the patched cases must be what the patched model makes
eco-cases-check: eco-copy
	rm -rf build/eco/cases
	python3 $(ECO_SOURCE)/tests/gen_cases.py --out build/eco/cases
	diff -r $(ECO_SOURCE)/tests/cases build/eco/cases
