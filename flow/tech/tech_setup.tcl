# ----------------------------------------------------------------------
# tech_setup.tcl        Layer stack and cell lists from the ASAP7 kit
# ----------------------------------------------------------------------
# Usage: tclsh tech_setup.tcl LEVEL OUTDIR
# Reads the installed platform and writes restrictions only. No kit file is
# copied or changed, so the kit's rule decks apply unchanged.

lassign $argv level outdir
if {$level ni {arc_slice arc_top} || $outdir eq ""} {
    puts stderr "usage: tclsh tech_setup.tcl arc_slice|arc_top OUTDIR"
    exit 2
}
if {![info exists env(FLOW_HOME)]} {
    puts stderr "FLOW_HOME is not set"
    exit 2
}
set platform [file join $env(FLOW_HOME) platforms asap7]
set lib_dir [file join $platform lib NLDM]
set lef_dir [file join $platform lef]

# ----------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------

proc read_text {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto
    set text [read $channel]
    close $channel
    return $text
}

proc require_file {path} {
    if {![file exists $path]} {
        puts stderr "missing kit file: $path"
        exit 1
    }
    return $path
}

proc liberty_cells {path} {
    set names {}
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            lappend names $name
        }
    }
    return $names
}

set groups {AO INVBUF OA SIMPLE SEQ}
set stamps {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc library_file {group vt corner} {
    global lib_dir stamps
    set stamp [dict get $stamps $group]
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    require_file [file join $lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.${suffix}]
}

# Standard-cell Liberty per corner and Vt
set libs [dict create]
set cells [dict create]
foreach corner {SS FF TT} {
    foreach vt {LVT RVT SLVT} {
        foreach group $groups {
            set path [library_file $group $vt $corner]
            dict lappend libs $corner,$vt,$group $path
            if {$corner eq "SS"} {
                dict set cells $vt,$group [liberty_cells $path]
            }
        }
    }
}

# Macros of each level
set macros(arc_slice) {fakeram_256x64 fakeram_256x128 fakeram7_64x256 fakeregfile_128x64}
set macros(arc_top)   {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set macro_lefs {}
set macro_libs {}
foreach macro $macros($level) {
    lappend macro_lefs [require_file [file join $lef_dir $macro.lef]]
    lappend macro_libs [require_file [file join $lib_dir $macro.lib]]
}

# ----------------------------------------------------------------------
# Routing layer stack
# ----------------------------------------------------------------------

set tech_lef [require_file [file join $lef_dir asap7_tech_1x_201209.lef]]
set routing_layers {}
set layer ""
set kind ""
foreach line [split [read_text $tech_lef] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
        set kind ""
    } elseif {[regexp {^\s+TYPE\s+(\S+)} $line -> kind]} {
    } elseif {$kind eq "ROUTING" && [regexp {^M[0-9]$} $layer] && [regexp {^\s+DIRECTION\s+(\S+)} $line -> direction]} {
        if {![dict exists $routing_layers $layer]} {
            dict set routing_layers $layer [string tolower $direction]
        }
    }
}

# M1 carries cell pins and rails only, so signal routing starts on M2.
# Clock nets start on M4 to keep them off the crowded lower layers.
switch $level {
    arc_slice {
        set stack [dict create signal_min M2 signal_max M6 clock_min M4 clock_max M6 \
                       pin_layer M5 strap_layers {M5 M6} grid_pin_layer M6 top_supply M6]
    }
    arc_top {
        set stack [dict create signal_min M2 signal_max M7 clock_min M4 clock_max M7 \
                       pin_layer M4 strap_layers {M7 M8 M9} grid_pin_layer M9 top_supply M9]
    }
}
foreach key {signal_min signal_max clock_min clock_max pin_layer} {
    if {![dict exists $routing_layers [dict get $stack $key]]} {
        puts stderr "layer [dict get $stack $key] is not a routing layer of $tech_lef"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Cell lists
# ----------------------------------------------------------------------

proc cells_of {vt args} {
    global cells
    set found {}
    foreach group $args {
        lappend found {*}[dict get $cells $vt,$group]
    }
    return $found
}

proc matching {names pattern} {
    lsearch -all -inline -regexp $names $pattern
}

set every_cell {}
foreach vt {LVT RVT SLVT} {
    lappend every_cell {*}[cells_of $vt {*}$groups]
}

# Don't-use at every stage: fractional drives route badly, the Q-output
# flops have no scan twin, negative-edge flops and the DC gates serve no
# function here.
set dont_use [concat \
    [matching $every_cell {x1p[0-9]+_ASAP7}] \
    [matching $every_cell {xp[0-9]+_ASAP7}] \
    [matching $every_cell {^DFFH?Qx[0-9]+_}] \
    [matching $every_cell {^DFFL}] \
    [matching $every_cell {^SDFL}] \
    [matching $every_cell {^ICGx[0-9p]+DC_}]]

# Synthesis maps registers to DFFHQN, which the scan swap replaces by SDFH.
set synthesis_dont_use [concat $dont_use \
    [matching $every_cell {^SDF}] \
    [cells_of SLVT {*}$groups] \
    [cells_of RVT SEQ]]

# Hold fixing takes the delay cells, which stay barred everywhere else
# because setup repair would take them as weak buffers
set hold_cells [concat \
    [matching [cells_of RVT INVBUF] {^HB[1-4]xp67_}] \
    [matching [cells_of RVT INVBUF] {^BUFx2_}]]

# Clock tree: LVT buffers from x4 up, the largest at the root
set cts_cells [lsort -dictionary [matching [cells_of LVT INVBUF] {^BUFx(4|6f|8|12|16f|24)_}]]
set cts_root [lindex [matching $cts_cells {^BUFx24_}] 0]
set clock_gate_cell [lindex [matching [cells_of LVT SEQ] {^ICGx2_}] 0]

# Vt-capped cells: every SLVT cell counts against the share
set slvt_cells [cells_of SLVT {*}$groups]

# Scan pairs by drive
set scan_pairs {}
foreach flop [matching [cells_of LVT SEQ] {^DFFHQNx[0-9]+_}] {
    regexp {^DFFHQNx([0-9]+)_} $flop -> drive
    set scan [matching [cells_of LVT SEQ] "^SDFHx${drive}_"]
    if {$scan ne ""} {
        lappend scan_pairs $flop [lindex $scan 0]
    }
}

set tie_high [lindex [matching [cells_of LVT SIMPLE] {^TIEHIx1_}] 0]
set tie_low  [lindex [matching [cells_of LVT SIMPLE] {^TIELOx1_}] 0]
# Physical-only cells have no Liberty, so they come from the RVT cell LEF
set physical_cells {}
set rvt_lef [require_file [file join $lef_dir asap7sc7p5t_28_R_1x_220121a.lef]]
foreach line [split [read_text $rvt_lef] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
        lappend physical_cells $name
    }
}
set tap_cell [lindex [matching $physical_cells {^TAPCELL_ASAP7}] 0]
set fill_cells [concat \
    [matching $physical_cells {^DECAPx(1|2|4|6|10)_}] \
    [matching $physical_cells {^FILLER(xp5)?_}]]

# A kit whose cell names differ leaves a pick empty, which stops the set-up
foreach {name picked} [list dont_use $dont_use synthesis_dont_use $synthesis_dont_use \
        hold_cells $hold_cells cts_cells $cts_cells cts_root $cts_root \
        clock_gate_cell $clock_gate_cell slvt_cells $slvt_cells scan_pairs $scan_pairs \
        tie_high $tie_high tie_low $tie_low tap_cell $tap_cell fill_cells $fill_cells] {
    if {[llength $picked] == 0} {
        puts stderr "no cell of the kit matches $name"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

file mkdir $outdir

proc write_list {path items} {
    set channel [open $path w]
    foreach item $items {
        puts $channel $item
    }
    close $channel
}

write_list [file join $outdir dont_use.txt]           [lsort -unique $dont_use]
write_list [file join $outdir synthesis_dont_use.txt] [lsort -unique $synthesis_dont_use]
write_list [file join $outdir cts_cells.txt]          $cts_cells
write_list [file join $outdir hold_cells.txt]         $hold_cells
write_list [file join $outdir slvt_cells.txt]         [lsort $slvt_cells]

proc liberty_list {corner vts groups} {
    global libs
    set found {}
    foreach vt $vts {
        foreach group $groups {
            lappend found {*}[dict get $libs $corner,$vt,$group]
        }
    }
    return $found
}

set channel [open [file join $outdir tech.tcl] w]
puts $channel "# Written by flow/tech/tech_setup.tcl for $level; do not edit"
puts $channel ""
puts $channel "set tech(level)              $level"
puts $channel "set tech(platform)           [list $platform]"
puts $channel "set tech(tech_lef)           [list $tech_lef]"
puts $channel "set tech(cell_lefs)          [list [list [require_file [file join $lef_dir asap7sc7p5t_28_L_1x_220121a.lef]] [require_file [file join $lef_dir asap7sc7p5t_28_R_1x_220121a.lef]] [require_file [file join $lef_dir asap7sc7p5t_28_SL_1x_220121a.lef]]]]"
puts $channel "set tech(macro_lefs)         [list $macro_lefs]"
puts $channel "set tech(macro_libs)         [list $macro_libs]"
puts $channel "set tech(macros)             [list $macros($level)]"
foreach corner {SS FF TT} {
    set name [string tolower $corner]
    puts $channel "set tech(libs_$name)            [list [liberty_list $corner {LVT RVT SLVT} $groups]]"
}
puts $channel "set tech(synthesis_libs)     [list [concat [liberty_list SS LVT $groups] [liberty_list SS RVT {AO INVBUF OA SIMPLE}]]]"
puts $channel "set tech(rc_script)          [list [require_file [file join $platform setRC.tcl]]]"
puts $channel "set tech(rcx_rules)          [list [require_file [file join $platform rcx_patterns.rules]]]"
puts $channel "set tech(tracks_script)      [list [require_file [file join $platform openRoad make_tracks.tcl]]]"
puts $channel "set tech(site)               asap7sc7p5t"
puts $channel "set tech(routing_layers)     [list $routing_layers]"
dict for {key value} $stack {
    puts $channel [format "set tech(%-18s [list $value]" "$key)"]
}
puts $channel "set tech(dont_use)           [list [lsort -unique $dont_use]]"
puts $channel "set tech(synthesis_dont_use) [list [lsort -unique $synthesis_dont_use]]"
puts $channel "set tech(cts_cells)          [list $cts_cells]"
puts $channel "set tech(cts_root)           [list $cts_root]"
puts $channel "set tech(hold_cells)         [list $hold_cells]"
puts $channel "set tech(slvt_cells)         [list [lsort $slvt_cells]]"
puts $channel "set tech(clock_gate_cell)    [list $clock_gate_cell]"
puts $channel "set tech(scan_pairs)         [list $scan_pairs]"
puts $channel "set tech(tie_high)           [list $tie_high]"
puts $channel "set tech(tie_low)            [list $tie_low]"
puts $channel "set tech(tap_cell)           [list $tap_cell]"
puts $channel "set tech(fill_cells)         [list $fill_cells]"
close $channel

puts "tech set-up for $level written to $outdir"
