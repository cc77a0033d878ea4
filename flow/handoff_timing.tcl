# Parasitics and timing model of the final layout at one corner
set skip_liberty 1
source [file join [file dirname [info script]] setup.tcl]

# The corner's views carry the names of the slow ones that setup.tcl reads.
set corner [string toupper $::env(HANDOFF_CORNER)]
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        set slow [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
        read_liberty [string map [list _SS_ _${corner}_] $slow]
    }
    set slow [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
    read_liberty [string map [list _SS_ _${corner}_] $slow]
}
# The memories have a typical view only, and the constraints derate it.
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_db $::env(HANDOFF_ODB)

# parasitics of the open extractor, as sign-off reads them
read_spef $::env(HANDOFF_SPEF)

# Functional mode on the built tree. These constraints have no driving cell
# on the ports, which the model would otherwise count into every arc.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 -digits 1 -format end
report_checks -path_delay min -group_path_count 1 -digits 1 -format end
write_timing_model -library_name acu_[string tolower $corner] $::env(HANDOFF_LIB)
