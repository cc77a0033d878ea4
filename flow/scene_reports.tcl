# Setup and hold of every scene, and a summary of the stage
set scenes {func_ss func_ff shift_ss shift_ff capture_ss capture_ff}
set summary [open $reports/scenes.txt w]
puts $summary [format "%-12s %10s %10s %10s %10s" scene setup_wns setup_tns hold_wns hold_tns]
foreach scene $scenes {
    set figures {}
    foreach {check delay} {setup max hold min} {
        report_checks -path_delay $delay -scenes $scene -group_path_count 10 -digits 1 > $reports/${check}_$scene.rpt
        set slacks {}
        with_output_to_variable text [list report_checks -path_delay $delay -scenes $scene -format end \
            -group_path_count 100000 -digits 3]
        foreach line [split $text \n] {
            if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> slack]} { lappend slacks $slack }
        }
        if {![llength $slacks]} { error "scene reports: no $check endpoints in $scene" }
        set worst [tcl::mathfunc::min {*}$slacks]
        set total 0.0
        foreach slack $slacks { if {$slack < 0} { set total [expr {$total + $slack}] } }
        lappend figures [format %.1f $worst] [format %.1f $total]
    }
    puts $summary [format "%-12s %10s %10s %10s %10s" $scene {*}$figures]
}
close $summary
puts [read [set file [open $reports/scenes.txt]]]
close $file
