# view: acu_func.sdc
# The functional constraints with ideal clocks.
/^set_propagated_clock /d
