# Specification targets of the final layout that the sign-off run leaves out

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

# An error inside an item fails that item alone
proc item {name body} {
    if {[catch {uplevel 1 $body} result]} {
        judge $name 0 $result
        return
    }
    lassign $result ok detail
    judge $name $ok $detail
}

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
    set path $::env($name)
    if {![file isfile $path]} { error "no file at $path ($name)" }
    return $path
}

proc read_settings {path names} {
    set settings {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*([A-Z_]+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
            dict set settings $name $value
        }
    }
    close $file
    # Make exports every setting, so a value that this file lacks may come
    # from the check's own make fragment.
    foreach name $names {
        if {![dict exists $settings $name] && [info exists ::env($name)] && $::env($name) ne ""} {
            dict set settings $name $::env($name)
        }
        if {![dict exists $settings $name] || ![string is double -strict [dict get $settings $name]]} {
            error "$name is not a number in $path or the environment"
        }
    }
    return $settings
}

# area in um2 from the LEF, with no design loaded
proc cell_area {master} {
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

proc percent {part whole} { expr {100.0 * $part / $whole} }

proc is_physical_only {master} {
    expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
          || [regexp {^(FILL|DECAP|TAPCELL)} [$master getName]]}
}

# starting utilization, from the floorplan DEF as text
proc utilization {settings} {
    set def [open [input CHECK_START_DEF]]
    set units 0
    set outline {}
    set inside 0
    set cells 0.0
    set cell_count 0
    set taps 0.0
    set macros 0.0
    set macro_count 0
    set unknown {}
    while {[gets $def line] >= 0} {
        if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> units]} continue
        if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
            set outline [lmap {x y} [regexp -all -inline {\-?\d+} $points] {list [expr {$x / double($units)}] [expr {$y / double($units)}]}]
            continue
        }
        if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
        if {[string match "END COMPONENTS*" $line]} break
        if {!$inside || ![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} continue
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { lappend unknown $master_name; continue }
        set area [cell_area $master]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
            incr macro_count
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            set taps [expr {$taps + $area}]
        } else {
            set cells [expr {$cells + $area}]
            incr cell_count
        }
    }
    close $def
    if {[llength $unknown]} { error "the floorplan DEF names masters without a LEF view: [lrange [lsort -unique $unknown] 0 4]" }
    if {!$units || [llength $outline] < 4} { error "no units or outline in the floorplan DEF" }
    if {!$cell_count || !$macro_count} { error "the floorplan DEF holds $cell_count cells and $macro_count macros" }

    set core [inset_area $outline [dict get $settings CORE_MARGIN]]
    set start [percent [expr {$cells + $taps + $macros}] $core]
    set target [dict get $settings CORE_UTILIZATION]
    set tolerance [dict get $settings UTILIZATION_TOLERANCE]
    list [expr {abs($start - $target) <= $tolerance}] \
        [format "%.1f%% (cells %.0f, taps %.0f, macros %.0f um2 over a core of %.0f um2), target %s%% within %s points" \
            $start $cells $taps $macros $core $target $tolerance]
}

proc slvt_share {block} {
    set count 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_physical_only $master]} continue
        incr count
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    if {!$count} { error "no standard cells in the final DEF" }
    set share [percent $slvt $count]
    list [expr {$share <= 35.0}] [format "%.1f%% (%d of %d cells without fill, taps and decaps), limit 35%%" $share $slvt $count]
}

proc hold_share {block} {
    set path [input CHECK_HOLD_BUFFERS]
    set file [open $path]
    set names [dict create]
    set number 0
    foreach line [split [read $file] "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {\s} $line]} { close $file; error "line $number of $path is no instance name: $line" }
        dict set names $line 1
    }
    close $file

    set total 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![is_physical_only $master]} { set total [expr {$total + [cell_area $master]}] }
    }
    set area 0.0
    set faults {}
    foreach name [dict keys $names] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is not in the DEF"
            continue
        }
        set master [$inst getMaster]
        if {![regexp {^(BUF|HB|DLY|INV)} [$master getName]]} {
            lappend faults "$name is a [$master getName], not a buffer"
            continue
        }
        set area [expr {$area + [cell_area $master]}]
    }
    set share [percent $area $total]
    set detail [format "%.2f%% (%d buffers, %.1f of %.1f um2 of cells), limit 10%%" \
        $share [expr {[dict size $names] - [llength $faults]}] $area $total]
    if {[llength $faults]} {
        append detail "; [llength $faults] of the [dict size $names] listed names do not fit the layout, such as [lindex $faults 0]"
    }
    list [expr {$share < 10.0 && ![llength $faults]}] $detail
}

# chain map: {chain {position {instance cell clock}}}
proc read_chain_map {} {
    set path [input CHECK_CHAINS]
    set file [open $path]
    set lines [split [string trimright [read $file] "\n"] "\n"]
    close $file
    if {[string trim [lindex $lines 0]] ne "chain,group,position,instance,cell,clock"} {
        error "$path does not begin with the header chain,group,position,instance,cell,clock"
    }
    set chains [dict create]
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        set fields [split [string trim $line] ,]
        lassign $fields chain group position instance cell clock
        if {[llength $fields] != 6 || ![string is digit -strict $chain] || ![string is digit -strict $group]
            || ![string is digit -strict $position] || $instance eq "" || $clock ni {clk_sm clk_fab lockup}} {
            error "line $number of $path is not understood: $line"
        }
        if {$group != $chain / 16} { error "line $number of $path puts chain $chain in group $group" }
        if {[dict exists $chains $chain $position]} { error "line $number of $path repeats position $position of chain $chain" }
        dict set chains $chain $position [list $instance $cell $clock]
    }
    return $chains
}

proc chain_lengths {chains} {
    set lengths [dict create]
    dict for {chain members} $chains {
        dict set lengths $chain [llength [lmap {position member} $members {
            expr {[lindex $member 2] eq "lockup" ? [continue] : 1}
        }]]
    }
    return $lengths
}

proc chain_count {chains} {
    if {![dict size $chains]} { error "the chain map lists no chain" }
    set lengths [chain_lengths $chains]
    set groups [dict create 0 0 1 0 2 0]
    foreach chain [dict keys $lengths] { dict incr groups [expr {$chain / 16}] }
    set numbers [lsort -integer [dict keys $lengths]]
    set longest [tcl::mathfunc::max {*}[dict values $lengths]]
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    set ok [expr {[llength $numbers] == 48 && [lindex $numbers 0] == 0 && [lindex $numbers end] == 47
                  && [dict values $groups] eq {16 16 16} && $shortest >= 0.95 * $longest}]
    list $ok [format "%d chains, %s to a group, %d to %d flops (shortest %.1f%% of the longest, at least 95%%)" \
        [llength $numbers] [join [dict values $groups] /] $shortest $longest [percent $shortest $longest]]
}

# Whether a net reaches the target, an iterm or a port name, through
# buffers and inverters only
proc reaches {net target} {
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets] && [dict size $seen] < 400} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $target} { return 1 }
        }
        foreach iterm [$net getITerms] {
            if {$iterm eq $target} { return 1 }
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal]} { lappend nets [$out getNet] }
            }
        }
    }
    return 0
}

proc scan_pins {inst} {
    if {[string match DLL* [[$inst getMaster] getName]]} { return {D Q} }
    return {SI QN}
}

proc chain_map {block chains} {
    set faults {}
    set resized {}
    set checked 0
    dict for {chain members} $chains {
        set positions [lsort -integer [dict keys $members]]
        if {[lindex $positions end] != [llength $positions] - 1} {
            lappend faults "chain $chain has gaps in its positions"
            continue
        }
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        if {$scan_in eq "NULL"} { lappend faults "no port scan_in\[$chain\]"; continue }
        set from [$scan_in getNet]
        set from_name "scan_in\[$chain\]"
        set fault ""
        foreach position $positions {
            lassign [dict get $members $position] name cell clock
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { set fault "$name (chain $chain) is not in the DEF"; break }
            set master [[$inst getMaster] getName]
            if {![string match [expr {$clock eq "lockup" ? "DLL*" : "SDF*"}] $master]} {
                set fault "$name (chain $chain) is a $master"
                break
            }
            if {$master ne $cell} { lappend resized "$name ($cell listed, $master placed)" }
            lassign [scan_pins $inst] input output
            if {![reaches $from [$inst findITerm $input]]} {
                set fault "chain $chain: $from_name does not reach $name/$input"
                break
            }
            set from [[$inst findITerm $output] getNet]
            set from_name $name/$output
            incr checked
        }
        if {$fault eq "" && ![reaches $from "scan_out\[$chain\]"]} {
            set fault "chain $chain: $from_name does not reach scan_out\[$chain\]"
        }
        if {$fault ne ""} { lappend faults $fault }
    }
    if {[llength $resized]} {
        lappend faults "[llength $resized] listed cells differ from the DEF's, such as [lindex $resized 0]"
    }
    list [expr {![llength $faults] && $checked}] \
        [expr {[llength $faults] ? [join [lrange $faults 0 4] {; }] : "$checked elements of [dict size $chains] chains connected as listed, scan_in to scan_out"}]
}

# libraries by corner
proc read_corners {} {
    global platform
    set lib_dir $platform/lib/NLDM
    define_corners slow fast
    foreach {corner kind} {slow SS fast FF} {
        foreach vt {RVT LVT SLVT} {
            foreach {group date} {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${kind}_nldm_$date.lib.gz
            }
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kind}_nldm_220123.lib
        }
        # Both macros have a typical view only, so it stands in at each corner.
        read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
        read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
    }
}

# The active clock edge of a register pin, rise or fall, by cell and pin.
proc active_edge {pin} {
    global edges
    set key [get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]
    if {[info exists edges($key)]} { return $edges($key) }
    set edge rise
    set arcs [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$arcs has_next]} {
        set arc [$arcs next]
        if {[$arc role] in {"Reg Clk to Q" "Latch En to Q"}} {
            set edge [expr {[[lindex [$arc timing_arcs] 0] from_edge_name] eq "fall" ? "fall" : "rise"}]
            break
        }
    }
    $arcs finish
    set edges($key) $edge
}

# {clock {edge {corner ps}}} at one register pin: the arrival of each edge
# of each clock, less the time of its source edge, midway between early and
# late. The report only brings the pin's arrivals up to date.
proc arrivals {pin} {
    sta::redirect_file_begin /dev/null
    report_arrival -scene slow $pin
    sta::redirect_file_end
    set vertex [lindex [$pin vertices] 0]
    set times [dict create]
    foreach edge {rise fall} {
        foreach side {min max} {
            set paths [$vertex path_iterator $edge $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> corner clock mark]} continue
                set source [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
                dict update times $clock by_clock {
                    dict lappend by_clock $edge,$corner [expr {1e12 * ([$path arrival] - $source)}]
                }
            }
            $paths finish
        }
    }
    set result [dict create]
    dict for {clock by_clock} $times {
        dict for {key values} $by_clock {
            lassign [split $key ,] edge corner
            dict set result $clock $edge $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
        }
    }
    return $result
}

# {clock {instance {corner ps}}} at the active edge of every register and
# macro clock pin, and {clock pins} of those that a clock reaches on its
# other edge only. Clock gates belong to the tree, not to its sinks.
proc sinks {} {
    set found [dict create]
    set other_edge [dict create]
    foreach pin [all_registers -clock_pins] {
        if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
        set edge [active_edge $pin]
        dict for {clock edges} [arrivals $pin] {
            if {[dict exists $edges $edge]} {
                dict set found $clock [get_full_name [$pin instance]] [dict get $edges $edge]
            } else {
                dict lappend other_edge $clock [get_full_name $pin]
            }
        }
    }
    list $found $other_edge
}

proc spread {sinks corner} {
    set values [dict values [dict map {name times} $sinks {dict get $times $corner}]]
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc skew {clock measured parasitics {notes {}}} {
    lassign $measured found other_edge
    if {![dict exists $found $clock]} { error "no register clock pin is reached by $clock" }
    set sinks [dict get $found $clock]
    if {[dict exists $other_edge $clock]} {
        set pins [dict get $other_edge $clock]
        error "[llength $pins] clock pins see only the inactive edge of $clock, such as [lindex $pins 0]"
    }
    set ok 1
    set parts {}
    foreach corner {slow fast} {
        set absent [dict filter $sinks script {name times} {expr {![dict exists $times $corner]}}]
        if {[dict size $absent]} { error "[dict size $absent] $clock pins have no arrival at the $corner corner" }
        lassign [spread $sinks $corner] low high mean
        set ok [expr {$ok && $high - $low <= 80.0}]
        lappend parts [format "%.1f ps at the %s corner (%.1f to %.1f, mean %.1f)" [expr {$high - $low}] $corner $low $high $mean]
    }
    list $ok "[join $parts {, }] over [dict size $sinks] clock pins with $parasitics parasitics, limit 80 ps[join [lmap note $notes {string cat "; " $note}] {}]"
}

proc annotate {block parasitics} {
    global platform
    switch $parasitics {
        placement {
            source $platform/setRC.tcl
            estimate_parasitics -placement
        }
        extracted {
            set routed 0
            foreach net [$block getNets] { if {[$net getWire] ne "NULL"} { incr routed } }
            if {!$routed} { error "the DEF holds no routed wires" }
            # The kit's rules have one process corner, so both corners get the same parasitics.
            set spef [file tempfile path targets.spef]
            close $spef
            extract_routed $platform $path
            read_spef -corner slow $path
            read_spef -corner fast $path
            file delete $path
        }
        default { error "CHECK_PARASITICS is $parasitics, not placement or extracted" }
    }
}

proc check {} {
    global env platform
    read_corners
    set block NULL
    set def_fault ""
    if {[catch {read_def [input CHECK_DEF]} message]} {
        set def_fault "final DEF not read: $message"
    } else {
        set block [ord::get_db_block]
    }

    item utilization {
        utilization [read_settings [input CHECK_SETTINGS] {CORE_UTILIZATION CORE_MARGIN UTILIZATION_TOLERANCE}]
    }
    item "SLVT share" {
        if {$def_fault ne ""} { error $def_fault }
        slvt_share $block
    }
    item "hold buffers" {
        if {$def_fault ne ""} { error $def_fault }
        hold_share $block
    }

    set chains {}
    set map_fault ""
    if {[catch {read_chain_map} message]} { set map_fault $message } else { set chains $message }
    item "scan chains" {
        if {$map_fault ne ""} { error $map_fault }
        chain_count $chains
    }
    item "chain map" {
        if {$def_fault ne ""} { error $def_fault }
        if {$map_fault ne ""} { error $map_fault }
        chain_map $block $chains
    }

    # parasitics, estimated from placement or extracted from the routed wires
    set parasitics [expr {[info exists env(CHECK_PARASITICS)] ? $env(CHECK_PARASITICS) : "placement"}]
    if {$def_fault eq "" && [catch {annotate $block $parasitics} message]} {
        set def_fault "no $parasitics parasitics: $message"
    }
    set sdc_dir $env(CHECK_SDC_DIR)

    set fab {}
    item "skew clk_sm" {
        if {$def_fault ne ""} { error $def_fault }
        read_sdc [input_file $sdc_dir/acu_func.sdc]
        set_propagated_clock [all_clocks]
        set measured [sinks]
        set fab [expr {[dict exists [lindex $measured 0] clk_fab] ? [dict get [lindex $measured 0] clk_fab] : {}}]
        skew clk_sm $measured $parasitics
    }

    # The kit's clock gates pass no rising edge in STA once their enable is
    # constant, as scan_en makes it through SE in shift. SE is set to 0 for
    # the measurement, so that the functional enable decides, as in func.
    set measured {}
    set shift_fault ""
    if {[catch {
        if {$def_fault ne ""} { error $def_fault }
        delete_clock [all_clocks]
        foreach port {test_mode scan_en clk_sm clk_fab tclk0 tclk1 tclk2} { catch {unset_case_analysis [get_ports $port]} }
        read_sdc [input_file $sdc_dir/acu_shift.sdc]
        set gates [get_cells -quiet * -filter "ref_name =~ ICG*"]
        if {[llength $gates]} { set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"] }
        set_propagated_clock [all_clocks]
        sinks
    } message]} {
        set shift_fault $message
    } else {
        set measured $message
    }

    foreach group {0 1 2} {
        item "skew tclk$group" {
            if {$shift_fault ne ""} { error $shift_fault }
            set notes {}
            set group_sinks [expr {[dict exists [lindex $measured 0] tclk$group] ? [dict get [lindex $measured 0] tclk$group] : {}}]
            set on_fab [dict filter $group_sinks script {name times} {dict exists $fab $name}]
            if {[dict size $on_fab]} {
                set on_sm [dict filter $group_sinks script {name times} {expr {![dict exists $fab $name]}}]
                lappend notes [format "clk_fab flops %.1f ps against %.1f ps for the rest of the group, mean at the slow corner" \
                    [lindex [spread $on_fab slow] 2] [lindex [spread $on_sm slow] 2]]
            }
            set strays {}
            dict for {chain members} $chains {
                if {$chain / 16 != $group} continue
                dict for {position member} $members {
                    # The map keeps the DEF's escapes, the timer drops them.
                    set name [string map {\\ ""} [lindex $member 0]]
                    if {![dict exists $group_sinks $name]} { lappend strays $name }
                }
            }
            if {[llength $strays]} {
                error "[llength $strays] flops of the group's chains are not clocked by tclk$group in shift, such as [lindex $strays 0]"
            }
            if {![dict size $chains]} { lappend notes "group membership not compared, no chain map" }
            skew tclk$group $measured $parasitics $notes
        }
    }
}

proc input_file {path} {
    if {![file isfile $path]} { error "no file at $path" }
    return $path
}

set skip_liberty 1
if {[catch {source [file join [file dirname [info script]] .. flow setup.tcl]} message]
    || [catch {source [file join [file dirname [info script]] .. flow extraction.tcl]} message] || [catch check message]} {
    puts "FAIL check: $message"
    incr failed
}
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
