# ----------------------------------------------------------------------
# pdn.tcl                 Top power grid on M7, M8 and M9
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

# Rails on M1 and M2 join the M7 straps by stacked vias, so M3 to M6 stay free for signals.
# M7 straps every 5.4 um give every register file, 8.4 um wide, a strap of each supply.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.400 -offset 2.700 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 10.800 -offset 5.400 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 10.800 -offset 5.400 -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M7 M8}

# The stacked vias' V6 cuts would stand 20 nm apart, under the 45 nm of the via spacing rule
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.340 0.080}

# Cuts on a 114 nm pitch keep the M8 to M9 vias within the via spacing rule
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Spine macros
# ----------------------------------------------------------------------

# The macros have their supply rails on M4. M5 and M6 straps over each macro carry them
# up to the M7 straps, and the M6 straps reach into the halo, so every M7 strap that
# passes near a narrow register file still lands on them.
define_pdn_grid -name memories -macro -voltage_domains CORE -halo 2.0 \
  -cells {fakeram_256x128 fakeram_256x64}
add_pdn_stripe -grid memories -layer M5 -width 0.120 -pitch 2.160 -offset 0.540
add_pdn_stripe -grid memories -layer M6 -width 0.288 -pitch 4.320 -offset 1.080
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# V6 cuts stand 34 nm apart by default, under the 45 nm that the rules ask for
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.340 0.080}

# The register files draw 1.5 mW and more on under 300 um2, so their straps stand twice
# as dense. At the single pitch the output FIFO's rails lost 17 mV, near the top's share.
# The straps keep out of the halo, where the router reaches the pins on M5, and the M7
# straps every 5.4 um land on them over the macro itself.
define_pdn_grid -name register_files -macro -voltage_domains CORE -halo 0.0 \
  -cells {fakeregfile_128x64 fakeregfile_64x64}
add_pdn_stripe -grid register_files -layer M5 -width 0.120 -pitch 1.080 -offset 0.270
add_pdn_stripe -grid register_files -layer M6 -width 0.288 -pitch 2.160 -offset 0.540
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}
add_pdn_connect -grid register_files -layers {M6 M7} -cut_pitch {0.340 0.080}

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

define_pdn_grid -name slices -macro -voltage_domains CORE -cells {arc_slice}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.340 0.080}

pdngen
