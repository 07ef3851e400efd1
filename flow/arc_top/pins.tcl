# ----------------------------------------------------------------------
# pins.tcl                Stream ports on the spine's west and east edges
# ----------------------------------------------------------------------

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^$pattern\$" $name] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names $name
    }
  }
  return [lsort -dictionary -decreasing $names]
}

# Ports from north to south on each edge; the clocks sit near the spine's middle
set west_order {
  {scan_in.*}  scan_en  test_mode  core_rst_n  fabric_rst_n
  {s_axis_tdata\[(6[4-9]|[7-9][0-9]|1[0-2][0-9])\]}
  core_clk  fabric_clk  s_axis_tvalid  s_axis_tlast  s_axis_tready
  {s_axis_tdata\[([0-9]|[1-5][0-9]|6[0-3])\]}
}
set east_order {
  {m_axis_tdata\[(3[2-9]|[4-6][0-9])\]}  m_axis_tvalid  m_axis_tlast  m_axis_tready
  {m_axis_tdata\[([0-9]|[12][0-9]|3[01])\]}  {scan_out.*}
}

# Pins on M4 tracks across the spine, clear of the slices' halos
set pin_track   $pins(track_pitch)
set pin_offset  $pins(track_offset)
set pin_length  $pins(length)
set pin_low     [expr {$spine_bottom + $pins(edge_clearance)}]
set pin_high    [expr {$spine_top - $pins(edge_clearance)}]

set placed {}
foreach {edge order x} [list west $west_order [expr {$pin_length / 2.0}] east $east_order [expr {$die_width - $pin_length / 2.0}]] {
  set names {}
  foreach pattern $order {
    foreach name [port_bits $pattern] {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  set step [expr {floor(($pin_high - $pin_low) / ([llength $names] + 1) / $pin_track) * $pin_track}]
  set y [expr {$pin_high - $step}]
  foreach name $names {
    set track_y [expr {$pin_offset + round(($y - $pin_offset) / $pin_track) * $pin_track}]
    place_pin -pin_name $name -layer $tech(pin_layer) -location [list $x $track_y] \
      -pin_size [list $pin_length 0.024] -force_to_die_boundary
    set y [expr {$y - $step}]
  }
  puts [format "%d ports on the %s edge, %.3f um apart" [llength $names] $edge $step]
  lappend placed {*}$names
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place on either edge"
  }
}
