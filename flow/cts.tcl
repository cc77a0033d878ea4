# Clock trees and timing repair of acu in every mode, at SS and FF
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(PLACED_ODB)
set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use [split $::env(PLACE_DONT_USE)]
source $::env(PNR_HOOKS)
keep_port_buffers

# The trees are built in functional mode, where both clocks reach every
# register through the group multiplexers.
set ::clock_tree_built 0
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# The memories' clock pins leave the roots during the build and join the
# register tree afterwards, so that the builder makes no macro tree of its own.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [string match scan_clock_* [$net getName]]} {
            lappend macro_clocks [list $iterm $net]
            $iterm disconnect
        }
    }
}

build_clock_trees $::env(CTS_ROOT_BUFFER) $::env(CTS_BUFFERS) $::env(CTS_MAX_SKEW) $::env(CTS_MAX_SLEW) \
    $::env(CTS_CLUSTER_SIZE)

# each macro clock pin on the nearest ungated leaf of its own root
proc leaf_nets {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match SDF* [$master getName]]} {
                incr sinks
            } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
                set next [[[$iterm getInst] findITerm Y] getNet]
                if {$next ne "NULL"} { lappend nets $next }
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}
# A buffer of its own beside the pin, fed from the net ahead of the nearest
# leaf buffer, gives the memory about the latency of the leaf's registers.
set macro_buffers 0
foreach entry $macro_clocks {
    lassign $entry iterm root
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach net [leaf_nets $root] {
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            lassign [[$driver getInst] getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [$driver getInst]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} { error "cts: no leaf of [$root getName] for [[$iterm getInst] getName]" }
    set buffer [odb::dbInst_create $block [$best getMaster] clock_macro_buffer_$macro_buffers]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block clock_macro_net_$macro_buffers]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    incr macro_buffers
    puts [format "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] beside [$best getName], %.1f um away" \
        [microns $best_distance]]
}
global_connect
detailed_placement

write_db $out/tree.odb

# every mode at both corners, on the built tree
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]

# repair: slews, setup, then hold, whose buffers are listed
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set before [lmap inst [$block getInsts] { $inst getName }]
# Every input port holds from the registers' mean clock arrival with no
# minimum delay, so its registers need hold delay; the kit's hold buffers
# (HB*xp67) are freed for it.
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set known [dict create]
foreach name $before { dict set known $name 1 }
set listing [open $reports/hold_buffers.txt w]
foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} { puts $listing [$inst getName] }
}
close $listing
detailed_placement
check_placement -verbose

write_db $out/acu.odb
write_def $out/acu.def
write_verilog $out/acu.v

source [file join [file dirname [info script]] reports.tcl]
source [file join [file dirname [info script]] scene_reports.tcl]
