# ==============================================================================
# pge_bank.mk    Flow targets of the bank partition
# ==============================================================================

BANK_DIR     := build/flow/pge_bank
BANK_SCRIPTS := flow/scripts
BANK_CONFIG  := flow/pge_bank/config.mk
BANK_THREADS ?= 4
BANK_ROUTE_THREADS ?= 8
FLOW_HOME    ?= /opt/orfs/flow

# Sources as the design lists them
BANK_RTL ?= $(shell python3 -c 'import json; print(*json.load(open("designs/pge_bank.json"))["files"])')

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-final \
        bank-views bank-check

bank-synth:     $(BANK_DIR)/1_synth.v
bank-floorplan: $(BANK_DIR)/2_3_scan.odb
bank-place:     $(BANK_DIR)/3_place.odb
bank-cts:       $(BANK_DIR)/4_cts.odb
bank-route:     $(BANK_DIR)/5_2_route.odb
bank-final:     $(BANK_DIR)/6_final.gds
bank-views:     $(BANK_DIR)/views/pge_bank.lef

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

# One OpenROAD stage: script, log and wall time. Each stage repeats exactly
# at its thread count, which detailed routing raises to BANK_ROUTE_THREADS.
define bank_stage
	@mkdir -p $(BANK_DIR)/logs $(BANK_DIR)/reports
	@start=$$(date +%s); \
	BANK_DIR=$(BANK_DIR) BANK_THREADS=$(or $(2),$(BANK_THREADS)) \
	  openroad -no_init -no_splash -exit -threads $(or $(2),$(BANK_THREADS)) $(BANK_SCRIPTS)/$(1).tcl \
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

# Stages after placement load both corners, and the SDC with its budgets
BANK_CORNERS := $(BANK_SCRIPTS)/bank_corners.tcl $(BANK_SCRIPTS)/scan_order.tcl \
                constraints/pge_bank.func.sdc $(wildcard constraints/pge_bank.budgets.sdc)

$(BANK_DIR)/cts.sum: $(BANK_DIR)/3_place.odb FORCE
	$(call bank_stamp,$< $(BANK_CORNERS) $(BANK_SCRIPTS)/bank_cts.tcl)

$(BANK_DIR)/grt.sum: $(BANK_DIR)/4_cts.odb FORCE
	$(call bank_stamp,$< $(BANK_CORNERS) $(BANK_SCRIPTS)/bank_global_route.tcl)

$(BANK_DIR)/route.sum: $(BANK_DIR)/5_1_grt.odb FORCE
	$(call bank_stamp,$< $(BANK_CORNERS) $(BANK_SCRIPTS)/bank_route.tcl)

$(BANK_DIR)/final.sum: $(BANK_DIR)/5_2_route.odb FORCE
	$(call bank_stamp,$< $(BANK_CORNERS) $(BANK_SCRIPTS)/bank_final.tcl)

$(BANK_DIR)/views.sum: $(BANK_DIR)/6_final.odb FORCE
	$(call bank_stamp,$< constraints/pge_bank.func.sdc \
	  $(wildcard constraints/pge_bank.budgets.sdc) $(BANK_SCRIPTS)/abstract.tcl)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

BANK_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(abspath $(BANK_CONFIG)) WORK_HOME=$(abspath $(BANK_DIR))/orfs \
  BANK_RTL="$(abspath $(BANK_RTL))" NUM_CORES=$(BANK_THREADS)

# Only the Yosys step is taken. ORFS's own database step reads the SDC from
# its folder, where the SDC's budgets file is not found.
BANK_YOSYS = $(abspath $(BANK_DIR))/orfs/results/asap7/pge_bank/base/1_2_yosys.v

$(BANK_DIR)/1_synth.v: $(BANK_DIR)/synth.sum
	@mkdir -p $(BANK_DIR)/logs
	$(BANK_ORFS) clean_synth > /dev/null
	@start=$$(date +%s); \
	$(BANK_ORFS) $(BANK_YOSYS) > $(BANK_DIR)/logs/synth.log 2>&1 || { tail -20 $(BANK_DIR)/logs/synth.log; exit 1; }; \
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
# Clock tree and routing
# ------------------------------------------------------------------------------

$(BANK_DIR)/4_cts.odb: $(BANK_DIR)/cts.sum
	$(call bank_stage,bank_cts)

$(BANK_DIR)/5_1_grt.odb: $(BANK_DIR)/grt.sum
	$(call bank_stage,bank_global_route)

$(BANK_DIR)/5_2_route.odb: $(BANK_DIR)/route.sum
	$(call bank_stage,bank_route,$(BANK_ROUTE_THREADS))

# ------------------------------------------------------------------------------
# Fill, final database and GDS
# ------------------------------------------------------------------------------

# KLayout streams the DEF with the platform's layer map and the cells' GDS
# merged in. The technology file gives its LEF paths relative to the DEF's
# folder, so it is written there. The SRAMs have no GDS and stay empty.
BANK_PLATFORM := $(FLOW_HOME)/platforms/asap7
BANK_LEFS := $(BANK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(BANK_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(BANK_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
             $(BANK_PLATFORM)/lef/fakeram_256x128.lef \
             $(BANK_PLATFORM)/lef/fakeram_256x64.lef
BANK_GDS  := $(BANK_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
             $(BANK_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds

$(BANK_DIR)/6_final.odb: $(BANK_DIR)/final.sum
	$(call bank_stage,bank_final)

$(BANK_DIR)/6_final.gds: $(BANK_DIR)/6_final.odb
	@start=$$(date +%s); \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(BANK_PLATFORM)/KLayout/asap7.lyt --output $(BANK_DIR)/klayout.lyt \
	  --lef-files $(BANK_LEFS) --reference-dir $(BANK_DIR) \
	  > $(BANK_DIR)/logs/stream.log 2>&1 && \
	GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz \
	  -rd design_name=pge_bank -rd in_def=$(BANK_DIR)/6_final.def \
	  -rd in_files="$(BANK_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(BANK_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(BANK_DIR)/logs/stream.log 2>&1 \
	  || { tail -20 $(BANK_DIR)/logs/stream.log; exit 1; }; \
	echo "stream $$(( $$(date +%s) - start )) s" | tee -a $(BANK_DIR)/logs/times.txt

# ------------------------------------------------------------------------------
# Views for the top
# ------------------------------------------------------------------------------

# One session a corner, so that each view gets its own clock-to-output
$(BANK_DIR)/views/pge_bank.lef: $(BANK_DIR)/views.sum
	@mkdir -p $(BANK_DIR)/views
	@start=$$(date +%s); \
	for corner in slow typical fast; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(BANK_DIR)/views ABSTRACT_DB=$(BANK_DIR)/6_final.odb \
	  ABSTRACT_SDC=constraints/pge_bank.func.sdc ABSTRACT_THREADS=$(BANK_THREADS) \
	    openroad -no_init -no_splash -exit -threads $(BANK_THREADS) $(BANK_SCRIPTS)/abstract.tcl \
	    > $(BANK_DIR)/logs/views_$$corner.log 2>&1 || { tail -20 $(BANK_DIR)/logs/views_$$corner.log; exit 1; }; \
	done; \
	echo "views $$(( $$(date +%s) - start )) s" | tee -a $(BANK_DIR)/logs/times.txt

# ------------------------------------------------------------------------------
# Floorplan checks
# ------------------------------------------------------------------------------

bank-check: $(BANK_DIR)/3_place.odb
	openroad -python -exit scripts/check_floorplan.py --odb $< --flow $(BANK_SCRIPTS)/bank_load.tcl
