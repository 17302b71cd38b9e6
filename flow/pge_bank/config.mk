# ==============================================================================
# config.mk    ORFS synthesis settings of the bank partition
# ==============================================================================

BANK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

export DESIGN_NAME     = pge_bank
export DESIGN_NICKNAME = pge_bank
export PLATFORM        = asap7

# Sources as the design lists them
BANK_RTL ?= $(addprefix $(BANK_ROOT)/,$(shell python3 -c 'import json; \
  print(*json.load(open("$(BANK_ROOT)/designs/pge_bank.json"))["files"])'))
export VERILOG_FILES = $(BANK_RTL)
export SDC_FILE      = $(BANK_ROOT)/constraints/pge_bank.func.sdc

# SRAMs, referenced in the kit
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Slow corner and LVT only, with SLVT left to timing repair
export CORNER       = WC
export ASAP7_USE_VT = LVT

export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Adders left to ABC, which maps them for delay
export ADDER_MAP_FILE =

# The platform assigns DONT_USE_CELLS after this file, so the list is an
# override. DFFHQx4 has no scan twin, and flops must map to DFFHQN.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_L
