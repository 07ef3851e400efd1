# ----------------------------------------------------------------------
# Makefile               Build, test and flow entry points
# ----------------------------------------------------------------------
SHELL       := /bin/bash
THREADS     ?= 8
BUILD       ?= build
PYTHON      ?= python3

-include tools/tools.mk
-include flow/arc_slice.mk
-include flow/arc_top.mk
-include flow/verify.mk
-include flow/measure.mk

.PHONY: help cases cases-check bench-slice bench-top bench ci signoff

help:
	@echo "make ci           what CI runs on every landing"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make bench        lock, design, bench and mutants at both levels"
	@echo "make signoff      both levels to GDS, whole sign-off runs, own checks and measurements"

# ----------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------
cases:
	$(PYTHON) model/make_cases.py
	$(PYTHON) tests/cases/bench/make_bench_cases.py

cases-check:
	rm -rf $(BUILD)/cases-check && mkdir -p $(BUILD)/cases-check
	git archive HEAD tests/cases | tar -x -C $(BUILD)/cases-check
	$(PYTHON) model/make_cases.py
	$(PYTHON) tests/cases/bench/make_bench_cases.py
	diff -r $(BUILD)/cases-check/tests/cases tests/cases

# ----------------------------------------------------------------------
# Function checks of the sign-off
# ----------------------------------------------------------------------
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

bench-slice:
	rm -rf $(BUILD)/ci/arc_slice.function
	signoff run signoff/arc_slice.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/arc_slice.function

bench-top:
	rm -rf $(BUILD)/ci/arc_top.function
	signoff run signoff/arc_top.toml -j $(THREADS) --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/arc_top.function

bench: bench-slice bench-top

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------
ci:
	bash scripts/ci.sh

# Outside CI: rebuilds both levels and runs the whole sign-off and the own checks
signoff:
	bash scripts/signoff.sh

# ----------------------------------------------------------------------
# Early sign-off on the placed databases
# ----------------------------------------------------------------------
.PHONY: early-slice early-top

early-slice: slice-place
	rm -rf $(BUILD)/ci/arc_slice.early
	signoff run signoff/arc_slice.toml -j $(THREADS) --early build/arc_slice/place/placed.def --out $(BUILD)/ci/arc_slice.early

early-top: top-place
	rm -rf $(BUILD)/ci/arc_top.early
	signoff run signoff/arc_top.toml -j $(THREADS) --early build/arc_top/results/3_place.def --out $(BUILD)/ci/arc_top.early

# ----------------------------------------------------------------------
# Routed layouts
# ----------------------------------------------------------------------
# The sign-off's layout and timing checks on each level's final DEF, with
# its own extraction. A miss fails unless signoff/pending lists it.
LAYOUT_CHECKS ?= placement,macros,grid,routing,slack,electrical
.PHONY: layout-slice layout-top equivalence-final scan-shift-final

layout-slice: slice-final
	rm -rf $(BUILD)/ci/arc_slice.layout
	signoff run signoff/arc_slice.toml -j $(THREADS) --only $(LAYOUT_CHECKS) --out $(BUILD)/ci/arc_slice.layout

layout-top: top-final
	rm -rf $(BUILD)/ci/arc_top.layout
	signoff run signoff/arc_top.toml -j $(THREADS) --only $(LAYOUT_CHECKS) --out $(BUILD)/ci/arc_top.layout

# Equivalence and scan shift on the last netlist of each level's flow
equivalence-final: slice-final top-final
	$(MAKE) --no-print-directory equivalence EQ_SLICE_NETLIST=build/arc_slice/final/arc_slice.v EQ_TOP_NETLIST=build/arc_top/final/arc_top.v

scan-shift-final: slice-final top-final
	$(MAKE) --no-print-directory scan-shift SCAN_SLICE_NETLIST=build/arc_slice/final/arc_slice.def SCAN_TOP_NETLIST=build/arc_top/final/arc_top.def
