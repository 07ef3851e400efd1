# ----------------------------------------------------------------------
# estimate.mk           laypnr crowding factors of the fitted layer RC
# ----------------------------------------------------------------------
# Included by flow/measure.mk after its inputs are named. The fit reads
# the routed slice, its OpenRCX SPEF and the fitted layer RC, and writes
# the crowding factors that LAYER_RC=fitted sources after that file.

ESTIMATE_FIT_DIR := $(MEASURE_BUILD)/routed/crowding

ifeq ($(MEASURE_STAGE),routed)
estimate-crowding-fit: $(MEASURE_SLICE_SPEF)
	@mkdir -p $(ESTIMATE_FIT_DIR)
	TECH_TCL=$(MEASURE_SLICE_TECH) LEVEL_SETTINGS=flow/arc_slice/settings.tcl DEF_FILE=$(MEASURE_SLICE_DEF) \
	FIT_LAYERS="$(subst $(comma), ,$(MEASURE_RC_LAYERS))" FIT_DIR=$(ESTIMATE_FIT_DIR) \
	$(call layout,tools/estimate_crowding_fit.tcl,$(ESTIMATE_FIT_DIR)/estimates.log)
	$(MEASURE_PYTHON) tools/estimate_crowding_fit.py --estimates $(ESTIMATE_FIT_DIR) \
	  --def $(MEASURE_SLICE_DEF) --spef $(MEASURE_SLICE_SPEF) \
	  --lef $$(sed -n 's/^set tech(tech_lef) *//p' $(MEASURE_SLICE_TECH)) \
	  --rc $$(sed -n 's/^set tech(rc_script) *//p' $(MEASURE_SLICE_TECH)) --rc $(MEASURE_LAYER_RC) \
	  --layers $(MEASURE_RC_LAYERS) --write $(ESTIMATE_SETTINGS) \
	  --origin "final DEF $$(sha256sum $(MEASURE_SLICE_DEF) | cut -c1-12) with its OpenRCX SPEF, fitted at commit $$(git rev-parse --short HEAD)"
else
estimate-crowding-fit:
	$(MAKE) --no-print-directory estimate-crowding-fit MEASURE_STAGE=routed
endif

.PHONY: estimate-crowding-fit
