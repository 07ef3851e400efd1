# ----------------------------------------------------------------------
# tie_move.tcl          Tie cells of router violations moved and rerouted
# ----------------------------------------------------------------------
# Not part of the flow. Sourced by flow/arc_top/route.tcl after its second
# detailed_route call, with reports_dir, fill_cells and route set there.

# Tie cells that the placer stacks in neighbouring rows beside a macro's pins can leave two
# line ends on M5 closer than the router mends. For each violation left between nets, the
# tie cell that drives the last of them moves ten sites along its row, the fill is placed
# again, and the nets of the violations are routed once more.
if {[detailed_route_num_drvs] > 0} {
  set block [ord::get_db_block]
  set handle [open $reports_dir/5_2_route_drc.rpt]
  set drc_text [read $handle]
  close $handle
  set tie_masters [concat $tech(tie_high) $tech(tie_low)]
  set moved_ties {}
  set rerouted_nets {}
  foreach {line names} [regexp -all -line -inline {^\s*srcs:(.*)$} $drc_text] {
    set nets {}
    foreach {token name} [regexp -all -inline {net:(\S+)} $names] {
      lappend nets [$block findNet $name]
    }
    if {[llength $nets] == 0} {
      continue
    }
    set driver [driver_of [lindex $nets end]]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in $tie_masters} {
      if {[lsearch -exact $moved_ties [$driver getInst]] < 0} {
        lappend moved_ties [$driver getInst]
      }
      lappend rerouted_nets {*}$nets
    }
  }
  puts "route: moving [llength $moved_ties] tie cells of the violations left"
  if {[llength $moved_ties] > 0} {
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    global_route -start_incremental
    remove_fillers
    foreach inst $moved_ties {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + 10 * $site_width}] $y
    }
    detailed_placement
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
    foreach net [lsort -unique $rerouted_nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route \
      -output_drc      $reports_dir/5_2_route_drc.rpt \
      -droute_end_iter $route(end_iteration) \
      -verbose         1
  }
}
