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

.PHONY: help cases cases-check bench-slice bench-top bench faults-source faults-slice faults-top faults ci signoff

help:
	@echo "make ci           what CI runs on every landing"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make bench        lock, design, bench and mutants at both levels"
	@echo "make faults       the planted faults of tests/cases/faults at both levels"
	@echo "make signoff      both levels to GDS, whole sign-off runs, own checks and measurements"

# ----------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------
CASE_GENERATORS := model/make_cases.py tests/cases/bench/make_bench_cases.py tests/cases/measure/make_cases.py \
                   tb/unit/unit_vectors.py tb/unit/slice_vectors.py

cases:
	for generator in $(CASE_GENERATORS); do $(PYTHON) $$generator || exit 1; done

cases-check:
	rm -rf $(BUILD)/cases-check && mkdir -p $(BUILD)/cases-check
	git archive HEAD tests/cases | tar -x -C $(BUILD)/cases-check
	for generator in $(CASE_GENERATORS); do $(PYTHON) $$generator || exit 1; done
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

# Planted faults, each in a copy of the project that the check makes. The
# check copies the build folder too, which the layout may be writing, so it
# runs in a copy of the tracked and new source files alone.
FAULTS_SOURCE := $(BUILD)/ci/faults.source

faults-source:
	rm -rf $(FAULTS_SOURCE) && mkdir -p $(FAULTS_SOURCE)
	git ls-files -z --cached --others --exclude-standard | rsync -a --from0 --files-from=- --ignore-missing-args . $(FAULTS_SOURCE)

faults-slice faults-top: faults-%: faults-source
	rm -rf $(BUILD)/ci/arc_$*.faults
	cd $(FAULTS_SOURCE) && signoff run signoff/arc_$*.toml -j $(THREADS) --only faults --out $(abspath $(BUILD))/ci/arc_$*.faults

faults: faults-slice faults-top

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
