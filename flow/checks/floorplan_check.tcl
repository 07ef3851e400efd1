# ----------------------------------------------------------------------
# floorplan_check.tcl     Placed layout against floorplan and scan targets
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

set target_utilization   0.62
set utilization_window   0.03
set halo_um              2.0
set pin_corner_um        60.0
set clock_middle_um      5.0
set channel_max_um       12.0
set aspect_target        1.6
set aspect_window        0.1
set chains_in_all        36
set chain_max_flops      2000
set top_core_chains      3
set top_fabric_chains    1
set slice_chains         8
set pair_gap_max_um      30.0
set max_layer(arc_slice) M6
set max_layer(arc_top)   M7

# ----------------------------------------------------------------------
# Reporting
# ----------------------------------------------------------------------

set misses 0

proc report_item {passed item detail} {
  global misses
  if {$passed} {
    puts [format "PASS  %-22s %s" $item $detail]
  } else {
    puts [format "FAIL  %-22s %s" $item $detail]
    incr misses
  }
}

proc um {dbu} {
  global dbu_per_um
  return [expr {double($dbu) / $dbu_per_um}]
}

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

set level    $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)

source $::env(CHECK_TECH)
foreach lef [concat [list $tech(tech_lef)] $tech(cell_lefs) $tech(macro_lefs) $::env(CHECK_EXTRA_LEFS)] {
  read_lef $lef
}
read_def $def_file

set db          [ord::get_db]
set block       [[$db getChip] getBlock]
set dbu_per_um  [$block getDbUnitsPerMicron]
set die         [$block getDieArea]
set die_x0      [$die xMin]
set die_y0      [$die yMin]
set die_x1      [$die xMax]
set die_y1      [$die yMax]
set die_width   [expr {$die_x1 - $die_x0}]
set die_height  [expr {$die_y1 - $die_y0}]

set blocks        {}
set memories      {}
set cells         {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
    if {[$master getName] ne "arc_slice"} {
      lappend memories $inst
    }
  } elseif {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    lappend cells $inst
  }
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_flop {master} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} $master]
}

proc is_scan_flop {master} {
  return [regexp {^SDF} $master]
}

proc is_through_cell {master} {
  return [regexp {^(BUF|INV|HB[0-9]|CKINV|DLL|DHL)} $master]
}

# Signal pins of an instance in placed coordinates
proc signal_iterms {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      continue
    }
    lappend result $iterm
  }
  return $result
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Edge of an instance on which most of its signal pins lie
proc pin_edge {inst} {
  set bbox [$inst getBBox]
  set count(west) 0
  set count(east) 0
  set count(south) 0
  set count(north) 0
  foreach iterm [signal_iterms $inst] {
    lassign [box_centre [$iterm getBBox]] x y
    set distance(west)  [expr {$x - [$bbox xMin]}]
    set distance(east)  [expr {[$bbox xMax] - $x}]
    set distance(south) [expr {$y - [$bbox yMin]}]
    set distance(north) [expr {[$bbox yMax] - $y}]
    set nearest west
    foreach side {east south north} {
      if {$distance($side) < $distance($nearest)} {
        set nearest $side
      }
    }
    incr count($nearest)
  }
  set best west
  foreach side {east south north} {
    if {$count($side) > $count($best)} {
      set best $side
    }
  }
  return $best
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

proc overlap_area {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  set width  [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$width <= 0 || $height <= 0} {
    return 0.0
  }
  return [expr {double($width) * $height}]
}

set core      [$block getCoreArea]
set core_x0   [$core xMin]
set core_y0   [$core yMin]
set core_x1   [$core xMax]
set core_y1   [$core yMax]
set halo      [expr {round($halo_um * $dbu_per_um)}]

# Starting utilization counts the cells of the floorplan's DEF where one is given, since
# placement adds buffers; the outline and halos are the placed DEF's, which keeps them.
proc cell_area_of {masters} {
  set area 0.0
  foreach master $masters {
    if {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

set masters {}
foreach inst $cells {
  lappend masters [$inst getMaster]
}
set placed_area [cell_area_of $masters]
set cell_area $placed_area
set area_source "placed"
if {[info exists ::env(CHECK_START_DEF)] && $::env(CHECK_START_DEF) ne ""} {
  set handle [open $::env(CHECK_START_DEF)]
  set in_components 0
  set masters {}
  set unknown {}
  while {[gets $handle line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set in_components 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> name]} {
      set master [$db findMaster $name]
      if {$master ne "NULL"} {
        lappend masters $master
      } else {
        lappend unknown $name
      }
    }
  }
  close $handle
  set cell_area [cell_area_of $masters]
  set area_source "floorplan"

  # A cell whose master the check does not know would be left out of the area
  if {[llength $unknown] > 0} {
    report_item 0 start_cells "[llength $unknown] cells of unknown masters in $::env(CHECK_START_DEF), first [lindex $unknown 0]"
  }
}

# Macros with their halos, clipped to the core and taken as a union, so that a halo
# over a neighbouring macro is not taken off twice
set keep_boxes {}
set xs [list $core_x0 $core_x1]
set ys [list $core_y0 $core_y1]
foreach inst $blocks {
  set bbox [$inst getBBox]
  set box [list [expr {max($core_x0, [$bbox xMin] - $halo)}] [expr {max($core_y0, [$bbox yMin] - $halo)}] \
                [expr {min($core_x1, [$bbox xMax] + $halo)}] [expr {min($core_y1, [$bbox yMax] + $halo)}]]
  lassign $box x0 y0 x1 y1
  if {$x1 > $x0 && $y1 > $y0} {
    lappend keep_boxes $box
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set kept_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
    foreach box $keep_boxes {
      lassign $box x0 y0 x1 y1
      if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
        set kept_area [expr {$kept_area + double([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) \
                                        * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
        break
      }
    }
  }
}
set free_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $kept_area}]

set utilization [expr {$cell_area / $free_area}]
set detail [format "%.1f%% at the %s of %.0f um2 free core (%.0f um2 of cells), %.1f%% placed, target %.0f%%" \
  [expr {100 * $utilization}] $area_source [expr {$free_area / $dbu_per_um / $dbu_per_um}] \
  [expr {$cell_area / $dbu_per_um / $dbu_per_um}] [expr {100 * $placed_area / $free_area}] \
  [expr {100 * $target_utilization}]]
if {$level eq "arc_slice"} {
  report_item [expr {abs($utilization - $target_utilization) <= $utilization_window}] utilization $detail
} else {
  puts [format "INFO  %-22s %s" utilization "$detail (spine, not held to it)"]
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# A row or a cell inside a macro's 2 um halo is a miss; rows may touch its edge.
set intrusions {}
foreach inst $blocks {
  set bbox [$inst getBBox]
  set x0 [expr {[$bbox xMin] - $halo + 1}]
  set y0 [expr {[$bbox yMin] - $halo + 1}]
  set x1 [expr {[$bbox xMax] + $halo - 1}]
  set y1 [expr {[$bbox yMax] + $halo - 1}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[overlap_area [$rbox xMin] [$rbox yMin] [$rbox xMax] [$rbox yMax] $x0 $y0 $x1 $y1] > 0} {
      lappend intrusions "row [$row getName] in halo of [$inst getName]"
    }
  }
  foreach cell $cells {
    set cbox [$cell getBBox]
    if {[overlap_area [$cbox xMin] [$cbox yMin] [$cbox xMax] [$cbox yMax] $x0 $y0 $x1 $y1] > 0} {
      lappend intrusions "[$cell getName] in halo of [$inst getName]"
    }
  }
}
set detail "[llength $blocks] macros with ${halo_um} um halos"
if {[llength $intrusions] > 0} {
  set detail "[llength $intrusions] intrusions, first: [lindex $intrusions 0]"
}
report_item [expr {[llength $intrusions] == 0}] keep_outs $detail

# ----------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------

proc bterm_centre {bterm} {
  set box [$bterm getBBox]
  return [box_centre $box]
}

proc bterm_side {bterm} {
  global die_x0 die_y0 die_x1 die_y1
  lassign [bterm_centre $bterm] x y
  set side west
  set best [expr {$x - $die_x0}]
  foreach {name distance} [list east [expr {$die_x1 - $x}] south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]] {
    if {$distance < $best} {
      set side $name
      set best $distance
    }
  }
  return $side
}

proc is_supply {bterm} {
  set type [$bterm getSigType]
  return [expr {$type eq "POWER" || $type eq "GROUND"}]
}

if {$level eq "arc_slice"} {
  set wrong_side {}
  set far {}
  set clock_detail "core_clk missing"
  set clock_ok 0
  foreach bterm [$block getBTerms] {
    if {[is_supply $bterm]} {
      continue
    }
    set name [$bterm getName]
    if {[bterm_side $bterm] ne "south"} {
      lappend wrong_side $name
    }
    lassign [bterm_centre $bterm] x y
    if {$name eq "core_clk"} {
      set offset [um [expr {$x - ($die_x0 + $die_x1) / 2.0}]]
      set clock_ok [expr {abs($offset) <= $clock_middle_um}]
      set clock_detail [format "core_clk %.1f um from the middle" $offset]
    } elseif {[um [expr {$die_x1 - $x}]] > $pin_corner_um} {
      lappend far $name
    }
  }
  report_item [expr {[llength $wrong_side] == 0}] pins_spine_edge \
    "[llength $wrong_side] off the spine edge [lrange $wrong_side 0 3]"
  report_item [expr {[llength $far] == 0}] pins_inner_corner \
    "[llength $far] signal pins beyond $pin_corner_um um of the inner corner [lrange $far 0 3]"
  report_item $clock_ok pins_clock_middle $clock_detail
}

if {$level eq "arc_top"} {
  set expected_side {
    s_axis_* west  core_clk west  fabric_clk west  core_rst_n west  fabric_rst_n west
    test_mode west  scan_en west  scan_in* west  m_axis_* east  scan_out* east
  }
  set wrong_side {}
  set port_count 0
  foreach bterm [$block getBTerms] {
    if {[is_supply $bterm]} {
      continue
    }
    incr port_count
    set name [$bterm getName]
    set wanted ""
    foreach {pattern side} $expected_side {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    if {$wanted eq "" || [bterm_side $bterm] ne $wanted} {
      lappend wrong_side "$name [bterm_side $bterm]"
    }
  }
  report_item [expr {$port_count > 0 && [llength $wrong_side] == 0}] ports_sides \
    "$port_count ports, [llength $wrong_side] on a wrong edge [lrange $wrong_side 0 3]"
}

# ----------------------------------------------------------------------
# Slices at the top
# ----------------------------------------------------------------------

if {$level eq "arc_top"} {
  set die_xmid [expr {($die_x0 + $die_x1) / 2.0}]
  set die_ymid [expr {($die_y0 + $die_y1) / 2.0}]
  array set expected_orient {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180}
  array set expected_quadrant {u_slice0 {west north} u_slice1 {east north} u_slice2 {west south} u_slice3 {east south}}
  set misplaced {}
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend misplaced "$name missing"
      continue
    }
    set slice($name) $inst
    lassign [box_centre [$inst getBBox]] x y
    set quadrant [list [expr {$x < $die_xmid ? "west" : "east"}] [expr {$y > $die_ymid ? "north" : "south"}]]
    if {[$inst getOrient] ne $expected_orient($name) || $quadrant ne $expected_quadrant($name)} {
      lappend misplaced "$name [$inst getOrient] $quadrant"
    }
  }
  report_item [expr {[llength $misplaced] == 0}] slice_orientation \
    "want R0, MY, MX, R180 from upper left; [expr {[llength $misplaced] ? $misplaced : {all four as planned}}]"

  set channel_detail {}
  set channel_ok [expr {[array size slice] == 4}]
  foreach {west east} {u_slice0 u_slice1 u_slice2 u_slice3} {
    if {![info exists slice($west)] || ![info exists slice($east)]} {
      continue
    }
    set gap [um [expr {[[$slice($east) getBBox] xMin] - [[$slice($west) getBBox] xMax]}]]
    lappend channel_detail [format "%s-%s %.2f um" $west $east $gap]
    if {$gap < 0 || $gap > $channel_max_um} {
      set channel_ok 0
    }
  }
  report_item $channel_ok channel_widths "[join $channel_detail {, }], at most $channel_max_um um"

  # Signal pins of every slice on the edge that faces the spine, near the die's middle
  set stray {}
  foreach name [array names slice] {
    set inst $slice($name)
    set bbox [$inst getBBox]
    lassign [box_centre $bbox] x y
    set spine_y [expr {$y > $die_ymid ? [$bbox yMin] : [$bbox yMax]}]
    set inner_x [expr {$x < $die_xmid ? [$bbox xMax] : [$bbox xMin]}]
    foreach iterm [signal_iterms $inst] {
      lassign [box_centre [$iterm getBBox]] px py
      set pin [[$iterm getMTerm] getName]
      if {[um [expr {abs($py - $spine_y)}]] > 1.0} {
        lappend stray "$name/$pin off the spine edge"
      } elseif {$pin ne "core_clk" && [um [expr {abs($px - $inner_x)}]] > $pin_corner_um} {
        lappend stray "$name/$pin far from the inner corner"
      }
    }
  }
  report_item [expr {[llength $stray] == 0}] slice_pins_facing \
    "[llength $stray] slice pins astray [lrange $stray 0 2]"

  set aspect [expr {double($die_width) / $die_height}]
  report_item [expr {abs($aspect - $aspect_target) <= $aspect_window}] outline_aspect \
    [format "%.1f x %.1f um, %.3f:1" [um $die_width] [um $die_height] $aspect]
}

# ----------------------------------------------------------------------
# Macro orientations
# ----------------------------------------------------------------------

# Facing pairs: a macro with pins east needs a partner to its east with pins west,
# beside it and overlapping it in height, and the other way round.
proc facing_pairs {insts} {
  global pair_gap_max_um
  set unpaired {}
  foreach inst $insts {
    set edge [pin_edge $inst]
    set bbox [$inst getBBox]
    set partner ""
    foreach other $insts {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      set overlap [expr {min([$bbox yMax], [$obox yMax]) - max([$bbox yMin], [$obox yMin])}]
      if {$overlap <= 0} {
        continue
      }
      if {$edge eq "east" && [pin_edge $other] eq "west"} {
        set gap [um [expr {[$obox xMin] - [$bbox xMax]}]]
      } elseif {$edge eq "west" && [pin_edge $other] eq "east"} {
        set gap [um [expr {[$bbox xMin] - [$obox xMax]}]]
      } else {
        continue
      }
      if {$gap >= 0 && $gap <= $pair_gap_max_um} {
        set partner $other
        break
      }
    }
    if {$partner eq ""} {
      lappend unpaired [$inst getName]
    }
  }
  return $unpaired
}

proc insts_of {masters} {
  global memories
  set result {}
  foreach inst $memories {
    if {[lsearch -exact $masters [master_of $inst]] >= 0} {
      lappend result $inst
    }
  }
  return $result
}

if {$level eq "arc_slice"} {
  set cluster [insts_of {fakeram_256x64 fakeram_256x128}]
  set unpaired [facing_pairs $cluster]
  set allowed [expr {[llength $cluster] % 2}]
  report_item [expr {[llength $cluster] > 0 && [llength $unpaired] <= $allowed}] macro_facing_pairs \
    "[llength $cluster] bucket and point banks, [llength $unpaired] without a facing partner [lrange $unpaired 0 2]"
}

if {$level eq "arc_top"} {
  set staging [insts_of fakeram_256x128]
  set unpaired [facing_pairs $staging]
  set allowed [expr {[llength $staging] % 2}]
  report_item [expr {[llength $staging] == 5 && [llength $unpaired] <= $allowed}] macro_facing_pairs \
    "[llength $staging] staging macros, [llength $unpaired] without a facing partner [lrange $unpaired 0 2]"

  set wrong {}
  foreach inst [insts_of fakeregfile_128x64] {
    if {[pin_edge $inst] ne "east"} {
      lappend wrong "[$inst getName] pins [pin_edge $inst]"
    }
  }
  foreach inst [insts_of fakeregfile_64x64] {
    if {[pin_edge $inst] ne "west"} {
      lappend wrong "[$inst getName] pins [pin_edge $inst]"
    }
  }
  set fifo_count [llength [insts_of {fakeregfile_128x64 fakeregfile_64x64}]]
  report_item [expr {$fifo_count == 3 && [llength $wrong] == 0}] macro_fifo_pins \
    "$fifo_count FIFO macros, input pins east and output pins west; [expr {[llength $wrong] ? $wrong : {as planned}}]"

  # Spine macros between the slice rows
  set outside {}
  if {[array size slice] == 4} {
    set spine_y0 [[$slice(u_slice2) getBBox] yMax]
    set spine_y1 [[$slice(u_slice0) getBBox] yMin]
    foreach inst $memories {
      set bbox [$inst getBBox]
      if {[$bbox yMin] < $spine_y0 || [$bbox yMax] > $spine_y1} {
        lappend outside [$inst getName]
      }
    }
  }
  report_item [expr {[array size slice] == 4 && [llength $outside] == 0}] macros_in_spine \
    "[llength $memories] macros, [llength $outside] outside the spine [lrange $outside 0 2]"
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

proc net_sinks {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Clock root of a register: back through buffers and clock gates to a port. Roots are
# kept by net, since an unbuffered clock net before the tree reaches every register.
proc clock_root {iterm} {
  global root_of_net
  set visited {}
  set root "too deep"
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set root "unclocked"
      break
    }
    if {[info exists root_of_net($net)]} {
      set root $root_of_net($net)
      break
    }
    lappend visited $net
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} {
      set root [$port getName]
      break
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq "NULL"} {
      set root "undriven"
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      set root "[master_of $inst] [$inst getName]"
      break
    }
    set iterm $next
  }
  foreach net $visited {
    set root_of_net($net) $root
  }
  return $root
}

# Next stop of a chain from a net, through buffers and inverters: the scan input of a
# flop, a slice's scan input or a scan output port. More than one is a fork.
proc chain_next {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0 && [llength $seen] < 256} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [lsearch -exact $seen $net] >= 0} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach sink [net_sinks $net] {
      set inst [$sink getInst]
      set master [master_of $inst]
      set pin [[$sink getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $sink]
      } elseif {[is_through_cell $master]} {
        lappend queue [[output_iterm $inst] getNet]
      }
    }
  }
  return $found
}

# Follow one chain from a net; returns {flops domains end slice_pin last_flop}
proc trace_chain {net} {
  set flops 0
  set domains {}
  set last ""
  for {set step 0} {$step < 100000} {incr step} {
    set found [chain_next $net]
    if {[llength $found] == 0} {
      return [list $flops $domains "open" "" $last]
    }
    if {[llength $found] > 1} {
      return [list $flops $domains "fork" "" $last]
    }
    lassign [lindex $found 0] kind object
    switch $kind {
      port {
        return [list $flops $domains [$object getName] "" $last]
      }
      block {
        return [list $flops $domains "block" $object $last]
      }
      flop {
        incr flops
        set last [$object getName]
        set domain [clock_root [$object findITerm CLK]]
        if {[lsearch -exact $domains $domain] < 0} {
          lappend domains $domain
        }
        set net [[output_iterm $object] getNet]
      }
    }
  }
  return [list $flops $domains "loop" "" $last]
}

set chain_count   0
set chain_misses  {}
set longest       0
set own_domains   {}
set chained_flops 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  lassign [trace_chain [$bterm getNet]] flops domains end slice_pin last
  if {$end eq "block"} {
    # A slice chain: its own length is checked on the slice; go on from its scan_out
    set inst [$slice_pin getInst]
    set index [string map {scan_in scan_out} [[$slice_pin getMTerm] getName]]
    lassign [trace_chain [[$inst findITerm $index] getNet]] after after_domains end slice_pin
    if {$after > 0 || ![string match scan_out* $end]} {
      lappend chain_misses "[$bterm getName] through [$inst getName] ends $end"
    }
    incr chain_count
    continue
  }
  incr chain_count
  incr chained_flops $flops
  set longest [expr {max($longest, $flops)}]
  if {![string match scan_out* $end]} {
    lappend chain_misses "[$bterm getName] ends $end after $flops flops"
  } elseif {$flops == 0 || $flops > $chain_max_flops} {
    lappend chain_misses "[$bterm getName] holds $flops flops"
  } elseif {[llength $domains] != 1} {
    lappend chain_misses "[$bterm getName] mixes $domains"
  } elseif {[regexp {\.stage1(\$|$)} $last]} {
    # A chain that ends on a synchronizer's first stage fails the crossing check
    lappend chain_misses "[$bterm getName] ends on the synchronizer stage $last"
  } else {
    lappend own_domains [lindex $domains 0]
  }
}

# Only flops with an asynchronous set or clear may stay off the chains, since the kit
# has no scan flop with one
set scan_flops 0
set plain_flops 0
foreach inst $cells {
  set master [master_of $inst]
  if {[is_scan_flop $master]} {
    incr scan_flops
  } elseif {[is_flop $master]} {
    incr plain_flops
    if {![regexp {^(DFFASR|ASYNC_)} $master]} {
      lappend chain_misses "[$inst getName] ($master) has no scan input"
    }
  }
}
if {$chained_flops != $scan_flops} {
  lappend chain_misses "$chained_flops of $scan_flops scan flops on chains"
}

if {$level eq "arc_slice"} {
  set wanted_count $slice_chains
  set detail "$chain_count chains, longest $longest flops, $chained_flops scan flops, $plain_flops flops off the chains"
} else {
  set wanted_count $chains_in_all
  set core_count   [llength [lsearch -all -exact $own_domains core_clk]]
  set fabric_count [llength [lsearch -all -exact $own_domains fabric_clk]]
  if {$core_count != $top_core_chains || $fabric_count != $top_fabric_chains} {
    lappend chain_misses "top chains $core_count core and $fabric_count fabric"
  }
  set detail "$chain_count chains in all ($core_count core and $fabric_count fabric at the top), longest $longest flops, $plain_flops flops off the chains"
}
if {$chain_count != $wanted_count} {
  lappend chain_misses "$chain_count chains where $wanted_count are planned"
}
if {[llength $chain_misses] > 0} {
  set detail "[llength $chain_misses] misses, first: [lindex $chain_misses 0]; $detail"
}
report_item [expr {[llength $chain_misses] == 0}] scan_chains $detail

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# Settings are the level's technology set-up (set tech(signal_max) M6) or make
# assignments (MAX_ROUTING_LAYER = M6); the last one read wins.
proc setting {file tech_key make_name} {
  set value ""
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp "^\\s*set\\s+tech\\($tech_key\\)\\s+\\W?(\\w+)" $line -> found]} {
      set value $found
    }
    if {[regexp "^\\s*(export\\s+)?$make_name\\s*\[?:\]?=\\s*(\\S+)" $line -> export found]} {
      set value $found
    }
  }
  close $handle
  return $value
}

proc layer_number {name} {
  if {[regexp {^M(\d+)$} $name -> number]} {
    return $number
  }
  return 99
}

set layer_misses {}
set top_layer $max_layer($level)
set settings $::env(CHECK_TECH)
set max_setting [setting $settings signal_max MAX_ROUTING_LAYER]
set min_setting [setting $settings signal_min MIN_ROUTING_LAYER]
if {$max_setting ne $top_layer} {
  lappend layer_misses "top signal layer set to '$max_setting'"
}
if {[layer_number $min_setting] > 2} {
  lappend layer_misses "bottom signal layer set to '$min_setting'"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[layer_number $layer] > [layer_number $top_layer] && ![is_supply $bterm]} {
        lappend layer_misses "port [$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    set layer [[$shape getTechLayer] getName]
    if {[layer_number $layer] > [layer_number $top_layer]} {
      lappend layer_misses "net [$net getName] on $layer"
      break
    }
  }
}
report_item [expr {[llength $layer_misses] == 0}] routing_layers \
  "signals M1 to $top_layer; [expr {[llength $layer_misses] ? [lrange $layer_misses 0 2] : {settings, ports and wires within}}]"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts "$level: $misses misses"
if {$misses > 0} {
  exit 1
}
exit 0
