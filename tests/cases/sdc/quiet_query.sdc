# expect: sdc
# The functional constraints with a -quiet query that finds nothing.
source sdc/acu_func.sdc
set_false_path -hold -to [get_ports -quiet lsu_rdata_q*]
