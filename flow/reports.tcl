# Placement reports at the slow corner, functional mode, ideal clocks
set reports $out/reports
file mkdir $reports
estimate_parasitics -placement

report_checks -path_delay max -path_group clk_sm -group_path_count 20 -fields {slew capacitance fanout} \
    -digits 1 > $reports/clk_sm_paths.rpt
report_checks -path_delay max -group_path_count 1 -digits 1 > $reports/worst_paths.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt

set std_count 0
set std_area 0.0
set tap_count 0
set macro_area 0.0
set vt_counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr tap_count
    } else {
        incr std_count
        set std_area [expr {$std_area + $area}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr vt_counts $vt }
    }
}
set tap_area [expr {$tap_count * [master_area [[ord::get_db] findMaster $::env(TAP_CELL)]]}]
set outline [lmap point [outline_points $block] {lmap value $point {microns $value}}]
set core_area [inset_area $outline $::env(CORE_MARGIN)]

set summary [open $reports/summary.txt w]
puts $summary [format "setup WNS (ps)      %.1f" [sta::worst_slack -max]]
puts $summary [format "setup TNS (ps)      %.1f" [sta::total_negative_slack -max]]
puts $summary [format "placed cells        %d" $std_count]
puts $summary [format "cell area (um2)     %.1f" $std_area]
puts $summary [format "taps                %d" $tap_count]
puts $summary [format "macro area (um2)    %.1f" $macro_area]
puts $summary [format "core area (um2)     %.1f" $core_area]
puts $summary [format "utilization (%%)     %.1f" [expr {100.0 * ($std_area + $tap_area + $macro_area) / $core_area}]]
dict for {vt count} $vt_counts {
    puts $summary [format "cells %-13s %d (%.1f%%)" ${vt}VT $count [expr {100.0 * $count / $std_count}]]
}
close $summary
