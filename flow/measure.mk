# ----------------------------------------------------------------------
# measure.mk            Measurements of targets the sign-off leaves out
# ----------------------------------------------------------------------

include tools/tools.mk
include flow/layer_rc.mk

measure_default_goal := $(.DEFAULT_GOAL)

# ----------------------------------------------------------------------
# Inputs by stage
# ----------------------------------------------------------------------
# MEASURE_STAGE=placed reads the placed databases with estimated wires
# and ideal clocks. MEASURE_STAGE=routed reads the final databases,
# extracts them with OpenRCX and propagates the clocks.

MEASURE_STAGE       ?= placed
MEASURE_BUILD       ?= build/measure
MEASURE_DIR         := $(MEASURE_BUILD)/$(MEASURE_STAGE)
MEASURE_SLICE_TECH  := build/tech/arc_slice/tech.tcl
MEASURE_TOP_TECH    := build/tech/arc_top/tech.tcl
MEASURE_SLICE_LEF   := build/arc_slice/views/arc_slice.lef
MEASURE_SLICE_FLOOR := build/arc_slice/floorplan/floorplan.def
MEASURE_LAYER_RC    := flow/common/layer_rc.tcl
MEASURE_PYTHON      ?= python3
comma               := ,

ifeq ($(MEASURE_STAGE),routed)
MEASURE_SLICE_DEF    ?= build/arc_slice/final/arc_slice.def
MEASURE_SLICE_ECO    ?= build/arc_slice/eco/eco.odb
MEASURE_SLICE_ROUTED ?= build/arc_slice/route/routed.def
MEASURE_TOP_DEF      ?= build/arc_top/final/arc_top.def
MEASURE_CLOCKS       := propagated
else
MEASURE_SLICE_DEF    ?= build/arc_slice/place/placed.def
MEASURE_TOP_DEF      ?= build/arc_top/results/3_place.def
MEASURE_CLOCKS       := ideal
endif

MEASURE_SLICE_NETLIST := $(MEASURE_DIR)/views/arc_slice.v
MEASURE_TOP_NETLIST   := $(MEASURE_DIR)/views/arc_top.v
MEASURE_SLICE_SPEF    := $(MEASURE_DIR)/views/arc_slice.spef
MEASURE_TOP_SPEF      := $(MEASURE_DIR)/views/arc_top.spef

.PHONY: measure measure-inputs measure-slvt measure-floorplan measure-flat measure-power measure-rc
.PHONY: measure-correlation measure-margins measure-bad measure-signature measure-ir measure-bad-ir measure-bad-slack
.PHONY: layer-rc-fit

measure: measure-inputs measure-slvt measure-floorplan measure-flat measure-power measure-margins

# The commit and the inputs' content, which name the run behind a figure
measure-inputs:
	@mkdir -p $(MEASURE_DIR)
	@for file in $(MEASURE_SLICE_FLOOR) $(MEASURE_SLICE_DEF) $(MEASURE_TOP_DEF); do \
	  test -f $$file || { echo "FAIL  measure-inputs: no $$file"; exit 1; }; done
	@{ echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes')"; \
	  for file in $(MEASURE_SLICE_FLOOR) $(MEASURE_SLICE_DEF) $(MEASURE_TOP_DEF); do \
	    echo "$$(sha256sum $$file | cut -c1-12) $$(date -u -r $$file '+%Y-%m-%d %H:%M') $$file"; done; } \
	  | tee $(MEASURE_DIR)/inputs.txt

# ----------------------------------------------------------------------
# Content signatures
# ----------------------------------------------------------------------

define measure_signature
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The placement estimate follows the layout stages' layer RC. The
# global-route estimate's settings bear on no view, so they stay out.
measure-signature: $(LAYER_RC_CHOICE)

MEASURE_RC_INPUTS := $(filter-out $(LAYER_RC_ESTIMATE),$(LAYER_RC_INPUTS))

$(MEASURE_DIR)/signatures/slice_views.sha: measure-signature
	$(call measure_signature,$(MEASURE_SLICE_DEF) $(MEASURE_SLICE_TECH) $(MEASURE_RC_INPUTS) scripts/checks/def_netlist.tcl scripts/checks/rcx_spef.tcl)

$(MEASURE_DIR)/signatures/top_views.sha: measure-signature
	$(call measure_signature,$(MEASURE_TOP_DEF) $(MEASURE_TOP_TECH) $(MEASURE_SLICE_LEF) $(MEASURE_RC_INPUTS) scripts/checks/def_netlist.tcl scripts/checks/rcx_spef.tcl)

# ----------------------------------------------------------------------
# Netlists and parasitics of each level
# ----------------------------------------------------------------------
# A placed level gets the placement estimate from the same run, and a
# routed one is extracted by OpenRCX, as the sign-off extracts it.

define level_views
	@mkdir -p $(@D)
	TECH_TCL=$(1) EXTRA_LEFS="$(4)" EXTRA_LIBS="$(5)" DEF_FILE=$(2) NETLIST_FILE=$(3).v \
	SPEF_FILE=$(if $(filter routed,$(MEASURE_STAGE)),,$(3).spef) \
	$(call layout,scripts/checks/def_netlist.tcl,$(3)_netlist.log)
	$(if $(filter routed,$(MEASURE_STAGE)),TECH_TCL=$(1) EXTRA_LEFS="$(4)" DEF_FILE=$(2) SPEF_FILE=$(3).spef \
	openroad -no_splash -exit -threads $(THREADS) scripts/checks/rcx_spef.tcl > $(3)_rcx.log 2>&1)
endef

$(MEASURE_SLICE_NETLIST) $(MEASURE_SLICE_SPEF) &: $(MEASURE_DIR)/signatures/slice_views.sha
	$(call level_views,$(MEASURE_SLICE_TECH),$(MEASURE_SLICE_DEF),$(MEASURE_DIR)/views/arc_slice,,)

$(MEASURE_TOP_NETLIST) $(MEASURE_TOP_SPEF) &: $(MEASURE_DIR)/signatures/top_views.sha
	$(call level_views,$(MEASURE_TOP_TECH),$(MEASURE_TOP_DEF),$(MEASURE_DIR)/views/arc_top,$(MEASURE_SLICE_LEF),build/arc_slice/views/arc_slice_SS.lib)

# ----------------------------------------------------------------------
# SLVT share, utilization and channels
# ----------------------------------------------------------------------

measure-slvt:
	@mkdir -p $(MEASURE_DIR)
	$(MEASURE_PYTHON) scripts/checks/slvt_share.py arc_slice=$(MEASURE_SLICE_DEF) arc_top=$(MEASURE_TOP_DEF) \
	  | tee $(MEASURE_DIR)/slvt_share.txt; exit $${PIPESTATUS[0]}

measure-floorplan:
	@mkdir -p $(MEASURE_DIR)
	@status=0; \
	$(MEASURE_PYTHON) scripts/checks/floorplan_figures.py utilization $(MEASURE_SLICE_FLOOR) $(MEASURE_SLICE_TECH) || status=1; \
	$(MEASURE_PYTHON) scripts/checks/floorplan_figures.py channels $(MEASURE_TOP_DEF) $(MEASURE_SLICE_LEF) || status=1; \
	exit $$status

# ----------------------------------------------------------------------
# Flat timing across the hierarchy
# ----------------------------------------------------------------------
# One run for each mode and corner, with each slice copy's
# parasitics read under its instance.

MEASURE_MODES   := func shift
MEASURE_CORNERS := ss ff

define flat_run
	SLICE_TECH=$(MEASURE_SLICE_TECH) TOP_TECH=$(MEASURE_TOP_TECH) CORNER=$(2) MODE=$(1) \
	MODE_SDC=constraints/arc_top.$(1).sdc CLOCKS=$(MEASURE_CLOCKS) \
	SLICE_NETLIST=$(MEASURE_SLICE_NETLIST) TOP_NETLIST=$(MEASURE_TOP_NETLIST) \
	SLICE_SPEF=$(3) TOP_SPEF=$(MEASURE_TOP_SPEF) REPORT_DIR=$(4) \
	$(call layout,scripts/checks/flat_timing.tcl,$(4).log)
endef

measure-flat: $(MEASURE_SLICE_NETLIST) $(MEASURE_TOP_NETLIST)
	@mkdir -p $(MEASURE_DIR)/flat
	@status=0; \
	for mode in $(MEASURE_MODES); do for corner in $(MEASURE_CORNERS); do \
	  ( $(call flat_run,$$mode,$$corner,$(MEASURE_SLICE_SPEF),$(MEASURE_DIR)/flat/$${mode}_$${corner}) ) || status=1; \
	  grep -E '^(PASS|FAIL)' $(MEASURE_DIR)/flat/$${mode}_$${corner}.log | sed "s/^/$${mode} $${corner}  /"; \
	done; done; \
	exit $$status

# ----------------------------------------------------------------------
# Idle power
# ----------------------------------------------------------------------
# The workload runs on the netlists of both levels, with cell models read
# from the kit's Liberty, once to print the windows and once for each
# window's SAIF. Power is then taken for the top and each slice copy.
# The simulator's data-flow optimisation is turned off, because it took
# four times as long to build the netlists with it. Power is read by
# OpenROAD: on one slice's busy window the layout tool's report_power
# gave 332 mW of sequential power where OpenROAD gave 23.4 mW from the
# same netlist, SPEF and SAIF, about 25 fJ a clock on a single flop.

MEASURE_POWER      := $(MEASURE_DIR)/power
MEASURE_BENCH      := $(MEASURE_POWER)/obj/arc_tb_power
MEASURE_CELL_MODEL := $(MEASURE_POWER)/cells.v
MEASURE_MACROS      = $(sort $(wildcard rtl/macros/*.sv))
MEASURE_GATE_MODEL := $(MEASURE_POWER)/clock_gates.v

$(MEASURE_POWER)/signatures/cells.sha: measure-signature
	$(call measure_signature,$(MEASURE_SLICE_TECH))

$(MEASURE_POWER)/signatures/bench.sha: measure-signature | $(MEASURE_SLICE_NETLIST) $(MEASURE_TOP_NETLIST) $(MEASURE_CELL_MODEL)
	$(call measure_signature,$(MEASURE_SLICE_NETLIST) $(MEASURE_TOP_NETLIST) $(MEASURE_CELL_MODEL) $(MEASURE_MACROS) scripts/checks/icg_models.py tb/arc_tb.sv scripts/checks/power_window.cpp scripts/checks/power_trace.vlt)

# Liberty functions give every cell but the clock gates, which get a
# model of their own for each size that the netlists use
$(MEASURE_CELL_MODEL): $(MEASURE_POWER)/signatures/cells.sha
	@mkdir -p $(@D)
	yosys -q -p "$$(sed -n 's/^set tech(libs_ss) *{\(.*\)}/\1/p' $(MEASURE_SLICE_TECH) | tr ' ' '\n' \
	  | sed 's/^\(.\+\)$$/read_liberty -ignore_miss_func \1;/' | tr '\n' ' ') write_verilog -noattr $@" \
	  > $(@D)/cells.log 2>&1

$(MEASURE_BENCH): $(MEASURE_POWER)/signatures/bench.sha
	@mkdir -p $(MEASURE_POWER)
	$(MEASURE_PYTHON) scripts/checks/icg_models.py $(MEASURE_GATE_MODEL) $(MEASURE_SLICE_NETLIST) $(MEASURE_TOP_NETLIST)
	verilator --cc --exe --build --timing --trace-saif -fno-dfg -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module arc_tb -Mdir $(MEASURE_POWER)/obj -o arc_tb_power scripts/checks/power_trace.vlt \
	  $(MEASURE_CELL_MODEL) $(MEASURE_GATE_MODEL) $(MEASURE_MACROS) $(MEASURE_SLICE_NETLIST) $(MEASURE_TOP_NETLIST) tb/arc_tb.sv \
	  $(CURDIR)/scripts/checks/power_window.cpp > $(MEASURE_POWER)/bench_build.log 2>&1

$(MEASURE_POWER)/figures.txt: $(MEASURE_BENCH)
	$(MEASURE_BENCH) +test=workload > $(MEASURE_POWER)/figures.log 2>&1
	grep -q '^BENCH PASS' $(MEASURE_POWER)/figures.log && ! grep -q 'BENCH FAIL' $(MEASURE_POWER)/figures.log
	grep '^FIGURE' $(MEASURE_POWER)/figures.log > $@

# Windows as the bench prints them: busy from the first input beat to the
# last output word, idle over its quiet window after the traffic
figure = $$(awk '$$2 == "$(1)" { print $$3 }' $(MEASURE_POWER)/figures.txt)

# The netlist trace holds no activity for the top's own flops, so they
# take the activity of their RTL registers from an RTL run of the same
# windows
MEASURE_RTL_BENCH := $(MEASURE_POWER)/rtl_obj/arc_tb_power
MEASURE_RTL_FILES  = $(shell $(MEASURE_PYTHON) -c "import json; print(' '.join(json.load(open('designs/arc_top.json'))['files']))")

$(MEASURE_POWER)/signatures/rtl_bench.sha: measure-signature
	$(call measure_signature,$(MEASURE_RTL_FILES) $(MEASURE_MACROS) tb/cells/ICGx2_ASAP7_75t_L.sv tb/arc_tb.sv scripts/checks/power_window.cpp)

$(MEASURE_RTL_BENCH): $(MEASURE_POWER)/signatures/rtl_bench.sha
	@mkdir -p $(MEASURE_POWER)
	verilator --cc --exe --build --timing --trace-saif -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module arc_tb -Mdir $(MEASURE_POWER)/rtl_obj -o arc_tb_power \
	  $(MEASURE_MACROS) tb/cells/ICGx2_ASAP7_75t_L.sv $(MEASURE_RTL_FILES) tb/arc_tb.sv \
	  $(CURDIR)/scripts/checks/power_window.cpp > $(MEASURE_POWER)/rtl_bench_build.log 2>&1

# Windows as the bench prints them: busy from the first input beat to the
# last output word, idle over its quiet window after the traffic. Each
# window's SAIF comes from the netlists and, for the top's flops, from RTL.
define window_rule
$(MEASURE_POWER)/$(1).saif $(MEASURE_POWER)/$(1)_top.saif &: $(MEASURE_POWER)/figures.txt $(MEASURE_RTL_BENCH)
	WINDOW_FROM_NS=$$(call figure,$(2)) WINDOW_TO_NS=$$(call figure,$(3)) WINDOW_SAIF=$(MEASURE_POWER)/$(1).saif.raw \
	  $(MEASURE_BENCH) +test=workload > $(MEASURE_POWER)/$(1).log 2>&1
	$(MEASURE_PYTHON) scripts/checks/saif_window.py $(MEASURE_POWER)/$(1).saif.raw $(MEASURE_POWER)/$(1).saif \
	  $$(call figure,$(2)) $$(call figure,$(3))
	WINDOW_FROM_NS=$$(call figure,$(2)) WINDOW_TO_NS=$$(call figure,$(3)) WINDOW_SAIF=$(MEASURE_POWER)/$(1)_rtl.saif.raw \
	  $(MEASURE_RTL_BENCH) +test=workload > $(MEASURE_POWER)/$(1)_rtl.log 2>&1
	grep '^FIGURE' $(MEASURE_POWER)/$(1)_rtl.log | cmp -s - $(MEASURE_POWER)/figures.txt || \
	  { echo "the RTL and the netlists print different windows"; exit 1; }
	$(MEASURE_PYTHON) scripts/checks/saif_window.py $(MEASURE_POWER)/$(1)_rtl.saif.raw $(MEASURE_POWER)/$(1)_rtl.saif \
	  $$(call figure,$(2)) $$(call figure,$(3))
	$(MEASURE_PYTHON) scripts/checks/rtl_activity.py $(MEASURE_POWER)/$(1)_rtl.saif arc_tb/arc_tb/dut \
	  $(MEASURE_TOP_NETLIST) $(MEASURE_POWER)/$(1)_top.saif --skip u_slice0 u_slice1 u_slice2 u_slice3
	rm -f $(MEASURE_POWER)/$(1).saif.raw $(MEASURE_POWER)/$(1)_rtl.saif.raw
endef

$(eval $(call window_rule,busy,load_start_ns,load_end_ns))
$(eval $(call window_rule,idle,idle_start_ns,idle_end_ns))

define power_run
	TECH_TCL=$(2) EXTRA_LEFS="$(3)" NETLIST_FILE=$(4) DESIGN=$(5) SDC_FILE=$(6) SPEF_FILE=$(7) \
	SAIF_SCOPE=$(8) SAIF_FILE=$(MEASURE_POWER)/$(10).saif REPORT_DIR=$(MEASURE_POWER)/$(1)_$(9) \
	openroad -no_splash -exit -threads $(THREADS) scripts/checks/window_power.tcl > $(MEASURE_POWER)/$(1)_$(9).log 2>&1
endef

MEASURE_PARTS := arc_top u_slice0 u_slice1 u_slice2 u_slice3

# One run for each window and part: the top, with its flops' RTL
# activity, and each slice copy under its own scope of the netlist trace
define part_power
$(MEASURE_POWER)/$(1)_arc_top/summary.txt: $(MEASURE_POWER)/$(1)_top.saif
	$$(call power_run,$(1),$(MEASURE_TOP_TECH),$(MEASURE_SLICE_LEF),$(MEASURE_TOP_NETLIST),arc_top,constraints/arc_top.func.sdc,$(MEASURE_TOP_SPEF),arc_tb/arc_tb/dut,arc_top,$(1)_top)

$(foreach copy,0 1 2 3,
$(MEASURE_POWER)/$(1)_u_slice$(copy)/summary.txt: $(MEASURE_POWER)/$(1).saif
	$$(call power_run,$(1),$(MEASURE_SLICE_TECH),,$(MEASURE_SLICE_NETLIST),arc_slice,constraints/arc_slice.func.sdc,$(MEASURE_SLICE_SPEF),arc_tb/arc_tb/dut/u_slice$(copy),u_slice$(copy),$(1))
)
endef

$(eval $(call part_power,idle))
$(eval $(call part_power,busy))

measure-power: $(foreach window,idle busy,$(foreach part,$(MEASURE_PARTS),$(MEASURE_POWER)/$(window)_$(part)/summary.txt))
	$(MEASURE_PYTHON) scripts/checks/idle_power.py \
	  $(foreach part,$(MEASURE_PARTS),$(part)=$(MEASURE_POWER)/idle_$(part)/summary.txt$(comma)$(MEASURE_POWER)/busy_$(part)/summary.txt) \
	  | tee $(MEASURE_POWER)/idle_power.txt; exit $${PIPESTATUS[0]}

# ----------------------------------------------------------------------
# Layer RC and slack correlation, on the routed slice
# ----------------------------------------------------------------------

MEASURE_RC_LAYERS ?= M2,M3,M4,M5,M6

# The flow's values are the platform's RC script, with the fitted file
# read after it under LAYER_RC=fitted, as the stages source them:
# $(call layer_rc_table,RC_FILES,OPTIONS)
define layer_rc_table
	$(MEASURE_PYTHON) scripts/checks/layer_rc.py --def $(MEASURE_SLICE_DEF) --spef $(MEASURE_SLICE_SPEF) \
	  --rc $$(sed -n 's/^set tech(rc_script) *//p' $(MEASURE_SLICE_TECH)) $(foreach file,$(1),--rc $(file)) \
	  --lef $$(sed -n 's/^set tech(tech_lef) *//p' $(MEASURE_SLICE_TECH)) \
	  --layers $(MEASURE_RC_LAYERS) $(2)
endef

measure-rc: $(MEASURE_SLICE_SPEF)
	$(call layer_rc_table,$(LAYER_RC_FILES),--table $(MEASURE_DIR)/layer_rc.txt)

# The fit of the routed slice becomes the flow's values. It is only
# taken from a routed layout, so any other stage calls it again. Its
# table judges the last fitted values, where a fitted file exists.
# MEASURE_RC_FIT_ALSO names routed layouts of earlier runs as DEF:SPEF
# pairs, which are fitted together with this one, so that the values
# do not follow one layout's wiring density alone.
MEASURE_RC_FIT_ALSO ?=
layer_rc_layouts     = $(MEASURE_SLICE_DEF) $(foreach pair,$(MEASURE_RC_FIT_ALSO),$(word 1,$(subst :, ,$(pair))))
layer_rc_origin      = final DEFs $(foreach def,$(layer_rc_layouts),$(shell sha256sum $(def) | cut -c1-12)) \
  with the OpenRCX SPEF of each, fitted at commit $(shell git rev-parse --short HEAD)

ifeq ($(MEASURE_STAGE),routed)
layer-rc-fit: $(MEASURE_SLICE_SPEF)
	$(call layer_rc_table,$(wildcard $(MEASURE_LAYER_RC)),--table $(MEASURE_DIR)/layer_rc_fit.txt \
	  $(foreach pair,$(MEASURE_RC_FIT_ALSO),--def $(word 1,$(subst :, ,$(pair))) --spef $(word 2,$(subst :, ,$(pair)))) \
	  --write-rc $(MEASURE_LAYER_RC) --origin "$(layer_rc_origin)")
else
layer-rc-fit:
	$(MAKE) --no-print-directory layer-rc-fit MEASURE_STAGE=routed
endif

# The global-route estimate is read from the guides of the ECO stage's
# last global route, which its database keeps. The final stage leaves
# the netlist as it is, and the correlation checks that it is the same.
MEASURE_SLICE_GUIDE  := $(MEASURE_DIR)/eco.guide
MEASURE_SLICE_RECORD := $(MEASURE_DIR)/eco_netlist.txt

ifeq ($(MEASURE_STAGE),routed)
$(MEASURE_SLICE_GUIDE) $(MEASURE_SLICE_RECORD) &: $(MEASURE_SLICE_ECO) scripts/checks/eco_guides.tcl scripts/checks/netlist_record.tcl
	@mkdir -p $(@D)
	DB_FILE=$(MEASURE_SLICE_ECO) GUIDE_FILE=$(MEASURE_SLICE_GUIDE) RECORD_FILE=$(MEASURE_SLICE_RECORD) \
	$(call layout,scripts/checks/eco_guides.tcl,$(MEASURE_DIR)/eco_guides.log)

measure-correlation: $(MEASURE_SLICE_SPEF) $(MEASURE_SLICE_GUIDE) $(MEASURE_SLICE_RECORD)
	TECH_TCL=$(MEASURE_SLICE_TECH) LEVEL_SETTINGS=flow/arc_slice/settings.tcl DEF_FILE=$(MEASURE_SLICE_DEF) \
	GUIDE_FILE=$(MEASURE_SLICE_GUIDE) RECORD_FILE=$(MEASURE_SLICE_RECORD) SDC_FILE=constraints/arc_slice.func.sdc \
	SPEF_FILE=$(MEASURE_SLICE_SPEF) PATH_COUNT=500 PAIRS_FILE=$(MEASURE_DIR)/slack_pairs.txt \
	$(call layout,scripts/checks/slack_pairs.tcl,$(MEASURE_DIR)/slack_pairs.log)
	$(MEASURE_PYTHON) scripts/checks/slack_compare.py $(MEASURE_DIR)/slack_pairs.txt --count 500 --limit 15
else
measure-correlation:
	$(MAKE) --no-print-directory measure-correlation MEASURE_STAGE=routed
endif

include tools/estimate.mk

# ----------------------------------------------------------------------
# Stage margins
# ----------------------------------------------------------------------

measure-margins:
	@mkdir -p $(MEASURE_BUILD)
	$(MEASURE_PYTHON) scripts/checks/stage_margins.py scripts/checks/stage_margins.tsv --out $(MEASURE_BUILD)/stage_margins.txt

# ----------------------------------------------------------------------
# Static drop of the top, each slice's load spread over its straps
# ----------------------------------------------------------------------
# The top's cells draw the full-load power of the sign-off's power step,
# from a run of the top with the power check (power/instances.tsv). Each
# slice's supply pins are cut into segments of MEASURE_IR_SEGMENT um,
# one M7 pitch. The check stands in for the sign-off's ir check at the
# top, which draws each slice's current at its whole pins.

MEASURE_IR_POWER   ?= build/signoff/arc_top/power/instances.tsv
MEASURE_IR_DEF     ?= build/arc_top/final/arc_top.def
MEASURE_IR_LEF     ?= build/arc_top/slice_views/arc_slice.lef
MEASURE_IR_SEGMENT ?= 5.4
MEASURE_IR_DIR     ?= $(MEASURE_BUILD)/top_ir
MEASURE_IR_THREADS := 4

# $(call top_ir,SEGMENT_UM,REPORT_DIR[,EXTRA_ENVIRONMENT])
top_ir = mkdir -p $(2) && TECH_TCL=$(MEASURE_TOP_TECH) DEF_FILE=$(MEASURE_IR_DEF) SLICE_LEF=$(MEASURE_IR_LEF) \
	SIGNOFF_CONFIG=signoff/arc_top.toml POWER_FILE=$(MEASURE_IR_POWER) SEGMENT_UM=$(1) REPORT_DIR=$(2) $(3) \
	openroad -no_splash -exit -threads $(MEASURE_IR_THREADS) scripts/checks/top_ir.tcl 2>&1 \
	| tee $(2)/top_ir.log | grep -E '^(PASS|FAIL|load|slice|Error)'; status=$${PIPESTATUS[0]}; \
	if grep -E '^\[(WARNING PSM|ERROR)' $(2)/top_ir.log; then echo "FAIL  tool messages in $(2)/top_ir.log"; status=1; fi; \
	exit $$status

measure-ir:
	@$(call top_ir,$(MEASURE_IR_SEGMENT),$(MEASURE_IR_DIR))

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------
# Each check must fail on its bad input, and on the item that the input
# breaks. The inputs are written by tests/cases/measure/make_cases.py.

MEASURE_CASES := tests/cases/measure
MEASURE_BAD   := $(MEASURE_BUILD)/bad

define expect_failure
	@mkdir -p $(MEASURE_BAD)
	@if ( $(2) ) > $(MEASURE_BAD)/$(1).txt 2>&1; then \
	  cat $(MEASURE_BAD)/$(1).txt; echo "$(1): the check passed a bad input"; exit 1; fi; \
	grep -q -E '$(3)' $(MEASURE_BAD)/$(1).txt || \
	  { cat $(MEASURE_BAD)/$(1).txt; echo "$(1): the check failed without the expected item"; exit 1; }; \
	echo "$(1): failed on its bad input, as it must"
endef

measure-bad: $(MEASURE_SLICE_NETLIST) $(MEASURE_TOP_NETLIST) measure-bad-ir measure-bad-slack
	$(call expect_failure,slvt_share,$(MEASURE_PYTHON) scripts/checks/slvt_share.py case=$(MEASURE_CASES)/slvt_over.def,^FAIL  case .*share  40.00%)
	$(call expect_failure,utilization,$(MEASURE_PYTHON) scripts/checks/floorplan_figures.py utilization \
	  $(MEASURE_CASES)/utilization_low.def $(MEASURE_CASES)/measure_cells.lef,^FAIL  utilization  12.43%)
	$(call expect_failure,channels,$(MEASURE_PYTHON) scripts/checks/floorplan_figures.py channels \
	  $(MEASURE_CASES)/channel_wide.def $(MEASURE_CASES)/measure_cells.lef --block SLICE_TEST,^FAIL  channel  u_slice0-u_slice1  15.000 um)
	$(call expect_failure,flat_timing,( $(call flat_run,func,ss,$(MEASURE_CASES)/slice_short.spef,$(MEASURE_BAD)/flat_timing_run) ); \
	  status=$$?; cat $(MEASURE_BAD)/flat_timing_run.log; exit $$status,^FAIL  annotation  +[1-9])
	$(call expect_failure,idle_power,$(MEASURE_PYTHON) scripts/checks/idle_power.py \
	  case=$(MEASURE_CASES)/power_idle_summary.txt$(comma)$(MEASURE_CASES)/power_busy_summary.txt,^FAIL  idle_power .* 30.0%)
	$(call expect_failure,layer_rc,$(MEASURE_PYTHON) scripts/checks/layer_rc.py --def $(MEASURE_CASES)/layer_rc.def \
	  --spef $(MEASURE_CASES)/layer_rc.spef --rc $(MEASURE_CASES)/layer_rc_off.tcl \
	  --lef $$(sed -n 's/^set tech(tech_lef) *//p' $(MEASURE_SLICE_TECH)) --layers M2$(comma)M3$(comma)M4$(comma)M5$(comma)M6,^M3 .*\+20.0  FAIL)
	@$(MEASURE_PYTHON) scripts/checks/layer_rc.py --def $(MEASURE_CASES)/layer_rc.def --spef $(MEASURE_CASES)/layer_rc.spef \
	  --rc $(MEASURE_CASES)/layer_rc_match.tcl --lef $$(sed -n 's/^set tech(tech_lef) *//p' $(MEASURE_SLICE_TECH)) \
	  --layers M2,M3,M4,M5,M6 > $(MEASURE_BAD)/layer_rc_match.txt || \
	  { cat $(MEASURE_BAD)/layer_rc_match.txt; echo "layer_rc: the matching values failed"; exit 1; }
	@echo "layer_rc: passed on the matching values"
	$(call expect_failure,layer_rc_write,$(MEASURE_PYTHON) scripts/checks/layer_rc.py --def $(MEASURE_CASES)/layer_rc.def \
	  --spef $(MEASURE_CASES)/layer_rc.spef --rc $(MEASURE_CASES)/layer_rc_match.tcl \
	  --lef $$(sed -n 's/^set tech(tech_lef) *//p' $(MEASURE_SLICE_TECH)) --layers M2$(comma)M3$(comma)M4$(comma)M5$(comma)M6$(comma)M7 \
	  --write-rc $(MEASURE_BAD)/layer_rc.tcl,^FAIL  layer_rc  no values written: layers without a fit M7)
	$(call expect_failure,stage_margins,$(MEASURE_PYTHON) scripts/checks/stage_margins.py $(MEASURE_CASES)/margins_short.tsv,^FAIL  case +cts +setup)

# The slack comparison on pairs set apart, and the pairs of the routed
# slice without guides and with the guides onto the route stage's DEF,
# whose netlist is the one before the ECO stage's repair
slack_pairs_run = TECH_TCL=$(MEASURE_SLICE_TECH) LEVEL_SETTINGS=flow/arc_slice/settings.tcl \
	  DEF_FILE=$(1) GUIDE_FILE=$(2) RECORD_FILE=$(MEASURE_SLICE_RECORD) SDC_FILE=constraints/arc_slice.func.sdc \
	  SPEF_FILE=$(MEASURE_SLICE_SPEF) PATH_COUNT=500 PAIRS_FILE=$(MEASURE_BAD)/slack_pairs.txt \
	  $(call layout,scripts/checks/slack_pairs.tcl,$(3)); status=$$?; cat $(3); exit $$status

ifeq ($(MEASURE_STAGE),routed)
measure-bad-slack: $(MEASURE_SLICE_GUIDE) $(MEASURE_SLICE_RECORD)
	$(call expect_failure,slack_correlation,$(MEASURE_PYTHON) scripts/checks/slack_compare.py $(MEASURE_CASES)/slack_pairs_apart.txt,^FAIL  slack_correlation  50 of 500)
	$(call expect_failure,slack_guides,$(call slack_pairs_run,$(MEASURE_SLICE_DEF),$(MEASURE_BAD)/none.guide,$(MEASURE_BAD)/slack_guides_run.log),^FAIL  slack_pairs  no guide file)
	$(call expect_failure,slack_netlist,$(call slack_pairs_run,$(MEASURE_SLICE_ROUTED),$(MEASURE_SLICE_GUIDE),$(MEASURE_BAD)/slack_netlist_run.log),^FAIL  slack_pairs  netlist of the guides differs)
else
measure-bad-slack:
	$(MAKE) --no-print-directory measure-bad-slack MEASURE_STAGE=routed
endif

# The top's drop check on the routed top, with no power file and with the
# bump map cut down to one bump of each rail
measure-bad-ir:
	$(call expect_failure,top_ir_input,$(call top_ir,$(MEASURE_IR_SEGMENT),$(MEASURE_BAD)/top_ir_input,POWER_FILE=$(MEASURE_BAD)/none.tsv),missing or empty input)
	$(call expect_failure,top_ir,$(call top_ir,$(MEASURE_IR_SEGMENT),$(MEASURE_BAD)/top_ir,BUMPS_FILE=$(MEASURE_CASES)/bumps_sparse.toml),^FAIL  drop VDD .* 4 sources)

.DEFAULT_GOAL := $(measure_default_goal)
