# ----------------------------------------------------------------------
# floorplan.tcl           Outline, slices, spine macros, taps and grid
# ----------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/read.tcl

set results_dir $::env(RESULTS_DIR)
set db          [ord::get_db]
set block       [ord::get_db_block]
set dbu         [[$db getTech] getDbUnitsPerMicron]

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

proc insts_of_master {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

foreach lib [$db getLibs] {
  set found [$lib findSite $tech(site)]
  if {$found ne "NULL"} {
    set site_width  [um [$found getWidth]]
    set row_height  [um [$found getHeight]]
  }
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

# Two slices above and two below the spine. The spine's height is set by the staging
# macros with rows above and below them for the bus registers and hold buffers.
lassign [master_size arc_slice]          slice_width slice_height
lassign [master_size fakeram_256x128]    staging_width staging_height
lassign [master_size fakeram_256x64]     reorder_width reorder_height
lassign [master_size fakeregfile_128x64] in_fifo_width in_fifo_height
lassign [master_size fakeregfile_64x64]  out_fifo_width out_fifo_height

set halo           $floorplan(halo)
set spine_margin   $floorplan(spine_margin)
set channel        [snap $floorplan(slice_channel) $site_width]
set spine_height   [expr {ceil(($staging_height + 2 * $spine_margin) / $row_height) * $row_height}]
set die_width      [expr {2 * $slice_width + $channel}]
set die_height     [expr {2 * $slice_height + $spine_height}]
set spine_bottom   $slice_height
set spine_top      [expr {$slice_height + $spine_height}]
set spine_middle   [expr {($spine_bottom + $spine_top) / 2.0}]
set die_middle     [expr {$die_width / 2.0}]

puts [format "outline %.3f x %.3f um (%.3f:1), slice %.3f x %.3f, spine %.3f, channel %.3f" \
  $die_width $die_height [expr {$die_width / $die_height}] $slice_width $slice_height $spine_height $channel]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] \
  -site      $tech(site)

source $tech(tracks_script)
set_routing_layers -signal $tech(signal_min)-$tech(signal_max) -clock $tech(clock_min)-$tech(clock_max)

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

# Every slice has its signal pins at its inner corner on the spine edge, so the four
# pin groups meet at the spine's centre.
set east_x [expr {$slice_width + $channel}]
place_macro -macro_name u_slice0 -location [list 0 $spine_top]          -orientation R0
place_macro -macro_name u_slice1 -location [list $east_x $spine_top]    -orientation MY
place_macro -macro_name u_slice2 -location [list 0 0]                   -orientation MX
place_macro -macro_name u_slice3 -location [list $east_x 0]             -orientation R180

# ----------------------------------------------------------------------
# Spine macros
# ----------------------------------------------------------------------

# Room west of the input FIFO for the first stream registers, within 30 um of the pins
set edge_room     $floorplan(edge_room)
set parser_room   $floorplan(parser_room)
set pin_channel   $floorplan(pin_channel)

# Input FIFO with pins east, the two macros stacked. A stacked macro's lowest pin lies
# 48 nm above its edge, so a router wire into it breaks the M4 spacing to the macro below
# unless the two stand a gap apart.
set in_fifo [insts_of_master fakeregfile_128x64]
set in_fifo_x $edge_room
set stack_gap $floorplan(stack_gap)
set y [expr {$spine_middle - ([llength $in_fifo] * $in_fifo_height + ([llength $in_fifo] - 1) * $stack_gap) / 2.0}]
foreach name $in_fifo {
  place_macro -macro_name $name -location [list $in_fifo_x $y] -orientation MY
  set y [expr {$y + $in_fifo_height + $stack_gap}]
}

# Staging in facing pairs, one MY and the next R0 across a pin channel, the pairs back
# to back; the odd one faces east toward the dispatcher.
set staging [insts_of_master fakeram_256x128]
set x [expr {$in_fifo_x + $in_fifo_width + $parser_room}]
set y [expr {$spine_middle - $staging_height / 2.0}]
set index 0
foreach name $staging {
  if {$index % 2 == 0} {
    place_macro -macro_name $name -location [list $x $y] -orientation MY
    set x [expr {$x + $staging_width + $pin_channel}]
  } else {
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set x [expr {$x + $staging_width}]
  }
  incr index
}

# Reorder macros stacked east of the slice pin groups, pins west toward result collection
set pin_group_reach $floorplan(pin_group_reach)
set reorder [insts_of_master fakeram_256x64]
set x [expr {$die_middle + $channel / 2.0 + $pin_group_reach + $pin_channel}]
set y [expr {$spine_middle - ([llength $reorder] * $reorder_height + ([llength $reorder] - 1) * $stack_gap) / 2.0}]
foreach name $reorder {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set y [expr {$y + $reorder_height + $stack_gap}]
}

# Output FIFO at the east edge, pins west
set out_fifo [insts_of_master fakeregfile_64x64]
set x [expr {$die_width - $edge_room - $out_fifo_width}]
set y [expr {$spine_middle - $out_fifo_height / 2.0}]
foreach name $out_fifo {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
}

# ----------------------------------------------------------------------
# Keep-outs and rows
# ----------------------------------------------------------------------

set halo_dbu [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}

# Rows beside the slices would only fill the channels, which carry wires and straps alone
set keep_bottom [expr {round(($spine_bottom + $halo) * $dbu)}]
set keep_top    [expr {round(($spine_top - $halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $keep_bottom || [$box yMax] > $keep_top} {
    odb::dbRow_destroy $row
  }
}

tapcell \
  -distance         $floorplan(tap_distance) \
  -tapcell_master   $tech(tap_cell) \
  -endcap_master    $tech(tap_cell) \
  -halo_width_x     $halo \
  -halo_width_y     $halo

# ----------------------------------------------------------------------
# Power grid, pins and scan
# ----------------------------------------------------------------------

source $flow_dir/pdn.tcl
source $flow_dir/pins.tcl
source $flow_dir/scan.tcl
scan_swap

save_stage $results_dir/2_floorplan
write_sdc $results_dir/2_floorplan.sdc
report_design_area
