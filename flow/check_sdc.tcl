# One mode's constraints on the placed design, every warning taken as an error
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(PLACED_ODB)

# A query that finds nothing counts as a fault, with -quiet too.
set unmatched {}
foreach command {get_ports get_pins get_nets get_cells get_clocks get_lib_cells} {
    rename $command sdc_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [sdc_COMMAND {*}$args]
        if {![llength $found]} { lappend ::unmatched "COMMAND $args" }
        return $found
    }]
}

set sdc $::env(SDC_FILE)
tee -variable text -quiet [list read_sdc $sdc]
set messages [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $text]
foreach query $unmatched {
    lappend messages "$query matches nothing"
}
if {[llength $messages]} {
    puts "FAIL sdc [file tail $sdc]: [join $messages {; }]"
    exit 1
}
puts "PASS sdc [file tail $sdc]"
