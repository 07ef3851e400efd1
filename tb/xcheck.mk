# ----------------------------------------------------------------------
# xcheck.mk             Four-state reset simulation target
# ----------------------------------------------------------------------
.PHONY: xcheck

xcheck:
	bash tools/xcheck.sh $(BUILD)/xcheck
