# Slew and capacitance repaired on the open extractor's parasitics
#
# The scan_en tree is under case analysis in every mode, so the repairs
# after placement never looked at its slews again, while sign-off checks
# them on the routed wires (R08: three nets of the tree, up to 0.50 ns
# against 0.32). The placer's timer reads no miss there even on sign-off's
# parasitics, so the open timer lists the drivers of every miss
# (flow/limits.tcl), and this stage gives each a stronger cell of its kind,
# with a quarter to spare, and routes only what changed.
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ECO_ODB)
set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
set_dont_use [split $::env(PLACE_DONT_USE)]
source $::env(PNR_HOOKS)
keep_port_buffers
source [file join [file dirname [info script]] modes.tcl]

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# the drive of each listed cell times its ratio, and a quarter more
proc drive {master} {
    if {![regexp {^[A-Z]+x(\d+)f?_} $master -> strength]} { return 0 }
    return $strength
}
set resized 0
set list [open $::env(ECO_LIMITS)]
foreach line [split [read $list] \n] {
    if {[llength $line] != 3} continue
    lassign $line name master ratio
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "electrical: $name of the list is not in the layout" }
    if {![regexp {^([A-Z]+)x\d+f?_ASAP7_75t_(R|L|SL)$} $master -> kind vt]} {
        puts "electrical: $name is a $master, which has no stronger cell of its kind"
        continue
    }
    set need [expr {[drive $master] * $ratio * 1.25}]
    set choice ""
    foreach candidate [lsort -command {apply {{a b} {expr {[drive $a] - [drive $b]}}}} \
        [lmap lib_cell [get_lib_cells */${kind}x*_ASAP7_75t_$vt] { get_name $lib_cell }]] {
        if {[regexp {xp|x1p} $candidate] || [drive $candidate] <= [drive $master]} continue
        set choice $candidate
        if {[drive $candidate] >= $need} break
    }
    if {$choice eq ""} {
        puts "electrical: $name has no stronger $kind than $master"
        continue
    }
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $choice]
    incr resized
    puts [format "electrical: %s from %s to %s for %.2f times its limit" $name $master $choice $ratio]
}
close $list
puts "electrical: $resized cells resized"

global_route -start_incremental
detailed_placement

# Every net of a cell that is new, resized or moved is routed again.
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed_nets [$net getName] $net }
    }
}
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "electrical: $changed_cells cells changed, [dict size $changed_nets] nets routed again"
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] -verbose 1

# hold buffers of the repair stage that remain
set listing [open $reports/hold_buffers.txt w]
set old [open $::env(ECO_HOLD_BUFFERS)]
foreach name [split [read $old] \n] {
    if {$name ne "" && [$block findInst $name] ne "NULL"} { puts $listing $name }
}
close $old
close $listing

filler_placement [split $::env(FILL_CELLS)]
global_connect
check_placement -verbose

write_db $out/acu.odb
write_def $out/acu.def
write_verilog $out/acu.v
