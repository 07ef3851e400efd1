# ----------------------------------------------------------------------
# arc_top.mk            Top flow from RTL to routed GDS
# ----------------------------------------------------------------------

include tools/tools.mk
include flow/layer_rc.mk

TOP_BUILD       := build/arc_top
TOP_RESULTS     := $(TOP_BUILD)/results
TOP_REPORTS     := $(TOP_BUILD)/reports
TOP_RTL          = $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv)) rtl/slice/arc_slice.sv
TOP_SDC         := constraints/arc_top.func.sdc
TOP_TECH        := build/tech/arc_top/tech.tcl
TOP_SCRIPTS     := flow/arc_top/read.tcl flow/arc_top/settings.tcl flow/common/stage.tcl $(LAYOUT_OPTIONS) $(filter-out $(LAYER_RC_ESTIMATE),$(LAYER_RC_INPUTS))
TOP_PLACE_HOOK  := tools/arc_top_place.tcl
TOP_CTS_HOOK    := tools/arc_top_cts.tcl
TOP_ECO_HOOK    := tools/arc_top_eco.tcl

# The slices are hardened blocks read from the slice's views
TOP_SLICE_LEF   := $(TOP_BUILD)/slice_views/arc_slice.lef
TOP_SLICE_LIB   := $(TOP_BUILD)/slice_views/arc_slice_SS.lib
TOP_SLICE_LIB_FF := $(TOP_BUILD)/slice_views/arc_slice_FF.lib
TOP_SLICE_SOURCE := build/arc_slice/views

TOP_NETLIST     := $(TOP_BUILD)/synth/arc_top.v
TOP_FLOORPLAN   := $(TOP_RESULTS)/2_floorplan.odb
TOP_PLACED      := $(TOP_RESULTS)/3_place.def
TOP_TIMING      := $(TOP_REPORTS)/3_place_timing.rpt
TOP_PICTURE     := $(TOP_BUILD)/picture/arc_top_placed.png
TOP_ROUTED_PICTURE := $(TOP_BUILD)/picture/arc_top_routed.png
TOP_CTS         := $(TOP_RESULTS)/4_cts.def
TOP_ROUTED      := $(TOP_RESULTS)/5_2_route.def
TOP_ECO         := $(TOP_RESULTS)/5_3_eco.def
TOP_FINAL       := $(TOP_BUILD)/final
TOP_FINAL_DEF   := $(TOP_FINAL)/arc_top.def
TOP_GDS         := $(TOP_FINAL)/arc_top.gds
TOP_SPEF        := $(TOP_FINAL)/arc_top.spef
TOP_VIEWS_DIR   := $(TOP_BUILD)/views
TOP_VIEWS       := $(TOP_SPEF) $(TOP_VIEWS_DIR)/arc_top.lef $(TOP_VIEWS_DIR)/arc_top_SS.lib \
                   $(TOP_VIEWS_DIR)/arc_top_TT.lib $(TOP_VIEWS_DIR)/arc_top_FF.lib

# The slice's layout for the GDS, from the copy taken with the views. The merge fails
# while the slice flow has not written it.
TOP_SLICE_GDS    = $(wildcard $(TOP_BUILD)/slice_views/arc_slice.gds)

TOP_ENV          = TECH_TCL=$(TOP_TECH) SLICE_LEF=$(TOP_SLICE_LEF) SLICE_LIB="$(TOP_SLICE_LIB)" LAYER_RC_ESTIMATE= \
                   SDC_FILE=$(TOP_SDC) RESULTS_DIR=$(TOP_RESULTS) REPORTS_DIR=$(TOP_REPORTS)

.PHONY: top-synth top-floorplan top-place top-timing top-picture top-cts top-route top-eco top-final top-views top-bumps top-signature
.PHONY: check-floorplan check-floorplan-bad

top-synth:     $(TOP_NETLIST)
top-floorplan: $(TOP_FLOORPLAN)
top-place:     $(TOP_PLACED) $(TOP_TIMING)
top-timing:    $(TOP_TIMING)
top-picture:   $(TOP_PICTURE) $(TOP_ROUTED_PICTURE)
top-cts:       $(TOP_CTS)
top-route:     $(TOP_ROUTED)
top-eco:       $(TOP_ECO)
top-final:     $(TOP_FINAL_DEF) $(TOP_GDS)
top-views:     $(TOP_VIEWS)

# ----------------------------------------------------------------------
# Content signatures
# ----------------------------------------------------------------------
# A stage is redone only when the content of its inputs changes.

define top_signature
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The layer RC choice is written before any signature reads it
top-signature: $(LAYER_RC_CHOICE)

$(TOP_BUILD)/signatures/slice_views.sha: top-signature | $(TOP_SLICE_SOURCE)/arc_slice.lef
	$(call top_signature,$(sort $(wildcard $(TOP_SLICE_SOURCE)/arc_slice.lef $(TOP_SLICE_SOURCE)/arc_slice_*.lib)) \
	  $(wildcard build/arc_slice/final/arc_slice.gds))

$(TOP_BUILD)/signatures/synth.sha: top-signature | $(TOP_TECH) $(TOP_SLICE_LEF)
	$(call top_signature,$(TOP_RTL) $(TOP_SDC) $(TOP_TECH) $(TOP_SLICE_LIB) tools/synth.tcl)

$(TOP_BUILD)/signatures/floorplan.sha: top-signature | $(TOP_NETLIST)
	$(call top_signature,$(TOP_NETLIST) $(TOP_SDC) $(TOP_TECH) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_SCRIPTS) \
	  flow/arc_top/floorplan.tcl flow/arc_top/pdn.tcl flow/arc_top/pins.tcl flow/arc_top/scan.tcl)

$(TOP_BUILD)/signatures/place.sha: top-signature | $(TOP_FLOORPLAN)
	$(call top_signature,$(TOP_FLOORPLAN) $(TOP_SDC) $(TOP_SCRIPTS) $(TOP_PLACE_HOOK) flow/arc_top/place.tcl flow/arc_top/scan.tcl)

$(TOP_BUILD)/signatures/timing.sha: top-signature | $(TOP_PLACED)
	$(call top_signature,$(TOP_PLACED) $(TOP_SDC) $(TOP_SCRIPTS) flow/arc_top/timing.tcl)

$(TOP_BUILD)/signatures/cts.sha: top-signature | $(TOP_PLACED)
	$(call top_signature,$(TOP_PLACED) $(TOP_SDC) $(TOP_SLICE_LIB_FF) $(TOP_SCRIPTS) $(TOP_CTS_HOOK) flow/arc_top/cts.tcl)

$(TOP_BUILD)/signatures/route.sha: top-signature | $(TOP_CTS)
	$(call top_signature,$(TOP_CTS) $(TOP_SDC) $(TOP_SLICE_LIB_FF) $(TOP_SCRIPTS) flow/arc_top/route.tcl)

$(TOP_BUILD)/signatures/eco.sha: top-signature | $(TOP_ROUTED)
	$(call top_signature,$(TOP_ROUTED) $(TOP_SDC) $(TOP_SLICE_LIB_FF) $(TOP_SCRIPTS) $(TOP_ECO_HOOK) flow/arc_top/eco.tcl)

$(TOP_BUILD)/signatures/final.sha: top-signature | $(TOP_ECO)
	$(call top_signature,$(TOP_ECO) $(TOP_SCRIPTS) flow/arc_top/final.tcl)

$(TOP_BUILD)/signatures/gds.sha: top-signature | $(TOP_FINAL_DEF)
	$(call top_signature,$(TOP_FINAL_DEF) $(TOP_TECH) $(TOP_SLICE_LEF) $(TOP_SLICE_GDS) flow/common/gds_merge.tcl flow/common/gds_merge.py)

$(TOP_BUILD)/signatures/views.sha: top-signature | $(TOP_FINAL_DEF)
	$(call top_signature,$(TOP_FINAL_DEF) $(TOP_SDC) $(TOP_SLICE_LIB) $(TOP_SCRIPTS) flow/common/views.tcl)

$(TOP_BUILD)/signatures/picture.sha: top-signature | $(TOP_PLACED)
	$(call top_signature,$(TOP_PLACED) flow/common/picture.tcl flow/common/stage.tcl flow/common/shrink_png.py)

$(TOP_BUILD)/signatures/routed_picture.sha: top-signature | $(TOP_FINAL_DEF)
	$(call top_signature,$(TOP_FINAL_DEF) flow/common/picture.tcl flow/common/stage.tcl flow/common/shrink_png.py)

# ----------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------

# The top reads a copy of the slice's views and GDS taken at once, so that a slice run
# writing new ones meanwhile cannot mix two of them in one top run. A copy that no longer
# matches the signature was taken while the slice wrote, and fails.
$(TOP_BUILD)/slice_views/arc_slice.lef: $(TOP_BUILD)/signatures/slice_views.sha
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $$(awk '{print $$2}' $<) $(@D)/
	@cd $(@D) && awk '{n = split($$2, part, "/"); print $$1 "  " part[n]}' ../signatures/slice_views.sha | sha256sum --quiet -c - \
	  || { echo "slice views changed while they were copied; run make again"; rm -rf $(@D); exit 1; }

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

$(TOP_CTS): $(TOP_BUILD)/signatures/cts.sha
	$(TOP_ENV) SLICE_LIB_FF=$(TOP_SLICE_LIB_FF) TOP_CTS_HOOK=$(TOP_CTS_HOOK) \
	$(call layout,flow/arc_top/cts.tcl,$(TOP_REPORTS)/4_cts.log)

# The route fails on router violations, unrouted nets, overflow, or negative slack that
# signoff/pending does not list
$(TOP_ROUTED): $(TOP_BUILD)/signatures/route.sha
	$(TOP_ENV) SLICE_LIB_FF=$(TOP_SLICE_LIB_FF) \
	$(call layout,flow/arc_top/route.tcl,$(TOP_REPORTS)/5_route.log)
	tclsh flow/common/route_check.tcl arc_top $(TOP_REPORTS)/5_2_route_summary.txt signoff/pending $(TOP_REPORTS)/5_route.log \
	  || { rm -f $@; exit 1; }

# The repaired route is held to the same gate
$(TOP_ECO): $(TOP_BUILD)/signatures/eco.sha
	$(TOP_ENV) SLICE_LIB_FF=$(TOP_SLICE_LIB_FF) TOP_ECO_HOOK=$(TOP_ECO_HOOK) \
	$(call layout,flow/arc_top/eco.tcl,$(TOP_REPORTS)/5_3_eco.log)
	tclsh flow/common/route_check.tcl arc_top $(TOP_REPORTS)/5_3_eco_summary.txt signoff/pending \
	  || { rm -f $@; exit 1; }

$(TOP_FINAL_DEF): $(TOP_BUILD)/signatures/final.sha
	@mkdir -p $(@D)
	$(TOP_ENV) SLICE_LIB_FF=$(TOP_SLICE_LIB_FF) FINAL_DIR=$(@D) \
	$(call layout,flow/arc_top/final.tcl,$(TOP_REPORTS)/6_final.log)

$(TOP_GDS): $(TOP_BUILD)/signatures/gds.sha
	TECH_TCL=$(TOP_TECH) tclsh flow/common/gds_merge.tcl $(TOP_FINAL_DEF) $@ $(TOP_SLICE_LEF) "$(TOP_SLICE_GDS)" \
	  > $(TOP_REPORTS)/6_gds.log 2>&1 || { cat $(TOP_REPORTS)/6_gds.log; exit 1; }

# Hand-off views of the routed top, one corner a run. The slow corner's
# run extracts the parasitics that the others read.
$(TOP_VIEWS) &: $(TOP_BUILD)/signatures/views.sha
	@mkdir -p $(TOP_VIEWS_DIR)
	grep -v -e set_driving_cell -e set_case_analysis $(TOP_SDC) > $(TOP_VIEWS_DIR)/arc_top.views.sdc
	for corner in ss tt ff; do \
	  name=$$(echo $$corner | tr a-z A-Z); \
	  TECH_TCL=$(TOP_TECH) VIEWS_LEVEL=arc_top VIEWS_BLOCK_LIB=$(TOP_BUILD)/slice_views/arc_slice_$$name.lib \
	  CORNER=$$corner VIEWS_DB=$(TOP_RESULTS)/5_3_eco.odb VIEWS_SDC=$(TOP_VIEWS_DIR)/arc_top.views.sdc \
	  VIEWS_SPEF=$(TOP_SPEF) VIEWS_EXTRACT=1 VIEWS_DIR=$(TOP_VIEWS_DIR) \
	  $(call layout,flow/common/views.tcl,$(TOP_VIEWS_DIR)/views_$$corner.log) || exit 1; \
	done

# The sign-off's bump map on M9, a checkerboard of both rails at 50 um each, with points
# along the straps under 16 um pads. It is committed, because the sign-off reads it before
# any layout exists, and made again from the final DEF when the outline or the grid moves.
TOP_BUMPS       := signoff/arc_top.bumps.toml
TOP_BUMP_PITCH  := 50
TOP_BUMP_PAD    := 16
TOP_BUMP_POINTS := 4

top-bumps: $(TOP_FINAL_DEF)
	python3 flow/arc_top/bump_map.py $(TOP_FINAL_DEF) $(TOP_BUMPS) \
	  --pitch $(TOP_BUMP_PITCH) --pad $(TOP_BUMP_PAD) --points $(TOP_BUMP_POINTS)

$(TOP_PICTURE): $(TOP_BUILD)/signatures/picture.sha
	@mkdir -p $(@D)
	TECH_TCL=$(TOP_TECH) PICTURE_LEFS=$(TOP_SLICE_LEF) PICTURE_DEF=$(TOP_PLACED) PICTURE_PNG=$(@D)/full.png PICTURE_WIDTH=2700 \
	QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit -threads 4 flow/common/picture.tcl > $(@D)/picture.log 2>&1
	python3 flow/common/shrink_png.py $(@D)/full.png $@ 3

$(TOP_ROUTED_PICTURE): $(TOP_BUILD)/signatures/routed_picture.sha
	@mkdir -p $(@D)
	TECH_TCL=$(TOP_TECH) PICTURE_LEFS=$(TOP_SLICE_LEF) PICTURE_DEF=$(TOP_FINAL_DEF) PICTURE_PNG=$(@D)/routed_full.png PICTURE_WIDTH=2700 \
	PICTURE_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit -threads 4 flow/common/picture.tcl > $(@D)/routed_picture.log 2>&1
	python3 flow/common/shrink_png.py $(@D)/routed_full.png $@ 3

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

# The bad case is the placed top with u_slice1 turned from MY to R0; the
# check must fail, and on that item
TOP_BAD_FLOORPLAN := $(TOP_REPORTS)/check_floorplan_bad.def

check-floorplan-bad: $(TOP_PLACED) $(TOP_TECH) $(TOP_SLICE_LEF)
	@mkdir -p $(TOP_REPORTS)
	sed 's/^\(  *- u_slice1 arc_slice + FIXED ( [0-9]* [0-9]* )\) FN /\1 N /' $(TOP_PLACED) > $(TOP_BAD_FLOORPLAN)
	@grep -q '^ *- u_slice1 arc_slice + FIXED ( [0-9]* [0-9]* ) N ' $(TOP_BAD_FLOORPLAN) || \
	  { echo "check-floorplan-bad: u_slice1 could not be turned in the placed top"; exit 1; }
	@( CHECK_LEVEL=arc_top CHECK_DEF=$(TOP_BAD_FLOORPLAN) CHECK_TECH=$(TOP_TECH) \
	  CHECK_EXTRA_LEFS=$(TOP_SLICE_LEF); export CHECK_LEVEL CHECK_DEF CHECK_TECH CHECK_EXTRA_LEFS; $(FLOORPLAN_CHECK) ) \
	  > $(TOP_REPORTS)/check_floorplan_bad.txt; status=$$?; cat $(TOP_REPORTS)/check_floorplan_bad.txt; \
	if [ $$status -eq 0 ]; then echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi; \
	grep -q '^FAIL  slice_orientation .*u_slice1 R0' $(TOP_REPORTS)/check_floorplan_bad.txt || \
	  { echo "check-floorplan-bad: the wrong orientation went unreported"; exit 1; }; \
	echo "check-floorplan-bad: the check failed on the bad floorplan, as it must"
