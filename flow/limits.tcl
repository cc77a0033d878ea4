# Slew and capacitance misses of a routed DEF on the open extractor's
# parasitics, as sign-off reads them, listed by driving cell
#
# Each line of the list is a driver's instance, its master, and the largest
# ratio of value to limit among the pins of the nets that it drives.
set skip_liberty 1
source [file join [file dirname [info script]] setup.tcl]
foreach file [corner_libraries SS] { read_liberty $file }
read_def $::env(LIMITS_DEF)
read_spef $::env(LIMITS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators -digits 4 }
set ratios [dict create]
set misses 0
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name limit value]} continue
    incr misses
    set pin [get_pins $name]
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
        puts "limits: no driving cell for $name"
        continue
    }
    set inst [get_full_name [$driver instance]]
    set ratio [expr {$value / $limit}]
    if {![dict exists $ratios $inst] || [dict get $ratios $inst] < $ratio} { dict set ratios $inst $ratio }
}

set out [open $::env(LIMITS_LIST) w]
dict for {inst ratio} $ratios {
    puts $out [format "%s %s %.3f" $inst [get_property [get_cells $inst] ref_name] $ratio]
}
close $out
puts "limits: $misses pins over their limit, [dict size $ratios] driving cells"
