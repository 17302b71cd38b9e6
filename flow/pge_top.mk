# ==============================================================================
# pge_top.mk    Flow targets of the top level
# ==============================================================================

TOP_DIR      := build/flow/pge_top
TOP_SCRIPTS  := flow/scripts
TOP_CONFIG   := flow/pge_top/config.mk
TOP_SDC      := constraints/pge_top.func.sdc
TOP_THREADS  ?= 8
FLOW_HOME    ?= /opt/orfs/flow

# Partition views. Until the partition's final views exist, the top reads an
# abstract written from its placed database, and switches to the final ones
# once all four files are there. TOP_ABSTRACT on the command line overrides.
BANK_VIEWS   := $(TOP_DIR)/abstract
BANK_PLACED  ?= build/flow/pge_bank/3_place.odb
BANK_SDC     ?= constraints/pge_bank.func.sdc
BANK_FINAL   := build/flow/pge_bank/views
TOP_BANK_GDS := build/flow/pge_bank/6_final.gds
BANK_FILES   := pge_bank.lef pge_bank_slow.lib pge_bank_typical.lib pge_bank_fast.lib
TOP_ABSTRACT ?= $(if $(filter 4,$(words $(wildcard $(addprefix $(BANK_FINAL)/,$(BANK_FILES))))),$(BANK_FINAL),$(BANK_VIEWS))
TOP_VIEWS    := $(addprefix $(TOP_ABSTRACT)/,$(BANK_FILES))

TOP_RTL = $(wildcard $(addprefix rtl/, pge_pkg.sv pge_hash.sv pge_clock_gate.sv \
            pge_skid_buffer.sv pge_reset*.sv pge_decoder.sv pge_dispatcher.sv \
            pge_crossbar*.sv pge_collector.sv pge_top.sv))

# The platform overwrites DONT_USE_CELLS, so synthesis gets it on the command
# line. DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

.PHONY: top-synth top-floorplan top-place top-abstract top-cts top-route \
        top-eco top-late-eco top-patch top-final top-gds top-bumps top-views

top-synth:     $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/4_scan_swap.odb
top-place:     $(TOP_DIR)/7_place.odb
top-abstract:  $(BANK_VIEWS)/pge_bank_slow.lib $(BANK_VIEWS)/pge_bank_fast.lib \
               $(BANK_VIEWS)/pge_bank_typical.lib
top-cts:       $(TOP_DIR)/8_cts.odb
top-route:     $(TOP_DIR)/10_detail_route.odb
top-eco:       $(TOP_DIR)/11_eco.odb
top-late-eco:  $(TOP_DIR)/12_late_eco.odb
top-patch:     $(TOP_DIR)/13_patch.odb
top-final:     $(TOP_DIR)/6_final.odb
top-gds:       $(TOP_DIR)/6_final.gds
top-bumps:     $(TOP_DIR)/bumps.sum

top-views:     $(TOP_DIR)/views/pge_top.lef

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

# A stamp holds the checksums of a stage's inputs, without their paths, and
# is rewritten only when they change. A stage thus reruns on new content,
# never on a new date or on the same view read from another folder.
define top_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(1) | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# One OpenROAD stage: script, log and wall time
define top_stage
	@mkdir -p $(TOP_DIR)/logs
	@start=$$(date +%s); \
	TOP_BUILD=$(TOP_DIR) TOP_ABSTRACT=$(TOP_ABSTRACT) TOP_SDC=$(TOP_SDC) \
	TOP_NETLIST=$(TOP_DIR)/1_synth.v TOP_THREADS=$(TOP_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(TOP_THREADS) $(TOP_SCRIPTS)/top_$(1).tcl \
	  > $(TOP_DIR)/logs/$(1).log 2>&1 || { tail -20 $(TOP_DIR)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(TOP_DIR)/logs/times.txt
endef

.PHONY: FORCE
FORCE:

# Floorplan to placement take the partition's outline and pins from its LEF.
# From the clock tree on, its timing views count too.
TOP_PHYSICAL := $(TOP_SCRIPTS)/top_setup.tcl $(TOP_SDC) $(TOP_ABSTRACT)/pge_bank.lef
TOP_COMMON   := $(TOP_SCRIPTS)/top_setup.tcl $(TOP_SCRIPTS)/scan_order.tcl $(TOP_SDC) $(TOP_VIEWS)

# Views of the partition's own flow are taken as they are; only the abstract
# is made here.
ifeq ($(TOP_ABSTRACT),$(BANK_VIEWS))
$(TOP_DIR)/synth.sum: $(TOP_VIEWS)
endif

$(TOP_DIR)/synth.sum: FORCE
	$(call top_stamp,$(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) $(TOP_ABSTRACT)/pge_bank.lef)

$(TOP_DIR)/floorplan.sum: $(TOP_DIR)/1_synth.v FORCE
	$(call top_stamp,$< $(TOP_PHYSICAL) $(TOP_SCRIPTS)/top_floorplan.tcl)

$(TOP_DIR)/pdn.sum: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call top_stamp,$< $(TOP_PHYSICAL) $(TOP_SCRIPTS)/top_pdn.tcl)

$(TOP_DIR)/scan_swap.sum: $(TOP_DIR)/3_pdn.odb FORCE
	$(call top_stamp,$< $(TOP_PHYSICAL) $(TOP_SCRIPTS)/top_scan_swap.tcl)

$(TOP_DIR)/global_place.sum: $(TOP_DIR)/4_scan_swap.odb FORCE
	$(call top_stamp,$< $(TOP_PHYSICAL) $(TOP_SCRIPTS)/top_global_place.tcl)

$(TOP_DIR)/scan_stitch.sum: $(TOP_DIR)/5_global_place.odb FORCE
	$(call top_stamp,$< $(TOP_PHYSICAL) $(TOP_SCRIPTS)/top_scan_stitch.tcl)

$(TOP_DIR)/place.sum: $(TOP_DIR)/6_scan_stitch.odb FORCE
	$(call top_stamp,$< $(TOP_PHYSICAL) $(TOP_SCRIPTS)/top_place.tcl)

# The placed partition is built only when it is missing, so that a top run
# never restarts the partition's own stages.
$(BANK_VIEWS)/abstract.sum: $(if $(wildcard $(BANK_PLACED)),,$(BANK_PLACED)) FORCE
	$(call top_stamp,$(BANK_PLACED) $(BANK_SDC) $(TOP_SCRIPTS)/abstract.tcl)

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

# ------------------------------------------------------------------------------
# Clock tree, routing and final views
# ------------------------------------------------------------------------------

$(TOP_DIR)/cts.sum: $(TOP_DIR)/7_place.odb FORCE
	$(call top_stamp,$< $(TOP_COMMON) $(TOP_SCRIPTS)/top_cts.tcl)

$(TOP_DIR)/global_route.sum: $(TOP_DIR)/8_cts.odb FORCE
	$(call top_stamp,$< $(TOP_COMMON) $(TOP_SCRIPTS)/top_global_route.tcl)

$(TOP_DIR)/detail_route.sum: $(TOP_DIR)/9_global_route.odb FORCE
	$(call top_stamp,$< $(TOP_COMMON) $(TOP_SCRIPTS)/top_detail_route.tcl)

# TOP_ECO = 0 takes the routed database to the final stage as it is, without
# the ECO round and the second routing of every net that it brings.
TOP_ECO ?= 1
$(TOP_DIR)/eco.sum: $(TOP_DIR)/10_detail_route.odb FORCE
	@sha256sum $< $(TOP_COMMON) $(TOP_SCRIPTS)/top_eco.tcl | cut -d' ' -f1 > $@.new
	@echo "TOP_ECO=$(TOP_ECO)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The late ECO repaired release 1.0's routed top (commit 4b49667). The top
# with the reset port registers does without it, so it passes the database
# on unchanged by default, and TOP_LATE_ECO = 1 runs it again. The patch
# stage stays on, since six nets down the channels kept up to 398 ps
# of slew at SS without it, against the 320 ps limit.
TOP_LATE_ECO ?= 0
$(TOP_DIR)/late_eco.sum: $(TOP_DIR)/11_eco.odb FORCE
	@sha256sum $< $(TOP_COMMON) $(TOP_SCRIPTS)/top_late_eco.tcl | cut -d' ' -f1 > $@.new
	@echo "TOP_LATE_ECO=$(TOP_LATE_ECO)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

TOP_PATCH ?= 1
$(TOP_DIR)/patch.sum: $(TOP_DIR)/12_late_eco.odb FORCE
	@sha256sum $< $(TOP_COMMON) $(TOP_SCRIPTS)/top_patch.tcl $(TOP_SCRIPTS)/top_extract.tcl | cut -d' ' -f1 > $@.new
	@echo "TOP_PATCH=$(TOP_PATCH)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_DIR)/final.sum: $(TOP_DIR)/13_patch.odb FORCE
	$(call top_stamp,$< $(TOP_COMMON) $(TOP_SCRIPTS)/top_final.tcl $(TOP_SCRIPTS)/slvt_swap.tcl)

$(TOP_DIR)/8_cts.odb: $(TOP_DIR)/cts.sum
	$(call top_stage,cts)

$(TOP_DIR)/9_global_route.odb: $(TOP_DIR)/global_route.sum
	$(call top_stage,global_route)

$(TOP_DIR)/10_detail_route.odb: $(TOP_DIR)/detail_route.sum
	$(call top_stage,detail_route)

$(TOP_DIR)/11_eco.odb: $(TOP_DIR)/eco.sum
ifeq ($(TOP_ECO),0)
	cp $(TOP_DIR)/10_detail_route.odb $@
else
	$(call top_stage,eco)
endif

$(TOP_DIR)/12_late_eco.odb: $(TOP_DIR)/late_eco.sum
ifeq ($(TOP_LATE_ECO),0)
	cp $(TOP_DIR)/11_eco.odb $@
else
	$(call top_stage,late_eco)
endif

$(TOP_DIR)/13_patch.odb: $(TOP_DIR)/patch.sum
ifeq ($(TOP_PATCH),0)
	cp $(TOP_DIR)/12_late_eco.odb $@
else
	$(call top_stage,patch)
endif

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/final.sum $(TOP_SCRIPTS)/top_relink.tcl
	$(call top_stage,final)
	$(call top_stage,relink)

$(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v: $(TOP_DIR)/6_final.odb

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The technology file names its LEFs relative to the DEF's folder, or the
# stream loses its vias. Each partition instance takes the partition's own
# GDS, whose SRAMs are abstracts without layout.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS     := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                $(TOP_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(TOP_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(TOP_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                $(TOP_ABSTRACT)/pge_bank.lef
TOP_GDS_IN   := $(TOP_PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(TOP_PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds \
                $(TOP_PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds \
                $(TOP_BANK_GDS)

$(TOP_DIR)/gds.sum: $(TOP_DIR)/6_final.def FORCE
	$(call top_stamp,$< $(TOP_GDS_IN))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/gds.sum
	@start=$$(date +%s); \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(TOP_PLATFORM)/KLayout/asap7.lyt --output $(TOP_DIR)/klayout.lyt \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_DIR) && \
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=pge_top \
	  -rd in_def=$(TOP_DIR)/6_final.def -rd in_files="$(TOP_GDS_IN)" \
	  -rd seal_file="" -rd layer_map="" -rd out_file=$@ \
	  -rd tech_file=$(TOP_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  > $(TOP_DIR)/logs/gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/gds.log; rm -f $@; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" | tee -a $(TOP_DIR)/logs/times.txt

# ------------------------------------------------------------------------------
# Bump feed points
# ------------------------------------------------------------------------------

# Written into the sign-off configuration's power section
$(TOP_DIR)/bumps.sum: $(TOP_DIR)/6_final.odb FORCE
	@sha256sum $< $(TOP_SCRIPTS)/top_bumps.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  TOP_BUILD=$(TOP_DIR) TOP_SIGNOFF=signoff/pge_top.toml \
	    openroad -no_init -no_splash -exit $(TOP_SCRIPTS)/top_bumps.tcl \
	    > $(TOP_DIR)/logs/bumps.log 2>&1 || { tail -20 $(TOP_DIR)/logs/bumps.log; rm $@.new; exit 1; }; \
	  grep -E 'bumps|straps' $(TOP_DIR)/logs/bumps.log; mv $@.new $@; fi

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# LEF, Liberty at each corner in a session of its own, netlist, SPEF and
# SDC of the routed top, timed through the partition's views
$(TOP_DIR)/views.sum: $(TOP_DIR)/6_final.odb FORCE
	$(call top_stamp,$< $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef $(TOP_VIEWS) $(TOP_SDC) \
	  constraints/pge_top.shift.sdc $(TOP_SCRIPTS)/top_views.tcl)

$(TOP_DIR)/views/pge_top.lef: $(TOP_DIR)/views.sum
	@mkdir -p $(TOP_DIR)/views
	@start=$$(date +%s); \
	for corner in slow typical fast lef; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(TOP_DIR)/views ABSTRACT_DB=$(TOP_DIR)/6_final.odb \
	  ABSTRACT_NETLIST=$(TOP_DIR)/6_final.v ABSTRACT_SDC=$(TOP_SDC) ABSTRACT_SPEF=$(TOP_DIR)/6_final.spef \
	  ABSTRACT_PARTITION_VIEWS=$(TOP_ABSTRACT) ABSTRACT_THREADS=$(TOP_THREADS) \
	    openroad -no_init -no_splash -exit -threads $(TOP_THREADS) $(TOP_SCRIPTS)/top_views.tcl \
	    > $(TOP_DIR)/logs/views_$$corner.log 2>&1 || { tail -20 $(TOP_DIR)/logs/views_$$corner.log; exit 1; }; \
	done; \
	cp $(TOP_SDC) constraints/pge_top.shift.sdc $(TOP_DIR)/views/; \
	echo "views $$(( $$(date +%s) - start )) s" | tee -a $(TOP_DIR)/logs/times.txt
