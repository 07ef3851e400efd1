# ----------------------------------------------------------------------
# arc_top.mk            Top flow to placed DEF and the floorplan check
# ----------------------------------------------------------------------

include tools/tools.mk

TOP_BUILD       := build/arc_top
TOP_RESULTS     := $(TOP_BUILD)/results
TOP_REPORTS     := $(TOP_BUILD)/reports
TOP_RTL          = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) rtl/slice/arc_slice.sv
TOP_SDC         := constraints/arc_top.func.sdc
TOP_TECH        := build/tech/arc_top/tech.tcl
TOP_SCRIPTS     := flow/arc_top/read.tcl flow/arc_top/settings.tcl
TOP_PLACE_HOOK  := tools/arc_top_place.tcl

# The slices are hardened blocks read from the slice's views. With
# TOP_SLICE_VIEWS=interim a LEF-only abstract drawn from the slice's
# floorplan stands in, and paths across the slices' pins go untimed.
TOP_SLICE_VIEWS ?= slice
ifeq ($(TOP_SLICE_VIEWS),interim)
TOP_SLICE_LEF   := $(TOP_BUILD)/slice_abstract/arc_slice.lef
TOP_SLICE_LIB   :=
else
TOP_SLICE_LEF   := build/arc_slice/views/arc_slice.lef
TOP_SLICE_LIB   := build/arc_slice/views/arc_slice_SS.lib
endif

TOP_NETLIST     := $(TOP_BUILD)/synth/arc_top.v
TOP_FLOORPLAN   := $(TOP_RESULTS)/2_floorplan.odb
TOP_PLACED      := $(TOP_RESULTS)/3_place.def
TOP_TIMING      := $(TOP_REPORTS)/3_place_timing.rpt
TOP_PICTURE     := $(TOP_BUILD)/picture/arc_top_placed.png

TOP_ENV          = TECH_TCL=$(TOP_TECH) SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB="$(TOP_SLICE_LIB)" \
                   SDC_FILE=$(TOP_SDC) RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_REPORTS)

.PHONY: top-synth top-floorplan top-place top-timing top-picture top-signature
.PHONY: check-floorplan check-floorplan-bad

top-synth:     $(TOP_NETLIST)
top-floorplan: $(TOP_FLOORPLAN)
top-place:     $(TOP_PLACED) $(TOP_TIMING)
top-timing:    $(TOP_TIMING)
top-picture:   $(TOP_PICTURE)

# ----------------------------------------------------------------------
# Content signatures
# ----------------------------------------------------------------------
# A stage is redone only when the content of its inputs changes.

define top_signature
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(TOP_BUILD)/signatures/synth.sha: top-signature | $(TOP_TECH) $(TOP_SLICE_LEF)
	$(call top_signature,$(TOP_RTL) $(TOP_SDC) $(TOP_TECH) $(TOP_SLICE_LIB) tools/synth.tcl)

$(TOP_BUILD)/signatures/floorplan.sha: top-signature | $(TOP_NETLIST)
	$(call top_signature,$(TOP_NETLIST) $(TOP_SDC) $(TOP_TECH) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SCRIPTS) \
	  flow/arc_top/floorplan.tcl flow/arc_top/pdn.tcl flow/arc_top/pins.tcl flow/arc_top/scan.tcl)

$(TOP_BUILD)/signatures/place.sha: top-signature | $(TOP_FLOORPLAN)
	$(call top_signature,$(TOP_FLOORPLAN) $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_PLACE_HOOK) flow/arc_top/place.tcl flow/arc_top/scan.tcl)

$(TOP_BUILD)/signatures/timing.sha: top-signature | $(TOP_PLACED)
	$(call top_signature,$(TOP_PLACED) $(TOP_SDC) $(TOP_SCRIPTS) flow/arc_top/timing.tcl)

$(TOP_BUILD)/signatures/picture.sha: top-signature | $(TOP_PLACED)
	$(call top_signature,$(TOP_PLACED) flow/arc_top/picture.tcl)

# ----------------------------------------------------------------------
# Interim slice abstract
# ----------------------------------------------------------------------

$(TOP_BUILD)/slice_abstract/arc_slice.lef: flow/arc_top/slice_abstract.tcl | $(SLICE_FLOORPLAN)
	@mkdir -p $(@D)
	tclsh flow/arc_top/slice_abstract.tcl $@ $(SLICE_FLOORPLAN)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(TOP_NETLIST): $(TOP_BUILD)/signatures/synth.sha
	@mkdir -p $(@D)
	$(call synthesize,arc_top,$(TOP_TECH),$(@D),$(TOP_SLICE_LIB))

$(TOP_FLOORPLAN): $(TOP_BUILD)/signatures/floorplan.sha
	@mkdir -p $(TOP_RESULTS) $(TOP_REPORTS)
	$(TOP_ENV) NETLIST=$(TOP_NETLIST) \
	$(call layout,flow/arc_top/floorplan.tcl,$(TOP_REPORTS)/2_floorplan.log)

$(TOP_PLACED): $(TOP_BUILD)/signatures/place.sha
	$(TOP_ENV) TOP_PLACE_HOOK=$(TOP_PLACE_HOOK) \
	$(call layout,flow/arc_top/place.tcl,$(TOP_REPORTS)/3_place.log)

$(TOP_TIMING): $(TOP_BUILD)/signatures/timing.sha
	$(TOP_ENV) \
	$(call layout,flow/arc_top/timing.tcl,$(TOP_REPORTS)/3_place_timing.log)

$(TOP_PICTURE): $(TOP_BUILD)/signatures/picture.sha
	@mkdir -p $(@D)
	TECH_TCL=$(TOP_TECH) SLICE_LEF=$(TOP_SLICE_LEF) PICTURE_DEF=$(TOP_PLACED) PICTURE_PNG=$(@D)/full.png PICTURE_WIDTH=2700 \
	QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit -threads 4 flow/arc_top/picture.tcl > $(@D)/picture.log 2>&1
	python3 flow/common/shrink_png.py $(@D)/full.png $@ 3

# ----------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------

FLOORPLAN_CHECK = openroad -no_splash -no_init -exit -threads 4 flow/checks/floorplan_check.tcl 2>&1 | grep -E '^(PASS|FAIL|INFO|arc_)'; exit $${PIPESTATUS[0]}

check-floorplan: $(TOP_PLACED) build/arc_slice/place/placed.def build/arc_slice/floorplan/floorplan.def build/tech/arc_slice/tech.tcl
	@status=0; \
	( CHECK_LEVEL=arc_slice CHECK_DEF=build/arc_slice/place/placed.def CHECK_START_DEF=build/arc_slice/floorplan/floorplan.def \
	  CHECK_TECH=build/tech/arc_slice/tech.tcl CHECK_EXTRA_LEFS= ; \
	  export CHECK_LEVEL CHECK_DEF CHECK_START_DEF CHECK_TECH CHECK_EXTRA_LEFS; $(FLOORPLAN_CHECK) ) || status=1; \
	( CHECK_LEVEL=arc_top CHECK_DEF=$(TOP_PLACED) CHECK_START_DEF=$(TOP_RESULTS)/2_floorplan.def CHECK_TECH=$(TOP_TECH) \
	  CHECK_EXTRA_LEFS=$(TOP_SLICE_LEF); export CHECK_LEVEL CHECK_DEF CHECK_START_DEF CHECK_TECH CHECK_EXTRA_LEFS; $(FLOORPLAN_CHECK) ) || status=1; \
	exit $$status

# The bad case turns u_slice1 to R0; the check must fail, and on that item
check-floorplan-bad: $(TOP_TECH) $(TOP_SLICE_LEF)
	@mkdir -p $(TOP_REPORTS)
	@( CHECK_LEVEL=arc_top CHECK_DEF=tests/cases/floorplan/arc_top_slice_orientation.def CHECK_TECH=$(TOP_TECH) \
	  CHECK_EXTRA_LEFS=$(TOP_SLICE_LEF); export CHECK_LEVEL CHECK_DEF CHECK_TECH CHECK_EXTRA_LEFS; $(FLOORPLAN_CHECK) ) \
	  > $(TOP_REPORTS)/check_floorplan_bad.txt; status=$$?; cat $(TOP_REPORTS)/check_floorplan_bad.txt; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi; \
	grep -q '^FAIL  slice_orientation .*u_slice1 R0' $(TOP_REPORTS)/check_floorplan_bad.txt || \
	  { echo "check-floorplan-bad: the wrong orientation went unreported"; exit 1; }; \
	echo "check-floorplan-bad: the check failed on the bad floorplan, as it must"
