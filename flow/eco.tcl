# Last timing repair on the routed database, on extracted wires
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(ROUTE_ODB)
set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
set_dont_use [split $::env(PLACE_DONT_USE)]
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
source $::env(PNR_HOOKS)
keep_port_buffers
source [file join [file dirname [info script]] modes.tcl]

# The repair needs the sites that the fillers hold.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

# The repair rounds and the stage's reports use the placer's own
# extraction, with the resistance of the technology LEF.
set extraction [list -ext_model_file $platform/rcx_patterns.rules -lef_res]

# Extraction leaves the timer on its estimates until a SPEF file is read.
proc annotate_extracted {path} {
    extract_parasitics {*}$::extraction
    write_spef $path
    read_spef $path
}

# the clk_sm branches and the clk_fab tree aligned on the open extractor's
# parasitics of the routed database, and the nets that changed routed again
read_spef $::env(ROUTE_SPEF)
global_route -start_incremental
source [file join [file dirname [info script]] clock_align.tcl]
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] -verbose 1

repair_routed $::env(ECO_ROUNDS) $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN) $extraction

# hold buffers of the routing stage and those the repair added
set listing [open $reports/hold_buffers.txt w]
set old [open $::env(ROUTE_HOLD_BUFFERS)]
foreach name [split [read $old] \n] {
    if {$name ne "" && [$block findInst $name] ne "NULL"} { puts $listing $name }
}
close $old
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [string match hold* [$inst getName]]} { puts $listing [$inst getName] }
}
close $listing

filler_placement [split $::env(FILL_CELLS)]
global_connect
check_placement -verbose

write_db $out/acu.odb
write_def $out/acu.def
write_verilog $out/acu.v

annotate_extracted $out/acu.spef
source [file join [file dirname [info script]] scene_reports.tcl]
