# Placement of acu
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(FLOORPLAN_ODB)
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set_thread_count $::env(THREADS)
set_routing_layers -signal $::env(SIGNAL_LAYERS)
set_dont_use [split $::env(PLACE_DONT_USE)]
source $::env(PNR_HOOKS)

source [file join [file dirname [info script]] scan_swap.tcl]
buffer_ports
global_connect

# global placement
set timing_driven [expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $::env(PLACE_DENSITY)
write_db $out/global.odb
write_def $out/global.def

# scan chains and group clocks in placement order; the few new cells are
# legalized with the rest
set ::env(SCAN_MAP) $out/handoff/scan_chains.csv
file mkdir $out/handoff
source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# repair and legalization, with buffer trees on the case-analysis ports too,
# since scan_en reaches every flop
estimate_parasitics -placement
repair_design_with_case_ports
detailed_placement
check_placement -verbose

write_db $out/acu.odb
write_def $out/acu.def

source [file join [file dirname [info script]] reports.tcl]
