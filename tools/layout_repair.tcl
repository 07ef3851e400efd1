# ----------------------------------------------------------------------
# layout_repair.tcl     laypnr settings for setup repair
# ----------------------------------------------------------------------
# Sourced by the slice's stages before timing repair, through the
# variable LAYOUT_REPAIR_SETTINGS of tools.mk.

# Cell area counts for little in the slice, whose core has room, so 1% of
# period is priced at 20% of area instead of the default 1.2%. On the slice
# at 85794aa that took placed WNS from -355 to -244 ps.
set_opt_config -area_per_period 20
