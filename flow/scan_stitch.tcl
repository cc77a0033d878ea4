# Scan chains and group clocks, after the first global placement
#
# Whole clock-gate domains go to one of three chain groups by their place
# along the L, with the groups as even in flops as single flops can make them.
# Each group gets a clock multiplexer at the root of each functional clock
# that it holds, and its flops are cut into equal chains in placement order.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)
set group_count $::env(SCAN_GROUPS)
set chains_per_group [expr {$chain_count / $group_count}]
set strip [expr {round($::env(SCAN_STRIP) * [$block getDbUnitsPerMicron])}]

# the ties that hold SI until now may be rewired
foreach net [$block getNets] {
    if {[string match scan_tie_* [$net getName]]} { $net setDoNotTouch 0 }
}

proc port_net {name} { [[ord::get_db_block] findBTerm $name] getNet }

proc new_net {name} { odb::dbNet_create [ord::get_db_block] $name }

proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# output net of a flop or latch, made if the pin is open
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [new_net scan_hop_[[$inst getMaster] getName]_[llength [[ord::get_db_block] getNets]]]
        $iterm connect $net
    }
    return $net
}

proc pin_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# place along the L: down the left arm from its top, then along the bottom
# arm from its left end, in database units
set die [$block getDieArea]
set side [$die xMax]
set arm_bottom [expr {round((1.0 - $::env(NOTCH_HEIGHT)) * $side)}]
proc place_key {x y} {
    global side arm_bottom
    if {$y > $arm_bottom} { return [expr {$side - $y}] }
    expr {$side - $arm_bottom + $x}
}

# clock units: a clock gate with all its registers, or one register or macro
# clock pin on the root net
set clock_ports {clk_sm clk_fab}
set units {}
foreach clock $clock_ports {
    foreach iterm [[port_net $clock] getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set flops {}
        if {[string match ICG* $master]} {
            set gated [[$inst findITerm GCLK] getNet]
            foreach sink [$gated getITerms] {
                if {[$sink isInputSignal] && [string match SDF* [[[$sink getInst] getMaster] getName]]} {
                    lappend flops [$sink getInst]
                } elseif {[$sink isInputSignal]} {
                    error "scan: [[$sink getInst] getName] behind [$inst getName] is no scan flop"
                }
            }
        } elseif {[string match SDF* $master]} {
            set flops [list $inst]
        }
        set sum_x 0
        set sum_y 0
        set points [expr {[llength $flops] ? $flops : [list $inst]}]
        foreach member $points {
            lassign [$member getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set key [place_key [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
        lappend units [dict create clock $clock iterm $iterm flops $flops key $key]
    }
}
set units [lmap entry [lsort -real -index 0 [lmap unit $units {list [dict get $unit key] $unit}]] {lindex $entry 1}]

set total 0
foreach unit $units { incr total [llength [dict get $unit flops]] }
set target [expr {double($total) / $group_count}]

# first cut at the thirds, by each unit's middle
set group 0
set count 0
set assigned {}
foreach unit $units {
    set size [llength [dict get $unit flops]]
    while {$group < $group_count - 1 && $count + $size / 2.0 > $target * ($group + 1)} { incr group }
    dict set unit group $group
    lappend assigned $unit
    incr count $size
}
set units $assigned

# The clk_fab flops all join the group that holds most of them, so that one
# lockup latch and one clk_fab root serve.
set fab_counts [lrepeat $group_count 0]
foreach unit $units {
    if {[dict get $unit clock] eq "clk_fab"} {
        set g [dict get $unit group]
        lset fab_counts $g [expr {[lindex $fab_counts $g] + [llength [dict get $unit flops]]}]
    }
}
set fab_group [lsearch -exact $fab_counts [tcl::mathfunc::max {*}$fab_counts]]
set units [lmap unit $units {
    if {[dict get $unit clock] eq "clk_fab"} { dict set unit group $fab_group }
    set unit
}]

# then even out each cut with the single clk_sm flops nearest to it
proc group_sizes {units} {
    global group_count
    set sizes [lrepeat $group_count 0]
    foreach unit $units {
        lset sizes [dict get $unit group] [expr {[lindex $sizes [dict get $unit group]] + [llength [dict get $unit flops]]}]
    }
    return $sizes
}
for {set cut 0} {$cut < $group_count - 1} {incr cut} {
    set sizes [group_sizes $units]
    set below 0
    for {set g 0} {$g <= $cut} {incr g} { incr below [lindex $sizes $g] }
    set excess [expr {round($below - $target * ($cut + 1))}]
    if {$excess > 0} {
        # the last singles of the lower group move up
        for {set i [expr {[llength $units] - 1}]} {$i >= 0 && $excess > 0} {incr i -1} {
            set unit [lindex $units $i]
            if {[dict get $unit group] == $cut && [llength [dict get $unit flops]] == 1 && [dict get $unit clock] eq "clk_sm"} {
                lset units $i [dict set unit group [expr {$cut + 1}]]
                incr excess -1
            }
        }
    } else {
        # the first singles of the upper group move down
        for {set i 0} {$i < [llength $units] && $excess < 0} {incr i} {
            set unit [lindex $units $i]
            if {[dict get $unit group] == $cut + 1 && [llength [dict get $unit flops]] == 1 && [dict get $unit clock] eq "clk_sm"} {
                lset units $i [dict set unit group $cut]
                incr excess
            }
        }
    }
    if {$excess != 0} { error "scan: no single flops left to even out cut $cut" }
}
puts "scan: $total flops in groups of [group_sizes $units]"

# Group clock multiplexers beside the test clock pins, so that only the
# functional clocks, which the tree buffers, come from afar.
set test_mode [port_net test_mode]
set scan_enable [port_net scan_en]
proc pin_location {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    list [$box xMin] [$box yMin]
}
lassign [pin_location tclk1] mux_x mux_y
set test_mode_n [new_net scan_clock_test_mode_n]
connect [new_cell INVx2_ASAP7_75t_R scan_clock_test_mode_inv $mux_x $mux_y] A $test_mode
connect [$block findInst scan_clock_test_mode_inv] Y $test_mode_n
set scan_enable_n [new_net scan_clock_scan_en_n]
connect [new_cell INVx2_ASAP7_75t_R scan_clock_scan_en_inv $mux_x $mux_y] A $scan_enable
connect [$block findInst scan_clock_scan_en_inv] Y $scan_enable_n

# Each test clock enters through a port buffer, as every input that
# switches must.
set test_ports {}
for {set g 0} {$g < $group_count} {incr g} {
    lassign [pin_location tclk$g] x y
    set buffer [new_cell BUFx4_ASAP7_75t_R scan_clock_port_buffer_$g $x $y]
    connect $buffer A [port_net tclk$g]
    set net [new_net scan_clock_tclk$g]
    connect $buffer Y $net
    lappend test_ports $net
}

# In shift each group takes its own test clock, in capture tclk0.
set test_clocks [list [lindex $test_ports 0]]
for {set g 1} {$g < $group_count} {incr g} {
    set mux [new_cell AO22x2_ASAP7_75t_R scan_clock_test_mux_$g $mux_x $mux_y]
    set net [new_net scan_test_clock_$g]
    connect $mux A1 [lindex $test_ports $g]
    connect $mux A2 $scan_enable
    connect $mux B1 [lindex $test_ports 0]
    connect $mux B2 $scan_enable_n
    connect $mux Y $net
    lappend test_clocks $net
}

# In functional mode each root passes its clock, in test its group's test clock.
set roots [dict create]
foreach unit $units {
    set clock [dict get $unit clock]
    set g [dict get $unit group]
    if {![dict exists $roots $clock,$g]} {
        set mux [new_cell AO22x2_ASAP7_75t_R scan_clock_mux_${clock}_$g $mux_x $mux_y]
        set net [new_net scan_clock_${clock}_$g]
        connect $mux A1 [port_net $clock]
        connect $mux A2 $test_mode_n
        connect $mux B1 [lindex $test_clocks $g]
        connect $mux B2 $test_mode
        connect $mux Y $net
        dict set roots $clock,$g $net
    }
    set iterm [dict get $unit iterm]
    $iterm disconnect
    $iterm connect [dict get $roots $clock,$g]
}

# Chains are cut from each group in order along the L, and run to and fro
# across it in narrow strips, so that each hop is short. Each chain ends at
# the side nearer the scan pins on the left edge.
proc flop_key {flop} { place_key {*}[$flop getLocation] }

proc key_order {flops} {
    lmap entry [lsort -integer -index 0 [lmap flop $flops {list [flop_key $flop] $flop}]] { lindex $entry 1 }
}

proc serpentine {flops} {
    global strip arm_bottom
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {[flop_key $flop] / $strip}]
        set across [expr {$y > $arm_bottom ? $x : $y}]
        lappend keyed [list $row [expr {$row % 2 ? -$across : $across}] $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc toward_left {flops} {
    if {[llength $flops] < 2} { return $flops }
    if {[lindex [[lindex $flops 0] getLocation] 0] < [lindex [[lindex $flops end] getLocation] 0]} {
        return [lreverse $flops]
    }
    return $flops
}

set map [open $::env(SCAN_MAP) w]
puts $map "chain,group,position,instance,cell,clock"
set lengths {}
for {set g 0} {$g < $group_count} {incr g} {
    set members [dict create clk_sm {} clk_fab {}]
    foreach unit $units {
        if {[dict get $unit group] == $g} { dict lappend members [dict get $unit clock] {*}[dict get $unit flops] }
    }
    set sm_flops [key_order [dict get $members clk_sm]]
    set fab_flops [toward_left [serpentine [dict get $members clk_fab]]]
    set size [expr {[llength $sm_flops] + [llength $fab_flops]}]

    # The clk_fab flops close the chain that runs nearest to them, behind a lockup latch.
    set fab_chain -1
    if {[llength $fab_flops]} {
        set fab_key 0
        foreach flop $fab_flops { incr fab_key [flop_key $flop] }
        set fab_key [expr {$fab_key / [llength $fab_flops]}]
        set before 0
        foreach flop $sm_flops { if {[flop_key $flop] < $fab_key} { incr before } }
        set fab_chain [expr {min($chains_per_group - 1, $before * $chains_per_group / [llength $sm_flops])}]
    }

    set start 0
    for {set k 0} {$k < $chains_per_group} {incr k} {
        set chain [expr {$g * $chains_per_group + $k}]
        set length [expr {($size * ($k + 1)) / $chains_per_group - ($size * $k) / $chains_per_group}]
        set last [expr {$k == $fab_chain}]
        set sm_length [expr {$last ? $length - [llength $fab_flops] : $length}]
        if {$sm_length < 1} { error "scan: group $g has too many clk_fab flops for one chain" }
        set elements [serpentine [lrange $sm_flops $start [expr {$start + $sm_length - 1}]]]
        incr start $sm_length
        if {$last} {
            # the clk_sm part ends next to the first clk_fab flop
            lassign [[lindex $fab_flops 0] getLocation] fx fy
            lassign [[lindex $elements 0] getLocation] hx hy
            lassign [[lindex $elements end] getLocation] tx ty
            if {abs($hx - $fx) + abs($hy - $fy) < abs($tx - $fx) + abs($ty - $fy)} { set elements [lreverse $elements] }
        } else {
            set elements [toward_left $elements]
        }

        if {$last && [llength $fab_flops]} {
            set tail [lindex $elements end]
            lassign [$tail getLocation] x y
            set latch [new_cell DLLx1_ASAP7_75t_R scan_lockup_$g $x $y]
            connect $latch CLK [[$tail findITerm CLK] getNet]
            lappend elements $latch {*}$fab_flops
        }

        # A chain must not end on a synchronizer's first stage.
        if {[llength $elements] > 1 && [string match *sync_stage1* [[lindex $elements end] getName]]} {
            set elements [lreplace $elements end-1 end [lindex $elements end] [lindex $elements end-1]]
        }

        # each scan input gets a port buffer, as the other inputs have
        lassign [pin_location scan_in\[$chain\]] x y
        set buffer [new_cell BUFx2_ASAP7_75t_R scan_in_buffer_$chain $x $y]
        connect $buffer A [port_net scan_in\[$chain\]]
        set previous [new_net scan_in_buffered_$chain]
        connect $buffer Y $previous
        set position 0
        foreach element $elements {
            set master [[$element getMaster] getName]
            if {[string match DLL* $master]} {
                connect $element D $previous
                set previous [output_net $element Q]
                set clock lockup
            } else {
                connect $element SI $previous
                set previous [output_net $element QN]
                set clock [expr {[lsearch -exact $fab_flops $element] >= 0 ? "clk_fab" : "clk_sm"}]
            }
            puts $map "$chain,$g,$position,[$element getName],$master,$clock"
            incr position
        }

        # the port buffer of scan_out takes the last output
        set out_net [port_net scan_out\[$chain\]]
        set driver {}
        foreach iterm [$out_net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            error "scan: scan_out\[$chain\] has no port buffer"
        }
        connect $driver A $previous
        lappend lengths [expr {[llength $elements] - ($last && [llength $fab_flops] ? 1 : 0)}]
    }
    if {$start != [llength $sm_flops]} { error "scan: group $g left [expr {[llength $sm_flops] - $start}] flops out" }
}
close $map

# the ties that held SI and the scan outputs drive nothing now
foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm L] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
    }
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getNet] ne "NULL" && [string match scan_tie_* [[$iterm getNet] getName]]} {
            error "scan: [$inst getName] still waits on a tie"
        }
    }
}

# Later steps may size the clock multiplexers and latches, never remove them.
foreach inst [$block getInsts] {
    if {[string match scan_clock_* [$inst getName]] || [string match scan_lockup_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan: %d chains of %d to %d flops (%.1f%% under the longest), %d roots" \
    [llength $lengths] $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}] [dict size $roots]]
