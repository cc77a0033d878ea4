# expect: macros
# Bank 5 moved up into the notch.
set bank [[ord::get_db_block] findInst {g_bank\[5\].u_slice.u_ram.u_macro}]
set box [$bank getBBox]
$bank setPlacementStatus PLACED
$bank setLocation [$box xMin] [expr {[$box yMin] + 150000}]
$bank setPlacementStatus FIRM
