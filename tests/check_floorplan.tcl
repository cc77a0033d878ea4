# Floorplan and scan targets on the placed design

set passed 0
set failed 0
proc judge {item ok detail} {
    global passed failed
    if {$ok} {
        puts "PASS $item: $detail"
        incr passed
    } else {
        puts "FAIL $item: $detail"
        incr failed
    }
}

proc read_settings {path} {
    set settings {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $file
    foreach name {CORE_UTILIZATION CORE_MARGIN MACRO_HALO NOTCH_WIDTH NOTCH_HEIGHT CORRIDOR_WIDTH
                  BANK_CHANNEL REGFILE_CHANNEL SIGNAL_LAYERS NOTCH_PIN_SETBACK} {
        if {![dict exists $settings $name]} { error "settings: $name is missing from $path" }
    }
    return $settings
}

proc outline {block} {
    lmap point [outline_points $block] {
        list [microns [lindex $point 0]] [microns [lindex $point 1]]
    }
}

proc is_macro {inst} { [$inst getMaster] isBlock }

proc read_design {def} {
    if {![file exists $def]} { error "no placed design at $def" }
    read_def $def
    ord::get_db_block
}

proc check {} {
    global env
    set settings [read_settings $env(CHECK_SETTINGS)]

    set block [read_design $env(CHECK_DEF)]

    # starting utilization: the floorplan's cells and macros, taps aside,
    # over the core of the L
    set areas [dict create]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE_WELLTAP"} { dict set areas [$master getName] [master_area $master] }
        }
    }
    set cells 0.0
    set def [open $env(CHECK_START_DEF)]
    set inside 0
    while {[gets $def line] >= 0} {
        if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
        if {[string match "END COMPONENTS*" $line]} break
        if {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master] && [dict exists $areas $master]} {
            set cells [expr {$cells + [dict get $areas $master]}]
        }
    }
    close $def
    set core [inset_area [outline $block] [dict get $settings CORE_MARGIN]]
    set start [expr {100.0 * $cells / $core}]
    set target [dict get $settings CORE_UTILIZATION]
    judge utilization [expr {$cells > 0 && abs($start - $target) <= 2.0}] \
        [format "%.1f%% of the core (%.0f um2) at the start, target %s%%" $start $core $target]

    set points [outline $block]
    set xs [lsort -real -unique [lmap point $points {lindex $point 0}]]
    set ys [lsort -real -unique [lmap point $points {lindex $point 1}]]
    set side [lindex $xs end]
    set notch_left [expr {(1 - [dict get $settings NOTCH_WIDTH]) * $side}]
    set notch_bottom [expr {(1 - [dict get $settings NOTCH_HEIGHT]) * $side}]
    set l_shape [expr {[llength $points] == 6 && [llength $xs] == 3 && [llength $ys] == 3
                       && abs([lindex $xs 1] - $notch_left) < 0.01 && abs([lindex $ys 1] - $notch_bottom) < 0.01}]
    judge outline $l_shape [format "side %.2f um, notch from x %.2f and y %.2f, %d corners" \
        $side $notch_left $notch_bottom [llength $points]]

    set macros [lmap inst [$block getInsts] {expr {[is_macro $inst] ? $inst : [continue]}}]

    # keep-outs: every macro carries its halo and nothing else lies in it
    set halo [dict get $settings MACRO_HALO]
    set faults {}
    set rings {}
    foreach inst $macros {
        set box [$inst getBBox]
        set keep [$inst getHalo]
        if {$keep eq "NULL" || [microns [$keep xMin]] < $halo - 1e-3 || [microns [$keep yMin]] < $halo - 1e-3
            || [microns [$keep xMax]] < $halo - 1e-3 || [microns [$keep yMax]] < $halo - 1e-3} {
            lappend faults "[$inst getName] has no halo of $halo um"
        }
        set pad [expr {round($halo * [$block getDbUnitsPerMicron])}]
        lappend rings [list $inst [expr {[$box xMin] - $pad}] [expr {[$box yMin] - $pad}] \
            [expr {[$box xMax] + $pad}] [expr {[$box yMax] + $pad}]]
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        foreach ring $rings {
            lassign $ring owner x0 y0 x1 y1
            if {$inst eq $owner} continue
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                lappend faults "[$inst getName] lies within the halo of [$owner getName]"
            }
        }
        if {[llength $faults] > 20} break
    }
    judge keep-outs [expr {[llength $macros] == 12 && [llength $faults] == 0}] \
        "[llength $macros] macros, halo $halo um[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {; }]" : ""}]"

    # pin sides; the notch pins stand back from the notch by the setback
    set setback [dict get $settings NOTCH_PIN_SETBACK]
    set faults {}
    set counts [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {![llength $pins]} { lappend faults "$name is not placed"; continue }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set x0 [microns [$box xMin]]; set x1 [microns [$box xMax]]
        set y0 [microns [$box yMin]]; set y1 [microns [$box yMax]]
        if {$y0 < 0.01} {
            set edge bottom
        } elseif {$x0 < 0.01} {
            set edge left
        } elseif {abs($x1 - $notch_left + $setback) < 0.01 && $y0 >= $notch_bottom} {
            set edge notch_vertical
        } elseif {abs($y1 - $notch_bottom + $setback) < 0.01 && $x0 >= $notch_left} {
            set edge notch_horizontal
        } else {
            set edge other
        }
        switch -glob $name {
            cp_* { set want notch_vertical }
            lsu_* { set want notch_horizontal }
            l1_* - clk_sm { set want bottom }
            default { set want left }
        }
        dict incr counts $edge
        if {$edge ne $want} { lappend faults "$name on $edge, not $want" }
        if {$name eq "clk_sm" && abs(($x0 + $x1) / 2 - $side / 2) > 0.1 * $side} {
            lappend faults "clk_sm at x [format %.1f $x0] is not near the middle"
        }
    }
    judge "pin sides" [expr {[llength $faults] == 0 && [dict size $counts] > 0}] \
        "[join [lmap {edge count} $counts {string cat "$count on $edge"}] {, }][expr {[llength $faults] ? "; [join [lrange $faults 0 4] {; }]" : ""}]"

    # macros: pairs face a shared channel, in their zones
    set zone_faults {}
    set pair_faults {}
    set banks [dict create]
    set regfiles [dict create]
    foreach inst $macros {
        set name [$inst getName]
        if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> index]} { dict set banks $index $inst }
        if {[regexp {u_pending.*g_macro\\?\[(\d+)\\?\]} $name -> index]} { dict set regfiles $index $inst }
        if {[microns [[$inst getBBox] xMin]] < [dict get $settings CORRIDOR_WIDTH] - 0.01} {
            lappend zone_faults "$name stands in the corridor"
        }
    }
    foreach {kind table pairs channel} [list bank $banks {0 1 2 3 4 5 6 7} [dict get $settings BANK_CHANNEL] \
                                             regfile $regfiles {0 1 2 3} [dict get $settings REGFILE_CHANNEL]] {
        foreach {left right} $pairs {
            if {![dict exists $table $left] || ![dict exists $table $right]} {
                lappend pair_faults "$kind pair $left and $right is missing"
                continue
            }
            set a [dict get $table $left]
            set b [dict get $table $right]
            set gap [expr {[microns [[$b getBBox] xMin]] - [microns [[$a getBBox] xMax]]}]
            set facing [expr {[pin_edge $a] eq "east" && [pin_edge $b] eq "west"}]
            if {!$facing || abs($gap - $channel) > 3 || [[$a getBBox] yMin] != [[$b getBBox] yMin]} {
                lappend pair_faults [format "%s %s (%s, pins %s) and %s (%s, pins %s) with %.2f um between" $kind $left \
                    [$a getOrient] [pin_edge $a] $right [$b getOrient] [pin_edge $b] $gap]
            }
        }
    }
    dict for {index inst} $banks {
        set box [$inst getBBox]
        set bottom_arm [expr {[microns [$box yMax]] <= $notch_bottom}]
        if {($index < 6) != $bottom_arm} { lappend zone_faults "bank $index is in the wrong arm" }
    }
    set bank_floor [tcl::mathfunc::min {*}[lmap inst [dict values $banks] {microns [[$inst getBBox] yMin]}]]
    dict for {index inst} $regfiles {
        if {[microns [[$inst getBBox] yMax]] > $bank_floor} { lappend zone_faults "pending-table macro $index is above the lower strip" }
    }
    judge "macro orientation" [expr {[llength $pair_faults] == 0}] \
        "[expr {[dict size $banks] / 2}] bank pairs and [expr {[dict size $regfiles] / 2}] pending-table pairs[expr {[llength $pair_faults] ? ": [join $pair_faults {; }]" : " face their channels"}]"
    judge "macro zones" [expr {[llength $zone_faults] == 0 && [dict size $banks] == 8 && [dict size $regfiles] == 4}] \
        [expr {[llength $zone_faults] ? [join $zone_faults {; }] : "banks 0 to 5 in the bottom arm, 6 and 7 in the left arm, corridor free"}]

    # routing layers: signals on M1 to M7
    set top_signal 7
    set faults {}
    if {![regexp {^M(\d+)-M(\d+)$} [dict get $settings SIGNAL_LAYERS] -> low high] || $high > $top_signal || $low < 1} {
        lappend faults "settings route signals on [dict get $settings SIGNAL_LAYERS]"
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level > $top_signal} { lappend faults "pin [$bterm getName] on [[$box getTechLayer] getName]" }
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next shape]} {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > $top_signal} {
                lappend faults "net [$net getName] on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
    judge "routing layers" [expr {[llength $faults] == 0}] \
        "signals on [dict get $settings SIGNAL_LAYERS][expr {[llength $faults] ? ": [join [lrange $faults 0 4] {; }]" : ""}]"

    # scan chains: 48, 16 to a group, each within 5% of the longest
    set lengths {}
    set faults {}
    for {set chain 0} {$chain < 48} {incr chain} {
        set length [chain_length $block $chain]
        if {$length < 0} { lappend faults "scan_in\[$chain\]"; continue }
        lappend lengths $length
    }
    if {[llength $faults]} {
        judge "scan chains" 0 "not stitched: [llength $faults] of 48 chains end nowhere, such as [lindex $faults 0]"
    } else {
        set longest [tcl::mathfunc::max {*}$lengths]
        set shortest [tcl::mathfunc::min {*}$lengths]
        judge "scan chains" [expr {$longest > 0 && $shortest >= 0.95 * $longest}] \
            "48 chains of 16 a group, $shortest to $longest flops"
    }
}

proc pin_edge {inst} {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin xMin] == [$box xMin]} { return west }
        if {[$pin xMax] == [$box xMax]} { return east }
        if {[$pin yMin] == [$box yMin]} { return south }
        if {[$pin yMax] == [$box yMax]} { return north }
    }
    return none
}

# Follows one chain from its scan input, flop by flop, to its scan output.
# From each net the next element is the first SI pin or scan output found
# through buffers, inverters and lockup latches, since a flop's QN also feeds
# its logic. -1 if the chain ends elsewhere.
proc next_scan_pin {net chain} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { return out }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV|DLL|DHL)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A D}} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            }
        }
    }
    return none
}

proc chain_length {block chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    set visited {}
    while {1} {
        set next [next_scan_pin $net $chain]
        if {$next eq "out"} { return $flops }
        if {$next eq "none" || [dict exists $visited [$next getName]]} { return -1 }
        dict set visited [$next getName] 1
        incr flops
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} { return -1 }
    }
}

set skip_liberty 1
if {[catch {source [file join [file dirname [info script]] .. flow setup.tcl]} message] || [catch check message]} {
    puts "FAIL check: $message"
    incr failed
}
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
