# ----------------------------------------------------------------------
# verify.mk             Equivalence, scan shift and four-state checks
# ----------------------------------------------------------------------
# The netlists are those of the flows' last stages so far. The routed
# databases are named on the command line once they exist, for example
#   make scan-shift SCAN_SLICE_NETLIST=build/arc_slice/final/arc_slice.def

-include tools/equivalence.mk
-include tb/xcheck.mk

VERIFY_BUILD        ?= build/verify
VERIFY_THREADS      ?= 4

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

SCAN_SLICE_NETLIST  ?= build/arc_slice/place/placed.def
SCAN_TOP_NETLIST    ?= build/arc_top/results/3_place.def
SCAN_SLICE_LEF      ?= $(or $(TOP_SLICE_LEF),build/arc_slice/views/arc_slice.lef)
SCAN_ENV             = THREADS=$(VERIFY_THREADS) SLICE_NETLIST=$(SCAN_SLICE_NETLIST) SLICE_LEF=$(SCAN_SLICE_LEF)

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-bad verify verify-bad

scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice: $(SCAN_SLICE_NETLIST) build/tech/arc_slice/tech.tcl
	$(SCAN_ENV) bash tools/scan_shift.sh arc_slice $(SCAN_SLICE_NETLIST) $(VERIFY_BUILD)/scan/arc_slice

scan-shift-top: $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST) build/tech/arc_slice/tech.tcl build/tech/arc_top/tech.tcl
	$(SCAN_ENV) bash tools/scan_shift.sh arc_top $(SCAN_TOP_NETLIST) $(VERIFY_BUILD)/scan/arc_top

# One chain cut in each netlist: both runs must fail
scan-shift-bad: $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST) build/tech/arc_slice/tech.tcl build/tech/arc_top/tech.tcl
	$(SCAN_ENV) bash tools/scan_shift.sh arc_slice $(SCAN_SLICE_NETLIST) $(VERIFY_BUILD)/scan/arc_slice_bad bad
	$(SCAN_ENV) bash tools/scan_shift.sh arc_top $(SCAN_TOP_NETLIST) $(VERIFY_BUILD)/scan/arc_top_bad bad

# ----------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------

verify: equivalence scan-shift xcheck

verify-bad: equivalence-bad scan-shift-bad xcheck-bad
