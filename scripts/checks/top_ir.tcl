# ----------------------------------------------------------------------
# top_ir.tcl            Top static drop with each slice's load spread
# ----------------------------------------------------------------------

set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set misses 0
proc report_item {passed item detail} {
    global misses
    puts [format "%s  %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr misses
    }
}

proc require_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        error "missing or empty input $path"
    }
}

proc read_lines {path} {
    require_file $path
    set handle [open $path]
    set text [read $handle]
    close $handle
    return [split $text \n]
}

# ----------------------------------------------------------------------
# Sign-off configuration
# ----------------------------------------------------------------------
# Only the keys below are read. A line that the reader does not take
# stops the check inside the tables it reads, and is skipped elsewhere.
# Multi-line values are joined by their brackets first, with quoted
# strings left out of the count.

set number {[-+]?[0-9]+(?:\.[0-9]*)?(?:[eE][-+]?[0-9]+)?}

proc bracket_balance {text} {
    regsub -all {"[^"]*"} $text {} bare
    return [expr {[regexp -all {\[} $bare] - [regexp -all {\]} $bare]}]
}

proc source_points {path text} {
    global number
    set points {}
    set pattern "\\\[\\s*\"(\\w+)\"\\s*,\\s*($number)\\s*,\\s*($number)\\s*\\\]"
    foreach {whole layer x y} [regexp -all -inline $pattern $text] {
        lappend points [list $layer $x $y]
    }
    regsub -all $pattern $text {} rest
    if {![regexp {^[\s\[\],]*$} $rest]} {
        error "$path: unparsed source list: [string range [string trim $rest] 0 60]"
    }
    return $points
}

proc set_once {name key value path} {
    upvar #0 $name table
    if {[info exists table($key)] && $table($key) != $value} {
        error "$path: $key given twice, as $table($key) and $value"
    }
    set table($key) $value
}

proc read_config {path with_sources} {
    global number includes ir_limit_pct macro_mw sources
    set table ""
    set pending ""
    foreach line [read_lines $path] {
        regsub {\s*#[^"]*$} $line {} line
        if {$pending ne ""} {
            append pending " " $line
            if {[bracket_balance $pending] > 0} {
                continue
            }
            set line $pending
            set pending ""
        } elseif {[regexp {^\s*\w[\w.]*\s*=\s*\[} $line] && [bracket_balance $line] > 0} {
            set pending $line
            continue
        }
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^\[\[(.+)\]\]$} $line -> name] || [regexp {^\[([^\]]+)\]$} $line -> name]} {
            set table [string trim $name]
            continue
        }
        if {![regexp {^([\w.]+)\s*=\s*(.*)$} $line -> key value]} {
            if {$table in {"" limits power power.macro_mw power.sources}} {
                error "$path: unparsed line: $line"
            }
            continue
        }

        # Dotted keys under a plain power table
        if {$table eq "power"} {
            if {![regexp {^(macro_mw|sources)\.(\w+)$} $key -> part key]} {
                error "$path: power key $key is not modelled by this check"
            }
            set scope power.$part
        } else {
            set scope $table
        }

        switch -- $scope {
            "" {
                if {$key eq "include"} {
                    foreach {whole name} [regexp -all -inline {"([^"]+)"} $value] {
                        lappend includes $name
                    }
                }
            }
            limits {
                if {$key eq "ir_drop_pct"} {
                    if {![regexp "^$number\$" $value]} {
                        error "$path: unparsed ir_drop_pct: $value"
                    }
                    set ir_limit_pct $value
                }
            }
            power.macro_mw {
                if {![regexp "^$number\$" $value]} {
                    error "$path: unparsed macro power: $line"
                }
                set_once macro_mw $key $value $path
            }
            power.sources {
                if {$with_sources} {
                    if {[info exists sources($key)]} {
                        error "$path: sources of $key given twice"
                    }
                    set sources($key) [source_points $path $value]
                }
            }
        }
    }
    if {$pending ne ""} {
        error "$path: unclosed list at the end"
    }
}

set includes {}
read_config $::env(SIGNOFF_CONFIG) [expr {![info exists ::env(BUMPS_FILE)]}]
foreach include $includes {
    read_config $include [expr {![info exists ::env(BUMPS_FILE)]}]
}
if {[info exists ::env(BUMPS_FILE)]} {
    read_config $::env(BUMPS_FILE) 1
}

if {![info exists ir_limit_pct]} {
    error "no ir_drop_pct in $::env(SIGNOFF_CONFIG) or its includes"
}
set rails {VDD VSS}
foreach rail $rails {
    if {![info exists sources($rail)] || [llength $sources($rail)] == 0} {
        error "no supply sources of $rail"
    }
}

# ----------------------------------------------------------------------
# Slice abstract, its supply pins cut into segments
# ----------------------------------------------------------------------
# The slice's abstract gives each supply one pin with all its straps,
# and the grid analysis joins the shapes of one pin in a single terminal.
# A slice's current then enters each strap at its midpoint only, while
# its cells draw it along the whole strap. Each segment therefore
# becomes a pin of its own, and the analysis gives every pin of a net an
# equal share. SEGMENT_UM of 0 keeps the abstract as it is.

proc split_slice_lef {source target segment_um} {
    set lines [read_lines $source]
    set macro ""
    set output {}
    set added {}
    set pieces {}
    set pin_names {}
    set index 0
    set count [llength $lines]
    while {$index < $count} {
        set line [lindex $lines $index]
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
            if {$macro ne ""} {
                error "$source: more than one macro"
            }
            set macro $name
        }
        if {![regexp {^(\s*)PIN\s+(\S+)\s*$} $line -> indent pin]} {
            lappend output $line
            incr index
            continue
        }
        lappend pin_names $pin

        # The whole pin block, up to its END line
        set block {}
        while {$index < $count} {
            set line [lindex $lines $index]
            lappend block $line
            incr index
            if {[regexp "^\\s*END\\s+[string map {[ \\[ ] \\]} $pin]\\s*\$" $line]} {
                break
            }
        }
        if {![regexp {USE\s+(POWER|GROUND)} [join $block \n]]} {
            lappend output {*}$block
            continue
        }

        set header {}
        set rects {}
        set layer ""
        foreach line [lrange $block 1 end-1] {
            set text [string trim $line]
            if {[regexp {^(DIRECTION|USE|SHAPE)\s+\w+\s*;$} $text]} {
                lappend header $text
            } elseif {[regexp {^LAYER\s+(\S+)\s*;$} $text -> layer]} {
            } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $text -> x1 y1 x2 y2]} {
                if {$layer eq ""} {
                    error "$source: pin $pin has a rectangle before its layer"
                }
                lappend rects [list $layer $x1 $y1 $x2 $y2]
            } elseif {$text ni {PORT END}} {
                error "$source: unparsed line in pin $pin: $text"
            }
        }
        if {[llength $rects] == 0} {
            error "$source: supply pin $pin has no rectangle"
        }
        if {$segment_um <= 0} {
            lappend output {*}$block
            lappend pieces $pin [llength $rects]
            continue
        }

        # Equal segments along each strap's length, on the 1 nm grid
        set names {}
        set piece 0
        foreach rect $rects {
            lassign $rect layer x1 y1 x2 y2
            set x1 [expr {round($x1 * 1000)}]
            set y1 [expr {round($y1 * 1000)}]
            set x2 [expr {round($x2 * 1000)}]
            set y2 [expr {round($y2 * 1000)}]
            set along_x [expr {$x2 - $x1 >= $y2 - $y1}]
            set length [expr {$along_x ? $x2 - $x1 : $y2 - $y1}]
            set parts [expr {max(1, round($length / ($segment_um * 1000.0)))}]
            for {set part 0} {$part < $parts} {incr part} {
                set low [expr {round($part * $length / double($parts))}]
                set high [expr {round(($part + 1) * $length / double($parts))}]
                if {$along_x} {
                    set box [list [expr {$x1 + $low}] $y1 [expr {$x1 + $high}] $y2]
                } else {
                    set box [list $x1 [expr {$y1 + $low}] $x2 [expr {$y1 + $high}]]
                }
                set name [expr {$piece == 0 ? $pin : "${pin}_$piece"}]
                lappend names $name
                lappend output "${indent}PIN $name"
                foreach text $header {
                    lappend output "${indent}  $text"
                }
                lappend output "${indent}  PORT" "${indent}    LAYER $layer ;"
                lappend output [format "%s      RECT %.3f %.3f %.3f %.3f ;" $indent \
                    {*}[lmap value $box {expr {$value / 1000.0}}]]
                lappend output "${indent}  END" "${indent}END $name"
                incr piece
            }
        }
        lappend pieces $pin [llength $names]
        lappend added $pin [lrange $names 1 end]
    }
    if {$macro eq ""} {
        error "$source: no macro"
    }
    foreach {pin names} $added {
        foreach name $names {
            if {$name in $pin_names} {
                error "$source: segment pin $name would take the name of a pin of the slice"
            }
        }
    }
    set handle [open $target w]
    puts -nonewline $handle [join $output \n]
    close $handle
    return [list $macro $added $pieces]
}

set segment_um $::env(SEGMENT_UM)
set slice_lef $report_dir/[file tail $::env(SLICE_LEF)]
lassign [split_slice_lef $::env(SLICE_LEF) $slice_lef $segment_um] slice_master slice_added slice_pieces

# ----------------------------------------------------------------------
# Kit, macros and the routed top
# ----------------------------------------------------------------------

source $::env(TECH_TCL)
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
}
read_lef $slice_lef

require_file $::env(DEF_FILE)
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Supply and units of the typical corner
# ----------------------------------------------------------------------
# Every cell's load comes from the figures below. With the kit's cell
# libraries loaded the analysis added a load of its own to the cells and
# read 202 mV in the spine, where the sign-off reads 12 mV, so only their
# units are taken, into a library without cells. The typical corner is
# the one that the sign-off's power and drop are taken at.

set supply_v ""
set unit_lines {}
foreach lib $tech(libs_tt) {
    set handle [open $lib rb]
    if {[string match *.gz $lib]} {
        zlib push gunzip $handle
    }
    set found ""
    set units {}
    while {[gets $handle line] >= 0 && ![regexp {^\s*cell\s*\(} $line]} {
        if {[regexp {^\s*(time_unit|voltage_unit|current_unit|pulling_resistance_unit|leakage_power_unit)\s*:\s*"[^"]+"\s*;} $line]
            || [regexp {^\s*capacitive_load_unit\s*\([^)]*\)\s*;} $line]} {
            lappend units [string trim $line]
        }
        regexp "nom_voltage\\s*:\\s*($number)" $line -> found
    }
    close $handle
    if {$found eq "" || [llength $units] != 6} {
        error "no nominal voltage or not all six units in the header of $lib"
    }
    if {$supply_v ne "" && ($found != $supply_v || $units ne $unit_lines)} {
        error "$lib differs from the other libraries in its voltage or units"
    }
    set supply_v $found
    set unit_lines $units
}

set units_lib $report_dir/kit_units.lib
set handle [open $units_lib w]
puts $handle "library (kit_units) {"
foreach line $unit_lines {
    puts $handle "  $line"
}
puts $handle "  nom_voltage : $supply_v ;"
puts $handle "}"
close $handle
read_liberty $units_lib

# Segment pins join the net of the pin that they were cut from
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices $inst
    }
}
if {[llength $slices] == 0} {
    error "no instance of $slice_master in $::env(DEF_FILE)"
}
foreach inst $slices {
    foreach {pin names} $slice_added {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "[$inst getName] $pin is on no net"
        }
        foreach name $names {
            set iterm [$inst findITerm $name]
            $iterm connect $net
            $iterm setSpecial
        }
    }
}

# ----------------------------------------------------------------------
# Resistance
# ----------------------------------------------------------------------
# The kit's layer and via values. The kit gives M8 and M9 none, and the
# sign-off takes 0.01 kohm/um for both, as here.

source $tech(rc_script)
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01

# ----------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------
# Macros and slices draw their figures from the configuration on top of
# what the sign-off's power step gave them, as the sign-off adds them.
# Every other cell draws the full-load power that the power step gave
# it. Cells that the power step does not list must have no logic pin,
# such as fill, decap and tap cells, and draw nothing.

set lines [read_lines $::env(POWER_FILE)]
set header [split [lindex $lines 0] \t]
set name_column [lsearch -exact $header instance]
set power_column [lsearch -exact $header total_w]
if {$name_column < 0 || $power_column < 0} {
    error "$::env(POWER_FILE): no instance or total_w column in [lindex $lines 0]"
}
array set cell_mw {}
foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq ""} {
        continue
    }
    set fields [split $line \t]
    set name [lindex $fields $name_column]
    set value [lindex $fields $power_column]
    if {[llength $fields] != [llength $header] || ![regexp "^$number\$" $value]} {
        error "$::env(POWER_FILE): unparsed line: $line"
    }
    set cell_mw($name) [expr {$value * 1000.0}]
}

set total_mw(cells) 0.0
set total_mw(macros) 0.0
set total_mw(slices) 0.0
set idle_cells 0
array set listed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]

    # The power step names instances without the layout's escapes
    set key [string map {\\ ""} $name]
    set listed($key) 1
    if {[info exists macro_mw($master)]} {
        set power_mw $macro_mw($master)
        if {[info exists cell_mw($key)]} {
            set power_mw [expr {$power_mw + $cell_mw($key)}]
        }
        set kind [expr {$master eq $slice_master ? "slices" : "macros"}]
    } elseif {[info exists cell_mw($key)]} {
        set power_mw $cell_mw($key)
        set kind cells
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                error "no power figure for $name ($master)"
            }
        }
        set power_mw 0.0
        set kind cells
        incr idle_cells
    }
    set total_mw($kind) [expr {$total_mw($kind) + $power_mw}]
    set_pdnsim_inst_power -inst $name -power [expr {$power_mw * 1e-3}]
}
foreach name [array names cell_mw] {
    if {![info exists listed($name)]} {
        error "$::env(POWER_FILE) lists $name, which the layout does not hold"
    }
}
if {![info exists macro_mw($slice_master)]} {
    error "no power figure for $slice_master in the configuration"
}

puts [format "load          cells %.2f mW, macros %.2f mW, slices %.2f mW, %d cells without logic at 0" \
    $total_mw(cells) $total_mw(macros) $total_mw(slices) $idle_cells]
foreach {pin count} $slice_pieces {
    if {$segment_um > 0} {
        puts [format "slice pins    %s as %d pins of about %s um" $pin $count $segment_um]
    } else {
        puts [format "slice pins    %s as one pin of %d straps" $pin $count]
    }
}

# ----------------------------------------------------------------------
# Analysis of each rail
# ----------------------------------------------------------------------
# Each bump point feeds the grid at its place, at the supply for VDD and
# at ground for VSS, through a square far smaller than the 1.6 um strap.
# The drop is read at every instance terminal, and the worst slice
# terminal is given as well.

set source_size_um 0.2
set slice_names [lmap inst $slices {$inst getName}]
set summary [open $report_dir/summary.txt w]
foreach rail $rails {
    set rail_v [expr {$rail eq "VDD" ? $supply_v : 0.0}]
    set_pdnsim_net_voltage -net $rail -voltage $rail_v

    set vsrc $report_dir/$rail.sources.csv
    set handle [open $vsrc w]
    set net [$block findNet $rail]
    if {$net eq "NULL"} {
        error "no net $rail"
    }

    # The analysis feeds the highest layer that carries the rail
    set top_level 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                set top_level [$layer getRoutingLevel]
                set top_layer [$layer getName]
            }
        }
    }
    foreach point $sources($rail) {
        lassign $point layer x y
        if {$layer ne $top_layer} {
            error "a $rail source lies on $layer, and the analysis feeds the top layer $top_layer"
        }
        puts $handle [format "%.3f,%.3f,%.3f,%s" $x $y $source_size_um $rail_v]
    }
    close $handle

    check_power_grid -net $rail
    set voltage_file $report_dir/$rail.voltage.csv
    file delete $voltage_file
    analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $voltage_file

    set lines [read_lines $voltage_file]
    if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        error "$voltage_file: unexpected header [lindex $lines 0]"
    }
    set worst_mv -1.0
    set slice_mv -1.0
    set terminals 0
    foreach line [lrange $lines 1 end] {
        if {$line eq ""} {
            continue
        }
        if {![regexp "^(\[^,\]+),(\[^,\]+),(\\w+),($number),($number),($number)\$" $line -> inst pin layer x y volts]} {
            error "$voltage_file: unparsed line: $line"
        }
        set drop_mv [expr {abs($rail_v - $volts) * 1000.0}]
        if {$drop_mv > $worst_mv} {
            set worst_mv $drop_mv
            set worst_at "$inst $pin ($x, $y)"
        }
        if {$inst in $slice_names && $drop_mv > $slice_mv} {
            set slice_mv $drop_mv
            set slice_at "$inst $pin ($x, $y)"
        }
        incr terminals
    }
    if {$terminals == 0} {
        error "$voltage_file: no terminal"
    }
    set worst_pct [expr {$worst_mv / ($supply_v * 1000.0) * 100.0}]
    report_item [expr {$worst_pct <= $ir_limit_pct}] "drop $rail" \
        [format "%.2f mV  %.3f%% (at most %s%%)  at %s, %d terminals, %d sources" \
            $worst_mv $worst_pct $ir_limit_pct $worst_at $terminals [llength $sources($rail)]]
    puts [format "slice %s     %.2f mV  %.3f%%  at %s" $rail $slice_mv \
        [expr {$slice_mv / ($supply_v * 1000.0) * 100.0}] $slice_at]
    puts $summary [format "%-4s %8.2f mV %7.3f %%  %s" $rail $worst_mv $worst_pct $worst_at]
    puts $summary [format "%-4s %8.2f mV %7.3f %%  %s (worst slice terminal)" $rail $slice_mv \
        [expr {$slice_mv / ($supply_v * 1000.0) * 100.0}] $slice_at]
}
close $summary

if {$misses > 0} {
    exit 1
}
