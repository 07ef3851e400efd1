# ----------------------------------------------------------------------
# equivalence.mk        Equivalence targets of both levels
# ----------------------------------------------------------------------
# The netlist of each level is that of the flow's last stage so far. A
# routed netlist or DEF is named on the command line, for example
#   make equivalence-slice EQ_SLICE_NETLIST=build/arc_slice/final/arc_slice.def

EQ_BUILD          ?= build/verify/equivalence
EQ_SLICE_NETLIST  ?= build/arc_slice/synth/arc_slice.v
EQ_TOP_NETLIST    ?= build/arc_top/synth/arc_top.v
EQ_THREADS        ?= 4
EQ_BUDGET_S       ?= 3600

# The slice's views as the top's flow reads them
EQ_SLICE_VIEW     ?= $(or $(TOP_SLICE_LIB),build/arc_slice/views/arc_slice_SS.lib)
EQ_SLICE_LEF      ?= $(or $(TOP_SLICE_LEF),build/arc_slice/views/arc_slice.lef)

EQ_ENV = THREADS=$(EQ_THREADS) EQCHECK_BUDGET_S=$(EQ_BUDGET_S) SLICE_LIB=$(EQ_SLICE_VIEW) SLICE_LEF=$(EQ_SLICE_LEF)

.PHONY: equivalence equivalence-slice equivalence-top equivalence-bad

equivalence: equivalence-slice equivalence-top

equivalence-slice: $(EQ_SLICE_NETLIST) build/tech/arc_slice/tech.tcl
	$(EQ_ENV) bash tools/eqcheck.sh arc_slice $(EQ_SLICE_NETLIST) $(EQ_BUILD)/arc_slice

equivalence-top: $(EQ_TOP_NETLIST) build/tech/arc_top/tech.tcl $(EQ_SLICE_VIEW)
	$(EQ_ENV) bash tools/eqcheck.sh arc_top $(EQ_TOP_NETLIST) $(EQ_BUILD)/arc_top

# One gate of each netlist changed: both checks must report a difference
equivalence-bad: $(EQ_SLICE_NETLIST) $(EQ_TOP_NETLIST) build/tech/arc_slice/tech.tcl build/tech/arc_top/tech.tcl
	$(EQ_ENV) bash tools/eqcheck.sh arc_slice $(EQ_SLICE_NETLIST) $(EQ_BUILD)/arc_slice_bad bad
	$(EQ_ENV) bash tools/eqcheck.sh arc_top $(EQ_TOP_NETLIST) $(EQ_BUILD)/arc_top_bad bad
