# ----------------------------------------------------------------------
# floorplan.tcl         Slice outline, macros, pins, taps and grid
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

read_physical
read_libraries ss
read_verilog $::env(NETLIST)
link_design arc_slice
read_sdc $::env(SDC_FILE)
source $tech(rc_script)
source_layer_rc
set_dont_use $tech(dont_use)

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------
# Scan flop swap
# ----------------------------------------------------------------------
# Each DFFHQN becomes the SDFH of the same drive. SE goes to the scan
# enable now, and SI is tied to the flop's own output until the chains
# are stitched by location after the first global placement.

set scan_enable [$block findNet $scan(enable_port)]
set swapped 0
foreach {flop_name scan_name} $tech(scan_pairs) {
    set scan_master [$db findMaster $scan_name]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $flop_name} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach term {D CLK QN} {
            dict set nets $term [[$inst findITerm $term] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {term net} $nets {
            [$scan_inst findITerm $term] connect $net
        }
        [$scan_inst findITerm SE] connect $scan_enable
        [$scan_inst findITerm SI] connect [dict get $nets QN]
        incr swapped
    }
}
puts "scan: $swapped flops swapped to scan flops"

# ----------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------
# Synthesis ties the test enable of the gates that it infers low. They
# take the root gate's test enable instead, so that shift and capture
# reach every register.

set root_gate [$block findInst u_root_gate.u_cell]
set test_enable [[$root_gate findITerm SE] getNet]
set rewired 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]] || $inst eq $root_gate} {
        continue
    }
    set term [$inst findITerm SE]
    $term disconnect
    $term connect $test_enable
    incr rewired
}
puts "clock gates: $rewired test enables joined to [$test_enable getName]"

# Remove tie cells left without loads
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set out [lindex [$inst getITerms] 0]
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            set out $term
        }
    }
    set net [$out getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------
# The core holds the macros, their halos and the standard cells at the
# starting utilization. The cell area counts the scan flops that the swap
# above put in, so the utilization holds for the netlist that is placed.
# The aspect comes from the die (see settings).

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set halo_area 0.0
set halo $floorplan(halo)
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width  [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set halo_area  [expr {$halo_area + ($width + 2 * $halo) * ($height + 2 * $halo) - $width * $height}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}

# A halo that lies outside the core or over a neighbouring macro's halo
# leaves no room to lose, so the first pass takes every halo whole and the
# second takes the union that the first pass placed, clipped to the core.

proc kept_macro_area {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set halo [expr {round($::floorplan(halo) * [$block getDbUnitsPerMicron])}]
    set boxes {}
    set xs [list [$core xMin] [$core xMax]]
    set ys [list [$core yMin] [$core yMax]]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set bbox [$inst getBBox]
        set x0 [expr {max([$core xMin], [$bbox xMin] - $halo)}]
        set y0 [expr {max([$core yMin], [$bbox yMin] - $halo)}]
        set x1 [expr {min([$core xMax], [$bbox xMax] + $halo)}]
        set y1 [expr {min([$core yMax], [$bbox yMax] + $halo)}]
        lappend boxes [list $x0 $y0 $x1 $y1]
        lappend xs $x0 $x1
        lappend ys $y0 $y1
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set area 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set xa [lindex $xs $i]
        set xb [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set ya [lindex $ys $j]
            set yb [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
                    set area [expr {$area + double($xb - $xa) * ($yb - $ya)}]
                    break
                }
            }
        }
    }
    set dbu [$block getDbUnitsPerMicron]
    return [expr {$area / $dbu / $dbu}]
}

# Macro lookups and grid snapping

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc macro_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

proc snap_down {value pitch} {
    expr {floor($value / $pitch + 1e-6) * $pitch}
}

# Moves a macro by whole sites, in the given direction, until an M5
# track runs just outside its pin edge (the left edge at R0, the right
# at MY). With the nearest track half a pitch out, the router stacked
# the pins' vias on it and left spacing violations at the accumulator.
proc pin_edge_x {x width orient step} {
    global site
    set tracks [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set grid [$tracks getGridX]
    set offset [expr {double([lindex $grid 0]) / $dbu}]
    set pitch [expr {double([lindex $grid 1] - [lindex $grid 0]) / $dbu}]
    for {set moves 0} {$moves < 16} {incr moves} {
        set edge [expr {$orient eq "MY" ? $x + $width : $x}]
        set phase [expr {fmod($edge - $offset + 100 * $pitch, $pitch)}]
        set outside [expr {$orient eq "MY" ? fmod($pitch - $phase, $pitch) : $phase}]
        if {$outside < 0.0085 || $outside > $pitch - 1e-4} {
            return $x
        }
        set x [expr {$x + $step * $site}]
    }
    error "floorplan: no M5 track at the pin edge of a macro"
}

foreach pass {whole union} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            $inst setPlacementStatus NONE
        }
    }

    set core_area [expr {$macro_area + $halo_area + $cell_area / $floorplan(utilization)}]

    # Die width 2W + channel = ratio * (2H + spine), with W = core_area / H
    set ratio   $floorplan(die_ratio)
    set offset  [expr {($ratio * $floorplan(spine_height) - $floorplan(slice_channel)) / 2.0}]
    set core_height [expr {(-$offset + sqrt($offset * $offset + 4.0 * $ratio * $core_area)) / (2.0 * $ratio)}]
    set core_width  [expr {$core_area / $core_height}]

    set row  $floorplan(row_height)
    set site $floorplan(site_width)
    set core_height [expr {ceil($core_height / $row) * $row}]
    set core_width  [expr {ceil($core_width / $site) * $site}]
    set margin $floorplan(core_margin)
    set die_width  [expr {$core_width + 2 * $margin}]
    set die_height [expr {$core_height + 2 * $margin}]

    puts [format "outline: cells %.1f um2, macros %.1f um2, halos %.1f um2" $cell_area $macro_area $halo_area]
    puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

    initialize_floorplan \
        -die_area  [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
        -site $tech(site)
    source $tech(tracks_script)

    # ----------------------------------------------------------------------
    # Macro placement
    # ----------------------------------------------------------------------
    # The bucket and point banks form one row of facing pairs across the
    # middle of the top edge: bucket pair, two point pairs, bucket pair. Each
    # pair's pin channel lies between its MY and its R0 macro (fakeram pins
    # are on the left edge at R0), and neighbouring pairs stand back to back.
    # A small gap parts the backs, because the supply pins of one macro run
    # to its edge and break M4 spacing to the obstruction of the next.
    # The accumulator pairs stand at the right edge just above the port
    # registers, and the reconstructed store between them and the cluster.
    # Their pin channels are wider than the cluster's, because the
    # accumulators have more pins for their height and their update logic
    # is placed in the channels.

    set buckets [macros_of fakeram_256x64]
    set points  [macros_of fakeram_256x128]
    set recon   [lindex [macros_of fakeram7_64x256] 0]
    set accums  [macros_of fakeregfile_128x64]
    lassign [macro_size fakeram_256x64]     bucket_width bucket_height
    lassign [macro_size fakeram_256x128]    point_width  point_height
    lassign [macro_size fakeram7_64x256]    recon_width  recon_height
    lassign [macro_size fakeregfile_128x64] accum_width  accum_height

    set channel     $floorplan(pin_channel)
    set core_left   $margin
    set core_bottom $margin
    set core_right  [expr {$margin + $core_width}]
    set core_top    [expr {$margin + $core_height}]

    # Cluster
    # It stands in the middle unless the reconstructed store, under its
    # right bucket pair, would then reach the accumulators' halos. The
    # limit keeps 57 sites for the pin-edge moves of the six macros up to
    # the last point bank and of the store, seven sites at most each.
    set gap $floorplan(macro_gap)
    set accum_channel $floorplan(accum_channel)
    set accum_left [snap_down [expr {$core_right - 4 * $accum_width - 2 * $accum_channel - $gap}] $site]
    set point_reach [expr {2 * $bucket_width + 4 * $point_width + 3 * $channel + 2 * $gap}]
    set cluster [list {*}[lrange $buckets 0 1] {*}$points {*}[lrange $buckets 2 3]]
    set cluster_width [expr {4 * $bucket_width + 4 * $point_width + 4 * $channel + 3 * $gap}]
    set cluster_middle [expr {$core_left + ($core_width - $cluster_width) / 2.0}]
    set cluster_limit [expr {$accum_left - 4 * $halo - $recon_width - $point_reach - 57 * $site}]
    set x [snap_down [expr {min($cluster_middle, $cluster_limit)}] $site]
    set index 0
    foreach name $cluster {
        lassign [macro_size [[[$block findInst $name] getMaster] getName]] width height
        set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
        set x [pin_edge_x $x $width $orient 1]
        place_macro -macro_name $name -location [list $x [snap_down [expr {$core_top - $height}] $row]] -orientation $orient
        set x [snap [expr {$x + $width + ($index % 2 == 0 ? $channel : $gap)}] $site]
        incr index
    }

    # Accumulator pairs
    set accum_bottom [snap [expr {$core_bottom + $floorplan(port_rows)}] $row]
    set x $accum_left
    set index 0
    foreach name $accums {
        set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
        set x [pin_edge_x $x $accum_width $orient -1]
        place_macro -macro_name $name -location [list $x $accum_bottom] -orientation $orient
        set x [snap [expr {$x + $accum_width + ($index % 2 == 0 ? $accum_channel : $gap)}] $site]
        incr index
    }

    # Reconstructed store, under the right bucket pair
    set last_point [$block findInst [lindex $points end]]
    set recon_x [snap [expr {double([[$last_point getBBox] xMax]) / $dbu + 2 * $halo}] $site]
    set recon_top [expr {$core_top - $bucket_height - 2 * $halo}]
    set recon_y [snap_down [expr {$recon_top - $recon_height}] $row]
    set recon_x [pin_edge_x $recon_x $recon_width R0 1]
    if {$recon_x + $recon_width + 2 * $halo > $accum_left} {
        error "floorplan: no room for the reconstructed store between the point banks and the accumulators"
    }
    place_macro -macro_name $recon -location [list $recon_x $recon_y] -orientation R0


    set kept_area [kept_macro_area]
    set halo_area [expr {$kept_area - $macro_area}]
    puts [format "outline %s: halos %.1f um2 inside the core as a union" $pass $halo_area]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------
# Every pin faces the spine on the bottom edge. Signal pins share the
# span next to the inner corner, and the clock enters at the middle.

place_pin -pin_name $pins(clock_port) -layer $pins(layer) \
    -location [list [snap [expr {$die_width / 2.0}] 0.048] 0] -force_to_die_boundary

set signal_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] ne $pins(clock_port) && [$bterm getSigType] eq "SIGNAL"} {
        lappend signal_pins [$bterm getName]
    }
}
set span_left [expr {$die_width - $pins(span)}]
set_io_pin_constraint -pin_names $signal_pins -region [format "bottom:%.3f-%.3f" $span_left $die_width]
place_pins -hor_layers M4 -ver_layers $pins(layer) -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------
# Port registers and root clock gate
# ----------------------------------------------------------------------
# Every functional port is registered within 20 um of its pin, so the
# registers that a port reaches through buffers and inverters alone go
# into a region in the rows below the accumulators, across the signal pin
# span. The root clock gate stands at the clock pin.

proc through_buffers {term} {
    set master [[$term getInst] getMaster]
    expr {[string match BUF* [$master getName]] || [string match INV* [$master getName]]}
}

proc port_registers {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach term [$net getITerms] {
                set inst [$term getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && ([$term getMTerm] eq [[$inst getMaster] findMTerm D] || [$term isOutputSignal])} {
                    lappend found $inst
                } elseif {[through_buffers $term]} {
                    foreach other [$inst getITerms] {
                        if {$other ne $term && [$other isOutputSignal] != [$term isOutputSignal] && [$other getNet] ne "NULL"} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

set skip_ports [list $pins(clock_port) $scan(enable_port) $scan(test_port)]
set registers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL" || $name in $skip_ports || [string match "$scan(in_port)*" $name] || [string match "$scan(out_port)*" $name]} {
        continue
    }
    foreach inst [port_registers $bterm] {
        dict set registers [$inst getName] $inst
    }
}

set region_left   [expr {int(($core_right - $pins(span)) * $dbu)}]
set region_right  [expr {int($core_right * $dbu)}]
set region_bottom [expr {int($core_bottom * $dbu)}]
set region_top    [expr {int(($accum_bottom - $halo) * $dbu)}]
set region [odb::dbRegion_create $block port_registers]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $region_left $region_bottom $region_right $region_top
set group [odb::dbGroup_create $region port_registers]
foreach inst [dict values $registers] {
    $group addInst $inst
}
puts "port registers: [dict size $registers] in the region by the signal pins"

set clock_x [snap [expr {$die_width / 2.0}] $site]
place_inst -name u_root_gate.u_cell -location [list $clock_x $core_bottom] -status FIRM

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance $grid(tap_distance) -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
    -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------
# Rails on M1 and M2, straps on M5 and M6, pins on M6 for the top. The
# macros' M4 rails join the M5 straps above them.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name slice_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice_grid -layer M5 -width $grid(m5_width) -spacing $grid(m5_spacing) \
    -pitch $grid(m5_pitch) -offset $grid(m5_offset)

# The M6 pairs are centred on the core's height, so that neither edge row
# lies more than half a pitch from a pair. With a fixed offset the top
# rows of one outline lay 4.2 um from the last pair, where the sign-off
# read the slice's worst static drop.
set m6_pair   [expr {2 * $grid(m6_width) + $grid(m6_spacing)}]
set m6_count  [expr {int(floor(($core_height - $m6_pair) / $grid(m6_pitch))) + 1}]
set m6_offset [expr {floor(($core_height - ($m6_count - 1) * $grid(m6_pitch) - $m6_pair) / 2.0 / 0.001) * 0.001}]
add_pdn_stripe -grid slice_grid -layer M6 -width $grid(m6_width) -spacing $grid(m6_spacing) \
    -pitch $grid(m6_pitch) -offset $m6_offset
add_pdn_connect -grid slice_grid -layers {M1 M2}
add_pdn_connect -grid slice_grid -layers {M2 M5}
add_pdn_connect -grid slice_grid -layers {M5 M6}

define_pdn_grid -name macro_grid -voltage_domains CORE -macro -default \
    -orient {R0 R180 MX MY} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macro_grid -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

set rows_area 0.0
foreach row_obj [$block getRows] {
    set box [$row_obj getBBox]
    set rows_area [expr {$rows_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
}
set report [open [file join $build_dir floorplan.txt] w]
puts $report [format "core          %.3f x %.3f um" $core_width $core_height]
puts $report [format "die           %.3f x %.3f um" $die_width $die_height]
puts $report [format "cells         %.1f um2" $cell_area]
puts $report [format "macros        %.1f um2" $macro_area]
puts $report [format "halos         %.1f um2" $halo_area]
puts $report [format "utilization   %.4f of the core less macros and halos" [expr {$cell_area / ($core_width * $core_height - $macro_area - $halo_area)}]]
puts $report [format "rows          %.1f um2" $rows_area]
puts $report "scan flops    $swapped"
puts $report "clock gates   $rewired"
puts $report "port regs     [dict size $registers]"
close $report

save_stage [file join $build_dir floorplan]
