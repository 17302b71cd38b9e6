# ==============================================================================
# pge_top.mk    Flow targets of the top level
# ==============================================================================

TOP_DIR      := build/flow/pge_top
TOP_SCRIPTS  := flow/scripts
TOP_CONFIG   := flow/pge_top/config.mk
TOP_SDC      := constraints/pge_top.func.sdc
TOP_THREADS  ?= 4
FLOW_HOME    ?= /opt/orfs/flow

# Partition views, written from the partition's placed database. Another
# TOP_ABSTRACT on the command line replaces them with views made elsewhere.
BANK_VIEWS   := $(TOP_DIR)/abstract
BANK_PLACED  ?= build/flow/pge_bank/3_place.odb
BANK_SDC     ?= constraints/pge_bank.func.sdc
TOP_ABSTRACT ?= $(BANK_VIEWS)
TOP_VIEWS    := $(TOP_ABSTRACT)/pge_bank.lef $(TOP_ABSTRACT)/pge_bank_slow.lib

TOP_RTL = $(wildcard $(addprefix rtl/, pge_pkg.sv pge_hash.sv pge_clock_gate.sv \
            pge_skid_buffer.sv pge_reset*.sv pge_decoder.sv pge_dispatcher.sv \
            pge_crossbar*.sv pge_collector.sv pge_top.sv))

# The platform overwrites DONT_USE_CELLS, so synthesis gets it on the command
# line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: top-synth top-floorplan top-place top-abstract

top-synth:     $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/4_scan_swap.odb
top-place:     $(TOP_DIR)/7_place.odb
top-abstract:  $(BANK_VIEWS)/pge_bank_slow.lib $(BANK_VIEWS)/pge_bank_fast.lib \
               $(BANK_VIEWS)/pge_bank_typical.lib

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new date.
define top_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One OpenROAD stage: script, log and wall time
define top_stage
	@mkdir -p $(TOP_DIR)/logs
	@start=$$(date +%s); \
	TOP_BUILD=$(TOP_DIR) TOP_ABSTRACT=$(TOP_ABSTRACT) TOP_SDC=$(TOP_SDC) \
	TOP_NETLIST=$(TOP_DIR)/1_synth.v \
	  openroad -no_init -no_splash -exit -threads $(TOP_THREADS) $(TOP_SCRIPTS)/top_$(1).tcl \
	  > $(TOP_DIR)/logs/$(1).log 2>&1 || { tail -20 $(TOP_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(TOP_DIR)/logs/times.txt
endef

.PHONY: FORCE
FORCE:

TOP_COMMON := $(TOP_SCRIPTS)/top_setup.tcl $(TOP_SDC) $(TOP_VIEWS)

$(TOP_DIR)/synth.sum: $(TOP_VIEWS) FORCE
	$(call top_stamp,$(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) $(TOP_VIEWS))

$(TOP_DIR)/floorplan.sum: $(TOP_DIR)/1_synth.v FORCE
	$(call top_stamp,$< $(TOP_COMMON) $(TOP_SCRIPTS)/top_floorplan.tcl)

$(TOP_DIR)/pdn.sum: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call top_stamp,$< $(TOP_COMMON) $(TOP_SCRIPTS)/top_pdn.tcl)

$(TOP_DIR)/scan_swap.sum: $(TOP_DIR)/3_pdn.odb FORCE
	$(call top_stamp,$< $(TOP_COMMON) $(TOP_SCRIPTS)/top_scan_swap.tcl)

$(TOP_DIR)/global_place.sum: $(TOP_DIR)/4_scan_swap.odb FORCE
	$(call top_stamp,$< $(TOP_COMMON) $(TOP_SCRIPTS)/top_global_place.tcl)

$(TOP_DIR)/scan_stitch.sum: $(TOP_DIR)/5_global_place.odb FORCE
	$(call top_stamp,$< $(TOP_COMMON) $(TOP_SCRIPTS)/top_scan_stitch.tcl)

$(TOP_DIR)/place.sum: $(TOP_DIR)/6_scan_stitch.odb FORCE
	$(call top_stamp,$< $(TOP_COMMON) $(TOP_SCRIPTS)/top_place.tcl)

$(BANK_VIEWS)/abstract.sum: $(BANK_PLACED) FORCE
	$(call top_stamp,$< $(BANK_SDC) $(TOP_SCRIPTS)/abstract.tcl)

# ------------------------------------------------------------------------------
# Partition abstract
# ------------------------------------------------------------------------------

# One session a corner, the LEF from the typical one
$(BANK_VIEWS)/pge_bank_%.lib: $(BANK_VIEWS)/abstract.sum
	@start=$$(date +%s); \
	ABSTRACT_DB=$(BANK_PLACED) ABSTRACT_SDC=$(BANK_SDC) ABSTRACT_CORNER=$* \
	ABSTRACT_DIR=$(BANK_VIEWS) \
	  openroad -no_init -no_splash -exit -threads $(TOP_THREADS) $(TOP_SCRIPTS)/abstract.tcl \
	  > $(BANK_VIEWS)/abstract_$*.log 2>&1 || { tail -20 $(BANK_VIEWS)/abstract_$*.log; exit 1; }; \
	echo "abstract $* $$(( $$(date +%s) - start )) s"

$(BANK_VIEWS)/pge_bank.lef: $(BANK_VIEWS)/pge_bank_typical.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory \
  DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_DIR))/orfs \
  TOP_ABSTRACT=$(abspath $(TOP_ABSTRACT)) NUM_CORES=$(TOP_THREADS) \
  DONT_USE_CELLS="$(TOP_DONT_USE)"

$(TOP_DIR)/1_synth.v: $(TOP_DIR)/synth.sum
	@mkdir -p $(TOP_DIR)/logs
	@$(TOP_ORFS) clean_synth > /dev/null
	@start=$$(date +%s); \
	TMPDIR=/tmp TERM=$${TERM:-dumb} $(TOP_ORFS) synth > $(TOP_DIR)/logs/synth.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/synth.log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(TOP_DIR)/logs/times.txt
	cp $(TOP_DIR)/orfs/results/asap7/pge_top/base/1_2_yosys.v $@
	cp $(TOP_DIR)/orfs/reports/asap7/pge_top/base/synth_stat.txt $(TOP_DIR)/synth_stat.txt

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/floorplan.sum
	$(call top_stage,floorplan)

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/pdn.sum
	$(call top_stage,pdn)

$(TOP_DIR)/4_scan_swap.odb: $(TOP_DIR)/scan_swap.sum
	$(call top_stage,scan_swap)

$(TOP_DIR)/5_global_place.odb: $(TOP_DIR)/global_place.sum
	$(call top_stage,global_place)

$(TOP_DIR)/6_scan_stitch.odb: $(TOP_DIR)/scan_stitch.sum
	$(call top_stage,scan_stitch)

$(TOP_DIR)/7_place.odb: $(TOP_DIR)/place.sum
	$(call top_stage,place)
