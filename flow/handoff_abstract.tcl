# Abstract and netlist of the final layout
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)

# Obstructions are grown from the block's own shapes. Covering each layer
# in use (-bloat_occupied_layers) would also close the pad layer, where the
# top puts its bumps.
write_abstract_lef $out/acu.lef

# Taps, fillers and decaps have no Liberty view and stay out of the netlist.
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    if {[get_lib_cells -quiet */$master] eq ""} { lappend physical $master }
}
puts "handoff: netlist without [join $physical {, }]"
write_verilog -remove_cells $physical $out/acu.v
