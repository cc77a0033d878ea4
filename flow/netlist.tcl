# Verilog netlist of a saved layout
read_db $::env(NETLIST_ODB)

# Taps carry no logic and have no Liberty view, so they are left out.
write_verilog -remove_cells [list $::env(TAP_CELL)] $::env(NETLIST_VERILOG)
