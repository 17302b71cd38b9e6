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
