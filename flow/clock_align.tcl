# Branches of the routed clk_sm tree aligned on sign-off's parasitics
#
# The tree builder balances gated branches against free ones coarsely, and
# the memories' own clock buffers carry a large pin load. On extracted wires
# the registers then spread over more than 80 ps (R07, R08). Each branch (a
# clock gate, a leaf buffer that drives registers, a memory's buffer) is
# compared with the median register: a late one takes its input one level
# higher in the tree while that helps, and an early one gets a delay buffer
# at its input. The clk_fab delay buffers, which only shift and capture use,
# then change threshold voltage, which needs no new wires, until the clk_fab
# flops meet their group's median. The stage reads the parasitics of the
# open extractor first, since the placer's own read the trees differently.

proc arrival {scene clock pin} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
    if {![regexp "\\($clock \\^\\) r +(-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        error "clock align: no arrival of $clock at [get_full_name $pin] in $scene"
    }
    expr {($early + $late) / 2.0}
}

proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# every twentieth register of a clock, for a median of its arrivals
proc register_median {scene clock pins} {
    set values {}
    for {set i 0} {$i < [llength $pins]} {incr i 20} {
        lappend values [arrival $scene $clock [lindex $pins $i]]
    }
    median $values
}

proc sta_pin {iterm} { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }

proc is_tree_cell {inst} { regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName] }

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# clock pins of registers and memories below a net, through tree cells
proc sinks_below {net} {
    global clock_pins
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_cell $inst]} {
                set next [output_net $inst]
                if {$next ne "NULL"} { lappend nets $next }
            } elseif {[dict exists $clock_pins [string map {\\ ""} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]} {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# earliest and latest of up to sixteen sinks, spread over the list
proc branch_span {sinks} {
    set step [expr {max(1, [llength $sinks] / 16)}]
    set values {}
    for {set i 0} {$i < [llength $sinks]} {incr i $step} {
        lappend values [arrival func_ss clk_sm [sta_pin [lindex $sinks $i]]]
    }
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set clock_pins [dict create]
# The database may keep the DEF's escapes in names, the timer drops them.
foreach pin [all_registers -clock_pins] { dict set clock_pins [string map {\\ ""} [get_full_name $pin]] 1 }
set sm_registers [lsearch -all -inline -not -glob [lmap pin [all_registers -clock_pins -rise_clock clk_sm] { get_full_name $pin }] *u_macro/*]
set sm_median [register_median func_ss clk_sm [lmap name $sm_registers { get_pins $name }]]
puts [format "clock align: clk_sm registers' median %.1f ps at SS" $sm_median]

# Branches: clock gates, leaf buffers that drive sinks other than tree cells
# and are not below a gate, and the memories' buffers. {input_iterm sinks}
set branches {}
set gated [dict create]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set input [$inst findITerm CLK]
    if {[$input getNet] eq "NULL"} continue
    if {[catch {arrival func_ss clk_sm [sta_pin $input]}]} continue
    set sinks [sinks_below [output_net $inst]]
    if {![llength $sinks]} continue
    lappend branches [list $input $sinks]
    set queue [list [output_net $inst]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        dict set gated [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst]]} { lappend queue [output_net [$iterm getInst]] }
        }
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(clkbuf_leaf_|clock_macro_buffer_)} $name]} continue
    set output [output_net $inst]
    if {$output eq "NULL" || [dict exists $gated [$output getName]]} continue
    set input [$inst findITerm A]
    if {[catch {arrival func_ss clk_sm [sta_pin $input]}]} continue
    set sinks [sinks_below $output]
    if {[llength $sinks]} { lappend branches [list $input $sinks] }
}
set unique [dict create]
foreach branch $branches { dict set unique [lindex $branch 0] $branch }
set branches [dict values $unique]
puts "clock align: [llength $branches] branches of clk_sm"

# buffers of the clk_sm trees above the clock gates, which a memory's
# buffer may hang from
set tree_buffers {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [output_net $inst]
    if {$output ne "NULL" && ![dict exists $gated [$output getName]]} { lappend tree_buffers $inst }
}

set late_limit [expr {$sm_median + $::env(CLOCK_ALIGN_LATE)}]
set early_limit [expr {$sm_median - $::env(CLOCK_ALIGN_EARLY)}]
set changed_nets {}
set moved 0
set delayed 0
foreach branch $branches {
    lassign $branch input sinks
    lassign [branch_span $sinks] earliest latest
    set name [[$input getInst] getName]

    # A late branch climbs while the level it leaves is worth more than
    # what it overshoots, and never below the early limit.
    set levels 0
    while {$latest > $late_limit} {
        set net [$input getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} break
        set upper [[$driver findITerm A] getNet]
        set level [expr {[arrival func_ss clk_sm [sta_pin $input]] - [arrival func_ss clk_sm [sta_pin [$driver findITerm A]]]}]
        if {$earliest - $level < $early_limit || $latest - $late_limit < $level / 2.0} break
        lappend changed_nets $net $upper
        $input disconnect
        $input connect $upper
        set earliest [expr {$earliest - $level}]
        set latest [expr {$latest - $level}]
        incr levels
    }
    if {$levels} {
        incr moved
        puts [format "clock align: %s up %d levels, now about %.1f to %.1f ps" $name $levels $earliest $latest]
        continue
    }

    # A memory's buffer can hang from a tree net far away, where the group
    # regions meet, and a level up would overshoot. It takes the nearest
    # tree net that brings it inside the limits instead, with the wire
    # delay scaled by distance.
    if {$latest > $late_limit && [string match clock_macro_buffer_* $name]} {
        set net [$input getNet]
        set driver [driver_of $net]
        lassign [[$input getInst] getLocation] x y
        lassign [$driver getLocation] dx dy
        set old_distance [expr {max(1, abs($x - $dx) + abs($y - $dy))}]
        set old_output [arrival func_ss clk_sm [sta_pin [output_iterm $driver]]]
        set wire [expr {[arrival func_ss clk_sm [sta_pin $input]] - $old_output}]
        set best {}
        foreach candidate $tree_buffers {
            if {$candidate eq $driver} continue
            lassign [$candidate getLocation] cx cy
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {[llength $best] && $distance >= [lindex $best 1]} continue
            if {[catch {arrival func_ss clk_sm [sta_pin [output_iterm $candidate]]} output]} continue
            set shift [expr {$output + $wire * $distance / $old_distance - $old_output - $wire}]
            if {$latest + $shift > $late_limit || $earliest + $shift < $early_limit} continue
            set best [list $candidate $distance $shift]
        }
        if {[llength $best]} {
            lassign $best candidate distance shift
            set upper [output_net $candidate]
            lappend changed_nets $net $upper
            $input disconnect
            $input connect $upper
            incr moved
            puts [format "clock align: %s moved to %s, now about %.1f to %.1f ps" $name [$upper getName] \
                [expr {$earliest + $shift}] [expr {$latest + $shift}]]
            continue
        }
    }

    # An early branch gets one delay buffer beside its input, if the span
    # leaves room for it.
    if {$earliest < $early_limit && $latest + $::env(CLOCK_ALIGN_DELAY) < $late_limit} {
        set net [$input getNet]
        set inst [$input getInst]
        lassign [$inst getLocation] x y
        set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [list [sta_pin $input]] \
            -location [list [microns $x] [microns $y]] -buffer_name clock_align_delay -net_name clock_align_delay]
        set_dont_touch $buffer
        lappend changed_nets $net [$input getNet]
        incr delayed
        puts [format "clock align: %s delayed, was %.1f to %.1f ps" $name $earliest $latest]
    }
}
puts "clock align: $moved branches moved up, $delayed delayed"
if {$delayed} { detailed_placement }
set changed_nets [lsort -unique $changed_nets]

# clk_fab delay buffers: faster threshold voltages while the clk_fab flops come late
set map [open $::env(SCAN_MAP)]
gets $map
set groups [dict create]
while {[gets $map line] >= 0} {
    lassign [split $line ,] chain group position instance cell clock
    if {$clock ne "lockup"} { dict lappend groups $clock,$group "$instance/CLK" }
}
close $map
foreach key [dict keys $groups clk_fab,*] {
    set group [lindex [split $key ,] 1]
    set clock tclk$group
    set fab_pins [lmap name [dict get $groups clk_fab,$group] { get_pins $name }]
    set sm_pins [lmap name [dict get $groups clk_sm,$group] { get_pins $name }]
    set sm_group_median [register_median shift_ss $clock $sm_pins]
    set delays [lsort [lmap inst [$block getInsts] {
        expr {[string match scan_clock_delay_${group}_* [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    foreach flavor {L SL} {
        foreach name $delays {
            set gap [expr {[register_median shift_ss $clock $fab_pins] - $sm_group_median}]
            if {$gap < $::env(CLOCK_ALIGN_FAB)} break
            set inst [$block findInst $name]
            regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] _ASAP7_75t_$flavor faster
            if {$faster ne [[$inst getMaster] getName]} {
                $inst setDoNotTouch 0
                $inst swapMaster [[ord::get_db] findMaster $faster]
                $inst setDoNotTouch 1
            }
        }
    }
    set gap [expr {[register_median shift_ss $clock $fab_pins] - $sm_group_median}]
    puts [format "clock align: clk_fab flops %.1f ps after the median of %s" $gap $clock]
}
