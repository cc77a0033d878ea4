# Constraints of one mode as they stand on the final layout
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Port budgets count from the built tree: each is written against the
# register whose clock arrival lies nearest the mean.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC_OUT)
