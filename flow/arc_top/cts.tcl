# ----------------------------------------------------------------------
# cts.tcl                 Top clock trees, slice H and repair
# ----------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set ::env(STAGE_DB) $::env(RESULTS_DIR)/3_place.odb
source $flow_dir/read.tcl

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set block       [ord::get_db_block]
set db          [ord::get_db]
set dbu         [[$db getTech] getDbUnitsPerMicron]

proc pin_centre {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A clock buffer placed by hand, driven from a net, with a new net of its own
proc clock_buffer {name master x y input} {
  global block db dbu
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

set_wire_rc -clock -layer $cts(wire_layer)

# ----------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own and clock them well
# before the registers around them. Their clock pins are taken off the clock here and
# hung on the register tree once it is built.
set core_net   [[$block findBTerm core_clk] getNet]
set fabric_net [[$block findBTerm fabric_clk] getNet]
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "arc_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq $core_net} {
      lappend sram_pins [list $iterm core_clk]
    } elseif {$net eq $fabric_net} {
      lappend sram_pins [list $iterm fabric_clk]
    } else {
      error "[$inst getName]/[[$iterm getMTerm] getName] is not on a clock port's net"
    }
    $iterm disconnect
  }
}
puts "[llength $sram_pins] SRAM clock pins held off the tree"

# ----------------------------------------------------------------------
# Core clock H to the slices
# ----------------------------------------------------------------------

# Each slice has its clock pin in the middle of its spine edge. The H starts at the
# centre of the four pins and reaches them over two equal branches, so the four slices
# see one latency.
set slice_pins {}
foreach iterm [$core_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "arc_slice"} {
    lappend slice_pins $iterm
  }
}
if {[llength $slice_pins] != 4} {
  error "core_clk reaches [llength $slice_pins] slice clock pins, not 4"
}
set xs {}
set ys {}
foreach iterm $slice_pins {
  lassign [pin_centre $iterm] x y
  lappend xs $x
  lappend ys $y
}
set h_west [tcl::mathfunc::min {*}$xs]
set h_east [tcl::mathfunc::max {*}$xs]
set h_x    [expr {($h_west + $h_east) / 2.0}]
set h_y    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]

set h_trunk [clock_buffer core_h_root $cts(root_cell) $h_x $h_y $core_net]
foreach side {west east} x [list $h_west $h_east] {
  set branch($side) [clock_buffer core_h_$side $cts(branch_cell) $x $h_y $h_trunk]
}
foreach iterm $slice_pins {
  lassign [pin_centre $iterm] x y
  set side [expr {$x < $h_x ? "west" : "east"}]
  $iterm disconnect
  $iterm connect $branch($side)
}
puts [format "core H from %.1f %.1f, branches at x %.1f and %.1f" $h_x $h_y $h_west $h_east]

detailed_placement

set h_nets {}
foreach name {core_h_root core_h_west core_h_east} {
  set_dont_touch [get_cells $name]
  lappend h_nets ${name}_out
}
set_dont_touch [get_nets $h_nets]

# Layers of the H nets come from the tool hook
if {$::env(TOP_CTS_HOOK) ne ""} {
  source $::env(TOP_CTS_HOOK)
}

# ----------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------

# The tree builder keeps the H, which it may not touch, and counts the time behind its
# root, the slices' insertion delay from their view included, when it balances the core
# tree. The top's registers so come out clocked as late as the slices' own. Given
# -clk_nets, it left the clock gates' branches unbalanced, with the registers' latency
# spread over 137 ps against 44 ps without.
clock_tree_synthesis \
  -buf_list  $tech(cts_cells) \
  -root_buf  $tech(cts_root) \
  {*}[tree_skew_bound $cts(max_skew)]

# ----------------------------------------------------------------------
# SRAM clock pins onto the register tree
# ----------------------------------------------------------------------

proc behind_gate {net} {
  global block
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 1
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  return 1
}

# Free-running leaf nets of each clock, by the place of a register on them
foreach clock {core_clk fabric_clk} {
  set leaves($clock) {}
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock]] -filter "is_clock==1"] {
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    set name [$net getName]
    if {![info exists free($name)]} {
      set free($name) [expr {![behind_gate $net] && [driver_of $net] ne "NULL"}]
    }
    if {$free($name)} {
      lappend leaves($clock) [concat [pin_centre $iterm] [list $net]]
    }
  }
}

# Each SRAM clock pin gets a buffer of its own beside it, a copy of the leaf buffer of the
# nearest free-running register and driven from the same net, so the SRAM takes the
# registers' latency without loading their leaf.
set copies 0
set sram_report [open $reports_dir/4_cts_sram_clocks.txt w]
foreach entry $sram_pins {
  lassign $entry iterm clock
  lassign [pin_centre $iterm] x y
  set best ""
  set best_distance 1e12
  foreach leaf $leaves($clock) {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  set leaf_buffer [[driver_of $best] getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set output [clock_buffer ${clock}_sram_$copies [[$leaf_buffer getMaster] getName] $x $y $parent]
  $iterm connect $output
  puts $sram_report [format "%-48s %-6s beside %-24s %6.1f um from its register" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$leaf_buffer getName] $best_distance]
  incr copies
}
close $sram_report
detailed_placement

# ----------------------------------------------------------------------
# Repair after the tree
# ----------------------------------------------------------------------

# Port budgets count from the built tree's mean arrival, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tree_setup [worst_slack -max -corner ss]
set tree_hold  [worst_slack -min -corner ff]

repair_design
repair_timing -setup -setup_margin $cts(setup_margin)

# Delay cells serve hold repair alone
unset_dont_use $tech(hold_cells)
repair_timing -hold -hold_margin $cts(hold_margin)
set_dont_use $tech(hold_cells)

detailed_placement
check_placement -verbose

save_stage $results_dir/4_cts

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

estimate_parasitics -placement

# Mean clock arrival at the slices' clock pins, midway between early and late
proc slice_pin_arrival {corner} {
  set total 0.0
  set pins [get_pins u_slice*/core_clk]
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2.0}]
  }
  return [expr {$total / [llength $pins]}]
}

# Insertion delay of the slice as its SS view gives it, first entry of the table
set handle [open $::env(SLICE_LIB)]
set view [read $handle]
close $handle
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $view -> slice_insertion]} {
  error "no max_clock_tree_path in $::env(SLICE_LIB)"
}

set summary [open $reports_dir/4_cts_summary.txt w]
puts $summary [format "%-32s %.1f" ss_slice_view_insertion_ps $slice_insertion]
puts $summary [format "%-32s %.1f" ss_setup_wns_tree_ps $tree_setup]
puts $summary [format "%-32s %.1f" ff_hold_wns_tree_ps $tree_hold]
foreach corner {ss ff} {
  puts $summary [format "%-32s %.1f" ${corner}_slice_pin_arrival_ps [slice_pin_arrival $corner]]
  puts $summary [format "%-32s %.1f" ${corner}_core_mean_latency_ps [mean_clock_arrival core_clk $corner]]
  puts $summary [format "%-32s %.1f" ${corner}_fabric_mean_latency_ps [mean_clock_arrival fabric_clk $corner]]
}
foreach corner {ss ff} {
  puts $summary [format "%-32s %.1f" ${corner}_setup_wns_ps [worst_slack -max -corner $corner]]
  puts $summary [format "%-32s %.1f" ${corner}_hold_wns_ps [worst_slack -min -corner $corner]]
}
puts $summary [format "%-32s %.1f" tns_ps [total_negative_slack -max]]
close $summary

report_clock_skew > $reports_dir/4_cts_skew.txt
report_checks -path_delay max -corner ss -group_path_count 5 -digits 1 > $reports_dir/4_cts_timing.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 >> $reports_dir/4_cts_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports_dir/4_cts_timing.rpt
