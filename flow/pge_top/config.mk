# ==============================================================================
# config.mk    Synthesis settings of the top level
# ==============================================================================

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME     = pge_top
export DESIGN_NICKNAME = pge_top
export PLATFORM        = asap7

# The top's own modules. pge_bank is read from its Liberty view below.
export VERILOG_FILES ?= $(wildcard $(addprefix $(TOP_ROOT)/rtl/, \
                          pge_pkg.sv pge_hash.sv pge_clock_gate.sv \
                          pge_skid_buffer.sv pge_reset*.sv pge_decoder.sv \
                          pge_dispatcher.sv pge_crossbar*.sv pge_collector.sv \
                          pge_top.sv))
export SDC_FILE       = $(TOP_ROOT)/constraints/pge_top.func.sdc

# Partition abstract, read as a hardened block
export TOP_ABSTRACT   ?= $(TOP_ROOT)/build/flow/pge_top/abstract
export ADDITIONAL_LEFS = $(TOP_ABSTRACT)/pge_bank.lef
export ADDITIONAL_LIBS = $(TOP_ABSTRACT)/pge_bank_slow.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export CORNER                  = WC
export ASAP7_USE_VT            = LVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_BLACKBOXES        = pge_bank
