# ----------------------------------------------------------------------
# layer_rc.mk           Layer RC of the layout stages, by LAYER_RC
# ----------------------------------------------------------------------
# LAYER_RC=fitted, the default, reads the values fitted to extraction
# (flow/common/layer_rc.tcl) after the platform's layer RC, and the
# margins measured with them. LAYER_RC=platform keeps the platform's
# values and the earlier margins. The stages see the choice as an
# environment variable.

ifndef LAYER_RC_MK_INCLUDED
LAYER_RC_MK_INCLUDED := 1

LAYER_RC ?= fitted
ifeq ($(strip $(LAYER_RC)),)
override LAYER_RC := fitted
endif
ifneq ($(words $(filter platform fitted,$(LAYER_RC))) $(words $(LAYER_RC)),1 1)
$(error LAYER_RC is '$(LAYER_RC)', not platform or fitted)
endif
export LAYER_RC

# The slice's stages add the router's own factors for its global-route
# estimate (ESTIMATE_SETTINGS of tools/tools.mk) to the fitted values,
# by the environment variable LAYER_RC_ESTIMATE; ESTIMATE_CROWDING=0
# leaves them out. The top's stages never read them, since the top did
# not route with them (flow/arc_top.mk).
ESTIMATE_CROWDING ?= 1
LAYER_RC_ESTIMATE := $(if $(and $(filter fitted,$(LAYER_RC)),$(filter 1,$(ESTIMATE_CROWDING))),$(ESTIMATE_SETTINGS))
export LAYER_RC_ESTIMATE

# The choice is part of every layout stage's signature, and so are the
# fitted files while they are in force
LAYER_RC_CHOICE  := build/layer_rc/choice.txt
LAYER_RC_FILES   := $(if $(filter fitted,$(LAYER_RC)),flow/common/layer_rc.tcl)
LAYER_RC_INPUTS  := flow/common/layer_rc_switch.tcl $(LAYER_RC_CHOICE) $(LAYER_RC_FILES) $(LAYER_RC_ESTIMATE)

.PHONY: layer-rc-choice

$(LAYER_RC_CHOICE): layer-rc-choice
	@mkdir -p $(@D)
	@echo "LAYER_RC $(LAYER_RC)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

endif
