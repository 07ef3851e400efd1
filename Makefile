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

.PHONY: help cases cases-check bench-slice bench-top bench bench-slice-unit faults-source faults-slice faults-top faults ci signoff

help:
	@echo "make ci           what CI runs on every landing"
	@echo "make cases        regenerate tests/cases from the reference model"
	@echo "make bench        lock, design, bench and mutants at both levels"
	@echo "make bench-slice-unit  the slice's unit testbench, with one and four lanes for its sparse cases"
	@echo "make faults       the planted faults of tests/cases/faults at both levels"
	@echo "make signoff      both levels to GDS, whole sign-off runs, own checks and measurements"
	@echo "make handoff      the hand-off views of both levels in build/handoff with their sha256"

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

# The slice's unit testbench with three lanes, whose timed cases fail a tile over its
# ceiling, then its sparse_twin and no_originals cases with one and four lanes
bench-slice-unit:
	sh tb/unit/run_slice.sh
	sh tb/unit/run_slice.sh --sparse-lanes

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
# Hand-off
# ----------------------------------------------------------------------
# The views that chip integration takes, gathered in one folder with the
# sha256 of each file. A missing view stops the target.
HANDOFF := $(BUILD)/handoff
HANDOFF_TOP   := build/arc_top/final/arc_top.gds build/arc_top/final/arc_top.def \
                 build/arc_top/final/arc_top.v build/arc_top/final/arc_top.spef \
                 build/arc_top/views/arc_top.lef build/arc_top/views/arc_top_SS.lib \
                 build/arc_top/views/arc_top_TT.lib build/arc_top/views/arc_top_FF.lib \
                 constraints/arc_top.func.sdc constraints/arc_top.shift.sdc
HANDOFF_SLICE := build/arc_slice/final/arc_slice.gds build/arc_slice/final/arc_slice.def \
                 build/arc_slice/final/arc_slice.v build/arc_slice/final/arc_slice.spef \
                 build/arc_slice/views/arc_slice.lef build/arc_slice/views/arc_slice_SS.lib \
                 build/arc_slice/views/arc_slice_TT.lib build/arc_slice/views/arc_slice_FF.lib \
                 constraints/arc_slice.func.sdc constraints/arc_slice.shift.sdc
HANDOFF_FLOW  := flow/tech/tech_setup.tcl flow/common/layer_rc.tcl doc/margins.rst \
                 $(foreach level,arc_slice arc_top,$(addprefix build/tech/$(level)/,tech.tcl dont_use.txt \
                   synthesis_dont_use.txt cts_cells.txt hold_cells.txt slvt_cells.txt))

.PHONY: handoff
handoff: slice-final slice-views top-final top-views
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/arc_top $(HANDOFF)/arc_slice $(HANDOFF)/flow/arc_slice $(HANDOFF)/flow/arc_top
	for file in $(HANDOFF_TOP) $(HANDOFF_SLICE) $(HANDOFF_FLOW); do \
	  test -s $$file || { echo "handoff: no $$file"; exit 1; }; done
	cp $(HANDOFF_TOP) $(HANDOFF)/arc_top/
	cp $(HANDOFF_SLICE) $(HANDOFF)/arc_slice/
	cp flow/tech/tech_setup.tcl flow/common/layer_rc.tcl doc/margins.rst $(HANDOFF)/flow/
	for level in arc_slice arc_top; do cp build/tech/$$level/*.t* $(HANDOFF)/flow/$$level/; done
	echo "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes')" > $(HANDOFF)/COMMIT
	cd $(HANDOFF) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@echo "handoff: $$(wc -l < $(HANDOFF)/MANIFEST.sha256) files in $(HANDOFF), listed in MANIFEST.sha256"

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
