# expect: sdc
# The functional constraints with one budget on a port that does not exist.
source sdc/acu_func.sdc
set_output_delay -clock clk_sm -max 400 [get_ports lsu_rdata_q*]
