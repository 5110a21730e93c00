# ============================================================================
# ooc.mk  Out-of-context timing of single units
# ============================================================================

OOC_DIR := $(BUILD)/ooc

# ----------------------------------------------------------------------------
# Realigner, 125 MHz, three seeds side by side
# ----------------------------------------------------------------------------

OOC_REALIGN_FILES  = $(REALIGN_RTL) $(REALIGN_LIB)

.PHONY: ooc-realigner

ooc-realigner:
	@mkdir -p $(OOC_DIR)
	for s in 1 2 3; do \
	    flow/ooc.sh psw_realigner "$(OOC_REALIGN_FILES)" 125 $$s $(OOC_DIR)/realigner/seed$$s \
	        > $(OOC_DIR)/realigner-seed$$s.txt 2>&1 & \
	done; wait
	for s in 1 2 3; do cat $(OOC_DIR)/realigner-seed$$s.txt; done
	grep -q ' MET$$' $(OOC_DIR)/realigner/seed*/summary.txt

FULL_TARGETS += ooc-realigner
