# ==============================================================================
# handoff.mk    Hand-off set for chip integration
# ==============================================================================

HANDOFF_DIR           ?= build/handoff
HANDOFF_BANK          ?= build/flow/pge_bank
HANDOFF_TOP           ?= build/flow/pge_top
HANDOFF_BUDGET_REPORT ?= $(BUDGET_REPORT)
HANDOFF_FLAT_REPORTS  ?= $(FLAT_DIR)
HANDOFF_THREADS       ?= 4
HANDOFF_PYTHON        ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS       := slow typical fast

.PHONY: handoff

# ------------------------------------------------------------------------------
# Contents
# ------------------------------------------------------------------------------

# Each entry is the file's place in the set, then its source. The set is only
# packaged from the signed-off databases, so the target has no prerequisites
# and never starts a flow stage.
HANDOFF_BANK_FILES := \
  pge_bank/pge_bank.gds=$(HANDOFF_BANK)/6_final.gds \
  pge_bank/pge_bank.lef=$(HANDOFF_BANK)/views/pge_bank.lef \
  pge_bank/pge_bank.v=$(HANDOFF_BANK)/6_final.v \
  $(foreach corner,$(HANDOFF_CORNERS), \
    pge_bank/pge_bank_$(corner).lib=$(HANDOFF_BANK)/views/pge_bank_$(corner).lib \
    pge_bank/pge_bank_$(corner).spef=$(HANDOFF_BANK)/views/pge_bank_$(corner).spef) \
  pge_bank/constraints/pge_bank.func.sdc=constraints/pge_bank.func.sdc \
  pge_bank/constraints/pge_bank.shift.sdc=constraints/pge_bank.shift.sdc \
  pge_bank/constraints/pge_bank.budgets.sdc=constraints/pge_bank.budgets.sdc \
  pge_bank/budgets/pge_bank.budgets.txt=$(HANDOFF_BUDGET_REPORT) \
  pge_bank/budgets/pge_bank.budgets_check.txt=$(dir $(HANDOFF_BUDGET_REPORT))$(notdir $(BUDGET_CHECK)) \
  pge_bank/budgets/budgets.tcl=flow/scripts/budgets.tcl \
  pge_bank/budgets/budgets.mk=flow/budgets.mk

# The top's GDS is written by the merge step below
HANDOFF_TOP_FILES := \
  pge_top/pge_top.lef=$(HANDOFF_TOP)/views/pge_top.lef \
  pge_top/pge_top.v=$(HANDOFF_TOP)/6_final.v \
  pge_top/pge_top.spef=$(HANDOFF_TOP)/6_final.spef \
  $(foreach corner,$(HANDOFF_CORNERS), \
    pge_top/pge_top_$(corner).lib=$(HANDOFF_TOP)/views/pge_top_$(corner).lib) \
  pge_top/constraints/pge_top.func.sdc=constraints/pge_top.func.sdc \
  pge_top/constraints/pge_top.shift.sdc=constraints/pge_top.shift.sdc

# Laid out so that scripts/flat_timing.tcl runs from flat/ as it is. The
# partition's SPEF is the final stage's, which sign-off and flat timing read.
# The electrical report is empty when nothing violates and is left out, since
# the manifest refuses empty files.
HANDOFF_FLAT_NAMES := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
  $(mode)_$(corner).log $(addprefix $(mode)_$(corner)_, \
    summary.txt setup.txt hold.txt crossing.txt annotation.txt unannotated.txt)))

HANDOFF_FLAT_FILES := \
  flat/pge_bank.spef=$(HANDOFF_BANK)/6_final.spef \
  flat/scripts/flat_timing.tcl=scripts/flat_timing.tcl \
  $(foreach name,$(HANDOFF_FLAT_NAMES),flat/reports/$(name)=$(HANDOFF_FLAT_REPORTS)/$(name))

# Copies inside the set that the flat database shares with the levels
HANDOFF_LINKS := \
  flat/pge_top.v=pge_top/pge_top.v \
  flat/pge_bank.v=pge_bank/pge_bank.v \
  flat/pge_top.spef=pge_top/pge_top.spef \
  flat/constraints/pge_top.func.sdc=pge_top/constraints/pge_top.func.sdc \
  flat/constraints/pge_top.shift.sdc=pge_top/constraints/pge_top.shift.sdc

HANDOFF_COPIES := $(HANDOFF_BANK_FILES) $(HANDOFF_TOP_FILES) $(HANDOFF_FLAT_FILES)

HANDOFF_WRITTEN := pge_top/pge_top.gds pge_bank/pge_bank.pins pge_top/pge_top.pins \
                   pge_top/logs/gds.log pge_bank/logs/pin_order.log pge_top/logs/pin_order.log

HANDOFF_INPUTS := $(foreach entry,$(HANDOFF_COPIES),$(lastword $(subst =, ,$(entry)))) \
                  $(HANDOFF_TOP)/6_final.gds $(HANDOFF_BANK)/6_final.odb $(HANDOFF_TOP)/6_final.odb \
                  scripts/pin_order.tcl scripts/handoff_manifest.py

HANDOFF_EXPECT := $(foreach entry,$(HANDOFF_COPIES) $(HANDOFF_LINKS),$(firstword $(subst =, ,$(entry)))) \
                  $(HANDOFF_WRITTEN)

# The set is assembled here and takes the place of the old one at the end
HANDOFF_PARTIAL := $(HANDOFF_DIR).partial

# ------------------------------------------------------------------------------
# GDS merge
# ------------------------------------------------------------------------------

# The top's stream normally takes the partition's GDS in already. It is then
# copied once its pge_bank cell matches the partition's own. An empty
# pge_bank cell is filled from the partition's GDS, and the read overwrites
# the cells that both files hold to avoid doubled shapes.
define HANDOFF_GDS_SCRIPT
import shutil
import sys
import klayout.db as db

top_gds, bank_gds, merged_gds = sys.argv[1:]

def signature(cell):
    layout = cell.layout()
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    return cell.dbbox().to_s(), cell.child_instances(), shapes

bank = db.Layout()
bank.read(bank_gds)
reference = bank.cell("pge_bank")
if reference is None or reference.is_empty():
    sys.exit(f"{bank_gds} holds no pge_bank layout")

top = db.Layout()
top.read(top_gds)
cell = top.cell("pge_bank")
if cell is None:
    sys.exit(f"{top_gds} has no pge_bank cell")

if cell.is_empty():
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    top.read(bank_gds, options)
    if signature(top.cell("pge_bank")) != signature(reference):
        sys.exit(f"pge_bank merged into {merged_gds} differs from {bank_gds}")
    top.write(merged_gds)
    print(f"pge_bank was empty in {top_gds}, merged from {bank_gds}")
elif signature(cell) != signature(reference):
    sys.exit(f"pge_bank in {top_gds} {signature(cell)} differs from {bank_gds} {signature(reference)}")
else:
    shutil.copyfile(top_gds, merged_gds)
    print(f"pge_bank in {top_gds} matches {bank_gds} {signature(reference)}, copied as it is")
endef
export HANDOFF_GDS_SCRIPT

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------

define handoff_pins
	@mkdir -p $(HANDOFF_PARTIAL)/$(1)/logs
	@start=$$(date +%s); \
	PIN_ORDER_DB=$(2)/6_final.odb PIN_ORDER_OUT=$(HANDOFF_PARTIAL)/$(1)/$(1).pins \
	  openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS) scripts/pin_order.tcl \
	  > $(HANDOFF_PARTIAL)/$(1)/logs/pin_order.log 2>&1 \
	  || { tail -20 $(HANDOFF_PARTIAL)/$(1)/logs/pin_order.log; exit 1; }; \
	grep "^Pin order" $(HANDOFF_PARTIAL)/$(1)/logs/pin_order.log; \
	echo "pins $(1) $$(( $$(date +%s) - start )) s"
endef

# ------------------------------------------------------------------------------
# Hand-off set
# ------------------------------------------------------------------------------

handoff:
	$(if $(strip $(HANDOFF_DIR)),,$(error HANDOFF_DIR is empty))
	@start=$$(date +%s); failed=0; \
	for file in $(HANDOFF_INPUTS); do \
	  [ -s $$file ] || { echo "handoff: missing or empty: $$file"; failed=1; }; \
	done; \
	command -v openroad > /dev/null || { echo "handoff: no openroad"; failed=1; }; \
	$(HANDOFF_PYTHON) -c 'import klayout.db' 2> /dev/null \
	  || { echo "handoff: $(HANDOFF_PYTHON) cannot import klayout.db"; failed=1; }; \
	[ $$failed -eq 0 ] || { echo "handoff: stopped before writing $(HANDOFF_DIR)"; exit 1; }; \
	for report in $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(HANDOFF_FLAT_REPORTS)/$(mode)_$(corner)_summary.txt)); do \
	  for timed in $(HANDOFF_TOP)/6_final.v $(HANDOFF_TOP)/6_final.spef $(HANDOFF_BANK)/6_final.v $(HANDOFF_BANK)/6_final.spef; do \
	    [ $$report -nt $$timed ] || { echo "handoff: $$report is older than $$timed"; failed=1; }; \
	  done; \
	done; \
	[ $$failed -eq 0 ] || { echo "handoff: flat timing predates the netlists, run make flat-timing again"; exit 1; }; \
	if [ -e $(HANDOFF_DIR) ] && [ ! -f $(HANDOFF_DIR)/MANIFEST ]; then \
	  echo "handoff: $(HANDOFF_DIR) exists and holds no MANIFEST, left as it is"; exit 1; \
	fi; \
	echo "inputs $$(( $$(date +%s) - start )) s"

	@start=$$(date +%s); \
	rm -rf $(HANDOFF_PARTIAL); \
	for entry in $(HANDOFF_COPIES); do \
	  mkdir -p $(HANDOFF_PARTIAL)/$$(dirname $${entry%%=*}); \
	  cp -p $${entry#*=} $(HANDOFF_PARTIAL)/$${entry%%=*} || exit 1; \
	done; \
	for entry in $(HANDOFF_LINKS); do \
	  mkdir -p $(HANDOFF_PARTIAL)/$$(dirname $${entry%%=*}); \
	  ln $(HANDOFF_PARTIAL)/$${entry#*=} $(HANDOFF_PARTIAL)/$${entry%%=*} || exit 1; \
	done; \
	echo "copy $$(( $$(date +%s) - start )) s"

	@start=$$(date +%s); \
	mkdir -p $(HANDOFF_PARTIAL)/pge_top/logs; \
	$(HANDOFF_PYTHON) -c "$$HANDOFF_GDS_SCRIPT" $(HANDOFF_TOP)/6_final.gds $(HANDOFF_BANK)/6_final.gds \
	  $(HANDOFF_PARTIAL)/pge_top/pge_top.gds > $(HANDOFF_PARTIAL)/pge_top/logs/gds.log 2>&1 \
	  || { cat $(HANDOFF_PARTIAL)/pge_top/logs/gds.log; exit 1; }; \
	cat $(HANDOFF_PARTIAL)/pge_top/logs/gds.log; \
	echo "gds $$(( $$(date +%s) - start )) s"

	$(call handoff_pins,pge_bank,$(HANDOFF_BANK))
	$(call handoff_pins,pge_top,$(HANDOFF_TOP))

	@start=$$(date +%s); \
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_PARTIAL) --expect $(HANDOFF_EXPECT) || exit 1; \
	rm -rf $(HANDOFF_DIR); \
	mv $(HANDOFF_PARTIAL) $(HANDOFF_DIR); \
	echo "manifest $$(( $$(date +%s) - start )) s"; \
	echo "handoff: $(HANDOFF_DIR)/MANIFEST"
