# ==============================================================================
# pge_bank.mk    Flow targets of the bank partition
# ==============================================================================

BANK_DIR     := build/flow/pge_bank
BANK_SCRIPTS := flow/scripts
BANK_CONFIG  := flow/pge_bank/config.mk
BANK_THREADS ?= 4
FLOW_HOME    ?= /opt/orfs/flow

# Sources as the design lists them
BANK_RTL ?= $(shell python3 -c 'import json; print(*json.load(open("designs/pge_bank.json"))["files"])')

.PHONY: bank-synth bank-floorplan bank-place bank-check

bank-synth:     $(BANK_DIR)/1_synth.v
bank-floorplan: $(BANK_DIR)/2_3_scan.odb
bank-place:     $(BANK_DIR)/3_place.odb

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
define bank_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One OpenROAD stage: script, log and wall time
define bank_stage
	@mkdir -p $(BANK_DIR)/logs $(BANK_DIR)/reports
	@start=$$(date +%s); \
	BANK_DIR=$(BANK_DIR) BANK_THREADS=$(BANK_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(BANK_THREADS) $(BANK_SCRIPTS)/$(1).tcl \
	  > $(BANK_DIR)/logs/$(1).log 2>&1 || { tail -20 $(BANK_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(BANK_DIR)/logs/times.txt
endef

.PHONY: FORCE
FORCE:

BANK_COMMON := $(BANK_SCRIPTS)/bank_load.tcl constraints/pge_bank.func.sdc

$(BANK_DIR)/synth.sum: FORCE
	$(call bank_stamp,$(BANK_RTL) $(BANK_CONFIG) constraints/pge_bank.func.sdc)

$(BANK_DIR)/floorplan.sum: $(BANK_DIR)/1_synth.v FORCE
	$(call bank_stamp,$< $(BANK_COMMON) $(BANK_SCRIPTS)/bank_floorplan.tcl)

$(BANK_DIR)/pdn.sum: $(BANK_DIR)/2_1_floorplan.odb FORCE
	$(call bank_stamp,$< $(BANK_COMMON) $(BANK_SCRIPTS)/bank_pdn.tcl)

$(BANK_DIR)/scan.sum: $(BANK_DIR)/2_2_pdn.odb FORCE
	$(call bank_stamp,$< $(BANK_COMMON) $(BANK_SCRIPTS)/bank_scan_swap.tcl)

$(BANK_DIR)/global_place.sum: $(BANK_DIR)/2_3_scan.odb FORCE
	$(call bank_stamp,$< $(BANK_COMMON) $(BANK_SCRIPTS)/bank_global_place.tcl)

$(BANK_DIR)/stitch.sum: $(BANK_DIR)/3_1_global_place.odb FORCE
	$(call bank_stamp,$< $(BANK_COMMON) $(BANK_SCRIPTS)/bank_scan_stitch.tcl)

$(BANK_DIR)/place.sum: $(BANK_DIR)/3_2_scan_stitch.odb FORCE
	$(call bank_stamp,$< $(BANK_COMMON) $(BANK_SCRIPTS)/bank_place.tcl)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

BANK_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(abspath $(BANK_CONFIG)) WORK_HOME=$(abspath $(BANK_DIR))/orfs \
  BANK_RTL="$(abspath $(BANK_RTL))" NUM_CORES=$(BANK_THREADS)

$(BANK_DIR)/1_synth.v: $(BANK_DIR)/synth.sum
	@mkdir -p $(BANK_DIR)/logs
	$(BANK_ORFS) clean_synth > /dev/null
	@start=$$(date +%s); \
	$(BANK_ORFS) synth > $(BANK_DIR)/logs/synth.log 2>&1 || { tail -20 $(BANK_DIR)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(BANK_DIR)/logs/times.txt
	cp $(BANK_DIR)/orfs/results/asap7/pge_bank/base/1_2_yosys.v $@
	cp $(BANK_DIR)/orfs/reports/asap7/pge_bank/base/synth_stat.txt $(BANK_DIR)/synth_stat.txt

# ------------------------------------------------------------------------------
# Floorplan, grid and scan flops
# ------------------------------------------------------------------------------

$(BANK_DIR)/2_1_floorplan.odb: $(BANK_DIR)/floorplan.sum
	$(call bank_stage,bank_floorplan)

$(BANK_DIR)/2_2_pdn.odb: $(BANK_DIR)/pdn.sum
	$(call bank_stage,bank_pdn)

$(BANK_DIR)/2_3_scan.odb: $(BANK_DIR)/scan.sum
	$(call bank_stage,bank_scan_swap)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

$(BANK_DIR)/3_1_global_place.odb: $(BANK_DIR)/global_place.sum
	$(call bank_stage,bank_global_place)

$(BANK_DIR)/3_2_scan_stitch.odb: $(BANK_DIR)/stitch.sum
	$(call bank_stage,bank_scan_stitch)

$(BANK_DIR)/3_place.odb: $(BANK_DIR)/place.sum
	$(call bank_stage,bank_place)

# ------------------------------------------------------------------------------
# Floorplan checks
# ------------------------------------------------------------------------------

bank-check: $(BANK_DIR)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py --odb $< --flow $(BANK_SCRIPTS)/bank_load.tcl
