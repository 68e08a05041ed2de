# ----------------------------------------------------------------------------
# repair.mk  Hold repair setting of the top's layout hooks
# ----------------------------------------------------------------------------
HOLD_REPAIR_FILE     := tools/hold_repair.tcl
HOLD_REPAIR_SETTINGS := $(CURDIR)/$(HOLD_REPAIR_FILE)
export HOLD_REPAIR_SETTINGS
