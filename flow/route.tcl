# Routing of acu on M2 to M7, repair on global routes, fill
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(CTS_ODB)
set out $::env(STAGE_DIR)
set reports $out/reports
file mkdir $reports
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
set_dont_use [split $::env(PLACE_DONT_USE)]
source $::env(PNR_HOOKS)
keep_port_buffers
source [file join [file dirname [info script]] modes.tcl]

# M8 and M9 carry only the supplies.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the global routes, which then follow the moved cells
global_route -start_incremental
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
foreach name [split [read [set old [open $::env(CTS_HOLD_BUFFERS)]]] \n] {
    if {$name ne ""} { puts $listing $name }
}
close $old
foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} { puts $listing [$inst getName] }
}
close $listing
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
write_db $out/global_route.odb

# ASAP7's technology LEF has no antenna rules; the check still runs.
check_antennas -report_file $reports/antenna.rpt

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] -verbose 1

write_db $out/routed.odb

# every free site filled after routing; fillers carry no metal but the rails
filler_placement [split $::env(FILL_CELLS)]
global_connect
check_placement -verbose

write_db $out/acu.odb
write_def $out/acu.def
write_verilog $out/acu.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
source [file join [file dirname [info script]] scene_reports.tcl]
