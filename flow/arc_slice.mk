# ----------------------------------------------------------------------
# arc_slice.mk          Slice flow from RTL to placed DEF and views
# ----------------------------------------------------------------------
# Targets: slice-synth, slice-floorplan, slice-place, slice-cts-trial,
# slice-views, slice-picture. slice-place ends in
# build/arc_slice/place/placed.def. The top reads the slice's abstract
# views from build/arc_slice/views/ (arc_slice.lef, arc_slice_SS.lib,
# arc_slice_FF.lib). LANES keeps the RTL's default.

include tools/tools.mk

# Included ahead of the main Makefile's own targets, so keep its default goal
slice_default_goal := $(.DEFAULT_GOAL)

SLICE_BUILD     := build/arc_slice
SLICE_RTL        = $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
SLICE_SDC       := constraints/arc_slice.func.sdc
SLICE_TECH      := build/tech/arc_slice/tech.tcl
SLICE_SCRIPTS   := flow/arc_slice/load.tcl flow/arc_slice/settings.tcl

SLICE_NETLIST   := $(SLICE_BUILD)/synth/arc_slice.v
SLICE_FLOORPLAN := $(SLICE_BUILD)/floorplan/floorplan.def
SLICE_PLACED    := $(SLICE_BUILD)/place/placed.def
SLICE_CTS       := $(SLICE_BUILD)/cts_trial/cts_trial.def
SLICE_VIEWS     := $(SLICE_BUILD)/views/arc_slice.lef $(SLICE_BUILD)/views/arc_slice_SS.lib $(SLICE_BUILD)/views/arc_slice_FF.lib
SLICE_PICTURE   := $(SLICE_BUILD)/picture/arc_slice_placed.png

.PHONY: slice-synth slice-floorplan slice-place slice-cts-trial slice-views slice-picture slice-signature

slice-synth:     $(SLICE_NETLIST)
slice-floorplan: $(SLICE_FLOORPLAN)
slice-place:     $(SLICE_PLACED)
slice-cts-trial: $(SLICE_CTS)
slice-views:     $(SLICE_VIEWS)
slice-picture:   $(SLICE_PICTURE)

# ----------------------------------------------------------------------
# Content signatures
# ----------------------------------------------------------------------
# A stage depends on the signature of its inputs, which is rewritten only
# when their content changes. Timestamps alone would redo every stage
# after each fresh checkout or rebuilt input.

define write_signature
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SLICE_BUILD)/signatures/synth.sha: slice-signature | $(SLICE_TECH)
	$(call write_signature,$(SLICE_RTL) $(SLICE_SDC) $(SLICE_TECH) tools/synth.tcl)

$(SLICE_BUILD)/signatures/floorplan.sha: slice-signature | $(SLICE_NETLIST)
	$(call write_signature,$(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_TECH) $(SLICE_SCRIPTS) flow/arc_slice/floorplan.tcl)

$(SLICE_BUILD)/signatures/place.sha: slice-signature | $(SLICE_FLOORPLAN)
	$(call write_signature,$(SLICE_FLOORPLAN) $(SLICE_SDC) $(SLICE_TECH) $(SLICE_SCRIPTS) flow/arc_slice/place.tcl $(LAYOUT_REPAIR_SETTINGS))

$(SLICE_BUILD)/signatures/cts_trial.sha: slice-signature | $(SLICE_PLACED)
	$(call write_signature,$(SLICE_PLACED) $(SLICE_SDC) $(SLICE_TECH) $(SLICE_SCRIPTS) flow/arc_slice/cts_trial.tcl)

$(SLICE_BUILD)/signatures/views.sha: slice-signature | $(SLICE_CTS)
	$(call write_signature,$(SLICE_CTS) $(SLICE_SDC) $(SLICE_TECH) $(SLICE_SCRIPTS) flow/arc_slice/views.tcl)

$(SLICE_BUILD)/signatures/picture.sha: slice-signature | $(SLICE_PLACED)
	$(call write_signature,$(SLICE_PLACED) flow/arc_slice/picture.tcl flow/common/shrink_png.py)

# ----------------------------------------------------------------------
# Technology set-up, either level
# ----------------------------------------------------------------------

build/tech/%/tech.tcl: flow/tech/tech_setup.tcl
	tclsh flow/tech/tech_setup.tcl $* $(@D)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(SLICE_NETLIST): $(SLICE_BUILD)/signatures/synth.sha
	@mkdir -p $(@D)
	$(call synthesize,arc_slice,$(SLICE_TECH),$(@D))

$(SLICE_FLOORPLAN): $(SLICE_BUILD)/signatures/floorplan.sha
	@mkdir -p $(@D)
	TECH_TCL=$(SLICE_TECH) BUILD_DIR=$(@D) NETLIST=$(SLICE_NETLIST) SDC_FILE=$(SLICE_SDC) \
	$(call layout,flow/arc_slice/floorplan.tcl,$(@D)/floorplan.log)

$(SLICE_PLACED): $(SLICE_BUILD)/signatures/place.sha
	@mkdir -p $(@D)
	TECH_TCL=$(SLICE_TECH) BUILD_DIR=$(@D) FLOORPLAN_DB=$(SLICE_BUILD)/floorplan/floorplan.odb SDC_FILE=$(SLICE_SDC) \
	REPAIR_SETTINGS=$(LAYOUT_REPAIR_SETTINGS) \
	$(call layout,flow/arc_slice/place.tcl,$(@D)/place.log)

$(SLICE_CTS): $(SLICE_BUILD)/signatures/cts_trial.sha
	@mkdir -p $(@D)
	TECH_TCL=$(SLICE_TECH) BUILD_DIR=$(@D) PLACED_DB=$(SLICE_BUILD)/place/placed.odb SDC_FILE=$(SLICE_SDC) \
	$(call layout,flow/arc_slice/cts_trial.tcl,$(@D)/cts_trial.log)

# The views' constraints drop set_driving_cell, which would count the
# port's driver into every arc, and the test control's case analysis, so
# that the model keeps the scan arcs for the top's shift mode. One corner
# a session.
$(SLICE_VIEWS) &: $(SLICE_BUILD)/signatures/views.sha
	@mkdir -p $(SLICE_BUILD)/views
	grep -v -e set_driving_cell -e set_case_analysis $(SLICE_SDC) > $(SLICE_BUILD)/views/arc_slice.views.sdc
	for corner in ss ff; do \
	  TECH_TCL=$(SLICE_TECH) BUILD_DIR=$(SLICE_BUILD)/views CORNER=$$corner CTS_DB=$(SLICE_BUILD)/cts_trial/cts_trial.odb \
	  VIEWS_SDC=$(SLICE_BUILD)/views/arc_slice.views.sdc VIEWS_DIR=$(SLICE_BUILD)/views \
	  $(call layout,flow/arc_slice/views.tcl,$(SLICE_BUILD)/views/views_$$corner.log) || exit 1; \
	done

# The viewer leaves out cells under a pixel, so the picture is drawn at
# twice its size and then scaled down
$(SLICE_PICTURE): $(SLICE_BUILD)/signatures/picture.sha
	@mkdir -p $(@D)
	TECH_TCL=$(SLICE_TECH) DEF_FILE=$(SLICE_PLACED) IMAGE_FILE=$(@D)/full.png IMAGE_WIDTH=1400 QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/arc_slice/picture.tcl > $(@D)/picture.log 2>&1
	python3 flow/common/shrink_png.py $(@D)/full.png $@ 2

.DEFAULT_GOAL := $(slice_default_goal)
