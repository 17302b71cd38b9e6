# ==============================================================================
# Makefile    Tests, flow stages and sign-off of the engine
# ==============================================================================

SHELL        := /bin/bash
export TMPDIR := /tmp
BUILD        := build
SIGNOFF_CORES ?= 8

.PHONY: ci model-test cases cases-check bench bench-bank mutants coverage \
        early latency signoff clean

# ------------------------------------------------------------------------------
# Reference model and test cases
# ------------------------------------------------------------------------------

model-test:
	python3 -m pytest -q model/test_model.py

cases:
	python3 model/gen_cases.py --out tests/cases

cases-check:
	rm -rf $(BUILD)/cases
	python3 model/gen_cases.py --out $(BUILD)/cases > /dev/null
	diff -r -q tests/cases $(BUILD)/cases

# ------------------------------------------------------------------------------
# Testbench and own checks on the RTL
# ------------------------------------------------------------------------------

bench:
	signoff run signoff/pge_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench_top -j $(SIGNOFF_CORES)

bench-bank:
	signoff run signoff/pge_bank.toml --only lock,design,bench --out $(BUILD)/signoff/bench_bank -j $(SIGNOFF_CORES)

mutants:
	signoff run signoff/pge_top.toml --only mutants --out $(BUILD)/signoff/mutants_top -j $(SIGNOFF_CORES)

latency:
	scripts/bank_latency.sh

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

-include flow/pge_bank.mk
-include flow/pge_top.mk

clean:
	rm -rf $(BUILD)/*
