# ----------------------------------------------------------------------
# tools.mk              Tool names, options and calls
# ----------------------------------------------------------------------

ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

GATESYN         ?= gatesyn
LAYPNR          ?= laypnr
POPPY           ?= poppy
EQCHECK         ?= eqcheck
THREADS         ?= 8

LAYPNR_FLAGS    := -threads $(THREADS) -no_splash -exit

# Settings of the layout tool's own for setup repair
LAYOUT_REPAIR_SETTINGS := tools/layout_repair.tcl

# Options of the layout tool's own commands, which every stage reads
LAYOUT_OPTIONS := tools/layout_options.tcl

# Crowding factors of the global-route estimate, written by
# tools/estimate.mk and read after the fitted layer RC unless make gets
# ESTIMATE_CROWDING=0 (flow/layer_rc.mk)
ESTIMATE_SETTINGS := tools/estimate_crowding.tcl

# Synthesis of a level: $(call synthesize,LEVEL,TECH_TCL,OUT_DIR[,SLICE_LIB])
synthesize = $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(THREADS) $(4) > $(3)/synth.log 2>&1

# A layout stage script: $(call layout,SCRIPT,LOG)
layout = LAYOUT_OPTIONS=$(LAYOUT_OPTIONS) $(LAYPNR) $(LAYPNR_FLAGS) -log $(2) $(1) > /dev/null

endif
