# ==============================================================================
# budgets.mk    Partition port budgets and flat timing of both levels
# ==============================================================================

BUDGET_DIR     := build/budgets
BUDGET_THREADS ?= 4

# The top's placed database and the views it was placed with. A routed top
# can stand in, with its SPEF in BUDGET_SPEF.
BUDGET_TOP_DB  ?= build/flow/pge_top/7_place.odb
BUDGET_VIEWS   ?= $(TOP_ABSTRACT)
BUDGET_SPEF    ?=
BUDGET_INPUTS   = $(BUDGET_TOP_DB) $(BUDGET_VIEWS)/pge_bank_slow.lib \
                  $(BUDGET_VIEWS)/pge_bank_fast.lib $(BUDGET_SPEF) \
                  constraints/pge_top.func.sdc constraints/pge_bank.func.sdc \
                  flow/scripts/budgets.tcl

# Derivation kept in BUDGET_DIR, and the committed budgets checked against it
BUDGET_REPORT    := $(BUDGET_DIR)/pge_bank.budgets.txt
BUDGET_DERIVED   := $(BUDGET_DIR)/pge_bank.budgets.sdc
BUDGET_MEASURED  := $(BUDGET_DIR)/pge_bank.budgets_measured.tsv
BUDGET_CHECK     := $(BUDGET_DIR)/pge_bank.budgets_check.txt
BUDGET_COMMITTED ?= constraints/pge_bank.budgets.sdc

# Both levels' final netlists and parasitics
FLAT_DIR          := $(BUDGET_DIR)/flat
FLAT_TOP_NETLIST  ?= build/flow/pge_top/6_final.v
FLAT_TOP_SPEF     ?= build/flow/pge_top/6_final.spef
FLAT_BANK_NETLIST ?= build/flow/pge_bank/6_final.v
FLAT_BANK_SPEF    ?= build/flow/pge_bank/6_final.spef
FLAT_MODES        ?= func shift
FLAT_CORNERS      ?= slow fast
RESET_DIR         := $(BUDGET_DIR)/reset

.PHONY: bank-budgets bank-budgets-report flat-timing reset-paths FORCE
FORCE:

bank-budgets: constraints/pge_bank.budgets.sdc

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The top's database is taken as it is and never rebuilt from here, since
# its flow reads the budgets in turn.
$(BUDGET_DIR)/budgets.sum: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(BUDGET_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

constraints/pge_bank.budgets.sdc: $(BUDGET_DIR)/budgets.sum
	@start=$$(date +%s); \
	BUDGET_DB=$(BUDGET_TOP_DB) BUDGET_VIEWS=$(BUDGET_VIEWS) BUDGET_SPEF=$(BUDGET_SPEF) \
	BUDGET_TOP_SDC=constraints/pge_top.func.sdc BUDGET_BANK_SDC=constraints/pge_bank.func.sdc \
	BUDGET_SDC=$@ BUDGET_REPORT=$(BUDGET_DIR)/pge_bank.budgets.txt BUDGET_THREADS=$(BUDGET_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(BUDGET_THREADS) flow/scripts/budgets.tcl \
	  > $(BUDGET_DIR)/budgets.log 2>&1 || { tail -20 $(BUDGET_DIR)/budgets.log; exit 1; }; \
	cat $(BUDGET_DIR)/pge_bank.budgets.txt; \
	echo "budgets $$(( $$(date +%s) - start )) s"

# ------------------------------------------------------------------------------
# Budgets check
# ------------------------------------------------------------------------------

# The committed budgets are only read here. Writing them would change the
# partition's constraints and force its rebuild. Earlier results are removed
# first, so that a run that stops leaves no table behind.
bank-budgets-report:
	$(if $(filter $(abspath constraints/pge_bank.budgets.sdc $(BUDGET_COMMITTED)),$(abspath $(BUDGET_DERIVED))), \
	  $(error $(BUDGET_DERIVED) would overwrite the committed budgets, set BUDGET_DIR elsewhere))
	@mkdir -p $(BUDGET_DIR)
	@rm -f $(BUDGET_DERIVED) $(BUDGET_REPORT) $(BUDGET_MEASURED) $(BUDGET_CHECK)
	@start=$$(date +%s); \
	BUDGET_DB=$(BUDGET_TOP_DB) BUDGET_VIEWS=$(BUDGET_VIEWS) BUDGET_SPEF=$(BUDGET_SPEF) \
	BUDGET_TOP_SDC=constraints/pge_top.func.sdc BUDGET_BANK_SDC=constraints/pge_bank.func.sdc \
	BUDGET_SDC=$(BUDGET_DERIVED) BUDGET_REPORT=$(BUDGET_REPORT) BUDGET_MEASURED=$(BUDGET_MEASURED) \
	BUDGET_THREADS=$(BUDGET_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(BUDGET_THREADS) flow/scripts/budgets.tcl \
	  > $(BUDGET_DIR)/budgets_report.log 2>&1 || { tail -20 $(BUDGET_DIR)/budgets_report.log; exit 1; }; \
	cat $(BUDGET_REPORT); \
	echo "derivation $$(( $$(date +%s) - start )) s"
	@python3 scripts/budget_check.py --committed $(BUDGET_COMMITTED) --measured $(BUDGET_MEASURED) \
	  --top $(BUDGET_TOP_DB) --out $(BUDGET_CHECK)

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# One session for each mode and corner. Every session runs, and the target
# fails if any of them does.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@sessions=0; failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    sessions=$$((sessions + 1)); \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_REPORTS=$(FLAT_DIR) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
	      sta -no_init -no_splash -exit -threads $(BUDGET_THREADS) scripts/flat_timing.tcl \
	      > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 || failed=$$((failed + 1)); \
	    grep -h -E "^(FAIL|$$mode +$$corner )" $(FLAT_DIR)/$${mode}_$$corner.log \
	      || tail -3 $(FLAT_DIR)/$${mode}_$$corner.log; \
	  done; \
	done; \
	echo "flat-timing: $$failed of $$sessions sessions failed"; \
	[ $$failed -eq 0 ]

# ------------------------------------------------------------------------------
# Reset paths
# ------------------------------------------------------------------------------

# Every path from rst_n, flat, in the functional mode at both corners, one
# session a corner. The target fails if any path from the pin misses, or if
# none ends at one of the port registers that clear on the pin.
reset-paths:
	@mkdir -p $(RESET_DIR)
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	  FLAT_MODE=func FLAT_CORNER=$$corner FLAT_REPORTS=$(RESET_DIR) \
	  RESET_REPORT=$(RESET_DIR)/func_$${corner}_reset.txt \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) FLAT_BANK_SPEF=$(FLAT_BANK_SPEF) \
	    sta -no_init -no_splash -exit -threads $(BUDGET_THREADS) scripts/reset_paths.tcl \
	    > $(RESET_DIR)/func_$$corner.log 2>&1 || failed=$$((failed + 1)); \
	  grep -h -E "^(FAIL|reset )" $(RESET_DIR)/func_$$corner.log \
	    || tail -3 $(RESET_DIR)/func_$$corner.log; \
	done; \
	echo "reset-paths: $$failed of $(words $(FLAT_CORNERS)) sessions failed"; \
	[ $$failed -eq 0 ]
