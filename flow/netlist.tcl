# Verilog netlist of a saved layout
read_db $::env(NETLIST_ODB)

# Ports that the layout adds (the scan outputs) leave the copy for the proof.
if {[info exists ::env(NETLIST_DROP_PORTS)]} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $::env(NETLIST_DROP_PORTS) [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
    }
}

# Taps carry no logic and have no Liberty view, so they are left out.
write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(NETLIST_VERILOG)
