# ==============================================================================
# checks.mk    Own checks beyond the sign-off command
# ==============================================================================

VT_SHARE_BANK_DESIGN ?= build/flow/pge_bank/3_place.odb

.PHONY: four-state scan-flush-bank vt-share-bank

four-state:
	scripts/four_state.sh

scan-flush-bank:
	scripts/scan_flush.sh --level pge_bank

vt-share-bank:
	scripts/vt_share.py $(VT_SHARE_BANK_DESIGN)

# The top's final stage swaps cells on its last setup misses to SLVT. This
# runs the same procedure on the routed partition with its setup uncertainty
# raised by 60 ps, and fails unless setup improves, hold keeps its floor and
# no clock cell is swapped.
.PHONY: slvt-swap-test
slvt-swap-test: bank-final
	BANK_DIR=build/flow/pge_bank BANK_THREADS=2 \
	  openroad -no_init -no_splash -exit -threads 2 tests/flow/slvt_swap_test.tcl
