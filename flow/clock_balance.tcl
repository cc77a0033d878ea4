# clk_fab tree to its shift group's insertion delay
#
# In shift the clk_fab flops and the clk_sm flops of their group hang from
# one test clock, but the clk_fab tree is far smaller. Buffers on the test
# input of the clk_fab multiplexer make up the difference, so they add
# nothing to clk_fab in functional mode.

# mean rising-edge clock arrival of some register clock pins in one scene
proc mean_arrival {scene clock pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
        if {[regexp "\\($clock \\^\\) r +(-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
            set sum [expr {$sum + ($early + $late) / 2.0}]
            incr count
        }
    }
    if {!$count} { error "clock balance: no arrival of $clock at [llength $pins] pins in $scene" }
    expr {$sum / $count}
}

# register clock pins of the chain map by functional clock and group
set groups [dict create]
set map [open $::env(SCAN_MAP)]
gets $map
while {[gets $map line] >= 0} {
    lassign [split $line ,] chain group position instance cell clock
    if {$clock ne "lockup"} { dict lappend groups $clock,$group "$instance/CLK" }
}
close $map

set step_cell $::env(CLOCK_DELAY_CELL)
foreach mux [lsort [lmap inst [$block getInsts] { $inst getName }]] {
    if {![regexp {^scan_clock_mux_clk_fab_(\d+)$} $mux -> group]} continue
    set clock tclk$group
    set fab_pins [lmap name [dict get $groups clk_fab,$group] { get_pins $name }]
    set sm_names [dict get $groups clk_sm,$group]
    set every [expr {max(1, [llength $sm_names] / 400)}]
    set sm_pins {}
    for {set i 0} {$i < [llength $sm_names]} {incr i $every} { lappend sm_pins [get_pins [lindex $sm_names $i]] }

    set per_step 20.0
    set steps 0
    for {set round 0} {$round < 4} {incr round} {
        set gap [expr {[mean_arrival shift_ss $clock $sm_pins] - [mean_arrival shift_ss $clock $fab_pins]}]
        puts [format "clock balance: %s, clk_fab %.1f ps early after %d buffers" $clock $gap $steps]
        # the first round goes three quarters of the way, on a guessed step
        set share [expr {$round ? 1.0 : 0.75}]
        set add [expr {int(floor($share * $gap / $per_step + 0.5))}]
        if {$add <= 0} break
        set pin [get_pins $mux/B1]
        set mux_inst [$block findInst $mux]
        lassign [$mux_inst getLocation] x y
        $mux_inst setDoNotTouch 0
        for {set i 0} {$i < $add} {incr i} {
            insert_buffer -buffer_cell $step_cell -load_pins $pin -location [list [microns $x] [microns $y]] \
                -buffer_name scan_clock_delay_${group}_ -net_name scan_clock_delay_${group}_
        }
        $mux_inst setDoNotTouch 1
        estimate_parasitics -placement
        set after [expr {[mean_arrival shift_ss $clock $sm_pins] - [mean_arrival shift_ss $clock $fab_pins]}]
        if {$gap - $after > 1.0} { set per_step [expr {($gap - $after) / $add}] }
        incr steps $add
    }
}

# Repair must not take the delay out again.
foreach inst [$block getInsts] {
    if {[string match scan_clock_delay_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
