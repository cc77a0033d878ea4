# Memory clock pins and the clk_fab tree aligned on extracted wires
#
# The memories' own clock buffers carry a large pin load, and on routed
# wires they came up to 95 ps after their registers (R05). A buffer whose
# memory is late takes its input one level higher in the tree, one level at
# a time, while that brings the memory nearer the registers' median. The
# clk_fab delay buffers, which only shift and capture use, then change
# threshold voltage, which needs no new wires, until the clk_fab flops meet
# their group's median. Sourced from the repair stage with the wires
# extracted.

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

set sm_registers [lsearch -all -inline -not -glob [lmap pin [all_registers -clock_pins -rise_clock clk_sm] { get_full_name $pin }] *u_macro/*]
set sm_median [register_median func_ss clk_sm [lmap name $sm_registers { get_pins $name }]]
puts [format "clock align: clk_sm registers' median %.1f ps at SS" $sm_median]

# memories, one level of the tree at a time
set changed_nets {}
foreach inst [$block getInsts] {
    if {![string match clock_macro_buffer_* [$inst getName]]} continue
    set output [[$inst findITerm Y] getNet]
    set pins {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} { lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    set late [expr {[tcl::mathfunc::max {*}[lmap pin $pins { arrival func_ss clk_sm $pin }]] - $sm_median}]
    set input [$inst findITerm A]
    set levels 0
    while {$late > $::env(CLOCK_ALIGN_STEP) / 2.0} {
        set driver ""
        foreach iterm [[$input getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match clkbuf* [$driver getName]]} break
        lappend changed_nets [$input getNet] [[$driver findITerm A] getNet]
        set net [[$driver findITerm A] getNet]
        $input disconnect
        $input connect $net
        set late [expr {$late - $::env(CLOCK_ALIGN_STEP)}]
        incr levels
    }
    if {$levels} { lappend changed_nets $output }
    puts [format "clock align: [$inst getName] up %d levels, about %.1f ps after the registers" $levels $late]
}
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
            if {$gap < $::env(CLOCK_ALIGN_STEP) / 4.0} break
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
