# ----------------------------------------------------------------------
# xcheck.mk             Four-state reset simulation targets
# ----------------------------------------------------------------------
XCHECK_BUILD ?= build/verify

.PHONY: xcheck xcheck-bad

xcheck:
	bash tools/xcheck.sh $(XCHECK_BUILD)/xcheck

# The output slot valid bits without reset: the run must fail
xcheck-bad:
	bash tools/xcheck.sh $(XCHECK_BUILD)/xcheck_bad bad
