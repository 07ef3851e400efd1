# ----------------------------------------------------------------------
# xcheck.mk             Four-state reset simulation targets
# ----------------------------------------------------------------------
.PHONY: xcheck xcheck-bad

xcheck:
	bash tools/xcheck.sh $(BUILD)/xcheck

# The output slot valid bits without reset: the run must fail
xcheck-bad:
	bash tools/xcheck.sh $(BUILD)/xcheck_bad bad
