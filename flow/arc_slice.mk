# ----------------------------------------------------------------------
# arc_slice.mk          Slice flow from RTL to routed GDS and views
# ----------------------------------------------------------------------
# slice-cts writes the slice's views first from the clock-tree database,
# so that the top can start before the slice is routed, and slice-views
# writes them again from the final database.

include tools/tools.mk
include flow/layer_rc.mk

# Included ahead of the main Makefile's own targets, so keep its default goal
slice_default_goal := $(.DEFAULT_GOAL)

SLICE_BUILD     := build/arc_slice
SLICE_RTL        = $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv))
SLICE_SDC       := constraints/arc_slice.func.sdc
SLICE_TECH      := build/tech/arc_slice/tech.tcl
SLICE_SCRIPTS   := flow/arc_slice/load.tcl flow/arc_slice/settings.tcl flow/common/stage.tcl $(LAYOUT_OPTIONS) $(LAYER_RC_INPUTS)

SLICE_NETLIST   := $(SLICE_BUILD)/synth/arc_slice.v
SLICE_FLOORPLAN := $(SLICE_BUILD)/floorplan/floorplan.def
SLICE_PLACED    := $(SLICE_BUILD)/place/placed.def
SLICE_CTS       := $(SLICE_BUILD)/cts/cts.def
SLICE_ROUTED    := $(SLICE_BUILD)/route/routed.def
SLICE_ECO       := $(SLICE_BUILD)/eco/eco.def
SLICE_FINAL     := $(SLICE_BUILD)/final/arc_slice.def $(SLICE_BUILD)/final/arc_slice.v $(SLICE_BUILD)/final/arc_slice.spef
SLICE_GDS       := $(SLICE_BUILD)/final/arc_slice.gds
SLICE_VIEW_FILES := $(SLICE_BUILD)/views/arc_slice.lef $(SLICE_BUILD)/views/arc_slice_SS.lib \
                   $(SLICE_BUILD)/views/arc_slice_TT.lib $(SLICE_BUILD)/views/arc_slice_FF.lib
SLICE_VIEWS     := $(SLICE_VIEW_FILES) $(SLICE_BUILD)/views/final.txt
SLICE_PICTURE   := $(SLICE_BUILD)/picture/arc_slice_placed.png
SLICE_ROUTED_PICTURE := $(SLICE_BUILD)/picture/arc_slice_routed.png

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-route-check-bad
.PHONY: slice-final slice-views slice-picture slice-routed-picture slice-signature

slice-synth:     $(SLICE_NETLIST)
slice-floorplan: $(SLICE_FLOORPLAN)
slice-place:     $(SLICE_PLACED)
slice-cts:       $(SLICE_CTS)
slice-final:     $(SLICE_FINAL) $(SLICE_GDS)
slice-views:     $(SLICE_VIEWS)
slice-picture:   $(SLICE_PICTURE)
slice-routed-picture: $(SLICE_ROUTED_PICTURE)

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

# The layer RC choice is written before any signature reads it
slice-signature: $(LAYER_RC_CHOICE)

$(SLICE_BUILD)/signatures/synth.sha: slice-signature | $(SLICE_TECH)
	$(call write_signature,$(SLICE_RTL) $(SLICE_SDC) $(SLICE_TECH) tools/synth.tcl)

$(SLICE_BUILD)/signatures/floorplan.sha: slice-signature | $(SLICE_NETLIST)
	$(call write_signature,$(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_TECH) $(SLICE_SCRIPTS) flow/arc_slice/floorplan.tcl)

$(SLICE_BUILD)/signatures/place.sha: slice-signature | $(SLICE_FLOORPLAN)
	$(call write_signature,$(SLICE_FLOORPLAN) $(SLICE_SDC) $(SLICE_TECH) $(SLICE_SCRIPTS) flow/arc_slice/place.tcl $(LAYOUT_REPAIR_SETTINGS))

$(SLICE_BUILD)/signatures/cts.sha: slice-signature | $(SLICE_PLACED)
	$(call write_signature,$(SLICE_PLACED) $(SLICE_SDC) $(SLICE_TECH) $(SLICE_SCRIPTS) flow/arc_slice/cts.tcl flow/common/views.tcl $(LAYOUT_REPAIR_SETTINGS))

$(SLICE_BUILD)/signatures/route.sha: slice-signature | $(SLICE_CTS)
	$(call write_signature,$(SLICE_CTS) $(SLICE_SDC) $(SLICE_TECH) $(SLICE_SCRIPTS) flow/arc_slice/route.tcl $(LAYOUT_REPAIR_SETTINGS))

$(SLICE_BUILD)/signatures/eco.sha: slice-signature | $(SLICE_ROUTED)
	$(call write_signature,$(SLICE_ROUTED) $(SLICE_SDC) $(SLICE_TECH) $(SLICE_SCRIPTS) flow/arc_slice/eco.tcl $(LAYOUT_REPAIR_SETTINGS))

$(SLICE_BUILD)/signatures/final.sha: slice-signature | $(SLICE_ECO)
	$(call write_signature,$(SLICE_ECO) $(SLICE_TECH) $(SLICE_SCRIPTS) flow/arc_slice/final.tcl)

$(SLICE_BUILD)/signatures/gds.sha: slice-signature | $(SLICE_FINAL)
	$(call write_signature,$(SLICE_BUILD)/final/arc_slice.def $(SLICE_TECH) flow/common/gds_merge.tcl flow/common/gds_merge.py)

$(SLICE_BUILD)/signatures/views.sha: slice-signature | $(SLICE_FINAL)
	$(call write_signature,$(SLICE_FINAL) $(SLICE_SDC) $(SLICE_TECH) $(SLICE_SCRIPTS) flow/common/views.tcl)

$(SLICE_BUILD)/signatures/routed_picture.sha: slice-signature | $(SLICE_FINAL)
	$(call write_signature,$(SLICE_BUILD)/final/arc_slice.def flow/common/picture.tcl flow/common/stage.tcl flow/common/shrink_png.py)

$(SLICE_BUILD)/signatures/picture.sha: slice-signature | $(SLICE_PLACED)
	$(call write_signature,$(SLICE_PLACED) flow/common/picture.tcl flow/common/stage.tcl flow/common/shrink_png.py)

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

# Views of one corner a run, from constraints without
# set_driving_cell, which would count the port's driver into every arc,
# and without the test control's case analysis, so that the model keeps
# the scan arcs for the top's shift mode: $(call slice_views,DB,SPEF)
define slice_views
	@mkdir -p $(SLICE_BUILD)/views
	grep -v -e set_driving_cell -e set_case_analysis $(SLICE_SDC) > $(SLICE_BUILD)/views/arc_slice.views.sdc
	for corner in ss tt ff; do \
	  TECH_TCL=$(SLICE_TECH) VIEWS_LEVEL=arc_slice CORNER=$$corner VIEWS_DB=$(1) VIEWS_SPEF=$(2) \
	  VIEWS_SDC=$(SLICE_BUILD)/views/arc_slice.views.sdc VIEWS_DIR=$(SLICE_BUILD)/views \
	  $(call layout,flow/common/views.tcl,$(SLICE_BUILD)/views/views_$$corner.log) || exit 1; \
	done
endef

# The clock-tree stage also writes the views of its database, and
# removes the mark of the final views, which are then redone
$(SLICE_CTS): $(SLICE_BUILD)/signatures/cts.sha
	@mkdir -p $(@D)
	TECH_TCL=$(SLICE_TECH) BUILD_DIR=$(@D) PLACED_DB=$(SLICE_BUILD)/place/placed.odb SDC_FILE=$(SLICE_SDC) \
	REPAIR_SETTINGS=$(LAYOUT_REPAIR_SETTINGS) \
	$(call layout,flow/arc_slice/cts.tcl,$(@D)/cts.log)
	rm -f $(SLICE_BUILD)/views/final.txt
	$(call slice_views,$(SLICE_BUILD)/cts/cts.odb,)

$(SLICE_ROUTED): $(SLICE_BUILD)/signatures/route.sha
	@mkdir -p $(@D)
	TECH_TCL=$(SLICE_TECH) BUILD_DIR=$(@D) CTS_DB=$(SLICE_BUILD)/cts/cts.odb SDC_FILE=$(SLICE_SDC) \
	REPAIR_SETTINGS=$(LAYOUT_REPAIR_SETTINGS) \
	$(call layout,flow/arc_slice/route.tcl,$(@D)/route.log)

$(SLICE_ECO): $(SLICE_BUILD)/signatures/eco.sha
	@mkdir -p $(@D)
	TECH_TCL=$(SLICE_TECH) BUILD_DIR=$(@D) ROUTED_DB=$(SLICE_BUILD)/route/routed.odb SDC_FILE=$(SLICE_SDC) \
	REPAIR_SETTINGS=$(LAYOUT_REPAIR_SETTINGS) \
	$(call layout,flow/arc_slice/eco.tcl,$(@D)/eco.log)

# The end of the route fails on router DRC, unrouted nets and negative
# slack, unless signoff/pending lists the miss under its key
slice-route: $(SLICE_ECO)
	tclsh flow/common/route_check.tcl arc_slice $(SLICE_BUILD)/eco/eco.txt signoff/pending

# The gate must fail on a summary with a setup miss that nothing lists
slice-route-check-bad: $(SLICE_ECO)
	sed 's/^ss_setup_wns_ps .*/ss_setup_wns_ps -1.0/' $(SLICE_BUILD)/eco/eco.txt > $(SLICE_BUILD)/eco/eco_bad.txt
	@if tclsh flow/common/route_check.tcl arc_slice $(SLICE_BUILD)/eco/eco_bad.txt /dev/null; then \
	  echo "FAIL  the route gate passed a setup miss"; exit 1; \
	else \
	  echo "PASS  the route gate failed the setup miss"; \
	fi

$(SLICE_FINAL) &: $(SLICE_BUILD)/signatures/final.sha
	@mkdir -p $(SLICE_BUILD)/final
	TECH_TCL=$(SLICE_TECH) BUILD_DIR=$(SLICE_BUILD)/final ECO_DB=$(SLICE_BUILD)/eco/eco.odb \
	$(call layout,flow/arc_slice/final.tcl,$(SLICE_BUILD)/final/final.log)

# The macros are fakeram abstracts without a layout, left as empty cells
$(SLICE_GDS): $(SLICE_BUILD)/signatures/gds.sha
	TECH_TCL=$(SLICE_TECH) tclsh flow/common/gds_merge.tcl $(SLICE_BUILD)/final/arc_slice.def $@ \
	  > $(SLICE_BUILD)/final/gds_merge.log 2>&1 || { tail -5 $(SLICE_BUILD)/final/gds_merge.log; exit 1; }

$(SLICE_VIEWS) &: $(SLICE_BUILD)/signatures/views.sha
	$(call slice_views,$(SLICE_BUILD)/final/arc_slice.odb,$(SLICE_BUILD)/final/arc_slice.spef)
	echo "views of $(SLICE_BUILD)/final/arc_slice.odb" > $(SLICE_BUILD)/views/final.txt

# The viewer leaves out cells under a pixel, so the picture is drawn at
# twice its size and then scaled down
$(SLICE_PICTURE): $(SLICE_BUILD)/signatures/picture.sha
	@mkdir -p $(@D)
	TECH_TCL=$(SLICE_TECH) PICTURE_DEF=$(SLICE_PLACED) PICTURE_PNG=$(@D)/full.png PICTURE_WIDTH=1400 QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/common/picture.tcl > $(@D)/picture.log 2>&1
	python3 flow/common/shrink_png.py $(@D)/full.png $@ 2

$(SLICE_ROUTED_PICTURE): $(SLICE_BUILD)/signatures/routed_picture.sha
	@mkdir -p $(@D)
	TECH_TCL=$(SLICE_TECH) PICTURE_DEF=$(SLICE_BUILD)/final/arc_slice.def PICTURE_PNG=$(@D)/routed_full.png PICTURE_WIDTH=1400 \
	PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/common/picture.tcl > $(@D)/routed_picture.log 2>&1
	python3 flow/common/shrink_png.py $(@D)/routed_full.png $@ 2

.DEFAULT_GOAL := $(slice_default_goal)
