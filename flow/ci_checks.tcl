# Checks on the placed design that stop an integration
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# a broken copy, for the check's own fault cases
if {[info exists ::env(CHECK_FAULT)]} { source $::env(CHECK_FAULT) }
set passed 0
set failed 0

proc judge {item ok detail} {
    global passed failed
    if {$ok} {
        puts "PASS $item"
        incr passed
    } else {
        puts "FAIL $item: $detail"
        incr failed
    }
}

# Only the functional mode is timed here. The test modes wait for the clock
# muxes of the scan step, before which test clocks reach no flop.
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
estimate_parasitics -placement
tee -variable text -quiet {check_setup -verbose}
judge "constrained" [expr {[string trim $text] eq ""}] [string map {"\n" "; "} [string trim $text]]

# macros: placed and fixed, inside the core, on the grid, clear of each other's halos
set core [$block getCoreArea]
set outline [outline_points $block]

# ray test against the die outline; for an L, four corners inside keep a box inside
proc inside {x y outline} {
    set inside 0
    set count [llength $outline]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $outline $i] x0 y0
        lassign [lindex $outline [expr {($i + 1) % $count}]] x1 y1
        if {($y0 > $y) != ($y1 > $y) && $x < $x0 + double($x1 - $x0) * ($y - $y0) / ($y1 - $y0)} {
            set inside [expr {!$inside}]
        }
    }
    return $inside
}

set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box xMin] [$box yMax] [$box xMax] [$box yMin]] {
        if {![inside [expr {$x + 0.5}] [expr {$y + 0.5}] $outline] && ![inside [expr {$x - 0.5}] [expr {$y - 0.5}] $outline]} {
            lappend faults "$name leaves the outline"
            break
        }
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} { lappend faults "$name has no halo"; continue }
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    foreach other $macros {
        if {$other eq $inst} continue
        set near [$other getBBox]
        if {[$near xMin] < $x1 && [$near xMax] > $x0 && [$near yMin] < $y1 && [$near yMax] > $y0} {
            lappend faults "[$other getName] lies in the halo of $name"
        }
    }
}
judge "macros" [expr {[llength $macros] == 12 && [llength $faults] == 0}] "[llength $macros] macros; [join $faults {; }]"

set legal [expr {![catch {check_placement} message]}]
judge "placement" $legal $message

# supplies
set open {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
judge "supply pins" [expr {[llength $open] == 0}] "[llength $open] open, such as [lrange $open 0 4]"
foreach net {VDD VSS} {
    set joined [expr {![catch {check_power_grid -net $net} message]}]
    judge "grid $net" $joined $message
}

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
