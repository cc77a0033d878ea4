# Every mode at SS and FF on a built clock tree, with the constraints read
# again so that port budgets follow the tree
set slow_libraries [corner_libraries SS]
set fast_libraries {}
foreach file [corner_libraries FF] {
    if {$file ni $slow_libraries} { read_liberty $file }
    lappend fast_libraries $file
}

source $platform/setRC.tcl
use_extraction_rules $platform/rcx_patterns.rules
# The platform gives M8 and M9 no resistance, which stops grid analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Scenes and wires come before the constraints, so that the port budgets
# find each mode's registers and their latencies.
set modes {func shift capture}
foreach mode $modes {
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty $slow_libraries
    define_scene ${mode}_ff -mode $mode -liberty $fast_libraries
}
estimate_parasitics -placement
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode $::env(SDC_[string toupper $mode])
}
set_mode func
