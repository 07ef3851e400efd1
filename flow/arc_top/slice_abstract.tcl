# ----------------------------------------------------------------------
# slice_abstract.tcl      Interim LEF of arc_slice from its floorplan
# ----------------------------------------------------------------------

# Stands in for the slice's own LEF until that view is written. The size comes from the
# slice's floorplan DEF where one exists, else from the first estimate of 254 x 112 um.
# Pins follow the slice's port list; it carries no timing, so paths across the slice
# boundary stay unconstrained while it is in use.

lassign $argv lef_file slice_def

set width_um   254.016
set height_um  112.050
set source     "the first estimate"

if {$slice_def ne "" && [file exists $slice_def]} {
  set handle [open $slice_def]
  set text [read $handle]
  close $handle
  regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> units
  if {[regexp {DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $text -> x0 y0 x1 y1]} {
    set width_um  [expr {double($x1 - $x0) / $units}]
    set height_um [expr {double($y1 - $y0) / $units}]
    set source    [file tail $slice_def]
  }
}

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

set ports {
  rst_n      INPUT  1
  ld_valid   INPUT  1
  ld_last    INPUT  1
  ld_data    INPUT  128
  ld_ready   OUTPUT 1
  res_valid  OUTPUT 1
  res_last   OUTPUT 1
  res_data   OUTPUT 64
  res_ready  INPUT  1
  st_idle    OUTPUT 1
  scan_en    INPUT  1
  test_mode  INPUT  1
  scan_in    INPUT  8
  scan_out   OUTPUT 8
}

set pin_names {}
foreach {name direction width} $ports {
  if {$width == 1} {
    lappend pin_names $name $direction
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend pin_names "$name\[$bit\]" $direction
    }
  }
}

# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

# Signal pins on M5 tracks along the bottom edge, packed toward the bottom-right corner
set pin_pitch   0.192
set pin_width   0.024
set pin_depth   0.480
set clock_x     [expr {round($width_um / 2.0 / 0.048) * 0.048 + 0.012}]
set first_x     [expr {floor(($width_um - 1.0) / 0.048) * 0.048 + 0.012}]

set handle [open $lef_file w]
puts $handle "VERSION 5.8 ;"
puts $handle "BUSBITCHARS \"\[\]\" ;"
puts $handle "DIVIDERCHAR \"/\" ;"
puts $handle ""
puts $handle "MACRO arc_slice"
puts $handle "  CLASS BLOCK ;"
puts $handle "  ORIGIN 0 0 ;"
puts $handle "  FOREIGN arc_slice 0 0 ;"
puts $handle [format "  SIZE %.3f BY %.3f ;" $width_um $height_um]
puts $handle "  SYMMETRY X Y ;"

proc write_pin {handle name direction use layer x0 y0 x1 y1} {
  puts $handle "  PIN $name"
  puts $handle "    DIRECTION $direction ;"
  puts $handle "    USE $use ;"
  puts $handle "    PORT"
  puts $handle "      LAYER $layer ;"
  puts $handle [format "        RECT %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
  puts $handle "    END"
  puts $handle "  END $name"
}

write_pin $handle core_clk INPUT CLOCK M5 \
  [expr {$clock_x - $pin_width / 2}] 0 [expr {$clock_x + $pin_width / 2}] $pin_depth

set x $first_x
foreach {name direction} $pin_names {
  write_pin $handle $name $direction SIGNAL M5 \
    [expr {$x - $pin_width / 2}] 0 [expr {$x + $pin_width / 2}] $pin_depth
  set x [expr {$x - $pin_pitch}]
}
set pin_span [expr {$first_x - $x}]

# Supply straps on M6 across the whole width, VDD and VSS alternating
set strap_width  0.288
set strap_pitch  5.400
foreach {net offset} {VDD 2.700 VSS 8.100} {
  puts $handle "  PIN $net"
  puts $handle "    DIRECTION INOUT ;"
  puts $handle "    USE [expr {$net eq {VDD} ? {POWER} : {GROUND}}] ;"
  puts $handle "    PORT"
  puts $handle "      LAYER M6 ;"
  for {set y $offset} {$y + $strap_width < $height_um - 1.0} {set y [expr {$y + 2 * $strap_pitch}]} {
    puts $handle [format "        RECT %.3f %.3f %.3f %.3f ;" 0.0 $y $width_um [expr {$y + $strap_width}]]
  }
  puts $handle "    END"
  puts $handle "  END $net"
}

puts $handle "  OBS"
foreach layer {M1 M2 M3 M4} {
  puts $handle "    LAYER $layer ;"
  puts $handle [format "      RECT 0 0 %.3f %.3f ;" $width_um $height_um]
}
puts $handle "    LAYER M5 ;"
puts $handle [format "      RECT 0 1.000 %.3f %.3f ;" $width_um $height_um]
puts $handle "    LAYER M6 ;"
set y 0.0
for {set strap 2.700} {$strap + $strap_width < $height_um - 1.0} {set strap [expr {$strap + $strap_pitch}]} {
  puts $handle [format "      RECT 0 %.3f %.3f %.3f ;" $y $width_um [expr {$strap - 0.100}]]
  set y [expr {$strap + $strap_width + 0.100}]
}
puts $handle [format "      RECT 0 %.3f %.3f %.3f ;" $y $width_um $height_um]
puts $handle "  END"
puts $handle "END arc_slice"
puts $handle ""
puts $handle "END LIBRARY"
close $handle

puts [format "arc_slice abstract %.3f x %.3f um from %s, %d pins over %.1f um" \
  $width_um $height_um $source [expr {[llength $pin_names] / 2 + 1}] $pin_span]
