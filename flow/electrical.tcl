# Slew and capacitance repaired on the open extractor's parasitics
#
# The repair stage's last reroute can send a few nets round congestion after
# the placer's last extraction, and sign-off then reads slews that no stage
# saw (R08: three nets of repair inverters, up to 0.50 ns against 0.32). This
# stage reads the repaired layout's parasitics as sign-off extracts them,
# repairs the limits, and routes only what changed.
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
read_spef $::env(ECO_SPEF)

remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

report_check_types -max_slew -max_capacitance -violators > $reports/limits_before.rpt
global_route -start_incremental
repair_design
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
