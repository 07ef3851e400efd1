# ----------------------------------------------------------------------
# arc_top_eco.tcl       laypnr repair rounds on the routed top
# ----------------------------------------------------------------------
# Sourced by the top's ECO stage, through the variable TOP_ECO_HOOK of
# flow/arc_top.mk.

# Each round repairs setup, hold and limits on extracted wires, routes
# the changed nets again and keeps the round only if it gained.
repair_routed_timing \
  -rounds        $eco(rounds) \
  -setup_margin  $eco(setup_margin) \
  -hold_margin   $eco(hold_margin) \
  -extract_args  [list -ext_model_file $tech(rcx_rules)]
