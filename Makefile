# ==============================================================================
# Makefile    Tests, flow stages and sign-off of the engine
# ==============================================================================

SHELL        := /bin/bash
export TMPDIR := /tmp
BUILD        := build
SIGNOFF_CORES ?= 8
# Jobs of the partition's sign-off run, which make signoff starts beside the
# top's flow (TOP_THREADS of its own)
SIGNOFF_BANK_CORES ?= $(SIGNOFF_CORES)
# Extra arguments for the sign-off runs of make signoff, such as --record
SIGNOFF_ARGS ?=
TOP_OUTLINE_STAGE ?= 6_final

.PHONY: ci model-test cases cases-check bench bench-bank mutants coverage \
        early early-bank early-top floorplan-check top-outline-check latency signoff \
        signoff-bank signoff-top signoff-top-run bank-routed-check scan-flush-final vt-share-final handoff clean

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

coverage:
	signoff run signoff/pge_top.toml --only coverage --out $(BUILD)/signoff/coverage_top -j $(SIGNOFF_CORES)

latency:
	scripts/bank_latency.sh

# ------------------------------------------------------------------------------
# Checks on the placed partition and the synthesized top
# ------------------------------------------------------------------------------

floorplan-check: bank-place
	openroad -python -exit scripts/check_floorplan.py --odb $(BANK_DIR)/3_place.odb

top-outline-check:
	openroad -python -exit scripts/check_top_outline.py --odb $(TOP_DIR)/$(TOP_OUTLINE_STAGE).odb

early-bank: bank-place
	signoff run signoff/pge_bank.toml --early $(BANK_DIR)/3_place.odb --out $(BUILD)/signoff/early_bank -j $(SIGNOFF_CORES)

early-top: top-synth top-abstract
	signoff run signoff/pge_top.toml --early $(TOP_DIR)/1_synth.v -D bank_views=$(TOP_DIR)/abstract --out $(BUILD)/signoff/early_top -j $(SIGNOFF_CORES)

early: early-bank early-top

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

include flow/pge_bank.mk
include flow/pge_top.mk
include flow/budgets.mk
include scripts/checks.mk
include flow/handoff.mk

# ------------------------------------------------------------------------------
# Full rebuild and sign-off
# ------------------------------------------------------------------------------

# Every level from a clean checkout to GDS, then the sign-off command at each
# level and the project's own checks. The partition's sign-off runs beside
# the top's flow, once the partition's views are written, and the own checks
# run beside the top's sign-off, since none of them reads its results. Every
# step runs, and a failure of any fails the target.
SIGNOFF_FIRST := bank-views
SIGNOFF_BESIDE := signoff-bank
SIGNOFF_FLOW := top-gds top-bumps
SIGNOFF_LAST := signoff-top
SIGNOFF_STEPS := flat-timing bank-routed-check top-outline-check scan-flush-final \
                 vt-share-final four-state latency slvt-swap-test

signoff-bank: bank-views bank-final
	signoff run signoff/pge_bank.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/pge_bank -j $(SIGNOFF_BANK_CORES)

# The level check reads the partition's own run, which signoff-bank makes
signoff-top: top-gds top-bumps
	$(MAKE) --no-print-directory signoff-top-run

# The run alone, for make signoff, which builds its inputs first and then
# runs the own checks beside it. Two makes that check the same stage stamps
# at once could race on them.
signoff-top-run:
	signoff run signoff/pge_top.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/pge_top -j $(SIGNOFF_CORES)

scan-flush-final: bank-final top-final
	SCAN_FLUSH_BANK_STAGE=6_final scripts/scan_flush.sh --level pge_bank
	SCAN_FLUSH_BANK_STAGE=6_final SCAN_FLUSH_TOP_STAGE=6_final scripts/scan_flush.sh --level pge_top

vt-share-final: bank-final top-final
	scripts/vt_share.py $(BANK_DIR)/6_final.odb
	scripts/vt_share.py $(TOP_DIR)/6_final.odb

bank-routed-check: bank-final
	openroad -python -exit scripts/check_floorplan.py --odb $(BANK_DIR)/6_final.odb

signoff:
	@mkdir -p $(BUILD)/logs
	@passed=0; failed=0; failures=""; beside=""; \
	run() { echo "=== $$1"; \
	  if $(MAKE) --no-print-directory $$1; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$1"; fi; }; \
	collect() { echo "=== $$1, waiting"; \
	  if wait $$2; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$1"; fi; \
	  tail -3 $(BUILD)/logs/$$1.log; }; \
	echo "=== $(SIGNOFF_FIRST)"; \
	if $(MAKE) --no-print-directory $(SIGNOFF_FIRST); then passed=$$((passed + 1)); \
	  echo "=== $(SIGNOFF_BESIDE), beside the top's flow, in $(BUILD)/logs/$(SIGNOFF_BESIDE).log"; \
	  $(MAKE) --no-print-directory $(SIGNOFF_BESIDE) > $(BUILD)/logs/$(SIGNOFF_BESIDE).log 2>&1 & beside=$$!; \
	else failed=$$((failed + 1)); failures="$$failures $(SIGNOFF_FIRST)"; fi; \
	for step in $(SIGNOFF_FLOW); do run $$step; done; \
	[ -z "$$beside" ] || collect $(SIGNOFF_BESIDE) $$beside; \
	echo "=== $(SIGNOFF_LAST), beside the own checks, in $(BUILD)/logs/$(SIGNOFF_LAST).log"; \
	$(MAKE) --no-print-directory $(SIGNOFF_LAST)-run > $(BUILD)/logs/$(SIGNOFF_LAST).log 2>&1 & last=$$!; \
	for step in $(SIGNOFF_STEPS); do run $$step; done; \
	collect $(SIGNOFF_LAST) $$last; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Each step runs even after a failure, and the summary line counts them
CI_STEPS := model-test cases-check bench bench-bank mutants coverage latency four-state \
            floorplan-check scan-flush-bank vt-share-bank early-bank early-top

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed:$$failures"; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(BUILD)/*
