# Extraction of routed wires as sign-off extracts them
#
# The kit's rules file gives the wires, and the cuts take the resistance that
# the platform's RC file states, since neither the rules nor the LEF hold
# one. The placer's own extraction read the clock trees up to 60 ps away
# from this (R07, R08), so clock alignment and the skew targets read this.
proc extract_routed {platform spef} {
    set cuts 0
    set rc [open $platform/setRC.tcl]
    foreach line [split [read $rc] \n] {
        # kilohms in the file, ohms in the database
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
            [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
            incr cuts
        }
    }
    close $rc
    if {!$cuts} { error "no cut resistance in $platform/setRC.tcl" }
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    return $cuts
}
