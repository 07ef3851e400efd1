# ----------------------------------------------------------------------
# scan.tcl                Scan flop swap and chain stitching by location
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

# Replaces each plain flop by its scan twin in place, keeping its name, with the scan
# enable joined and the scan input left open until the chains are stitched.
proc scan_swap {} {
  global tech
  set block    [ord::get_db_block]
  set db       [ord::get_db]
  set scan_en  [[$block findBTerm scan_en] getNet]
  array set twin $tech(scan_pairs)

  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![info exists twin($master_name)]} {
      continue
    }
    set name   [$inst getName]
    set scan   [odb::dbInst_create $block [$db findMaster $twin($master_name)] "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan findITerm SE] connect $scan_en
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
  }

  # Synthesis ties the test enable of the clock gates that it infers low, which would
  # stop the clock of their registers in shift. They follow scan_en instead.
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set term [$inst findITerm SE]
    set tie [$term getNet]
    $term disconnect
    $term connect $scan_en
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
      set driver [driver_of $tie]
      if {$driver ne "NULL"} {
        remove_dead [$driver getInst]
      }
      odb::dbNet_destroy $tie
    }
    incr gates
  }
  global_connect
  puts "scan swap: $swapped flops replaced by scan flops, $gates clock gates enabled by scan_en"
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

# Clock port that reaches a register, back through clock buffers and gates
proc scan_clock_root {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$cell findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Splits registers into bands by height, one band a chain, and orders each band along
# columns from west to east, up one column and down the next. Every chain then starts
# near the scan inputs on the west edge and ends near the scan outputs on the east edge.
proc scan_bands {insts count} {
  global scan
  set dbu    [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set column [expr {round($scan(column_width) * $dbu)}]
  set by_height {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend by_height [list $y $x $inst]
  }
  set by_height [lsort -integer -index 0 $by_height]
  set total [llength $by_height]
  set bands {}
  for {set band 0} {$band < $count} {incr band} {
    set members [lrange $by_height [expr {$band * $total / $count}] [expr {($band + 1) * $total / $count - 1}]]
    set keyed {}
    foreach item $members {
      lassign $item y x inst
      set index [expr {$x / $column}]
      lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set ordered {}
    foreach item $keyed {
      lappend ordered [lindex $item 2]
    }
    lappend bands $ordered
  }
  return $bands
}

# A chain must not end on the first stage of a synchronizer
proc is_sync_first_stage {inst} {
  return [regexp {\.stage1(\$|$)} [$inst getName]]
}

proc scan_output_net {inst} {
  set block [ord::get_db_block]
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]__scan_q"]
    $iterm connect $net
  }
  return $net
}

# Port that feeds a net, back through buffers and inverter pairs
proc port_behind {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set port [lindex [$net getBTerms] 0]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Removes a cell whose outputs drive nothing, and then its drivers in turn
proc remove_dead {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      remove_dead [$driver getInst]
    }
  }
}

# Free a scan output port from the constant that holds it until stitching
proc scan_free_output {bterm} {
  set net [$bterm getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    $driver disconnect
    remove_dead $inst
  }
  return $net
}

proc scan_stitch {} {
  global scan
  set block [ord::get_db_block]
  set db    [ord::get_db]

  # Each slice's chain leaves on the scan output numbered like the input that feeds it
  set slice_chains 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "arc_slice"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match scan_in* $pin] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set port [port_behind [$iterm getNet]]
      if {$port eq ""} {
        error "scan stitch: [$inst getName]/$pin is not fed by a scan input port"
      }
      set output [string map {scan_in scan_out} [$port getName]]
      set out_net [scan_free_output [$block findBTerm $output]]
      set slice_out [$inst findITerm [string map {scan_in scan_out} $pin]]
      set old_net [$slice_out getNet]
      $slice_out disconnect
      if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
      $slice_out connect $out_net
      incr slice_chains
    }
  }
  puts "scan stitch: $slice_chains slice chains joined to their output ports"

  # The top's own scan inputs drive nothing yet; the others reach a slice
  set own_inputs {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match scan_in* $name]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      lappend own_inputs $name
    }
  }
  set own_inputs [lsort -dictionary $own_inputs]
  set wanted 0
  foreach {clock count} $scan(chains_per_clock) {
    incr wanted $count
  }
  if {[llength $own_inputs] != $wanted} {
    error "scan stitch: [llength $own_inputs] free scan inputs ($own_inputs), $wanted chains planned"
  }

  # Scan flops by clock
  foreach {clock count} $scan(chains_per_clock) {
    set flops($clock) {}
  }
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [[$inst findITerm SI] getNet] ne "NULL"} {
      continue
    }
    set clock [scan_clock_root $inst]
    if {![info exists flops($clock)]} {
      error "scan stitch: [$inst getName] is clocked by '$clock'"
    }
    lappend flops($clock) $inst
  }

  set port_index 0
  foreach {clock count} $scan(chains_per_clock) {
    set total [llength $flops($clock)]
    if {$total > $count * $scan(chain_limit)} {
      error "scan stitch: $total flops on $clock exceed $count chains of $scan(chain_limit)"
    }
    foreach members [scan_bands $flops($clock) $count] {
      for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
        if {![is_sync_first_stage [lindex $members $last]]} {
          break
        }
      }
      set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

      set input  [lindex $own_inputs $port_index]
      set output [string map {scan_in scan_out} $input]

      # Names of new objects keep no brackets, which parasitics files read as bus bits
      set stem   [string map {[ _ ] {}} $output]
      set net    [[$block findBTerm $input] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[string map {[ _ ] {}} $input]_net"]
        [$block findBTerm $input] connect $net
      }
      foreach inst $members {
        [$inst findITerm SI] connect $net
        set net [scan_output_net $inst]
      }

      set out_net [scan_free_output [$block findBTerm $output]]
      set buffer [odb::dbInst_create $block [$db findMaster $scan(out_buffer)] "${stem}_buffer"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out_net
      lassign [[lindex $members end] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED

      puts "scan chain $input to $output: [llength $members] flops on $clock"
      incr port_index
    }
  }
  global_connect
}
