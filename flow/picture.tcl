# Picture of a saved layout, from its DEF
set skip_liberty 1
source [file join [file dirname [info script]] setup.tcl]
read_def $::env(PICTURE_DEF)

set hidden {Instances/Physical/* Nets/Power Nets/Ground Tracks/Pref Tracks/Non\ Pref Misc/Scale\ bar}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
